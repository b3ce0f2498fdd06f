# ============================================================================
# Makefile : Ohio-GDM build, tests and sign-off
# ============================================================================

SHELL := /bin/bash

include tools/tools.mk
include flow/flow.mk
include tb/bench.mk
include model/model.mk
include flow/signoff.mk
include scripts/checks.mk
include flow/handoff.mk

SIGNOFF_CORES ?= 8

# ---------------------------------------------------------------------------
# Function checks of both levels
# ---------------------------------------------------------------------------
.PHONY: ci-function ci-function-channel ci-function-top

ci-function: ci-function-channel ci-function-top

ci-function-channel:
	signoff run signoff/gdm_channel.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage \
	  --out build/signoff/gdm_channel.function

ci-function-top:
	signoff run signoff/gdm_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage \
	  --out build/signoff/gdm_top.function

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
# The function checks of both levels and the partition's flow run side by
# side within the machine's 15 cores. The top's early check needs only the
# partition's pins and timing, so CI takes them from the placed partition
# rather than routing it.
CI_SIGNOFF_CORES ?= 5
CI_FLOW_THREADS  ?= 4

.PHONY: test

test:
	$(MAKE) --no-print-directory -j 3 --output-sync=target SIGNOFF_CORES=$(CI_SIGNOFF_CORES) \
	  FLOW_THREADS=$(CI_FLOW_THREADS) VIEW_STAGE=3_place ci-function-channel ci-function-top ci-flow
