# ============================================================================
# Makefile
# Build, check and sign-off targets of Comber-RXO
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
export TMPDIR ?= /tmp

CONFIG      := signoff/comber_rxo.toml
BUILD       := build/comber_rxo

.PHONY: all bench ci early-check model xcheck signoff clean

all: place

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

bench:
	signoff run $(CONFIG) --only lock,design,bench

model:
	$(MAKE) -C models

xcheck:
	$(MAKE) -C tests/xcheck

# ----------------------------------------------------------------------------
# Implementation stages
# ----------------------------------------------------------------------------

include flow/flow.mk
include checks/checks.mk

# ----------------------------------------------------------------------------
# Continuous integration and sign-off
# ----------------------------------------------------------------------------

ci:
	bash .ci/steps.sh

# The whole sign-off. After the final stage three jobs run side by side:
# the hand-off views, signoff's checks, and the project's own checks, which
# start once signoff has written its parasitics. The stage slack check reads
# signoff's report, so it runs after signoff ends. Each job logs to its own
# file, all always run to their end, and any one failing fails the target.
# The recipe calls make, so make runs it even with -n: a dry run deletes the
# sign-off parasitics and starts sign-off.
SIGNOFF_FLAGS ?= --record
SIGNOFF_OUT   := build/signoff/$(DESIGN)
SIGNOFF_WAIT  ?= 7200

signoff: final
	@mkdir -p $(BUILD)/logs; rm -f $(SIGNOFF_OUT)/parasitics/*.spef $(CHECK_RESULTS)/stage_wns.txt; status=0; \
	$(MAKE) --no-print-directory views views-check > $(BUILD)/logs/signoff_views.log 2>&1 & views=$$!; \
	signoff run $(CONFIG) -j $(NUM_THREADS) $(SIGNOFF_FLAGS) > $(BUILD)/logs/signoff_run.log 2>&1 & run=$$!; \
	waited=0; \
	until [ -s $(SIGNOFF_OUT)/parasitics/FF.spef ] \
	      && [ $$(stat -c %s $(SIGNOFF_OUT)/parasitics/SS.spef) = $$(stat -c %s $(SIGNOFF_OUT)/parasitics/FF.spef) ]; do \
	    if ! kill -0 $$run 2>/dev/null || [ $$waited -ge $(SIGNOFF_WAIT) ]; then \
	        echo "signoff wrote no parasitics"; status=1; break; \
	    fi; \
	    sleep 30; waited=$$((waited + 30)); \
	done; \
	sleep 30; \
	$(MAKE) --no-print-directory own-checks OWN_CHECKS='$(filter-out check-stage-wns,$(OWN_CHECKS))' \
	    > $(BUILD)/logs/signoff_own_checks.log 2>&1 || status=1; \
	wait $$run || status=1; \
	$(MAKE) --no-print-directory check-stage-wns >> $(BUILD)/logs/signoff_own_checks.log 2>&1 || status=1; \
	wait $$views || status=1; \
	tail -n 40 $(BUILD)/logs/signoff_run.log; \
	grep -E '^(own checks|[a-z_]+ +.* (pass|MISS) )' $(BUILD)/logs/signoff_own_checks.log || true; \
	tail -n 5 $(BUILD)/logs/signoff_views.log; \
	exit $$status

clean:
	rm -rf $(BUILD)
