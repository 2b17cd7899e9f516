#!/usr/bin/env bash
# ============================================================================
# sim.sh  Build the link testbench and run it at ten clock phases
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
mode=run
if [ "${1:-}" = "--self-test" ]; then
  mode=self-test
  shift
fi
out=${1:-$root/build/link/sim}
mkdir -p "$out"
cd "$root"

rtl="rtl/common/fce_pkg.sv rtl/common/cdc_sync.sv rtl/common/reset_sync.sv rtl/common/toggle_rx.sv rtl/link/link_pkg.sv
     $(ls rtl/link/*.sv | grep -v link_pkg) rtl/clocking/fce_clocks.sv"
bench="tests/unit/link/tb_link_tx.sv tests/unit/link/tb_link_sink.sv tests/top/tb_sampling_point.sv
       tests/unit/link/tb_link.sv"
jobs=${LINK_JOBS:-4}

verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -O2 -j "$jobs" \
  --Mdir "$out/obj" $rtl sim/prims/*.sv $bench --top-module tb_link -o tb_link > "$out/build.log" 2>&1

result() {
  grep -E '^[0-9]+ passed, [0-9]+ failed$' "$1" || echo "0 passed, 1 failed"
}

# Self-test: a dropped input sample, a dropped output sample, a stored skew
# checked against the wrong sign and a frame scan slowed from 52 to 84 word
# cycles a step, in a copy of the training, must each fail
if [ "$mode" = self-test ]; then
  mkdir -p "$out/slow"
  sed 's/^\( *localparam int SETTLE_WORDS = \)16;/\148;/' rtl/link/rx_train.sv > "$out/slow/rx_train.sv"
  if ! grep -q "localparam int SETTLE_WORDS = 48;" "$out/slow/rx_train.sv"; then
    echo "slow: SETTLE_WORDS = 16 not found in rtl/link/rx_train.sv"
    exit 1
  fi
  slow_rtl=$(echo $rtl | sed "s#rtl/link/rx_train.sv#$out/slow/rx_train.sv#")
  verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -O2 -j "$jobs" \
    --Mdir "$out/slow/obj" $slow_rtl sim/prims/*.sv $bench --top-module tb_link -o tb_link \
    > "$out/slow/build.log" 2>&1

  "$out/obj/tb_link" +phase=600 +skip_at_us=3 > "$out/skip.log" 2>&1 &
  "$out/obj/tb_link" +phase=600 +drop_at_us=3 > "$out/drop.log" 2>&1 &
  "$out/obj/tb_link" +phase=600 +training +expect_sign=-1 > "$out/skew.log" 2>&1 &
  "$out/slow/obj/tb_link" +phase=600 > "$out/slow.log" 2>&1 &
  wait || true
  # Each case must fail on its own check, not on a crash or a time-out
  status=0
  for case in "skip:stream intact" "drop:transmit samples intact" "skew:skew within" \
              "slow:power-up: rx[0-3] locks within 79 us"; do
    name=${case%%:*}
    line=$(result "$out/$name.log")
    echo "$name: $line"
    grep -E '^FAIL' "$out/$name.log" | head -n 4
    [ "$(echo "$line" | cut -d' ' -f3)" -gt 0 ] || status=1
    grep -q "^FAIL: .*${case#*:}" "$out/$name.log" || status=1
  done
  exit $status
fi

# The phases that also train their data lanes start first, because they
# last longer than the others
phases=${LINK_PHASES:-"0 250 500 750 1000 1250 1500 1750 2000 2250"}
training=${LINK_TRAINING_PHASES:-$phases}
for phase in $phases; do
  echo " $training " | grep -q " $phase " && echo "$phase +training"
done > "$out/runs" || true
for phase in $phases; do
  echo " $training " | grep -q " $phase " || echo "$phase"
done >> "$out/runs"
xargs -P "$jobs" -L 1 sh -c \
  '"$1/obj/tb_link" +phase=$2 +prims_seed=$(($2 + 7)) ${3:-} > "$1/phase$2.log" 2>&1 || true' _ "$out" \
  < "$out/runs"

passed=0
failed=0
missed=0
largest=-1
for phase in $phases; do
  line=$(result "$out/phase$phase.log")
  misses=$(grep -c '^MISS:' "$out/phase$phase.log" || true)
  echo "phase $phase ps: $line, $misses listed misses"
  grep -E '^(FAIL|MISS):' "$out/phase$phase.log" | head -n 8 || true
  passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
  missed=$((missed + misses))
  error=$(sed -n 's/^largest stored-skew error \([0-9]*\) half steps.*/\1/p' "$out/phase$phase.log")
  [ -n "$error" ] && [ "$error" -gt "$largest" ] && largest=$error
done
if [ -n "$training" ]; then
  if [ "$largest" -lt 0 ]; then
    echo "no stored-skew error reported by a training phase"
    failed=$((failed + 1))
  else
    echo "largest stored-skew error over the training phases: $largest half steps of the 12 that the trained limit keeps"
  fi
fi
echo "$passed passed, $failed failed, $missed listed misses"
[ "$failed" -eq 0 ]
