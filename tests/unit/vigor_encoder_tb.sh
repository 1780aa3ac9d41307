#!/usr/bin/env bash
# ============================================================================
# vigor_encoder_tb.sh : build and run the encoder unit testbench
# ============================================================================
set -euo pipefail

cd "$(dirname "$0")/../.."
out="${BUILD_DIR:-build/enc}/vigor_encoder_tb"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
mkdir -p "$out"

python3 tests/unit/vigor_encoder_tb.py "$out/vectors" "$@"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module vigor_encoder_tb -Mdir "$out/obj" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  rtl/vigor_clock_gate.sv \
  rtl/vigor_enc_puncture_rom.sv \
  rtl/vigor_enc_profile.sv \
  rtl/vigor_enc_coder.sv \
  rtl/vigor_enc_codeword.sv \
  rtl/vigor_subchannel_table.sv \
  rtl/vigor_encoder.sv \
  tests/unit/vigor_encoder_tb.sv > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

"$out/obj/Vvigor_encoder_tb" +vectors="$out/vectors"
