#!/usr/bin/env bash
# Longer benches at the drop marks
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${TB_BUILD:-$root/build/tb}/drop_mark
source "$root/tests/sim_common.sh"
mkdir -p "$out/logs"
period="+period_ns=$(core_period)"

# Build with four jobs at most, to leave room for other runs on the machine
nproc() { echo 4; }

write_file_list "$out/soak.f" tb/soak_tb.sv
verilator_build soak_tb "$out/soak.f" "$out/soak"
write_file_list "$out/deadline.f" tb/deadline_tb.sv
verilator_build deadline_tb "$out/deadline.f" "$out/deadline"

# name, bench, plusargs
runs=(
  "soak_fast_mark1    soak     +test=soak_fast +seed=1 +mark=1"
  "soak_fast_mark5    soak     +test=soak_fast +seed=1 +mark=5"
  "soak_mixed_mark1   soak     +test=soak_mixed +seed=2 +mark=1"
  "soak_mixed_mark5   soak     +test=soak_mixed +seed=2 +mark=5"
  "depth_mark5        soak     +test=depth +mark=5"
  "depth_mark1        soak     +test=depth +mark=1"
  "full_mark5         deadline +first=0 +full=1 +mark=5"
  "full_mark1         deadline +first=0 +full=1 +mark=1"
  "first0_mark5       deadline +first=0 +mark=5"
  "first3_mark5       deadline +first=3 +mark=5"
)

echo "drop mark: ${#runs[@]} runs, at most $jobs_max at once"
for run in "${runs[@]}"; do
  read -r name bench args <<< "$run"
  read -r -a words <<< "$args"
  echo "  start $name: ${bench}_tb $args"
  run_background "$out/$bench/${bench}_tb" "$out/logs/$name.log" "${words[@]}" "$period"
done
wait

echo "results"
for run in "${runs[@]}"; do
  read -r name bench args <<< "$run"
  report_background "$name" "$out/logs/$name.log"
  grep -h "^SOAK \|latest estimate\|DROP_COUNT [0-9]* at mark" "$out/logs/$name.log" | sed "s/^/      /"
done

summary drop_mark
