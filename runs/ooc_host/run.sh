#!/bin/sh
# ============================================================================
# run.sh  Out-of-context and pinned bridge runs of the host domain
# ============================================================================

set -e
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../.." && pwd)
OUT=${1:-$ROOT/build/host/ooc}
SEED=${SEED:-1}
mkdir -p "$OUT"
export TMPDIR=/tmp

RTL=""
for file in common/cdc_sync common/reset_sync common/toggle_rx common/status_snapshot \
            host/usb_bridge host/cmd_parser host/host_regs host/profile_mem host/los_mem \
            clocking/phase_step host/host_top; do
  RTL="$RTL $ROOT/rtl/$file.sv"
done
CELLS=$(yosys-config --datdir)/ecp5/cells_bb.v

# Out of context there are no I/O cells, so the input delays and the I/O
# register attributes are left out. The data bus tristate becomes logic,
# which keeps its paths and drops only the buffer
yosys -q -l "$OUT/ooc_yosys.log" -p "read_slang -G USB_INPUT_DELAY=0 --top host_top $RTL; proc; tribuf -formal;
  synth_ecp5 -top host_top; attrmap -remove syn_useioff; write_json $OUT/host_top.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --seed "$SEED" \
  --json "$OUT/host_top.json" --pre-pack "$HERE/clocks.py" \
  --report "$OUT/ooc_report.json" -l "$OUT/ooc_nextpnr.log"

# Bridge pins placed from the pin plan, to show the I/O register packing
yosys -q -l "$OUT/pins_yosys.log" -p "read_slang --empty-blackboxes -v $CELLS --top usb_pin_check $RTL $ROOT/tests/unit/host/usb_pin_check.sv;
  synth_ecp5 -top usb_pin_check -json $OUT/usb_pin_check.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --seed "$SEED" \
  --json "$OUT/usb_pin_check.json" --lpf "$ROOT/constraints/pins.lpf" \
  --report "$OUT/pins_report.json" -l "$OUT/pins_nextpnr.log" --write "$OUT/usb_pin_check_routed.json"
python3 "$HERE/check_io.py" "$OUT/usb_pin_check_routed.json"
