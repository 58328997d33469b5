# Simulation steps of the testbench scripts

status=0
passed=0
failed=0

need() {
  if ! command -v "$1" > /dev/null 2>&1; then
    echo "FAIL: $1 is not installed"
    exit 1
  fi
}

# write a file list: the design's RTL and macro models, the cell models, the
# bench's own files and the given top file. The design files come from
# design.json where it exists, under $DESIGN_ROOT if that names another
# source tree, so that the same bench can be built against another release.
write_file_list() {
  local list=$1
  local top_file=$2
  (cd "$root" && python3 - "$top_file" "${DESIGN_ROOT:-$root}" <<'EOF'
import glob, json, os, sys

top_file = sys.argv[1]
design_root = os.path.abspath(sys.argv[2])
support = ["model/bcr_model_pkg.sv", "tb/bcr_tb_pkg.sv", "tb/bcr_apb_master.sv",
           "tb/bcr_lane_driver.sv", "tb/bcr_fec_monitor.sv", "tb/bcr_tb_harness.sv"]
design_json = os.path.join(design_root, "design.json")
if os.path.exists(design_json):
    design = json.load(open(design_json))
    files = list(design["files"])
    files += [macro["model"] for macro in design.get("macros") or [] if macro.get("model")]
    if os.path.exists("design.json"):
        bench = (json.load(open("design.json")).get("bench") or {}).get("files") or []
        support = [name for name in bench if name != "tb/bcr_tb.sv"] or support
else:
    packages = ["rtl/bcr_pkg.sv", "rtl/bcr_tables_pkg.sv"]
    found = [os.path.relpath(name, design_root) for name in glob.glob(os.path.join(design_root, "rtl/*.sv"))]
    files = packages + sorted(set(found) - set(packages))
    files.append("model/fakeregfile_128x64.sv")
files = [os.path.join(design_root, name) for name in files]
files += sorted(os.path.abspath(name) for name in glob.glob("tb/cells/*.sv"))

print("+incdir+" + os.path.abspath("tb"))
seen = set()
for name in files + [os.path.abspath(name) for name in support + [top_file]]:
    if name not in seen:
        seen.add(name)
        print(name)
EOF
  ) > "$list" || { echo "FAIL: no file list"; exit 1; }
}

# runs named in design.json, else the given defaults
bench_runs() {
  (cd "$root" && python3 - <<'EOF'
import json, os
if os.path.exists("design.json"):
    for run in (json.load(open("design.json")).get("bench") or {}).get("plusargs") or []:
        print(run)
EOF
  )
}

core_period() {
  (cd "$root" && python3 - <<'EOF'
import json, os
period = 0.8889
if os.path.exists("design.json"):
    clocks = json.load(open("design.json")).get("clocks") or []
    if clocks and clocks[0].get("period_ns"):
        period = clocks[0]["period_ns"]
print(f"{period:g}")
EOF
  )
}

# build a two-state binary of the given top
verilator_build() {
  local top=$1
  local list=$2
  local dir=$3
  need verilator
  echo "build: $top in Verilator ($dir)"
  rm -rf "$dir"
  mkdir -p "$dir"
  if ! verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique \
       -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY -j "$(nproc)" \
       --top-module "$top" --Mdir "$dir" -o "$top" -f "$list" > "$dir/build.log" 2>&1; then
    grep -m 20 "%Error" "$dir/build.log"
    echo "FAIL: $top does not build in Verilator, see $dir/build.log"
    exit 1
  fi
}

# a run passes when its last line of its own is BENCH PASS and nothing failed
judge() {
  local log=$1
  local code=$2
  local last
  last=$(grep -v '^- \|^FIGURE \|^ *Time: \|^[a-z]*: warning' "$log" | grep -v '^\s*$' | tail -1)
  if [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|^ERROR" "$log"; then
    return 0
  fi
  return 1
}

# record one run's result and print its verdict with the first error
report() {
  local name=$1
  local log=$2
  local code=$3
  local seconds=$4
  if judge "$log" "$code"; then
    passed=$((passed + 1))
    printf '  %-28s pass  %6.1f s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    status=1
    printf '  %-28s FAIL  %6.1f s  exit %s, see %s\n' "$name" "$seconds" "$code" "$log"
    { grep "^ERROR \[" "$log"; grep "^ERROR:\|%Error" "$log"; grep "BENCH FAIL" "$log"; } | head -3 | cut -c1-240 | sed 's/^/      /'
  fi
  grep "^FIGURE " "$log" | sed 's/^/      /'
}

# seconds since a start taken with date +%s%N
elapsed() {
  local tenths=$(( ($(date +%s%N) - $1) / 100000000 ))
  echo "$((tenths / 10)).$((tenths % 10))"
}

# one run of a Verilator binary
run_verilator() {
  local name=$1
  local binary=$2
  local log=$3
  shift 3
  local start code
  start=$(date +%s%N)
  (cd "$root" && "$binary" +verilator+seed+1 "$@") > "$log" 2>&1
  code=$?
  report "$name" "$log" "$code" "$(elapsed "$start")"
}

# One run of a Verilator binary in the background, with at most $jobs_max
# running at once. Its exit code and seconds are left beside the log for
# report_background.
jobs_max=4
run_background() {
  local binary=$1
  local log=$2
  shift 2
  while [ "$(jobs -rp | wc -l)" -ge "$jobs_max" ]; do
    wait -n
  done
  (
    start=$(date +%s%N)
    (cd "$root" && "$binary" +verilator+seed+1 "$@") > "$log" 2>&1
    echo "$? $(elapsed "$start")" > "$log.status"
  ) &
}

# the verdict of a background run, once it has ended
report_background() {
  local name=$1
  local log=$2
  local code=1
  local seconds=0
  if [ -f "$log.status" ]; then
    read -r code seconds < "$log.status"
  fi
  report "$name" "$log" "$code" "$seconds"
}

# one run in the four-state simulator
run_fourstate() {
  local name=$1
  local list=$2
  local top=$3
  local log=$4
  shift 4
  local start code
  start=$(date +%s%N)
  (cd "$root" && tools/sim.sh "$list" "$top" 1 "$@") > "$log" 2>&1
  code=$?
  report "$name" "$log" "$code" "$(elapsed "$start")"
}

summary() {
  echo "$1: $passed passed, $failed failed"
  exit "$status"
}
