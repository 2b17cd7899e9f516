#!/usr/bin/env bash
# ============================================================================
# run.sh  Out-of-context timing of the link fabric, 133 and 167 MHz
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/link/ooc}
seeds=${SEEDS:-1 2 3 4}
mkdir -p "$out"
cd "$root"
export TMPDIR=${TMPDIR:-/tmp}

rtl="rtl/common/fce_pkg.sv rtl/common/cdc_sync.sv rtl/common/reset_sync.sv rtl/common/toggle_rx.sv
     rtl/link/link_pkg.sv rtl/link/rx_checker.sv rtl/link/rx_train.sv rtl/link/rx_ring.sv
     rtl/link/rx_release.sv rtl/link/out_ring.sv rtl/link/tx_pattern.sv rtl/link/tx_core.sv
     tests/unit/link/ooc_link.sv"

# Word clocks at 133 MHz, datapath at 167 MHz, from clocks.py

for top in ooc_rx ooc_tx; do
  yosys -q -l "$out/$top.synth.log" -p "
    read_slang $(echo $rtl) --top $top
    synth_ecp5 -top $top -json $out/$top.json
    tee -q -o $out/$top.stat.txt stat"
  for seed in $seeds; do
    status=met
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --seed "$seed" \
      --json "$out/$top.json" --pre-pack runs/ooc_link/clocks.py \
      --report "$out/$top.seed$seed.json" --sdf "$out/$top.seed$seed.sdf" \
      > "$out/$top.seed$seed.log" 2>&1 || status=failed
    echo "$top seed $seed: $status"
    grep -E "^Info: Max frequency|^Info: Max delay" "$out/$top.seed$seed.log" | tail -n 4
  done
done
