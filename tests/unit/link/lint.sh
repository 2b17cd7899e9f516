#!/usr/bin/env bash
# ============================================================================
# lint.sh  Verilator -Wall lint of the link and clocking RTL
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

common="rtl/common/fce_pkg.sv rtl/common/cdc_sync.sv rtl/common/reset_sync.sv rtl/common/toggle_rx.sv rtl/link/link_pkg.sv"
rtl="$(ls rtl/link/*.sv | grep -v link_pkg) rtl/clocking/fce_clocks.sv"

# PROCASSINIT is waived: power-up-only flops carry an initial value by the
# project's reset convention, and the common synchronizers do the same
lint() {
  local log
  log=$(verilator --lint-only -Wall --timing --timescale 1ps/1ps $common $rtl sim/prims/*.sv "$@" 2>&1 || true)
  echo "$log" | grep -E '^%(Warning|Error)' | grep -v -E 'PROCASSINIT|^%Error: Exiting due to' || true
}

if [ "${1:-}" = "--self-test" ]; then
  found=$(lint tests/cases/link_lint_bad.sv --top-module link_lint_bad | grep -c . || true)
  if [ "$found" -eq 0 ]; then
    echo "lint self-test: the bad case passed"
    exit 1
  fi
  echo "lint self-test: $found warnings on the bad case"
  exit 0
fi

problems=0
for top in "rx_port -GPORT=0" "rx_port -GPORT=1" "rx_port -GPORT=2" "rx_port -GPORT=3" \
           rx_release tx_path fce_clocks; do
  found=$(lint --top-module $top)
  if [ -n "$found" ]; then
    echo "$top:"
    echo "$found"
    problems=$((problems + 1))
  else
    echo "$top: clean"
  fi
done
[ "$problems" -eq 0 ]
