#!/usr/bin/env bash
# Scan shift simulation of each level
set -u

levels=${SCAN_LEVELS:-twe_walker twe_top}
work_dir=${SCAN_WORK:-build/scripts/scan_shift}
kit_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
failures=0
mkdir -p "$work_dir/models"
rm -f "$work_dir"/*.chains

# Check the inputs
for variable in WALKER_ODB WALKER_NETLIST TOP_ODB TOP_NETLIST; do
  if [ ! -f "${!variable:-}" ]; then
    echo "scan_shift: $variable names no file (${!variable:-unset})"
    echo "SCAN SHIFT FAIL"
    exit 1
  fi
done

# Make cell models for every threshold flavour
# The kit models only RVT. Flop and latch outputs get 10 ps, so that no flop
# can take its neighbour's new value in the same time step, however many
# zero-delay clock buffers stand in front of it.
for file in "$kit_models"/asap7sc7p5t_*_RVT_TT_*.v; do
  base=$(basename "$file" .v)
  for flavour in R L SL; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #0.01 (\2, \3);/' \
        "$file" > "$work_dir/models/${base}_$flavour.v"
  done
done
if ! grep -q "buf #0.01 (QN, int_fwire_IQN)" "$work_dir/models/asap7sc7p5t_SEQ_RVT_TT_220101_R.v"; then
  echo "scan_shift: flop outputs were not delayed in the models"
  echo "SCAN SHIFT FAIL"
  exit 1
fi

# Trace one level's chains into LEVEL.chains
trace() {
  echo "scan_shift: tracing $1 in $2"
  printf 'read_db %s\nsource scripts/scan_shift/trace_chains.tcl\n' "$2" > "$work_dir/$1_trace.tcl"
  CHAINS_FILE="$work_dir/$1.chains" WALKER_CHAINS="$work_dir/twe_walker.chains" \
    openroad -no_init -no_splash -exit "$work_dir/$1_trace.tcl" > "$work_dir/$1_trace.log" 2>&1
  local status=$?
  grep "^scan_shift:" "$work_dir/$1_trace.log"
  return $status
}

# Shift through one level's netlist: simulate LEVEL DEFINE NETLIST...
simulate() {
  local level=$1
  local define=$2
  shift 2
  echo "scan_shift: compiling $level"
  if ! iverilog -g2012 $define -s scan_shift_tb -o "$work_dir/$level.vvp" scripts/scan_shift/scan_shift_tb.sv \
      "$@" tb/models/*.sv "$work_dir"/models/*.v > "$work_dir/${level}_compile.log" 2>&1; then
    grep -v "sorry\|warning" "$work_dir/${level}_compile.log" | head -n 20
    echo "scan_shift: $level compile failed FAIL"
    return 1
  fi
  echo "scan_shift: simulating $level"
  vvp -n "$work_dir/$level.vvp" +chains="$work_dir/$level.chains" > "$work_dir/${level}_sim.log" 2>&1
  local status=$?
  grep "^scan_shift:" "$work_dir/${level}_sim.log"
  [ $status -eq 0 ] && [ "$(grep '^SCAN SHIFT' "$work_dir/${level}_sim.log" | tail -n 1)" = "SCAN SHIFT PASS" ]
}

# The walker's chains are traced first, because the top's pass through them
if ! trace twe_walker "$WALKER_ODB"; then
  failures=$((failures + 1))
elif [[ " $levels " == *" twe_walker "* ]]; then
  simulate twe_walker "" "$WALKER_NETLIST" || failures=$((failures + 1))
fi
if [[ " $levels " == *" twe_top "* ]]; then
  if [ ! -f "$work_dir/twe_walker.chains" ] || ! trace twe_top "$TOP_ODB"; then
    failures=$((failures + 1))
  else
    simulate twe_top -DSCAN_TOP "$TOP_NETLIST" "$WALKER_NETLIST" || failures=$((failures + 1))
  fi
fi

if [ $failures -eq 0 ]; then
  echo "SCAN SHIFT PASS"
else
  echo "SCAN SHIFT FAIL"
  exit 1
fi
