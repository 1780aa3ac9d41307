# ============================================================================
# Makefile : Vigor-MFE build targets
# ============================================================================

.DEFAULT_GOAL := place

include flow/flow.mk

include tests/tests.mk
