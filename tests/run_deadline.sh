#!/usr/bin/env bash
# Frequency estimate deadline
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${TB_BUILD:-$root/build/tb}/deadline
source "$root/tests/sim_common.sh"
mkdir -p "$out/logs"
period="+period_ns=$(core_period)"

write_file_list "$out/files.f" tb/deadline_tb.sv
verilator_build deadline_tb "$out/files.f" "$out/verilator"

for first in 0 3; do
  echo "deadline: lane $first seven words ahead, P = 16, 32 and 64"
  run_verilator "deadline_first$first" "$out/verilator/deadline_tb" "$out/logs/first$first.log" "+first=$first" "$period"
  grep "latest estimate" "$out/logs/first$first.log" | sed 's/^/      /'
done

echo "deadline: lane 0 seven words ahead, lanes 2% fast so that the FIFOs stand at the drop mark"
run_verilator deadline_first0_full "$out/verilator/deadline_tb" "$out/logs/first0_full.log" +first=0 +full=1 "$period"
grep "latest estimate" "$out/logs/first0_full.log" | sed 's/^/      /'

summary deadline
