#!/usr/bin/env bash
# Virus against sustained cell power
set -u

levels=${POWER_LEVELS:-twe_walker twe_top}
out_root=${POWER_OUT:-build/scripts}
threads=${POWER_THREADS:-4}
failures=0
mkdir -p "$out_root"

# Run the power check of each level with each workload
# With --compare-only, the reports already under $out_root are judged as they are.
if [ "${1:-}" != "--compare-only" ]; then
  for level in $levels; do
    for run in virus workload; do
      out="$out_root/power_${level}_$run"
      echo "power_compare: $level: signoff power with +test=$run into $out"
      rm -f "$out/report.json"
      signoff run "signoff/$level.toml" --only power --out "$out" -j "$threads" \
        -D power_run="test=$run" > "$out.log" 2>&1
      tail -n 1 "$out.log"
    done
  done
fi

# Read cell power as total less macros
cell_power() {
  jq -er '
    if .checks.power.status != "pass" then error("power check \(.checks.power.status // "missing")")
    else .figures.power_mw - .figures.macro_power_mw end' "$1" 2>&1
}

# Compare the two runs of each level
for level in $levels; do
  virus_report="$out_root/power_${level}_virus/report.json"
  workload_report="$out_root/power_${level}_workload/report.json"
  if ! virus_mw=$(cell_power "$virus_report"); then
    echo "power_compare: $level: no cell power in $virus_report: $virus_mw FAIL"
    failures=$((failures + 1))
    continue
  fi
  if ! workload_mw=$(cell_power "$workload_report"); then
    echo "power_compare: $level: no cell power in $workload_report: $workload_mw FAIL"
    failures=$((failures + 1))
    continue
  fi
  verdict=$(awk -v virus="$virus_mw" -v workload="$workload_mw" 'BEGIN { print (virus > workload) ? "PASS" : "FAIL" }')
  printf 'power_compare: %s: virus cell power %.3f mW, workload %.3f mW (virus must be higher) %s\n' \
    "$level" "$virus_mw" "$workload_mw" "$verdict"
  [ "$verdict" = PASS ] || failures=$((failures + 1))
done

if [ $failures -eq 0 ]; then
  echo "POWER COMPARE PASS"
else
  echo "POWER COMPARE FAIL"
  exit 1
fi
