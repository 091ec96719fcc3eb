#!/usr/bin/env bash
# Four-state check of the control outputs after reset
set -u

rtl_dir=${1:-rtl}
work_dir=${2:-build/scripts/xcheck}
clock_gate_model=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Check the inputs
for file in "$rtl_dir/twe_top.sv" "$clock_gate_model" tests/xcheck/twe_xcheck_tb.sv; do
  if [ ! -f "$file" ]; then
    echo "xcheck: missing $file"
    echo "XCHECK FAIL"
    exit 1
  fi
done
mkdir -p "$work_dir"

# Compile in four states
echo "xcheck: compiling $rtl_dir with Icarus"
if ! iverilog -g2012 -gsupported-assertions -s twe_xcheck_tb -o "$work_dir/xcheck.vvp" \
    tests/xcheck/twe_xcheck_tb.sv "$rtl_dir"/*.sv tb/models/*.sv "$clock_gate_model" \
    > "$work_dir/compile.log" 2>&1; then
  grep -v "sorry\|warning" "$work_dir/compile.log"
  echo "xcheck: compile failed, see $work_dir/compile.log"
  echo "XCHECK FAIL"
  exit 1
fi

# Simulate
echo "xcheck: simulating"
vvp -n "$work_dir/xcheck.vvp" > "$work_dir/xcheck.log" 2>&1
status=$?
grep "^xcheck:" "$work_dir/xcheck.log"

# Count assertion failures once the checks are armed
# Before the reset reaches the walkers, an if on an unknown reset takes its
# else branch, so the walker assertions can fire on unknowns. Those are not
# judged.
armed_ps=$(sed -n 's/^xcheck: checks armed at .* (\([0-9]*\) ps).*/\1/p' "$work_dir/xcheck.log")
read -r early late < <(awk -v armed="${armed_ps:-0}" '
  /^ERROR:/ { failure = 1; next }
  failure && /Time:/ { if ($2 + 0 >= armed) late++; else early++; failure = 0 }
  END { print early + 0, late + 0 }' "$work_dir/xcheck.log")
echo "xcheck: $early assertion failures before the checks were armed, $late after (limit 0)"
grep -A1 "^ERROR:" "$work_dir/xcheck.log" | awk -v armed="${armed_ps:-0}" '/Time:/ && $2 + 0 >= armed' | head -n 10

# Accept only a clean exit that ends in a pass
verdict=$(grep "^XCHECK" "$work_dir/xcheck.log" | tail -n 1)
if [ $status -ne 0 ] || [ "$verdict" != "XCHECK PASS" ] || [ -z "$armed_ps" ] || [ "$late" -ne 0 ]; then
  echo "XCHECK FAIL"
  exit 1
fi
echo "XCHECK PASS"
