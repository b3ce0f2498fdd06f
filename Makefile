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
.PHONY: test

test: ci-function ci-flow
