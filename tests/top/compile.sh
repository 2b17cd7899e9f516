#!/usr/bin/env bash
# ============================================================================
# compile.sh  Compiler wrapper for the top-level testbench build
# ============================================================================
# Verilator puts the testbench's main process, every task inlined into one
# coroutine of over 100,000 lines, into one output file, which takes about
# 12 minutes at -O1 and 40 s at -O0. Files above 4 MB are therefore built at
# -O0 and without the precompiled header, which is valid only for the flags
# it was built with. That code runs between waits, so the simulation speed
# stays with the design's evaluation, which keeps its own flags.
set -euo pipefail

arguments=("$@")
source_file="${arguments[-1]}"

if [[ "$source_file" == *.cpp && -f "$source_file" && $(stat -c %s "$source_file") -gt 4000000 ]]; then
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
