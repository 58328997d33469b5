#!/usr/bin/env bash
# Top-level testbench runs
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${TB_BUILD:-$root/build/tb}/bench
source "$root/tests/sim_common.sh"
mkdir -p "$out/logs"

# runs as the sign-off command makes them
mapfile -t runs < <(bench_runs)
if [ "${#runs[@]}" -eq 0 ]; then
  runs=(+test=normal +test=back_to_back_p16 +test=back_to_back_p64 +test=idle_stall +test=skew_pos
        +test=skew_neg +test=short_burst +test=reset_core +test=reset_lane +test=reset_apb +test=apb
        +test=workload)
fi
period="+period_ns=$(core_period)"
echo "bench: ${#runs[@]} runs, $period"

write_file_list "$out/files.f" tb/bcr_tb.sv

# two-state, as at sign-off
verilator_build bcr_tb "$out/files.f" "$out/verilator"
echo "Verilator runs"
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  read -r -a words <<< "$run"
  run_verilator "$name" "$out/verilator/bcr_tb" "$out/logs/$name.verilator.log" "${words[@]}" "$period"
done
total=$(grep -h "^- Verilator: cpu" "$out"/logs/*.verilator.log | awk '{sum += $4} END {printf "%.1f", sum}')
echo "Verilator processor time over all runs: $total s (limit 40 s)"
if awk "BEGIN {exit !($total > 40)}"; then
  echo "FAIL: the runs take over 40 s together"
  status=1
fi

# four-state
echo "four-state runs"
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  read -r -a words <<< "$run"
  run_fourstate "$name" "$out/files.f" bcr_tb "$out/logs/$name.fourstate.log" "${words[@]}" "$period"
done

summary bench
