#!/usr/bin/env bash
# Event counters through the carry and into saturation
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${TB_BUILD:-$root/build/tb}/counters
source "$root/tests/sim_common.sh"
mkdir -p "$out/logs"
period="+period_ns=$(core_period)"

# Build with four jobs at most, to leave room for other runs on the machine
nproc() { echo 4; }

write_file_list "$out/files.f" tb/counter_tb.sv
verilator_build counter_tb "$out/files.f" "$out/verilator"

for counter in burst abort loss drop overflow; do
  echo "counters: $counter, preloaded below the carry, below each zero of the upper half and below saturation"
  run_verilator "counter_$counter" "$out/verilator/counter_tb" "$out/logs/$counter.log" "+counter=$counter" "$period"
  grep "^\[cycle .*_COUNT after" "$out/logs/$counter.log" | sed -n '1p; 11p; 18,$p' | sed 's/^/      /'
done

summary counters
