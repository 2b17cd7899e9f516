#!/usr/bin/env bash
# ============================================================================
# sdf.sh  Delay file and untimed clock routes of one routed seed
# ============================================================================
set -euo pipefail

out=$1
shift
lpf_args=()
for lpf in "$@"; do lpf_args+=(--lpf "$lpf"); done

# The routed netlist is loaded as it is, without packing, placement or routing
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$out/routed.json" "${lpf_args[@]}" \
  --no-pack --no-place --no-route --timing-allow-fail \
  --sdf "$out/routed.sdf" --log "$out/sdf.log"

python3 "$(dirname "$0")/../tools/sdf_routes.py" "$out/routed.sdf" | tee "$out/routes.txt"
