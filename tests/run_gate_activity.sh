#!/usr/bin/env bash
# Clock edges through the clock gates over the workload run
# Usage: tests/run_gate_activity.sh [LANE_REGISTERS.tsv TOP_REGISTERS.tsv]
# With synthesis's register records, each register counts the edges of
# its gate, or every edge if it has none.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${TB_BUILD:-$root/build/tb}/gate_activity
source "$root/tests/sim_common.sh"
mkdir -p "$out/logs"
period="+period_ns=$(core_period)"

write_file_list "$out/files.f" tb/bcr_tb.sv
echo "$root/tests/gate_activity.sv" >> "$out/files.f"
verilator_build bcr_tb "$out/files.f" "$out/verilator"
rm -f "$out/gates.txt"
run_verilator workload "$out/verilator/bcr_tb" "$out/logs/workload.log" +test=workload "$period" "+gate_file=$out/gates.txt"

echo "gate activity: edges let through over the workload"
python3 - "$out/gates.txt" "$@" <<'PYTHON' || { echo "FAIL  gate activity"; exit 1; }
import re
import sys
from collections import defaultdict

edges = {}
for line in open(sys.argv[1]):
    found = re.match(r"GATE bcr_tb\.dut\.(\S+)\.u_activity\S* (\d+) (\d+)", line)
    if found:
        edges[found.group(1)] = (int(found.group(2)), int(found.group(3)))
if not edges:
    sys.exit("FAIL  gate activity: no gate reported its edges")

clocks = max(total for total, _ in edges.values())
levels = {"partition": {}, "top": {}}
for path, (total, passed) in edges.items():
    lane = re.match(r"u_lane(\d)\.(.*)", path)
    if lane:
        if lane.group(1) == "0":
            levels["partition"][lane.group(2) + ".u_icg"] = passed / total
    else:
        levels["top"][path + ".u_icg"] = passed / total
# Every written slot is read once within the run, so each SRAM's read
# gate must let through exactly the edges of its write gate, and fewer
# than the run's
faults = []
for path, (total, passed) in sorted(edges.items()):
    if ".u_write_gate" in path and "u_sram_" in path:
        read = path.replace(".u_write_gate", ".u_read_gate")
        if read not in edges:
            faults.append(f"{path}: no read gate beside it")
        elif edges[read][1] != passed or passed >= total:
            faults.append(f"{path.rsplit('.', 1)[0]}: write gate {passed}, read gate {edges[read][1]} of {total} edges")
sram_ports = sum(1 for path in edges if "u_sram_" in path)
print(f"  SRAM port gates: {sram_ports}, write and read edges equal on every SRAM: {'no' if faults else 'yes'}")
for fault in faults:
    print(f"FAIL  gate activity: {fault}")
if faults or sram_ports == 0:
    sys.exit(1)

for level, gates in levels.items():
    if gates:
        mean = sum(gates.values()) / len(gates)
        print(f"  {level}: {len(gates)} gates (lane 0 for the partition), mean share of edges let through {100 * mean:.1f}%")

# Registers of each level, weighted by their gate's edges
for level, records in zip(("partition", "top"), sys.argv[2:4]):
    gates = levels[level]
    count = defaultdict(int)
    weighted = 0.0
    total = 0
    for line in open(records):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 6 or fields[1] != "kept" or "sync" in fields[0]:
            continue
        found = re.search(r"behind the clock gate (\S+)", fields[5])
        total += 1
        if found:
            gate = found.group(1)
            if gate not in gates:
                sys.exit(f"FAIL  gate activity: {gate} of {records} reported no edges")
            count[gate] += 1
            weighted += gates[gate]
        else:
            weighted += 1.0
    gated = sum(count.values())
    if total == 0:
        sys.exit(f"FAIL  gate activity: no register in {records}")
    print(f"  {level}: {gated} of {total} registers behind a gate ({100 * gated / total:.1f}%), "
          f"register clock edges {100 * weighted / total:.1f}% of an ungated design's")
PYTHON

summary gate_activity
