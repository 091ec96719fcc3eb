#!/usr/bin/env bash
# Full sign-off
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff_logs
rm -f build/signoff_logs/*.status
threads=${FLOW_THREADS:-14}
top_cores=${TOP_CORES:-12}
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
    echo passed > "build/signoff_logs/$name.status"
    echo "signoff: $name passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo FAILED > "build/signoff_logs/$name.status"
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
# The walker's sign-off needs nothing of the top, so it runs on its own
# cores while the top is built; its step is counted once the top is built.
step power-views make power-views
step walker-build make walker-views FLOW_THREADS=$threads
walker_cores=$(( $(nproc) > top_cores + 2 ? $(nproc) - top_cores : 2 ))
step walker-signoff verdict signoff/twe_walker.toml -j "$walker_cores" &
walker_pid=$!
step top-build make top-eco TOP_CORES=$top_cores
wait "$walker_pid" || true
walker_status=$(tail -n 1 build/signoff_logs/walker-signoff.status 2>/dev/null || echo FAILED)
if [ "$walker_status" = passed ]; then passed=$((passed + 1)); else failed=$((failed + 1)); failures="$failures walker-signoff"; fi

# Run the command at the top
step top-signoff verdict signoff/twe_top.toml

# Run the project's own scripts on the placed and routed levels
# The walker's floorplan check reads its placed database, chains included.
for script in check-floorplan check-floorplan-top check-floorplan-top-negative xcheck slvt-share clock-tree flat-timing power-compare scan-shift ir-maps strap-spacing; do
  step "$script" make "$script"
done

echo "signoff: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
