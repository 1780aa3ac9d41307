#!/usr/bin/env bash
# ============================================================================
# vigor_ti_subchannel_tb.sh : build and run the sub-channel interleaver bench
# ============================================================================
set -euo pipefail

cd "$(dirname "$0")/../.."
out="${BUILD_DIR:-build/unit}/vigor_ti_subchannel_tb"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
rtl="${TI_RTL:-rtl}"
mkdir -p "$out"

verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module vigor_ti_subchannel_tb -Mdir "$out/obj" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  rtl/vigor_clock_gate.sv \
  rtl/vigor_sram_2048x64.sv \
  "$rtl/vigor_time_interleaver.sv" \
  tests/unit/vigor_ti_subchannel_tb.sv > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

"$out/obj/Vvigor_ti_subchannel_tb" | tee "$out/run.log"
# Verilator prints its own line after the bench's verdict
grep -q "^BENCH PASS" "$out/run.log" && ! grep -q "^BENCH FAIL" "$out/run.log"
