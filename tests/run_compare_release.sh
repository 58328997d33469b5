#!/usr/bin/env bash
# FEC output against a reference tree, cycle for cycle
# Usage: tests/run_compare_release.sh REF_TREE, or RELEASE_ROOT=REF_TREE
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${TB_BUILD:-$root/build/tb}/compare_release
source "$root/tests/sim_common.sh"
mkdir -p "$out/logs"
period="+period_ns=$(core_period)"

reference=${1:-${RELEASE_ROOT:-}}
if [ -z "$reference" ] || [ ! -f "$reference/design.json" ]; then
  echo "FAIL: name the reference source tree, as the argument or in RELEASE_ROOT"
  exit 1
fi
reference=$(cd "$reference" && pwd)
echo "compare: $root against $reference, $period"

# Build with four jobs at most, to leave room for other runs on the machine
nproc() { echo 4; }

# Compile soak_tb at -O1 and bcr_tb at -O0, with the code that runs once at
# -O0. The test tasks of bcr_tb become one function of about 90,000 lines,
# which takes minutes at any higher level, and its runs are short.
verilator() {
  command verilator -MAKEFLAGS "OPT_FAST=$optimize OPT_SLOW=-O0 OPT_GLOBAL=$optimize" "$@"
}

# Run the two trees of a run side by side and no more, since the machine
# is shared with other work.
jobs_max=2

# this tree's bench against each tree's RTL, with the trace bound into bcr_top
for tree in reference this; do
  design=$root
  [ "$tree" = reference ] && design=$reference
  for bench in bcr_tb soak_tb; do
    optimize=-O1
    [ "$bench" = bcr_tb ] && optimize=-O0
    start=$(date +%s%N)
    DESIGN_ROOT=$design write_file_list "$out/$tree.$bench.f" "tb/$bench.sv"
    echo "$root/tests/fec_trace.sv" >> "$out/$tree.$bench.f"
    verilator_build "$bench" "$out/$tree.$bench.f" "$out/$tree/$bench"
    echo "  built in $(elapsed "$start") s"
  done
done

# every sign-off run, then both soak seeds: name, bench, plusargs
mapfile -t signoff_runs < <(bench_runs)
if [ "${#signoff_runs[@]}" -eq 0 ]; then
  echo "FAIL: design.json names no bench run"
  exit 1
fi
runs=()
for run in "${signoff_runs[@]}"; do
  runs+=("$(echo "$run" | sed 's/^+test=//; s/^+//; s/ +/,/g') bcr_tb $run")
done
runs+=("soak_fast soak_tb +test=soak_fast +seed=1" "soak_mixed soak_tb +test=soak_mixed +seed=2")

# Compare two traces: fec_valid in every cycle, the other outputs where it
# is high. Every difference goes to NAME.diff, the first few to the screen.
compare_traces() {
  python3 - "$@" <<'EOF'
import re, sys

name, logs, seconds = sys.argv[1], sys.argv[2], float(sys.argv[3])
fields = ["fec_first", "fec_xi", "fec_xq", "fec_yi", "fec_yq", "fec_xbits", "fec_ybits"]
shown = 8


def fail(message):
    print(f"  {name:<20} FAIL  {message}")
    sys.exit(1)


# read a trace and check that it is whole: one line a cycle up to the run's end
def load(tree):
    path = f"{logs}/{name}.{tree}"
    try:
        lines = open(f"{path}.trace").read().splitlines()
    except OSError:
        fail(f"no trace from {tree}")
    if not lines:
        fail(f"the trace of {tree} is empty")
    trace = []
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) != 2 + len(fields) or not words[0].isdigit():
            fail(f"line {number} of the trace of {tree} is cut or malformed: '{line[:60]}'")
        cycle = int(words[0])
        if trace and cycle != trace[-1][0] + 1:
            fail(f"the trace of {tree} skips from cycle {trace[-1][0]} to {cycle}")
        if words[1] not in ("0", "1"):
            fail(f"fec_valid is {words[1]} in cycle {cycle} on {tree}")
        trace.append((cycle, words[1], words[2:]))
    if trace[0][0] > 1:
        fail(f"the trace of {tree} starts at cycle {trace[0][0]}")

    log = open(f"{path}.log").read()
    ends = re.findall(r"^FIGURE cycles (\d+)", log, re.M)
    if not ends:
        fail(f"the run on {tree} gives no cycle count")
    if trace[-1][0] < int(ends[-1]) - 1:
        fail(f"the trace of {tree} ends at cycle {trace[-1][0]}, the run at {ends[-1]}")

    # the valid cycles must be exactly the words that the bench's monitor printed
    dump = [line.split()[1:] for line in log.splitlines() if line.startswith("FEC ")]
    words = [[str(cycle), *data] for cycle, valid, data in trace if valid == "1"]
    if words != dump:
        at = next((i for i, (a, b) in enumerate(zip(words, dump)) if a != b), min(len(words), len(dump)))
        fail(f"the trace of {tree} disagrees with its FEC dump at word {at} "
             f"({len(words)} valid cycles, {len(dump)} words printed)")
    return trace


reference = load("reference")
this = load("this")

differences = []
valid_cycles = 0
idle_changes = 0
for (cycle, valid_reference, data_reference), (_, valid_this, data_this) in zip(reference, this):
    if valid_reference != valid_this:
        differences.append(f"{name} cycle {cycle}: fec_valid {valid_reference} on the reference, {valid_this} here")
    elif valid_reference == "1":
        valid_cycles += 1
        for field, a, b in zip(fields, data_reference, data_this):
            if a != b:
                differences.append(f"{name} cycle {cycle}: {field} {a} on the reference, {b} here")
    elif data_reference != data_this:
        idle_changes += 1
if len(reference) != len(this):
    differences.append(f"{name}: {len(reference)} cycles traced on the reference, {len(this)} here")

with open(f"{logs}/{name}.diff", "w") as out:
    out.writelines(line + "\n" for line in differences)
if not valid_cycles and not differences:
    fail("no cycle with fec_valid high to compare")
if differences:
    valid = sum(1 for line in differences if ": fec_valid " in line)
    print(f"  {name:<20} FAIL  {len(differences)} difference{'s' if len(differences) > 1 else ''}, "
          f"{valid} of them in fec_valid, see {logs}/{name}.diff")
    for line in differences[:shown]:
        print(f"      {line}")
    sys.exit(1)
print(f"  {name:<20} same  {seconds:6.1f} s  {len(this):6d} cycles, {valid_cycles:5d} with fec_valid, "
      f"{idle_changes} without it whose other outputs differ (not compared)")
EOF
}

# Run both trees of a run side by side, then compare their traces. A run
# must pass the bench on both trees.
echo "compare: ${#runs[@]} runs on each tree, $jobs_max at once"
for run in "${runs[@]}"; do
  read -r name bench args <<< "$run"
  read -r -a words <<< "$args"
  for tree in reference this; do
    rm -f "$out/logs/$name.$tree."*
    run_background "$out/$tree/$bench/$bench" "$out/logs/$name.$tree.log" "${words[@]}" "$period" \
      +fec_dump "+fec_trace=$out/logs/$name.$tree.trace"
  done
  wait

  seconds=$(cut -d' ' -f2 "$out/logs/$name.this.log.status" 2>/dev/null)
  verdict=0
  for tree in reference this; do
    code=$(cut -d' ' -f1 "$out/logs/$name.$tree.log.status" 2>/dev/null)
    if ! judge "$out/logs/$name.$tree.log" "${code:-1}"; then
      verdict=1
      printf '  %-20s FAIL  the run fails on %s, see %s\n' "$name" "$tree" "$out/logs/$name.$tree.log"
      { grep "^ERROR \[" "$out/logs/$name.$tree.log"; grep "%Error\|BENCH FAIL" "$out/logs/$name.$tree.log"; } |
        head -3 | cut -c1-200 | sed 's/^/      /'
    fi
  done
  compare_traces "$name" "$out/logs" "${seconds:-0}" || verdict=1
  if [ "$verdict" -eq 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1)); status=1
  fi
done

summary compare_release
