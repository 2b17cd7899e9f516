#!/usr/bin/env bash
# ============================================================================
# pnr.sh  Place, route and pack the whole design on one seed
# ============================================================================
set -euo pipefail

out=$1
seed=$2
json=$3
shift 3
mkdir -p "$out"

lpf_args=()
for lpf in "$@"; do lpf_args+=(--lpf "$lpf"); done

# Placement and routing, with the block regions of floorplan.py. router2
# stalled at a few hundred overused wires on this design, where router1
# finished. A timing miss still writes the routed design, and the report
# check below decides the outcome.
floorplan=$(dirname "$0")/floorplan.py
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$json" "${lpf_args[@]}" \
  --pre-place "$floorplan" --placer static --router router1 --threads 3 \
  --seed "$seed" --timing-allow-fail \
  --report "$out/report.json" --detailed-timing-report \
  --write "$out/routed.json" --textcfg "$out/fce_top.config" \
  --log "$out/pnr.log"

# Bitstream
ecppack --compress "$out/fce_top.config" "$out/fce_top.bit"

# Clocks, crossings and utilization against their limits
python3 "$(dirname "$0")/../tools/pnr_report.py" "$out/report.json" "$out/pnr.log" | tee "$out/summary.txt"
