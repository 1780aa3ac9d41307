# ============================================================================
# vigor_rs_decoder.mk : unit simulation, lint and cell count of the RS decoder
# ============================================================================

# Run from the repository root: make -f tests/unit/vigor_rs_decoder.mk

ROOT        := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RS_BUILD    ?= $(ROOT)/build/rs
RS_SEED     ?= 1
RS_LANES    ?= 2 4 8
RS_RTL      ?= $(ROOT)/rtl
RS_SOURCES  := $(RS_RTL)/vigor_rs_decoder.sv \
               $(RS_RTL)/vigor_rs_lane.sv \
               $(RS_RTL)/vigor_rs_gf_multiplier.sv \
               $(RS_RTL)/vigor_rs_gf_inverse.sv \
               $(RS_RTL)/vigor_clock_gate.sv
RS_BENCH    := $(ROOT)/tests/unit/vigor_rs_decoder_tb.sv
RS_KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
RS_CELLS    := $(RS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(RS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
RS_LIBERTY  := $(RS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: rs_decoder rs_decoder_lint rs_decoder_cells

rs_decoder: rs_decoder_lint $(foreach lanes,$(RS_LANES),rs_decoder_sim_$(lanes))

# Kit cell models are linted with their warnings off
rs_decoder_lint:
	mkdir -p $(RS_BUILD)
	printf '`verilator_config\nlint_off -file "$(RS_KIT)/*"\n' > $(RS_BUILD)/kit.vlt
	for lanes in 2 3 4 5 6 7 8; do \
	  verilator --lint-only -Wall -Wno-SPECIFYIGN -DFUNCTIONAL -GLANES=$$lanes --top-module vigor_rs_decoder \
	    $(RS_BUILD)/kit.vlt $(RS_CELLS) $(RS_SOURCES) || exit 1; \
	done

rs_decoder_sim_%: $(RS_SOURCES) $(RS_BENCH)
	mkdir -p $(RS_BUILD)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -DFUNCTIONAL --timescale 1ns/1ps -j 4 \
	  --top-module vigor_rs_decoder_tb -GLANES=$* -Mdir $(RS_BUILD)/lanes_$* -o sim \
	  $(RS_BENCH) $(RS_CELLS) $(RS_SOURCES) > $(RS_BUILD)/lanes_$*.build.log
	$(RS_BUILD)/lanes_$*/sim +seed=$(RS_SEED) | tee $(RS_BUILD)/lanes_$*.log
	grep -q "^PASS" $(RS_BUILD)/lanes_$*.log

rs_decoder_cells:
	mkdir -p $(RS_BUILD)
	for lanes in $(RS_LANES); do \
	  yosys -q -l $(RS_BUILD)/cells_$$lanes.log -p "read_liberty -lib $(RS_LIBERTY); \
	    read_slang --top vigor_rs_decoder -G LANES=$$lanes $(RS_SOURCES); \
	    synth -top vigor_rs_decoder -flatten -noabc; chformal -remove; opt_clean -purge; \
	    dfflibmap -liberty $(RS_LIBERTY); opt; \
	    abc -liberty $(RS_LIBERTY) -D 11625 -script +strash;dch;map,-B,0.9;topo;stime,-c; \
	    opt_clean -purge; tee -o $(RS_BUILD)/cells_$$lanes.txt stat -liberty $(RS_LIBERTY)" || exit 1; \
	done
