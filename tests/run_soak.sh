#!/usr/bin/env bash
# Soak runs
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${TB_BUILD:-$root/build/tb}/soak
source "$root/tests/sim_common.sh"
mkdir -p "$out/logs"
period="+period_ns=$(core_period)"

# Build with four jobs at most, to leave room for other runs on the machine
nproc() { echo 4; }

write_file_list "$out/files.f" tb/soak_tb.sv
verilator_build soak_tb "$out/files.f" "$out/verilator"

# print a run's SOAK lines, drops and stalls
show() {
  grep -h "^SOAK \|idle drops at\|stalls at" "$1" | sed 's/^/      /'
}

echo "soak_fast: 40,000 cycles, every lane between +60 and +100 ppm, bursts back to back (seed 1)"
run_verilator soak_fast "$out/verilator/soak_tb" "$out/logs/soak_fast.log" +test=soak_fast +seed=1 "$period"
show "$out/logs/soak_fast.log"

echo "soak_mixed: 40,000 cycles, lanes on both sides of the core within +-100 ppm (seed 2)"
run_verilator soak_mixed "$out/verilator/soak_tb" "$out/logs/soak_mixed.log" +test=soak_mixed +seed=2 "$period"
show "$out/logs/soak_mixed.log"

echo "drift: 130,000 cycles, every lane at +100 ppm, about one idle drop every 10,000 cycles"
run_verilator drift "$out/verilator/soak_tb" "$out/logs/drift.log" +test=drift "$period"
show "$out/logs/drift.log"

summary soak
