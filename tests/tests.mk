# ============================================================================
# tests.mk : model, cases, bench and sign-off function targets
# ============================================================================

PYTHON         ?= python3
SIGNOFF_CONFIG := signoff/vigor_mfe.toml
SIGNOFF_OUT    ?= build/signoff

# ----------------------------------------------------------------------------
# Reference model and generated cases
# ----------------------------------------------------------------------------
.PHONY: model-test cases cases-check
model-test:
	$(PYTHON) tests/model/selftest.py

cases:
	$(PYTHON) tests/model/gen_cases.py

# The committed cases must equal a fresh generation
cases-check:
	rm -rf build/cases
	CASES_DIR=build/cases $(PYTHON) tests/model/gen_cases.py >/dev/null
	diff -r -q tests/cases build/cases

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------
.PHONY: bench xcheck
bench:
	tests/run_bench.sh

xcheck:
	tests/run_bench.sh --xcheck

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------
.PHONY: proofs proof-scan-slot proof-encoder-muted
proofs: proof-scan-slot proof-encoder-muted

proof-scan-slot:
	tests/proofs/scan_slot_idle.sh

proof-encoder-muted:
	tests/proofs/encoder_muted_idle.sh

# ----------------------------------------------------------------------------
# Sign-off command
# ----------------------------------------------------------------------------
.PHONY: signoff-function signoff-early signoff-run
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function

signoff-early: $(FLOW_OUT)/5_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_OUT)/5_place.odb --out $(SIGNOFF_OUT)/early

# SIGNOFF_FLAGS=--record renews runs/signoff.csv
SIGNOFF_FLAGS ?=

signoff-run:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/vigor_mfe

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------
# Every stage to GDS and the views, the sign-off command, then the project's
# own checks: the strict antenna count (beside the sign-off command, its
# output in build/flow/antenna/make.log), clocks and layout, the views read
# back against the sign-off slack, scan shift on the final netlist and the
# four-state reset check. Every part runs, and any failure fails the target.
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory gds views
	@failed=0; mkdir -p $(FLOW_OUT)/antenna; \
	$(MAKE) --no-print-directory check-antennas > $(FLOW_OUT)/antenna/make.log 2>&1 & antenna=$$!; \
	$(MAKE) --no-print-directory signoff-run || failed=1; \
	wait $$antenna || failed=1; tail -3 $(FLOW_OUT)/antenna/make.log; \
	$(MAKE) --no-print-directory check-views || failed=1; \
	$(MAKE) --no-print-directory check-clocks || failed=1; \
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(FLOW_OUT)/9_final.v || failed=1; \
	$(MAKE) --no-print-directory xcheck || failed=1; \
	exit $$failed

# ----------------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------------
.PHONY: ci
ci:
	tests/ci.sh
