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
# The bench, coverage and mutant checks each build their own model of the
# bench, about a quarter of an hour on one core for its largest file, and one
# sign-off run builds only two of them at a time. Each level's three checks
# therefore run as sign-off runs of their own, to be started side by side
# (make -j 6 ci-function). A run takes SIGNOFF_CORES unless a setting such
# as gdm_top_mutants_CORES gives its own.
function_checks_bench    = lock,design,bench
function_checks_coverage = coverage
function_checks_mutants  = mutants

# $(1) level, $(2) short name, $(3) checks
define function_rule
.PHONY: ci-function-$(2)-$(3)
ci-function-$(2)-$(3):
	signoff run $$(call signoff_config,$(1)) -j $$(or $$($(1)_$(3)_CORES),$$(SIGNOFF_CORES)) --only $$(function_checks_$(3)) \
	  --out $$(call signoff_out,$(1)).$(3)
endef

$(foreach check,bench coverage mutants,$(eval $(call function_rule,gdm_channel,channel,$(check))))
$(foreach check,bench coverage mutants,$(eval $(call function_rule,gdm_top,top,$(check))))

.PHONY: ci-function ci-function-channel ci-function-top
ci-function: ci-function-channel ci-function-top
ci-function-channel: ci-function-channel-mutants ci-function-channel-bench ci-function-channel-coverage
ci-function-top: ci-function-top-mutants ci-function-top-bench ci-function-top-coverage

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
# The six function runs and the partition's flow start together within the
# machine's 15 cores. Model builds fill the first quarter of an hour with one
# busy core each, and the mutant checks then take most of the cores, the
# top's most, since its mutants run longest and end CI. The top's early check
# needs only the partition's pins and timing, so CI takes them from the
# placed partition rather than routing it.
CI_SIGNOFF_CORES        ?= 2
CI_CHANNEL_MUTANT_CORES ?= 5
CI_TOP_MUTANT_CORES     ?= 9
CI_FLOW_THREADS         ?= 4

CI_GOALS = ci-function-top-mutants ci-function-channel-mutants ci-function-top-coverage \
  ci-function-channel-coverage ci-function-top-bench ci-function-channel-bench ci-flow ci-staging

.PHONY: test ci-staging commit-bound commit-bound-bad

# Staging at a depth of 64, the chase runs at 48, and the commit bound's
# closed form against its search, which must refuse a shifted form
ci-staging: bench-deep bench-chase commit-bound commit-bound-bad

commit-bound:
	$(PYTHON_EXE) scripts/commit_bound.py

commit-bound-bad:
	@if $(PYTHON_EXE) scripts/commit_bound.py --late-offset 1 > /dev/null; then \
	  echo "FAIL commit bound: a shifted closed form was not refused"; exit 1; \
	else echo "PASS commit bound: a shifted closed form is refused"; fi

test:
	$(MAKE) --no-print-directory -j 8 --output-sync=target SIGNOFF_CORES=$(CI_SIGNOFF_CORES) \
	  gdm_channel_mutants_CORES=$(CI_CHANNEL_MUTANT_CORES) gdm_top_mutants_CORES=$(CI_TOP_MUTANT_CORES) \
	  FLOW_THREADS=$(CI_FLOW_THREADS) VIEW_STAGE=3_place $(CI_GOALS)
