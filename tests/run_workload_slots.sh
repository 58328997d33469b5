#!/usr/bin/env bash
# Slots of the workload run that carry a word, by power window
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${TB_BUILD:-$root/build/tb}/workload_slots
source "$root/tests/sim_common.sh"
mkdir -p "$out/logs"
period="+period_ns=$(core_period)"

# windows of the power check's side runs: name, from ns, to ns
windows=${POWER_WINDOWS:-"startup:0:174.6 burst:174.6:1897.3 tail:1897.3:2229.1667"}

write_file_list "$out/files.f" tests/workload_slots_tb.sv
verilator_build workload_slots_tb "$out/files.f" "$out/verilator"
run_verilator workload "$out/verilator/workload_slots_tb" "$out/logs/workload.log" +test=workload "$period" \
  "+slots_file=$out/slots.tsv"

echo "workload slots: a slot carries a word when the look-ahead buffer writes it with its data flag"
python3 - "$out/slots.tsv" $windows <<'PYTHON' || { echo "FAIL  workload slots could not be counted"; exit 1; }
import sys

DELAY = 112
rows = []
for line in open(sys.argv[1]):
    cycle, time_fs, reset, flags, valid = line.split("\t")
    rows.append((float(time_fs) * 1e-6, flags.strip()[-1] == "1"))
if len(rows) < 1000:
    sys.exit(f"FAIL  workload slots: only {len(rows)} cycles logged")

written = [word for _, word in rows]
read = [False] * DELAY + written[:-DELAY]
print(f"  {'window':9}{'from ns':>10}{'to ns':>10}{'slots':>8}{'no word written':>17}{'no word read':>14}{'neither':>9}")
for window in sys.argv[2:]:
    name, start, end = window.split(":")
    chosen = [index for index, (time, _) in enumerate(rows) if float(start) <= time < float(end)]
    empty_write = sum(1 for index in chosen if not written[index])
    empty_read = sum(1 for index in chosen if not read[index])
    neither = sum(1 for index in chosen if not written[index] and not read[index])
    print(f"  {name:9}{float(start):10.1f}{float(end):10.1f}{len(chosen):8d}{empty_write:17d}{empty_read:14d}{neither:9d}")
total_empty = sum(1 for word in written if not word)
print(f"  whole run: {len(rows)} slots, {len(rows) - total_empty} carry a word, {total_empty} "
      f"({100.0 * total_empty / len(rows):.1f}%) carry none")
PYTHON

summary workload_slots
