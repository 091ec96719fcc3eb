#!/bin/bash
# Usage: [THREADS=N] [SMOKE_BUILD=DIR] tests/walker/run.sh [+corrupt] [+threads=N]
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${SMOKE_BUILD:-$root/build/rtl_walker/smoke}
mkdir -p "$work"
rm -f "$work/walker_smoke.vvp" "$work/walker_smoke.log"

echo "compiling walker smoke test"
if ! iverilog -g2012 ${THREADS:+-Pwalker_smoke_tb.THREADS=$THREADS} -o "$work/walker_smoke.vvp" -s walker_smoke_tb \
  "$root"/tests/walker/walker_smoke_tb.sv \
  "$root"/rtl/twe_walker.sv "$root"/rtl/twe_walker_threads.sv "$root"/rtl/twe_walker_step.sv \
  "$root"/rtl/twe_walker_slots.sv "$root"/rtl/twe_walker_refill.sv "$root"/rtl/twe_mbist.sv \
  "$root"/rtl/twe_sram_256x64.sv "$root"/rtl/twe_clock_gate.sv \
  "$root"/tb/models/fakeram_256x64.sv \
  "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v > "$work/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$work/compile.log"
  echo "FAIL: compile"
  exit 1
fi

echo "running"
vvp -n "$work/walker_smoke.vvp" "$@" | tee "$work/walker_smoke.log"
grep -q "^PASS" "$work/walker_smoke.log"
