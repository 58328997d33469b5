#!/usr/bin/env bash
# Four-state check of the control outputs after reset
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${TB_BUILD:-$root/build/tb}/xcheck
source "$root/tests/sim_common.sh"
mkdir -p "$out/logs"
period="+period_ns=$(core_period)"

write_file_list "$out/files.f" tb/xcheck_tb.sv

echo "xcheck: fec_valid, fec_first, apb_pready, apb_pslverr and scan_out after reset, four-state"
run_fourstate xcheck "$out/files.f" xcheck_tb "$out/logs/xcheck.log" "$period"
grep "unknown control outputs" "$out/logs/xcheck.log" | sed 's/^/      /'

summary xcheck
