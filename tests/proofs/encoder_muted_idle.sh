#!/usr/bin/env bash
# ============================================================================
# encoder_muted_idle.sh : encoder muted flag outside idle, proved
# ============================================================================
set -u

# The encoder loads muted in idle only when a frame starts. A copy that
# loads it on every idle cycle is modelled by a shadow register, and the two
# are proved equal in every state but idle by induction, with the table,
# profile and codeword units cut to free outputs. muted is read only while
# a frame is coded, so the extra loads change no output.

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${PROOF_BUILD:-$root/build/proofs/encoder_muted}
rtl=${PROOF_RTL:-$root/rtl}
source=$build/vigor_encoder_shadow.sv
stub=$build/clock_gate_stub.sv
log=$build/proof.log

mkdir -p "$build"

# Pass-through clock gate, enough to elaborate the units that are cut
cat > "$stub" <<'EOF_STUB'
module sg13g2_slgcp_1 (output logic GCLK, input logic GATE, input logic CLK, input logic SCE);
  assign GCLK = CLK;
endmodule
EOF_STUB

# Shadow of the idle-load copy and the equality, before the module's end
awk '
  { lines[NR] = $0 }
  /^endmodule/ { last = NR }
  END {
    for (i = 1; i <= NR; i++) {
      if (i == last) {
        print "  logic muted_shadow;"
        print "  always_ff @(posedge clk or negedge rst_n) begin"
        print "    if (!rst_n) begin"
        print "      muted_shadow <= 1'\''b0;"
        print "    end else if (state == ST_IDLE) begin"
        print "      muted_shadow <= start_muted;"
        print "    end"
        print "  end"
        print "  always_comb assert (!rst_n || state == ST_IDLE || muted_shadow == muted);"
        print ""
      }
      print lines[i]
    }
  }' "$rtl/vigor_encoder.sv" > "$source"

if [ "$(wc -l < "$source")" -ne $(( $(wc -l < "$rtl/vigor_encoder.sv") + 10 )) ]; then
  echo "the shadow did not apply to $rtl/vigor_encoder.sv"
  exit 1
fi

# A timeout, a failed step or a missing assertion all count as not proven
timeout 900 yosys -l "$log" -p "
  read_slang $stub $rtl/vigor_clock_gate.sv $rtl/vigor_subchannel_table.sv $rtl/vigor_enc_profile.sv \
    $rtl/vigor_enc_codeword.sv $rtl/vigor_enc_coder.sv $rtl/vigor_enc_puncture_rom.sv $source --top vigor_encoder
  hierarchy -top vigor_encoder
  cutpoint vigor_encoder/u_table vigor_encoder/u_profile vigor_encoder/u_codeword
  prep -top vigor_encoder -flatten
  memory_map
  opt_clean
  chformal -lower
  async2sync
  sat -tempinduct -prove-asserts -set-init-zero -maxsteps 20 -timeout 300 -verify vigor_encoder
" > /dev/null 2>&1
status=$?
if [ $status -eq 0 ] && grep -q "^Import proof for assert" "$log" &&
   grep -q "^Induction step proven: SUCCESS!" "$log"; then
  echo "muted outside idle: proven, induction length $(grep -c "^Base case for induction length" "$log")"
  exit 0
fi
echo "muted outside idle: not proven (yosys status $status, $log)"
grep -E "^(Reached maximum|SAT temporal induction proof finished|ERROR)" "$log" | tail -2
exit 1
