# ------------------------------------------------------------------
# rate_check.mk: ingress stalls and sustained rate behind failures
# ------------------------------------------------------------------

# Tree that holds rtl/, tb/, designs/ and tests/, for example the
# ECO's patched copy, and the build folder
RATE_CHECK_SOURCE ?= .
RATE_CHECK_DIR    ?= build/rate_check
# --eco for the ECO's patched copy: the model then writes test=long_run's
# expectations with the zero-change undo rule
RATE_CHECK_MODEL_ARGS ?=

.PHONY: rate-check

rate-check:
	RATE_CHECK_MODEL_ARGS='$(RATE_CHECK_MODEL_ARGS)' scripts/rate_check.sh $(RATE_CHECK_SOURCE) $(RATE_CHECK_DIR)
