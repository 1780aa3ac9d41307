# ============================================================================
# flow.mk : synthesis to placement, one checkpoint per stage
# ============================================================================

FLOW_HOME  ?= /opt/orfs/flow
PDK_ROOT   ?= /opt/pdk
LANES      ?= 2
FLOW_OUT   ?= build/flow
RTL_FILES  ?= $(sort $(wildcard rtl/*.sv))
FLOW_SDC   := constraints/vigor_mfe_func.sdc constraints/vigor_mfe_flow.sdc
OPENROAD   ?= openroad -no_init -no_splash -exit
YOSYS      ?= yosys -q

export FLOW_HOME PDK_ROOT LANES FLOW_OUT RTL_FILES FLOW_SDC

STAMPS      := $(FLOW_OUT)/stamps
TIMED        = /usr/bin/time -a -o $(FLOW_OUT)/reports/runtimes.txt -f "$(1) %e s %M kB"
FLOW_COMMON := flow/settings.tcl flow/scripts/load.tcl flow/scripts/rc.tcl

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage's stamp holds the hash of everything it reads. The stamp is only
# rewritten when that hash changes, so make reruns a stage on a change of
# content and never on a change of date alone. Paths inside the build
# folder are left out, so that a folder can be renamed.
define stamp
	@mkdir -p $(STAMPS) $(FLOW_OUT)/reports $(FLOW_OUT)/logs
	@{ echo "LANES=$(LANES)"; sha256sum $(1) | sed 's|  $(FLOW_OUT)/|  |'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

.PHONY: FORCE
.DELETE_ON_ERROR:
FORCE:

$(STAMPS)/1_synth: FORCE
	$(call stamp,$(RTL_FILES) $(FLOW_SDC) flow/settings.tcl flow/scripts/synth.tcl)
$(STAMPS)/2_floorplan: $(FLOW_OUT)/1_synth.v FORCE
	$(call stamp,$(FLOW_OUT)/1_synth.v $(FLOW_OUT)/1_synth.sdc $(FLOW_COMMON) flow/scripts/floorplan.tcl)
$(STAMPS)/3_scan: $(FLOW_OUT)/2_floorplan.odb FORCE
	$(call stamp,$(FLOW_OUT)/2_floorplan.odb $(FLOW_COMMON) flow/scripts/scan.tcl)
$(STAMPS)/4_pdn: $(FLOW_OUT)/3_scan.odb FORCE
	$(call stamp,$(FLOW_OUT)/3_scan.odb $(FLOW_COMMON) flow/scripts/pdn.tcl)
$(STAMPS)/5_place: $(FLOW_OUT)/4_pdn.odb FORCE
	$(call stamp,$(FLOW_OUT)/4_pdn.odb $(FLOW_COMMON) flow/scripts/place.tcl flow/scripts/scan_stitch.tcl flow/scripts/clock_tree.tcl)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(FLOW_OUT)/1_synth.v: $(STAMPS)/1_synth
	$(call TIMED,1_synth) $(YOSYS) -l $(FLOW_OUT)/logs/1_synth.log -c flow/scripts/synth.tcl

$(FLOW_OUT)/2_floorplan.odb: $(STAMPS)/2_floorplan
	$(call TIMED,2_floorplan) $(OPENROAD) -log $(FLOW_OUT)/logs/2_floorplan.log flow/scripts/floorplan.tcl

$(FLOW_OUT)/3_scan.odb: $(STAMPS)/3_scan
	$(call TIMED,3_scan) $(OPENROAD) -log $(FLOW_OUT)/logs/3_scan.log flow/scripts/scan.tcl

$(FLOW_OUT)/4_pdn.odb: $(STAMPS)/4_pdn
	$(call TIMED,4_pdn) $(OPENROAD) -log $(FLOW_OUT)/logs/4_pdn.log flow/scripts/pdn.tcl

$(FLOW_OUT)/5_place.odb: $(STAMPS)/5_place
	$(call TIMED,5_place) $(OPENROAD) -log $(FLOW_OUT)/logs/5_place.log flow/scripts/place.tcl

.PHONY: synth floorplan scan pdn place
synth:     $(FLOW_OUT)/1_synth.v
floorplan: $(FLOW_OUT)/2_floorplan.odb
scan:      $(FLOW_OUT)/3_scan.odb
pdn:       $(FLOW_OUT)/4_pdn.odb
place:     $(FLOW_OUT)/5_place.odb

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# ci-place stops on an empty SDC query, an unconstrained endpoint, an illegal
# macro or cell, a loose supply, or a miss of the floorplan and scan targets
.PHONY: ci-place check-place check-floorplan
ci-place: place check-place check-floorplan

check-place: $(FLOW_OUT)/5_place.odb
	CHECK_STAGE=5_place CHECK_MODE=func CHECK_LAYOUT=1 CHECK_SDC=constraints/vigor_mfe_func.sdc \
	  $(OPENROAD) -log $(FLOW_OUT)/logs/check_place_func.log flow/scripts/ci_checks.tcl
	CHECK_STAGE=5_place CHECK_MODE=shift CHECK_LAYOUT=0 CHECK_SDC=constraints/vigor_mfe_shift.sdc \
	  CHECK_OTHER=$(FLOW_OUT)/reports/unconstrained_func.txt \
	  $(OPENROAD) -log $(FLOW_OUT)/logs/check_place_shift.log flow/scripts/ci_checks.tcl

check-floorplan: $(FLOW_OUT)/5_place.odb
	$(OPENROAD) -log $(FLOW_OUT)/logs/check_floorplan.log flow/scripts/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Picture of the placed layout
# ----------------------------------------------------------------------------
IMAGE_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
              $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef

.PHONY: image
image: $(FLOW_OUT)/reports/placed.png

$(FLOW_OUT)/reports/placed.png: $(FLOW_OUT)/5_place.odb flow/scripts/image.py
	klayout -zz -rd layout=$(FLOW_OUT)/5_place.def -rd lefs="$(IMAGE_LEFS)" -rd image=$@ -rd width=900 \
	  -r flow/scripts/image.py

.PHONY: image-final
image-final: $(FLOW_OUT)/reports/final.png

$(FLOW_OUT)/reports/final.png: $(FLOW_OUT)/9_final.odb flow/scripts/image.py
	klayout -zz -rd layout=$(FLOW_OUT)/9_final.def -rd lefs="$(IMAGE_LEFS)" -rd image=$@ -rd width=900 \
	  -r flow/scripts/image.py

# ----------------------------------------------------------------------------
# Static IR drop of the placed grid
# ----------------------------------------------------------------------------
.PHONY: ir
ir: $(FLOW_OUT)/reports/5_place_power.txt

$(FLOW_OUT)/reports/5_place_power.txt: $(FLOW_OUT)/5_place.odb flow/scripts/ir.tcl
	$(call TIMED,ir) $(OPENROAD) -log $(FLOW_OUT)/logs/ir.log flow/scripts/ir.tcl

# ----------------------------------------------------------------------------
# Clock tree, routing and stream-out
# ----------------------------------------------------------------------------
CLOCK_COMMON := $(FLOW_COMMON) flow/scripts/clock_tree.tcl signoff/skew_schedule.toml

$(STAMPS)/6_cts: $(FLOW_OUT)/5_place.odb FORCE
	$(call stamp,$(FLOW_OUT)/5_place.odb $(CLOCK_COMMON) flow/scripts/cts.tcl)
$(STAMPS)/7_groute: $(FLOW_OUT)/6_cts.odb FORCE
	$(call stamp,$(FLOW_OUT)/6_cts.odb $(CLOCK_COMMON) flow/scripts/diodes.tcl flow/scripts/route.tcl)
$(STAMPS)/8_route: $(FLOW_OUT)/7_groute.odb FORCE
	$(call stamp,$(FLOW_OUT)/7_groute.odb $(CLOCK_COMMON) flow/scripts/route.tcl)
$(STAMPS)/8_eco: $(FLOW_OUT)/8_route.odb FORCE
	$(call stamp,$(FLOW_OUT)/8_route.odb $(CLOCK_COMMON) flow/scripts/diodes.tcl flow/scripts/diode_cover.tcl flow/scripts/extract.tcl flow/scripts/eco.tcl)
$(STAMPS)/9_final: $(FLOW_OUT)/8_eco.odb FORCE
	$(call stamp,$(FLOW_OUT)/8_eco.odb $(CLOCK_COMMON) flow/scripts/final.tcl)

$(FLOW_OUT)/6_cts.odb: $(STAMPS)/6_cts
	$(call TIMED,6_cts) $(OPENROAD) -log $(FLOW_OUT)/logs/6_cts.log flow/scripts/cts.tcl

$(FLOW_OUT)/7_groute.odb: $(STAMPS)/7_groute
	ROUTE_STEP=global $(call TIMED,7_groute) $(OPENROAD) -log $(FLOW_OUT)/logs/7_groute.log flow/scripts/route.tcl

$(FLOW_OUT)/8_route.odb: $(STAMPS)/8_route
	ROUTE_STEP=detailed $(call TIMED,8_route) $(OPENROAD) -log $(FLOW_OUT)/logs/8_route.log flow/scripts/route.tcl

# Repair on extracted parasitics. Extraction runs in a session of its own,
# since it reorders wires that the router then cannot read. The repair
# session ends with a trial route that names the held nets in the way, and
# the route session releases them and routes only the touched nets. Nets
# that its route leaves over the antenna ratio get diodes there, and a
# third session routes them. It stops on a changed held net, a router
# marker on a rerouted net, an antenna or an open net in its own
# extraction.
$(FLOW_OUT)/8_eco.odb: $(STAMPS)/8_eco
	EXTRACT_STAGE=8_route $(OPENROAD) -log $(FLOW_OUT)/logs/8_route_extract.log flow/scripts/extract.tcl
	ECO_FROM=8_route ECO_STAGE=8_eco ECO_STEP=repair $(call TIMED,8_eco_repair) \
	  $(OPENROAD) -log $(FLOW_OUT)/logs/8_eco_repair.log flow/scripts/eco.tcl
	rm -f $(FLOW_OUT)/8_eco.odb $(FLOW_OUT)/8_eco_antenna.odb $(FLOW_OUT)/reports/8_eco_antenna_nets.txt
	ECO_FROM=8_route ECO_STAGE=8_eco ECO_STEP=route $(call TIMED,8_eco) \
	  $(OPENROAD) -log $(FLOW_OUT)/logs/8_eco.log flow/scripts/eco.tcl
	test -f $(FLOW_OUT)/reports/8_eco_antenna_nets.txt
	if [ -s $(FLOW_OUT)/8_eco_antenna.odb ]; then \
	  ECO_FROM=8_route ECO_STAGE=8_eco ECO_STEP=antenna $(call TIMED,8_eco_antenna) \
	    $(OPENROAD) -log $(FLOW_OUT)/logs/8_eco_antenna.log flow/scripts/eco.tcl; fi
	test -f $@

$(FLOW_OUT)/9_final.odb: $(STAMPS)/9_final
	$(call TIMED,9_final) $(OPENROAD) -log $(FLOW_OUT)/logs/9_final.log flow/scripts/final.tcl

.PHONY: cts groute route eco final
cts:    $(FLOW_OUT)/6_cts.odb
groute: $(FLOW_OUT)/7_groute.odb
route:  $(FLOW_OUT)/8_route.odb
eco:    $(FLOW_OUT)/8_eco.odb
final:  $(FLOW_OUT)/9_final.odb

# ----------------------------------------------------------------------------
# GDS by KLayout, with the kit's cells and SRAM layouts
# ----------------------------------------------------------------------------
# The technology file's LEF paths count from the DEF's folder, so it is
# written there; streamed from elsewhere, the GDS would lose its vias.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
GDS_INPUTS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                $(SRAM_DIR)/gds/RM_IHPSG13_1P_1024x64_c2_bm_bist.gds \
                $(SRAM_DIR)/gds/RM_IHPSG13_1P_2048x64_c2_bm_bist.gds
GDS_LEFS     := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                $(SRAM_DIR)/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef \
                $(SRAM_DIR)/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef
# The SRAM layouts name bit-cell placeholders that hold no shapes
export GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

.PHONY: gds
gds: $(FLOW_OUT)/9_final.gds

$(FLOW_OUT)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(GDS_LEFS) --reference-dir $(FLOW_OUT) --map-files $(PLATFORM_DIR)/sg13g2.map

$(FLOW_OUT)/9_final.gds: $(FLOW_OUT)/9_final.odb $(FLOW_OUT)/klayout.lyt
	$(call TIMED,gds) klayout -zz -rd design_name=vigor_mfe -rd in_def=$(FLOW_OUT)/9_final.def \
	  -rd in_files="$(GDS_INPUTS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(FLOW_OUT)/klayout.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_OUT)/logs/9_gds.log
	@if grep -q 'ERROR' $(FLOW_OUT)/logs/9_gds.log; then rm -f $@; exit 1; fi

# ----------------------------------------------------------------------------
# Views for the chip level
# ----------------------------------------------------------------------------
# Every view is written in a session of its own. With several corners
# loaded, a fast timing model takes the slow corner's clock to output.
VIEW_DIR     := $(FLOW_OUT)/views
VIEW_MODES   ?= func shift
VIEW_CORNERS ?= slow fast
VIEW_TECH    := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
VIEW_SESSION  = $(OPENROAD) -log $(FLOW_OUT)/logs/views_$(1).log flow/scripts/views.tcl

.PHONY: views
views: $(FLOW_OUT)/9_final.odb $(FLOW_OUT)/9_final.gds
	@mkdir -p $(VIEW_DIR) $(FLOW_OUT)/logs $(FLOW_OUT)/reports
	VIEW=layout $(call TIMED,views_layout) $(call VIEW_SESSION,layout)
	python3 flow/scripts/view_abstract.py $(VIEW_DIR)/vigor_mfe_tool.lef $(VIEW_TECH) $(VIEW_DIR)/vigor_mfe.lef
	rm -f $(VIEW_DIR)/vigor_mfe_tool.lef
	cp $(FLOW_OUT)/9_final.gds $(VIEW_DIR)/vigor_mfe.gds
	for corner in $(VIEW_CORNERS); do \
	  VIEW=parasitics CORNER=$$corner $(call VIEW_SESSION,parasitics_$$corner) || exit 1; \
	done
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  VIEW=constraints MODE=$$mode CORNER=$$corner $(call VIEW_SESSION,sdc_$${mode}_$$corner) || exit 1; \
	  VIEW=model MODE=$$mode CORNER=$$corner $(call VIEW_SESSION,model_$${mode}_$$corner) || exit 1; \
	done; done

# Pin, clock and reference tables of the integration notes, rewritten in
# place from the final database, the hand-off SDC and the models
VIEW_RUN ?= route4

.PHONY: integration-tables
integration-tables:
	DOC=doc/integration.rst RUN_NAME=$(VIEW_RUN) \
	  $(OPENROAD) -log $(FLOW_OUT)/logs/view_pins.log flow/scripts/view_pins.tcl

# ----------------------------------------------------------------------------
# Views read back
# ----------------------------------------------------------------------------
# The abstract against the GDS, and the netlist, SPEF, SDC and models in a
# fresh session a mode and corner against the sign-off slack of the same
# layout. VIEW_REFERENCE is the report of that sign-off run.
VIEW_REFERENCE ?= $(SIGNOFF_OUT)/vigor_mfe/report.json

.PHONY: check-views
check-views:
	@failed=0; \
	python3 flow/scripts/view_check_layout.py $(VIEW_DIR) $(VIEW_TECH) $(GDS_LEFS) || failed=1; \
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  rm -f $(FLOW_OUT)/reports/views_check_$${mode}_$$corner.txt; \
	  MODE=$$mode CORNER=$$corner $(OPENROAD) -log $(FLOW_OUT)/logs/check_views_$${mode}_$$corner.log \
	    flow/scripts/view_check_timing.tcl > /dev/null || failed=1; \
	done; done; \
	python3 flow/scripts/view_compare.py $(VIEW_REFERENCE) $(FLOW_OUT)/reports \
	  "$(VIEW_MODES)" "$(VIEW_CORNERS)" $(VIEW_DIR) || failed=1; \
	exit $$failed

# ----------------------------------------------------------------------------
# Clock and layout measurements
# ----------------------------------------------------------------------------
# Sign-off does not measure these. CLOCK_CHECK_STAGE picks the database;
# limits may be passed as MAX_INSERTION_NS, MAX_SKEW_NS, MAX_HOLD_PCT and
# MAX_UTIL_PCT.
CLOCK_CHECK_STAGE ?= 9_final

.PHONY: check-clocks
check-clocks:
	@failed=0; export CHECK_STAGE=$(CLOCK_CHECK_STAGE); \
	CHECK_MODE=func $(OPENROAD) -log $(FLOW_OUT)/logs/check_clocks_func.log flow/scripts/check_clocks.tcl || failed=1; \
	CHECK_MODE=shift $(OPENROAD) -log $(FLOW_OUT)/logs/check_clocks_shift.log flow/scripts/check_clocks.tcl || failed=1; \
	$(OPENROAD) -log $(FLOW_OUT)/logs/check_physical.log flow/scripts/check_physical.tcl || failed=1; \
	exit $$failed

# ----------------------------------------------------------------------------
# Repair margins at global route
# ----------------------------------------------------------------------------
# Each signal net's load and slew on the global-route estimate (7_groute)
# against the flow's extraction of the routed layout (8_route), and the
# margin that this gives; fails if the flow's margin lies below it.
# MARGIN_SIGNOFF names a sign-off run's folder of the same build, whose
# parasitics are then compared with the flow's extraction of 9_final.
MARGIN_SIGNOFF ?=
MARGIN_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(SRAM_DIR)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
               $(SRAM_DIR)/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: repair-margins
repair-margins:
	@mkdir -p $(FLOW_OUT)/reports $(FLOW_OUT)/logs
	MARGIN_STEP=estimate MARGIN_LIST=$(FLOW_OUT)/reports/margins_estimate.txt \
	  $(OPENROAD) -log $(FLOW_OUT)/logs/margins_estimate.log flow/scripts/margins.tcl
	MARGIN_STEP=extracted MARGIN_LIST=$(FLOW_OUT)/reports/margins_extracted.txt \
	  $(OPENROAD) -log $(FLOW_OUT)/logs/margins_extracted.log flow/scripts/margins.tcl
	python3 flow/scripts/margins.py $(FLOW_OUT)/reports/margins_estimate.txt \
	  $(FLOW_OUT)/reports/margins_extracted.txt $(FLOW_OUT)/reports/repair_margins.txt $(MARGIN_LIBS) \
	  $(if $(MARGIN_SIGNOFF),--spef $(FLOW_OUT)/9_final_slow.spef $(MARGIN_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	    --spef $(FLOW_OUT)/9_final_fast.spef $(MARGIN_SIGNOFF)/parasitics/fast_1p32V_m40C.spef)

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------
SCAN_NETLIST ?=

.PHONY: check-scan
check-scan:
	python3 flow/scripts/scan_shift.py $(SCAN_NETLIST)

# ----------------------------------------------------------------------------
# Size breakdown
# ----------------------------------------------------------------------------
# Cells by unit from a synthesis that keeps the hierarchy, then by stage
# from the databases in FLOW_OUT. An empty SIZE_FINAL stops at placement.
SIZE_OUT   ?= $(FLOW_OUT)/size
SIZE_FINAL ?= 9_final

.PHONY: size-report
size-report:
	@mkdir -p $(SIZE_OUT)
	SIZE_STEP=units SIZE_OUT=$(SIZE_OUT) $(YOSYS) -l $(SIZE_OUT)/units.log -c flow/scripts/size_report.tcl
	SIZE_STEP=layout SIZE_OUT=$(SIZE_OUT) SIZE_FINAL=$(SIZE_FINAL) \
	  $(OPENROAD) -log $(SIZE_OUT)/layout.log flow/scripts/size_report.tcl

# ----------------------------------------------------------------------------
# Strict antenna count on the GDS
# ----------------------------------------------------------------------------
# Sign-off's antenna check does not see the metal and gates inside the
# SRAMs, and the kit's antenna deck counts a driver or diode that only a
# higher metal joins. This copy of the kit's deck, made at run time, counts
# a driver or diode only from the metal that joins it, over the whole GDS
# with the SRAM layouts. Any gate over the technology LEF's ratio fails it.
# ANTENNA_GDS, ANTENNA_TOP and ANTENNA_OUT pick another layout.
ANTENNA_DECKS   := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_GDS     ?= $(FLOW_OUT)/9_final.gds
ANTENNA_TOP     ?= vigor_mfe
ANTENNA_OUT     ?= $(FLOW_OUT)/antenna
ANTENNA_THREADS ?= 4

.PHONY: check-antennas check-antennas-case
check-antennas: $(ANTENNA_GDS)
	@mkdir -p $(ANTENNA_OUT) $(FLOW_OUT)/reports
	rm -f $(ANTENNA_OUT)/strict.drc $(ANTENNA_OUT)/antenna.lyrdb $(ANTENNA_OUT)/antenna.log
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_OUT)/strict.drc
	grep -q "put('has_diode', 0)" $(ANTENNA_OUT)/strict.drc
	grep -q '{ "d" => diode, var =>' $(ANTENNA_OUT)/strict.drc
	grep -q 'area(d) > 0.16 ? 0 : area(#{var}) / area' $(ANTENNA_OUT)/strict.drc
	grep -q "^script_dir = '$(ANTENNA_DECKS)'" $(ANTENNA_OUT)/strict.drc
	$(call TIMED,check_antennas) klayout -b -r $(ANTENNA_OUT)/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) \
	  -rd topcell=$(ANTENNA_TOP) -rd report=$(abspath $(ANTENNA_OUT))/antenna.lyrdb -rd threads=$(ANTENNA_THREADS) \
	  > $(ANTENNA_OUT)/antenna.log 2>&1 || { tail -5 $(ANTENNA_OUT)/antenna.log; exit 1; }
	python3 flow/scripts/antenna_report.py $(ANTENNA_OUT)/antenna.lyrdb $(ANTENNA_OUT)/antenna.log \
	  $(ANTENNA_OUT)/antenna.txt

# The check on a layout made to break the ratio: it must fail there, and
# name the one gate of the case (Metal1 ratio 308.3) and not the other
ANTENNA_CASE := build/antenna_case

check-antennas-case:
	@mkdir -p $(ANTENNA_CASE) $(FLOW_OUT)/reports
	klayout -b -r tests/antenna/make_case.py -rd output=$(ANTENNA_CASE)/case.gds
	if $(MAKE) --no-print-directory check-antennas ANTENNA_GDS=$(ANTENNA_CASE)/case.gds \
	     ANTENNA_TOP=antenna_case ANTENNA_OUT=$(ANTENNA_CASE) ANTENNA_THREADS=2; then \
	  echo "FAIL: the strict antenna check passed a layout that breaks the ratio"; exit 1; fi
	test `grep -vc '^#' $(ANTENNA_CASE)/antenna.txt` = 1
	grep -q '^Ant.b_Metal1  *308.3 ' $(ANTENNA_CASE)/antenna.txt
	@echo "PASS: the strict antenna check fails on the case and names its one gate"
