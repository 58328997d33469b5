#!/usr/bin/env bash
# Soak runs
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${TB_BUILD:-$root/build/tb}/soak
source "$root/tests/sim_common.sh"
mkdir -p "$out/logs"
period="+period_ns=$(core_period)"

write_file_list "$out/files.f" tb/soak_tb.sv
verilator_build soak_tb "$out/files.f" "$out/verilator"

for seed in 1 2; do
  echo "soak: 40,000 cycles, each lane at its own offset within +-100 ppm and a random phase (seed $seed)"
  run_verilator "soak_seed$seed" "$out/verilator/soak_tb" "$out/logs/soak_seed$seed.log" +test=soak "+seed=$seed" "$period"
  grep "DROP_COUNT [0-9]* over" "$out/logs/soak_seed$seed.log" | sed 's/^/      /'
done

echo "drift: every lane at +100 ppm for 130,000 cycles with bursts back to back; one word is gained every"
echo "drift: 10,000 cycles and the first drop needs about four, so about ten idle drops"
run_verilator drift "$out/verilator/soak_tb" "$out/logs/drift.log" +test=drift "$period"
grep "DROP_COUNT" "$out/logs/drift.log" | sed 's/^/      /'

summary soak
