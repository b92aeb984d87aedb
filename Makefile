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

# The whole sign-off: layout and views, signoff's checks, then the project's
# own checks, which read signoff's parasitics. Both always run; either one
# failing fails the target.
SIGNOFF_FLAGS ?= --record

signoff: final views
	@status=0; \
	signoff run $(CONFIG) -j $(NUM_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)
