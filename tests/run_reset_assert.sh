#!/usr/bin/env bash
# Reset wiring of the partition and the top
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
sources=$(cd "${REPAIR_SOURCES:-$root}" && pwd) || { echo "FAIL: no source tree ${REPAIR_SOURCES:-}"; exit 1; }
out=${TB_BUILD:-$root/build/tb}/reset_assert
source "$root/tests/sim_common.sh"
need yosys
need python3
mkdir -p "$out/logs"
echo "reset_assert: RTL from $sources"

# list the design files and the cell models of the tree under test
files=$(cd "$sources" && python3 -c '
import json, os
design = json.load(open("design.json"))
print(" ".join(os.path.abspath(name) for name in design["files"]))') || { echo "FAIL: no file list from $sources/design.json"; exit 1; }
cells=$(ls "$sources"/tb/cells/*.sv 2> /dev/null | tr '\n' ' ')
sram_model="$sources/model/fakeregfile_128x64.sv"
if [ -z "$cells" ] || [ ! -f "$sram_model" ]; then
  echo "FAIL: cell or SRAM models missing under $sources"
  exit 1
fi
library="--blackboxed-module AO22x1_ASAP7_75t_R --blackboxed-module INVx1_ASAP7_75t_R --blackboxed-module ICGx1_ASAP7_75t_R"

# check one level: elaborate, turn resets written as muxes into reset flops, trace
check_level() {
  local level=$1
  local boxes=$2
  local start
  start=$(date +%s%N)
  echo "reset_assert: $level, every synchronous reset traced back through logic to a flop or a port"
  if ! yosys -q -l "$out/logs/$level.yosys.log" -p "
      read_slang $files $cells $sram_model --top $level $library $boxes
      hierarchy -top $level
      proc
      memory
      opt_clean
      opt_dff
      opt_clean
      write_json $out/$level.json" > /dev/null 2>&1; then
    grep -m 10 -i "error" "$out/logs/$level.yosys.log"
    echo "  $level FAIL: the netlist was not built, see $out/logs/$level.yosys.log"
    failed=$((failed + 1))
    status=1
    return
  fi
  python3 "$root/tests/reset_wiring.py" "$out/$level.json" "$level" > "$out/logs/$level.log" 2>&1
  local code=$?
  sed 's/^/      /' "$out/logs/$level.log"
  if [ "$code" -eq 0 ] && grep -q "^PASS: $level" "$out/logs/$level.log"; then
    passed=$((passed + 1))
    printf '  %-28s pass  %6.1f s\n' "$level" "$(elapsed "$start")"
  else
    failed=$((failed + 1))
    status=1
    printf '  %-28s FAIL  %6.1f s  see %s\n' "$level" "$(elapsed "$start")" "$out/logs/$level.log"
  fi
}

# The partition is a hardened macro at the top, so the top is checked with
# it and the SRAMs as black boxes and the partition on its own.
check_level bcr_lane "--blackboxed-module fakeregfile_128x64"
check_level bcr_top "--blackboxed-module bcr_lane --blackboxed-module fakeregfile_128x64"

summary reset_assert
