# Formal proofs, included by the Makefile

FORMAL_DIR ?= build/formal

.PHONY: prove-slice-reset

CI_TARGETS += prove-slice-reset

# The mutant of cost slice 2 whose write_pending loses its reset gives the outputs of the RTL
prove-slice-reset:
	tests/formal/prove_slice_reset.sh $(FORMAL_DIR)/slice_reset
