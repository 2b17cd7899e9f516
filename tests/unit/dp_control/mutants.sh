#!/bin/bash
# ============================================================================
# mutants.sh  Planted faults that the smoke testbench must catch
# ============================================================================
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$root/build/dp_control/mutants
rm -rf "$work"
mkdir -p "$work"

plant() {
  name=$1 file=$2 original=$3 planted=$4 bench=${5:-tb_dp_control}
  dir=$work/$name
  mkdir -p "$dir/rtl"
  cp "$root"/rtl/dp/*.sv "$dir/rtl/"
  python3 - "$dir/rtl/$file" "$original" "$planted" > "$dir/plant.log" 2>&1 <<'PY' || { echo "$name NOT-PLANTED" | tee "$dir/result"; return 0; }
import sys
path, original, planted = sys.argv[1:]
text = open(path).read()
if text.count(original) != 1:
    sys.exit(f"{path}: original text found {text.count(original)} times")
open(path, "w").write(text.replace(original, planted))
PY
  verilator --binary --timing --timescale 1ns/1ps -Wno-PROCASSINIT -O2 \
    --top-module "$bench" -Mdir "$dir/obj" -o Vtb \
    "$root"/rtl/common/fce_pkg.sv "$root"/rtl/common/cdc_sync.sv \
    "$root"/rtl/common/toggle_rx.sv "$root"/rtl/common/reset_sync.sv \
    "$dir"/rtl/dp_timing.sv "$dir"/rtl/switch_ctrl.sv "$dir"/rtl/param_regs.sv \
    "$dir"/rtl/coef_interp.sv "$dir"/rtl/dp_control.sv \
    "$here/$bench.sv" > "$dir/build.log" 2>&1 || { echo "$name BUILD-FAILED" | tee "$dir/result"; return 0; }
  if "$dir/obj/Vtb" > "$dir/sim.log" 2>&1; then
    echo "$name MISSED" | tee "$dir/result"
  else
    echo "$name caught: $(grep -m1 -E 'ERROR|FAIL|time-out' "$dir/sim.log" | cut -c1-110)" | tee "$dir/result"
  fi
}

# Fields are separated by " | ", so "||" inside the code is safe
field() {
  echo "$1" | awk -F' [|] ' -v n="$2" '{ gsub(/^ +| +$/, "", $n); print $n }'
}

while IFS= read -r line; do
  case $line in '#'*|'') continue ;; esac
  plant "$(field "$line" 1)" "$(field "$line" 2)" "$(field "$line" 3)" "$(field "$line" 4)" "$(field "$line" 5)" &
  while [ "$(jobs -r | wc -l)" -ge 6 ]; do sleep 1; done
done < "$here/mutants.txt"
wait

total=$(grep -cv -e '^#' -e '^$' "$here/mutants.txt")
caught=$(cat "$work"/*/result | grep -c caught || true)
echo "$caught of $total planted faults caught"
[ "$caught" -eq "$total" ]
