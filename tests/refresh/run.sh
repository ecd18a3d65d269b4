#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/../.."
build="${BUILD:-build/refresh}"
mkdir -p "$build"

sources=$(cat rtl/core/files.f rtl/top/files.f | sed 's/#.*//' | grep -v '^\s*$' | awk '!seen[$0]++')
for wrapper in rtl/mem/*.sv; do
  echo "$sources" | grep -qx "$wrapper" || sources="$sources"$'\n'"$wrapper"
done

# The built two lanes on the memory of the throughput runs, and four lanes on one that
# returns an R beat in every cycle, since four lanes need one a cycle and R beats on
# 85% of the cycles cannot feed them.
status=0
for lanes in 2 4; do
  gap=15
  [ "$lanes" -eq 4 ] && gap=0
  verilator --binary --timing -j "${THREADS:-3}" --top-module refresh_tb -GLANES="$lanes" -Wno-fatal -Wno-lint \
    -Wno-style -Mdir "$build/lanes$lanes" -o refresh_tb \
    $sources models/*.v tb/axi_memory_model.sv tb/axil_master.sv tests/refresh/refresh_tb.sv \
    > "$build/build_lanes$lanes.log" 2>&1 \
    || { tail -40 "$build/build_lanes$lanes.log"; echo FAIL; exit 1; }
  "$build/lanes$lanes/refresh_tb" +gap=$gap "$@" | tee "$build/run_lanes$lanes.log"
  grep -qx PASS "$build/run_lanes$lanes.log" || status=1
done
exit $status
