#!/usr/bin/env bash
# ============================================================================
# place.sh  Place and route the link with the pin plan, check the binding
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/link/place}
seed=${2:-1}
mkdir -p "$out"
cd "$root"
export TMPDIR=${TMPDIR:-/tmp}

cells_bb=$(yosys-config --datdir)/ecp5/cells_bb.v
rtl="rtl/common/fce_pkg.sv rtl/common/cdc_sync.sv rtl/common/reset_sync.sv rtl/common/toggle_rx.sv rtl/link/link_pkg.sv
     $(ls rtl/link/*.sv | grep -v link_pkg) rtl/clocking/fce_clocks.sv tests/unit/link/link_place.sv"

grep -v "usb_" constraints/pins.lpf > "$out/link.lpf"

yosys -q -l "$out/synth.log" -p "
  read_slang -v $cells_bb $(echo $rtl) --top link_place
  synth_ecp5 -top link_place -json $out/link.json
  tee -q -o $out/stat.txt stat"

cat > "$out/cells.py" <<'PY'
for name, cell in ctx.cells:
    if cell.type in ("EHXPLLL", "ECLKSYNCB", "CLKDIVF", "ECLKBRIDGECS", "TRELLIS_ECLKBUF", "DCCA"):
        print("BEL", cell.type, name, cell.bel)
PY

nextpnr-ecp5 --85k --package CABGA756 --speed 8 --seed "$seed" --json "$out/link.json" \
  --lpf "$out/link.lpf" --textcfg "$out/link.config" --report "$out/report.json" \
  --post-route "$out/cells.py" > "$out/pnr.log" 2>&1
ecppack --input "$out/link.config" --bit "$out/link.bit"

# Binding of the clock and reset plan
expect="EHXPLLL clocks.pll_a X125/Y4/EHXPLL_UR
EHXPLLL clocks.pll_b X124/Y94/EHXPLL_LR
EHXPLLL rx2.receive.looped.upper.word_pll X1/Y4/EHXPLL_UL
EHXPLLL rx3.receive.looped.lower.word_pll X2/Y94/EHXPLL_LL
ECLKSYNCB rx0.receive.divided.direct.edge_sync X0/Y46/ECLKSYNC0_BK7
CLKDIVF rx0.receive.divided.word_divider X0/Y46/CLKDIV0
ECLKBRIDGECS rx1.receive.divided.bridged.bridge X0/Y46/ECLKBRIDGECS1
ECLKSYNCB rx1.receive.divided.bridged.edge_sync X0/Y46/BRGECLKSYNC1
CLKDIVF rx1.receive.divided.word_divider X0/Y46/CLKDIV1
ECLKSYNCB transmit.edge_sync X126/Y47/ECLKSYNC0_BK3
CLKDIVF transmit.word_divider X126/Y46/CLKDIV0"
missing=0
while read -r line; do
  if ! grep -qxF "BEL $line" "$out/pnr.log"; then
    echo "binding differs: $line"
    missing=$((missing + 1))
  fi
done <<< "$expect"

grep -E "^Info: Promoted" "$out/pnr.log"
grep -E "^Info: Max frequency|^Info: Max delay" "$out/pnr.log" | tail -n 40
[ "$missing" -eq 0 ]
echo "binding as planned"
