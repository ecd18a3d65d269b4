#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/../.."
build="${BUILD:-build/latency}"
mkdir -p "$build"

# a netlist run passes its own file list in SOURCES
if [ -n "${SOURCES:-}" ]; then
  sources=$(cat "$SOURCES")
else
  sources=$(cat rtl/core/files.f rtl/top/files.f | sed 's/#.*//' | grep -v '^\s*$' | awk '!seen[$0]++')
  for wrapper in rtl/mem/*.sv; do
    echo "$sources" | grep -qx "$wrapper" || sources="$sources"$'\n'"$wrapper"
  done
fi

verilator --binary --timing -j 4 --top-module latency_tb -Wno-fatal -Wno-lint -Wno-style \
  -Mdir "$build" -o latency_tb \
  $sources models/*.v \
  tests/latency/latency_memory.sv tests/latency/latency_bank_probe.sv \
  tests/latency/latency_slice_probe.sv tests/latency/latency_tb.sv > "$build/build.log" 2>&1 \
  || { tail -40 "$build/build.log"; echo FAIL; exit 1; }

"$build/latency_tb" "$@" | tee "$build/run.log"
grep -qx PASS "$build/run.log"
