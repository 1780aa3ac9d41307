#!/usr/bin/env bash
# ============================================================================
# scan_slot_idle.sh : TAG decoder scan index rests at zero, proved
# ============================================================================
set -u

# The Word1 clear of scan_slot is redundant when the index is already zero in
# every phase but Sums. The invariant is proved by induction on the decoder as
# written and with that clear removed, so removing it changes no state.

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${PROOF_BUILD:-$root/build/proofs/scan_slot}
rtl=${PROOF_RTL:-$root/rtl}
property="!rst_n || phase == Sums || scan_slot == 3'd0"

mkdir -p "$build"
failed=0

for variant in written no_clear; do
  source=$build/vigor_tag_decoder_$variant.sv
  log=$build/$variant.log

  # Invariant, placed before the module's end
  awk -v property="$property" '
    { lines[NR] = $0 }
    /^endmodule/ { last = NR }
    END {
      for (i = 1; i <= NR; i++) {
        if (i == last) printf "  always_comb assert (%s);\n\n", property
        print lines[i]
      }
    }' "$rtl/vigor_tag_decoder.sv" > "$source"

  # The clear in Word1 alone
  if [ "$variant" = no_clear ]; then
    sed -i "/^ *Word1: begin/,/phase *<= Sums;/{/^ *scan_slot *<= '0;\$/d}" "$source"
  fi

  expected=$(( $(wc -l < "$rtl/vigor_tag_decoder.sv") + 2 ))
  [ "$variant" = no_clear ] && expected=$((expected - 1))
  if [ "$(wc -l < "$source")" -ne "$expected" ]; then
    echo "$variant: the invariant or the removed clear did not apply to $rtl/vigor_tag_decoder.sv"
    failed=1
    continue
  fi

  # A timeout, a failed step or a missing assertion all count as not proven.
  # The decoder's own slot-match assertion holds only with the release
  # buffer, whose slot fields are free inputs here, so it is removed.
  timeout 900 yosys -l "$log" -p "
    read_slang $rtl/vigor_rel_time_carry.sv $source --top vigor_tag_decoder
    prep -top vigor_tag_decoder -flatten
    chformal -remove c:field_match_current
    chformal -lower
    async2sync
    sat -tempinduct -prove-asserts -set-init-zero -maxsteps 20 -timeout 120 -verify vigor_tag_decoder
  " > /dev/null 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q "^Import proof for assert" "$log" &&
     grep -q "^Induction step proven: SUCCESS!" "$log"; then
    echo "$variant: proven, induction length $(grep -c "^Base case for induction length" "$log")"
  else
    echo "$variant: not proven (yosys status $status, $log)"
    grep -E "^(Reached maximum|SAT temporal induction proof finished|ERROR)" "$log" | tail -2
    failed=1
  fi
done

exit $failed
