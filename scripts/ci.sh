#!/usr/bin/env bash
# Integration checks
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

WALKER_RESULTS=build/flow/twe_walker/results/asap7/twe_walker/base
TOP_RESULTS=build/flow_top/results/asap7/twe_top/base
passed=0
failed=0
failures=""

# Run one step, keep its log, and count it
step() {
  local name=$1
  shift
  local start=$(date +%s)
  echo "ci: $name: $*"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    tail -n 40 "build/ci/$name.log"
    echo "ci: $name FAILED in $(( $(date +%s) - start )) s"
  fi
}

# Fail a sign-off run that does not end with an accepted verdict
signoff_step() {
  signoff run "$@" | tee /dev/stderr | tail -n 1 | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# Model and cases
step model make model-check
step cases make cases-check

# Documents
step docs scripts/check_docs.sh

# Run-time macro views
step power-views make power-views

# Function at both levels
step top-function signoff_step signoff/twe_top.toml --only lock,design,bench,coverage,mutants
step walker-function signoff_step signoff/twe_walker.toml --only lock,design,bench

# Walker through global placement
step walker-placement make ci-walker
step floorplan-negative make check-floorplan-negative-gp

# Constraints before routing
step walker-early signoff_step signoff/twe_walker.toml --early $WALKER_RESULTS/3_3_place_gp.odb
step top-synthesis make top-synth-blackbox
step top-floorplan make check-floorplan-top-settings
step top-floorplan-negative make check-floorplan-top-settings-negative
step top-early signoff_step signoff/twe_top.toml --early $TOP_RESULTS/1_synth.v

echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
