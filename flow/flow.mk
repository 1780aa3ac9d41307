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
FLOW_COMMON := flow/settings.tcl flow/scripts/load.tcl

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage's stamp holds the hash of everything it reads. The stamp is only
# rewritten when that hash changes, so make reruns a stage on a change of
# content and never on a change of date alone.
define stamp
	@mkdir -p $(STAMPS) $(FLOW_OUT)/reports $(FLOW_OUT)/logs
	@{ echo "LANES=$(LANES)"; sha256sum $(1); } > $@.new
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
	$(call stamp,$(FLOW_OUT)/4_pdn.odb $(FLOW_COMMON) flow/scripts/place.tcl flow/scripts/scan_stitch.tcl)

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
	CHECK_MODE=func CHECK_LAYOUT=1 CHECK_SDC=constraints/vigor_mfe_func.sdc \
	  $(OPENROAD) -log $(FLOW_OUT)/logs/check_place_func.log flow/scripts/ci_checks.tcl
	CHECK_MODE=shift CHECK_LAYOUT=0 CHECK_SDC=constraints/vigor_mfe_shift.sdc \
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

# ----------------------------------------------------------------------------
# Static IR drop of the placed grid
# ----------------------------------------------------------------------------
.PHONY: ir
ir: $(FLOW_OUT)/reports/5_place_power.txt

$(FLOW_OUT)/reports/5_place_power.txt: $(FLOW_OUT)/5_place.odb flow/scripts/ir.tcl
	$(call TIMED,ir) $(OPENROAD) -log $(FLOW_OUT)/logs/ir.log flow/scripts/ir.tcl
