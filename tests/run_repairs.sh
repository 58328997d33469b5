#!/usr/bin/env bash
# Repair cases of the aligner, the park candidates, the burst queue and the APB reset
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
sources=$(cd "${REPAIR_SOURCES:-$root}" && pwd) || { echo "FAIL: no source tree ${REPAIR_SOURCES:-}"; exit 1; }
out=${TB_BUILD:-$root/build/tb}/repairs
source "$root/tests/sim_common.sh"
mkdir -p "$out/logs"
period="+period_ns=$(core_period)"
echo "repairs: RTL, model and cell models from $sources"

# Build with four jobs at most, to leave room for other runs on the machine
nproc() { echo 4; }

# take the model and the cell models from the tree under test too
DESIGN_ROOT=$sources write_file_list "$out/files.f" tests/repair_tb.sv
sed -i "s#^$root/model/#$sources/model/#; s#^$root/tb/cells/#$sources/tb/cells/#" "$out/files.f"
verilator_build repair_tb "$out/files.f" "$out/verilator"

# name, description and plusargs of every run
runs=(
  "enable_search|ENABLE cleared during a search, gaps only, then 4,000 cycles of bursts|+case=enable_search +variant=search"
  "enable_search_late|lane resets released while CTRL = 0 travels to the core copy|+case=enable_search +variant=ready_late"
  "overflow_repark_ahead_1|ten lane resets with every FIFO left to overflow, one lane six words ahead (seed 1)|+case=overflow_repark +offset=ahead +seed=1"
  "overflow_repark_ahead_3|the same (seed 3)|+case=overflow_repark +offset=ahead +seed=3"
  "overflow_repark_behind_4|the same with one lane six words behind (seed 4)|+case=overflow_repark +offset=behind +seed=4"
  "overflow_repark_behind_14|the same (seed 14)|+case=overflow_repark +offset=behind +seed=14"
  "overflow_repark_dense_1|a word in every slot, so that unread FIFOs overflow until a flush (seed 1)|+case=overflow_repark +offset=ahead +quiet=idle +seed=1"
  "overflow_repark_dense_2|the same with one lane six words behind (seed 2)|+case=overflow_repark +offset=behind +quiet=idle +seed=2"
  "idle_spacing_1|P = 32, an idle after every 31st data word, lanes within +-100 ppm (seed 1)|+case=idle_spacing +seed=1"
  "idle_spacing_2|the same (seed 2)|+case=idle_spacing +seed=2"
  "preamble_idles_1|P = 64, 6 to 9 runs of six idles in the preamble (seed 1)|+case=preamble_idles +seed=1"
  "preamble_idles_2|the same (seed 2)|+case=preamble_idles +seed=2"
  "preamble_idles_3|the same (seed 3)|+case=preamble_idles +seed=3"
  "preamble_idles_35|35 idle slots late in the preamble|+case=preamble_idles +idle_slots=35 +seed=4"
  "preamble_idles_36|36 idle slots late in the preamble|+case=preamble_idles +idle_slots=36 +seed=5"
  "estimate_target|P = 16, A of 32 data words, B of one, 18 idles, 15 loose data words|+case=estimate_target +preamble=16 +length_a=32 +length_b=1 +idles=18 +loose=15 +seed=1"
  "estimate_target_1|P = 16 to 22, A of P + 16 to 75 - P data words, B shorter than P, 16 to 20 idles, loose words to P (seed 1)|+case=estimate_target +seed=1"
  "estimate_target_2|the same (seed 2)|+case=estimate_target +seed=2"
  "estimate_target_3|the same (seed 3)|+case=estimate_target +seed=3"
  "estimate_target_4|the same (seed 4)|+case=estimate_target +seed=4"
  "estimate_target_aborted_1|A, then a burst C aborted after its preamble completed, then B and the loose words (seed 1)|+case=estimate_target +between=aborted +seed=1"
  "estimate_target_aborted_2|the same (seed 2)|+case=estimate_target +between=aborted +seed=2"
  "apb_reset_ready_access|PREAMBLE_LEN 52, write of 30, apb_rst_n falls between edges n and n+1 and stays low for 6 APB cycles|+case=apb_reset_ready +fall=access +held=52 +written=30 +reset_cycles=6 +seed=1"
  "apb_reset_ready_ready|PREAMBLE_LEN 61, write of 53, apb_rst_n falls between edges n+1 and n+2 and stays low for 6 APB cycles|+case=apb_reset_ready +fall=ready +held=61 +written=53 +reset_cycles=6 +seed=2"
  "apb_reset_ready_access_1|reset of 4 to 10 APB cycles from between edges n and n+1, random values (seed 1)|+case=apb_reset_ready +fall=access +seed=1"
  "apb_reset_ready_access_2|the same (seed 2)|+case=apb_reset_ready +fall=access +seed=2"
  "apb_reset_ready_ready_4|reset of 4 to 10 APB cycles from between edges n+1 and n+2, random values (seed 4)|+case=apb_reset_ready +fall=ready +seed=4"
  "apb_reset_ready_ready_7|the same (seed 7)|+case=apb_reset_ready +fall=ready +seed=7"
)

start=$(date +%s%N)
for run in "${runs[@]}"; do
  IFS='|' read -r name description plusargs <<< "$run"
  echo "repairs: start $name: $description"
  rm -f "$out/logs/$name.log.status"
  # shellcheck disable=SC2086
  run_background "$out/verilator/repair_tb" "$out/logs/$name.log" $plusargs "$period"
done
wait

echo "repairs: results"
for run in "${runs[@]}"; do
  IFS='|' read -r name description plusargs <<< "$run"
  report_background "$name" "$out/logs/$name.log"
  grep -h "^REPAIR \|^CASE " "$out/logs/$name.log" | cut -c1-240 | sed 's/^/      /'
done
echo "repairs: all runs in $(elapsed "$start") s"

summary repairs
