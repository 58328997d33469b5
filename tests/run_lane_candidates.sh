#!/usr/bin/env bash
# Park candidates of the lane FIFO write side
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
sources=$(cd "${LANE_SOURCES:-$root}" && pwd) || { echo "FAIL: no source tree ${LANE_SOURCES:-}"; exit 1; }
out=${TB_BUILD:-$root/build/tb}/lane_candidates
source "$root/tests/sim_common.sh"
mkdir -p "$out/logs"
echo "lane candidates: lane_rx and its parts from $sources/rtl"

# Build with four jobs at most, to leave room for other runs on the machine
nproc() { echo 4; }

# list the write side, the cells behind its clock gates and the bench
{
  for name in bcr_pkg bcr_sync bcr_reset_sync bcr_clock_gate lane_rx; do
    echo "$sources/rtl/$name.sv"
  done
  ls "$root"/tb/cells/*.sv
  echo "$root/tests/lane_candidates_tb.sv"
} > "$out/files.f"
verilator_build lane_candidates_tb "$out/files.f" "$out/verilator"

# name, description and plusargs of every run
runs=(
  "mixed_1|gaps, data, idle and burst_start words around every bound, 16 resets (seed 1)|+seed=1"
  "mixed_2|the same (seed 2)|+seed=2"
  "mixed_3|the same (seed 3)|+seed=3"
  "mixed_4|the same (seed 4)|+seed=4"
  "overflow_5|the same with reads stopped until the FIFO overflows, 2 resets (seed 5)|+seed=5 +resets=2 +fill=overflow"
  "overflow_6|the same (seed 6)|+seed=6 +resets=2 +fill=overflow"
)

start=$(date +%s%N)
for run in "${runs[@]}"; do
  IFS='|' read -r name description plusargs <<< "$run"
  echo "lane candidates: start $name: $description"
  rm -f "$out/logs/$name.log.status"
  # shellcheck disable=SC2086
  run_background "$out/verilator/lane_candidates_tb" "$out/logs/$name.log" $plusargs
done
wait

echo "lane candidates: results"
for run in "${runs[@]}"; do
  IFS='|' read -r name description plusargs <<< "$run"
  report_background "$name" "$out/logs/$name.log"
done

# the same runs four-state, one after another
echo "lane candidates: four-state runs"
for run in "${runs[@]}"; do
  IFS='|' read -r name description plusargs <<< "$run"
  # shellcheck disable=SC2086
  run_fourstate "$name, four-state" "$out/files.f" lane_candidates_tb "$out/logs/$name.fourstate.log" $plusargs
done
echo "lane candidates: all runs in $(elapsed "$start") s"

summary lane_candidates
