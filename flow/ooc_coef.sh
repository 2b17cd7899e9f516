#!/usr/bin/env bash
# ============================================================================
# ooc_coef.sh  Out-of-context synthesis and placement of coef_top
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/coef/ooc}
seed=${2:-1}
mkdir -p "$out"
export TMPDIR=/tmp

# Synthesis, tables read relative to the repository root and the multiplier
# primitive from the yosys cell library
cells=$(yosys-config --datdir)/ecp5/cells_bb.v

yosys -l "$out/synth.log" -p "
  read_slang -v $cells rtl/common/fce_pkg.sv rtl/common/cdc_sync.sv rtl/common/toggle_rx.sv \
    rtl/coef/coef_ram.sv rtl/coef/cs_unit.sv rtl/coef/osc_lane.sv rtl/coef/doppler_engine.sv \
    rtl/coef/osc_prep.sv rtl/coef/corr_product.sv rtl/dp/mult18.sv rtl/coef/los_unit.sv \
    rtl/coef/coef_seq.sv rtl/coef/coef_top.sv \
    --top coef_top
  synth_ecp5 -top coef_top -nowidelut -json $out/coef_top.json
  tee -q -o $out/stat.txt stat
  tee -q -o $out/hier.txt stat -top coef_top
"

# Placement and routing, 100 MHz target for the 75 MHz domain
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
  --json "$out/coef_top.json" --freq 100 --seed "$seed" \
  --report "$out/report.json" --log "$out/pnr.log"
