#!/bin/bash
# ============================================================================
# run.sh  Out-of-context synthesis and place-and-route of dp_control
# ============================================================================
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$root/build/dp_control/ooc
mkdir -p "$out"
export TMPDIR=/tmp

sources="$root/rtl/common/fce_pkg.sv $root/rtl/common/cdc_sync.sv $root/rtl/common/toggle_rx.sv"
for name in dp_timing switch_ctrl param_regs coef_interp dp_control; do
  sources="$sources $root/rtl/dp/$name.sv"
done

yosys -l "$out/yosys.log" -q -p "read_slang $sources --top dp_control;
  synth_ecp5 -top dp_control -json $out/dp_control.json;
  tee -o $out/utilization.txt stat"

# Out of context there are no pins to constrain, so one target covers both
# clocks. The coefficient write clock is thereby held to 167 MHz, not 75.
pids=""
for seed in "${@:-1}"; do
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
    --seed "$seed" --freq 167 --json "$out/dp_control.json" \
    --report "$out/report_seed$seed.json" --log "$out/nextpnr_seed$seed.log" &
  pids="$pids $!"
done

# A seed that misses the target fails the run
status=0
for pid in $pids; do
  wait "$pid" || status=1
done
exit $status
