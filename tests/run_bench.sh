#!/usr/bin/env bash
# ============================================================================
# run_bench.sh : builds and runs the vigor_mfe testbench runs
# ============================================================================

set -u

# Arguments: run names (workload, config, ...) to run a subset, or --xcheck for the four-state
# check under Icarus. Each run follows the sign-off rule: started from the project root with
# +period_ns of core_clk last, it passes when its last line is BENCH PASS and nothing failed.

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/tb}
period_ns=11.625
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

kit_models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

runs=(
  "+test=workload"
  "+test=reconfig +next=move"
  "+test=mute +next=jump"
  "+test=errors"
  "+test=fragments"
  "+test=config"
  "+test=stall +next=spread"
  "+test=reset_core"
  "+test=reset_net"
  "+test=reset_ref"
  "+test=reset_all +seed=7"
  "+test=reset_sweep"
)

mkdir -p "$build"
cd "$root"

# BENCH_CELLS=plain swaps the kit's models of the two cells in the RTL for a plain latch and
# mux, which simulate about four times faster; sign-off supplies its own cell models
if [ "${BENCH_CELLS:-kit}" = "plain" ]; then
  cat > "$build/plain_cells.v" <<'EOF_CELLS'
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable_latch;
  always @(*) if (!CLK) enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule
module sg13g2_mux2_1 (output X, input A0, input A1, input S);
  assign X = S ? A1 : A0;
endmodule
EOF_CELLS
  kit_models=("$build/plain_cells.v" "${kit_models[@]:2}")
fi

# ----------------------------------------------------------------------------
# Four-state check
# ----------------------------------------------------------------------------
if [ "${1:-}" = "--xcheck" ]; then
  iverilog -g2012 -DFUNCTIONAL -o "$build/xcheck.vvp" -s vigor_mfe_xcheck_tb \
    tb/vigor_mfe_xcheck_tb.sv ${XCHECK_RTL:-rtl/*.sv} "${kit_models[@]}" > "$build/xcheck_build.log" 2>&1
  if [ ! -s "$build/xcheck.vvp" ]; then
    grep -E "error|sorry: \"" "$build/xcheck_build.log"
    exit 1
  fi
  log="$build/xcheck.log"
  vvp -n "$build/xcheck.vvp" > "$log" 2>&1
  # Assertions may fail on unknown state before the resets act at 250 ns; later ones count
  late=$(awk '/^ERROR:/ { error = $0 } /Time:/ && error != "" { if ($2 > 260000) print error; error = "" }' "$log")
  grep -v "^\(ERROR:\| *Time:\)" "$log" | tail -3
  if [ -n "$late" ]; then
    echo "$late" | sort | uniq -c
    exit 1
  fi
  if [ "$(grep -v '\$finish called' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    exit 0
  fi
  exit 1
fi

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# A failed build must not leave the previous binary to run
rm -f "$build/obj/vigor_mfe_tb"
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL --top-module vigor_mfe_tb -Mdir "$build/obj" -o vigor_mfe_tb \
  tb/vigor_mfe_tb.sv rtl/*.sv ${BENCH_EXTRA:-} "${kit_models[@]}" > "$build/build.log" 2>&1
if [ ! -x "$build/obj/vigor_mfe_tb" ]; then
  tail -30 "$build/build.log"
  echo "bench build failed"
  exit 1
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
if [ $# -gt 0 ]; then
  selected=()
  for name in "$@"; do
    for run in "${runs[@]}"; do
      case "$run" in
        "+test=$name"|"+test=$name "*) selected+=("$run") ;;
      esac
    done
  done
  runs=("${selected[@]}")
fi

failed=0
total=0
printf "%-32s %-6s %s\n" "run" "result" "seconds"
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/${name//[=,]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/vigor_mfe_tb" $run +period_ns=$period_ns > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  result=PASS
  if [ $status -ne 0 ] || [ "$(grep -v '^- ' "$log" | tail -1)" != "BENCH PASS" ] ||
     grep -qE "BENCH FAIL|%Error|Assertion failed|\\\$error" "$log"; then
    result=FAIL
    failed=$((failed + 1))
  fi
  printf "%-32s %-6s %6.1f\n" "$name" "$result" "$seconds"
done
grep -h "^FIGURE" "$build"/test_workload.log 2>/dev/null
printf "total %.1f s, %d failed\n" "$total" "$failed"
[ $failed -eq 0 ]
