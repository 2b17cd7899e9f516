#!/usr/bin/env bash
# ============================================================================
# compile.sh  Compiler wrapper for the top-level testbench build
# ============================================================================
# Verilator puts the testbench's main process, every task inlined into one
# coroutine of over 100,000 lines, into one output file, which takes about
# 12 minutes at -O1 and 40 s at -O0. That file is therefore built at -O0 and
# without the precompiled header, which is valid only for the flags it was
# built with. That code runs between waits, so the simulation speed stays
# with the design's evaluation, which keeps its own flags.
#
# With --main-process OBJ_DIR the script names the output file that holds
# the main process and fails unless there is exactly one.
set -euo pipefail

# The main process is the coroutine of the initial block into which the test
# tasks are inlined, found by the locals of run_switch
holds_main_process() {
  awk '/^VlCoroutine [A-Za-z0-9_]+___eval_initial__[A-Za-z0-9_]+\(.*\) \{$/ { inside = 1; next }
       /^\}/                                                               { inside = 0 }
       inside && /__Vtask_tb_top__DOT__run_switch__/                       { found = 1; exit }
       END { exit !found }' "$1"
}

if [[ "${1:-}" == --main-process ]]; then
  found=()
  for file in "$2"/*.cpp; do
    if [[ -f "$file" ]] && holds_main_process "$file"; then found+=("$file"); fi
  done
  if ((${#found[@]} != 1)); then
    echo "compile.sh: ${#found[@]} output files in $2 hold the testbench's main process, one expected" >&2
    exit 1
  fi
  echo "compile.sh: main process in ${found[0]}, built at -O0"
  exit 0
fi

# A planted-fault build started beside the unchanged one compiles only once
# that one is built, so that the compiler cache holds its unchanged objects
if [[ -n "${TOP_WAIT_FOR:-}" ]]; then
  waited=0
  until [[ -e "$TOP_WAIT_FOR" ]]; do
    if ((waited >= 3600)); then
      echo "compile.sh: $TOP_WAIT_FOR not built within 3600 s" >&2
      exit 1
    fi
    sleep 5
    waited=$((waited + 5))
  done
fi

arguments=("$@")
source_file="${arguments[-1]}"

if [[ "$source_file" == *.cpp && -f "$source_file" ]] && holds_main_process "$source_file"; then
  for index in "${!arguments[@]}"; do
    if [[ "${arguments[index]}" == *__pch.h.fast || "${arguments[index]}" == *__pch.h.slow ]]; then
      arguments[index]="${arguments[index]%.*}"
    fi
  done
  arguments=("${arguments[@]:0:${#arguments[@]}-1}" -O0 "$source_file")
fi

if [[ -n "${TOP_CCACHE:-}" ]]; then
  exec ccache "${arguments[@]}"
fi
exec "${arguments[@]}"
