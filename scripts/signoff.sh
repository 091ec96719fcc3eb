#!/usr/bin/env bash
# Full sign-off
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff_logs
threads=${FLOW_THREADS:-8}
passed=0
failed=0
failures=""

# Run one step, keep its log, and count it
step() {
  local name=$1
  shift
  local start=$(date +%s)
  echo "signoff: $name: $*"
  if "$@" > "build/signoff_logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "signoff: $name passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    tail -n 30 "build/signoff_logs/$name.log"
    echo "signoff: $name FAILED in $(( $(date +%s) - start )) s"
  fi
}

# Accept a sign-off run only with a verdict of PASS
# OPEN is printed but counted as failed, because only PASS is signed off.
verdict() {
  signoff run "$@" | tee /dev/stderr | tail -n 1 | grep -q '^SIGNOFF PASS'
}

# Build every level to GDS, and the SRAM views that power reads
step power-views make power-views
step walker-build make walker-views FLOW_THREADS=$threads
step top-build make top-eco

# Run the command at each level, the walker first
step walker-signoff verdict signoff/twe_walker.toml
step top-signoff verdict signoff/twe_top.toml

# Run the project's own scripts on the routed levels
for script in xcheck slvt-share clock-tree flat-timing power-compare scan-shift ir-maps; do
  step "$script" make "$script"
done

echo "signoff: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
