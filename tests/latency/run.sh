#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/../.."
build="${BUILD:-build/latency}"
mkdir -p "$build"

# a netlist run passes its own file list in SOURCES
netlist_flags=()
if [ -n "${SOURCES:-}" ]; then
  sources=$(cat "$SOURCES")
  # cells and netlists carry no timescale, and -O1 keeps the C++ build of the whole top to minutes
  netlist_flags=(--timescale 1ns/1ps -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1")
else
  sources=$(cat rtl/core/files.f rtl/top/files.f | sed 's/#.*//' | grep -v '^\s*$' | awk '!seen[$0]++')
  for wrapper in rtl/mem/*.sv; do
    echo "$sources" | grep -qx "$wrapper" || sources="$sources"$'\n'"$wrapper"
  done
fi

verilator --binary --timing -j "${THREADS:-4}" --top-module latency_tb -Wno-fatal -Wno-lint -Wno-style \
  "${netlist_flags[@]}" -Mdir "$build" -o latency_tb \
  $sources models/*.v \
  tests/latency/latency_memory.sv tests/latency/latency_bank_probe.sv \
  tests/latency/latency_slice_probe.sv tests/latency/latency_tb.sv > "$build/build.log" 2>&1 \
  || { tail -40 "$build/build.log"; echo FAIL; exit 1; }

"$build/latency_tb" "$@" | tee "$build/run.log"
grep -qx PASS "$build/run.log"
