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
# 85% of the cycles cannot feed them. Four lanes run the rate at three read latencies.
# At each count of lanes every light axis and direction runs its case whole, with every
# slice start chained.
status=0
for lanes in 2 4; do
  verilator --binary --timing -j "${THREADS:-3}" --top-module refresh_tb -GLANES="$lanes" -Wno-fatal -Wno-lint \
    -Wno-style -Mdir "$build/lanes$lanes" -o refresh_tb \
    $sources models/*.v tb/axi_memory_model.sv tb/axil_master.sv tests/refresh/refresh_tb.sv \
    > "$build/build_lanes$lanes.log" 2>&1 \
    || { tail -40 "$build/build_lanes$lanes.log"; echo FAIL; exit 1; }

  runs=()
  if [ "$lanes" -eq 2 ]; then
    memory="+gap=15"
    runs+=("rate +slices=16")
  else
    memory="+gap=0 +write_latency=20"
    runs+=("rate_8 +slices=16 +alone +chained +latency_min=8 +latency_max=8")
    runs+=("rate_52 +slices=16 +alone +chained +latency_min=52 +latency_max=52")
    runs+=("rate_52_140 +slices=16 +alone +chained +latency_min=52 +latency_max=140")
  fi
  for name in refresh_z refresh_z_down refresh_y refresh_y_up; do
    runs+=("$name +case=$name +chained")
  done

  for run in "${runs[@]}"; do
    read -r tag arguments <<< "$run"
    log="$build/run_lanes${lanes}_$tag.log"
    echo "LANES $lanes, $tag"
    "$build/lanes$lanes/refresh_tb" $memory $arguments "$@" > "$log"
    grep -v '^- ' "$log" | sed 's/^/  /'
    grep -qx PASS "$log" || status=1
  done
done
exit $status
