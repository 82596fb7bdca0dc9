# ------------------------------------------------------------------
# rate_check.mk: ingress stalls and sustained rate behind failures
# ------------------------------------------------------------------

# Tree that holds rtl/, tb/, designs/ and tests/, for example the
# ECO's patched copy, and the build folder
RATE_CHECK_SOURCE ?= .
RATE_CHECK_DIR    ?= build/rate_check

.PHONY: rate-check

rate-check:
	scripts/rate_check.sh $(RATE_CHECK_SOURCE) $(RATE_CHECK_DIR)
