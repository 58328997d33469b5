#!/usr/bin/env bash
# Most entries held in the look-ahead buffer, over the bench runs, the soak
# seeds and the repair cases
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${TB_BUILD:-$root/build/tb}/buffer_fill
source "$root/tests/sim_common.sh"
mkdir -p "$out/logs"
period="+period_ns=$(core_period)"

# FILL_LIMIT below the depth makes the check fail where the buffer holds more
limit=${FILL_LIMIT:-127}
echo "buffer_fill: a run fails where the buffer holds more than $limit entries"

# Build with four jobs at most, to leave room for other runs on the machine
nproc() { echo 4; }

for bench in bcr_tb soak_tb repair_tb; do
  top_file=tb/$bench.sv
  [ "$bench" = repair_tb ] && top_file=tests/$bench.sv
  write_file_list "$out/$bench.f" "$top_file"
  echo "$root/tests/buffer_fill.sv" >> "$out/$bench.f"
  verilator_build "$bench" "$out/$bench.f" "$out/$bench"
done

# name, bench and plusargs of every run
runs=()
mapfile -t bench_plusargs < <(bench_runs)
for run in "${bench_plusargs[@]}"; do
  runs+=("$(echo "$run" | sed 's/^+test=//; s/ +/,/g')|bcr_tb|$run")
done
runs+=("soak_fast|soak_tb|+test=soak_fast +seed=1" "soak_mixed|soak_tb|+test=soak_mixed +seed=2")
for seed in 1 2 3; do
  runs+=("preamble_idles_$seed|repair_tb|+case=preamble_idles +seed=$seed")
done
runs+=("preamble_idles_36|repair_tb|+case=preamble_idles +idle_slots=36 +seed=5")
runs+=("idle_spacing_1|repair_tb|+case=idle_spacing +seed=1")

for run in "${runs[@]}"; do
  IFS='|' read -r name bench plusargs <<< "$run"
  rm -f "$out/logs/$name.log.status"
  # shellcheck disable=SC2086
  run_background "$out/$bench/$bench" "$out/logs/$name.log" $plusargs "+fill_limit=$limit" "$period"
done
wait

echo "buffer_fill: results"
most=0
for run in "${runs[@]}"; do
  IFS='|' read -r name bench plusargs <<< "$run"
  report_background "$name" "$out/logs/$name.log"
  fill=$(grep -h "^FIGURE buffer_fill_max" "$out/logs/$name.log" | awk '{print $3}')
  if [ -z "$fill" ]; then
    echo "      FAIL: $name gives no fill"
    status=1
  elif [ "$fill" -gt "$most" ]; then
    most=$fill
  fi
done
echo "FIGURE buffer_fill_max $most"

summary buffer_fill
