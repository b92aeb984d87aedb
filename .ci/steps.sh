#!/usr/bin/env bash
# ============================================================================
# steps.sh
# Checks that every landing must pass
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

config=signoff/comber_rxo.toml
build=build/comber_rxo
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    echo "=== $name: PASS"
    passed=$((passed + 1))
  else
    echo "=== $name: FAIL"
    failed=$((failed + 1))
  fi
}

# signoff exits 0 for PASS, OPEN and PARTIAL; a FAIL or ERROR exits non-zero
step "signoff lock, design, bench, coverage, mutants" \
  signoff run $config --only lock,design,bench,coverage,mutants

step "flow through global placement" make gplace

step "signoff early on the placed database" \
  signoff run $config --early $build/3_1_gplace.odb

step "floorplan and scan targets" make check-floorplan CHECK_STAGE=3_1_gplace

step "four-state reset simulation" make xcheck

step "violation map reader" make drc-map-test

step "views check on its test cases" make views-check-test

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
