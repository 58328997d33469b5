#!/usr/bin/env bash
# Scan shift simulation
# Usage: scripts/scan_shift_sim.sh LEVEL NETLIST [PARTITION_NETLIST]

set -uo pipefail

fail() {
  echo "FAIL  $*"
  echo "FAIL  scan shift simulation did not run"
  exit 1
}

[ $# -ge 2 ] || fail "usage: scripts/scan_shift_sim.sh LEVEL NETLIST [PARTITION_NETLIST]"
root=$(cd "$(dirname "$0")/.." && pwd)
level=$1
shift
netlists=("$@")
platform_dir=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
out_dir=${OUT_DIR:-$root/build/checks/scan/$level}
simulate=${SIM_SCRIPT:-$root/tools/sim.sh}

for file in "${netlists[@]}"; do
  [ -r "$file" ] || fail "cannot read netlist $file"
done
[ -x "$simulate" ] || fail "cannot run the simulator script $simulate"
command -v python3 > /dev/null 2>&1 || fail "python3 is not installed"
mkdir -p "$out_dir" || fail "cannot make $out_dir"
rm -f "$out_dir/gate_faults.txt"

# Liberty of every threshold flavour, which give the cell functions
libraries=()
for vt in R L SL; do
  for name in AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
              OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
              SEQ_${vt}VT_SS_nldm_220123.lib; do
    library=$platform_dir/lib/NLDM/asap7sc7p5t_$name
    [ -r "$library" ] || fail "cannot read $library"
    libraries+=("$library")
  done
done

# Models of the macros that the netlists instantiate
defined=()
if grep -q "fakeregfile_128x64" "${netlists[@]}"; then
  defined+=("$root/model/fakeregfile_128x64.sv")
fi

echo "scan shift: writing cell models for ${netlists[*]}"
python3 "$root/tests/scan/cell_models.py" --liberty "${libraries[@]}" --netlist "${netlists[@]}" \
  --defined "${defined[@]}" --output "$out_dir/cells.v" || fail "cell models could not be written"

# Show the tracer's own error as the first failure, so that a bad input
# can be told by it
echo "scan shift: tracing the chains of $level"
python3 "$root/tests/scan/scan_setup.py" --top "$level" --netlist "${netlists[@]}" --output-dir "$out_dir" \
  --gate-faults "$out_dir/gate_faults.txt" 2> "$out_dir/chains.err" | tee "$out_dir/chains.log"
if [ "${PIPESTATUS[0]}" -ne 0 ]; then
  sed -e 's/^scan_setup: /FAIL  scan_setup: /' "$out_dir/chains.err"
  fail "the chains of $level could not be traced"
fi

{
  echo "+incdir+$out_dir"
  echo "$out_dir/cells.v"
  for file in "${defined[@]}" "${netlists[@]}"; do
    echo "$file"
  done
  echo "$root/tests/scan/scan_shift_tb.sv"
} > "$out_dir/files.f"

# Shift with scan_en and test_mode held at 1, every clock on one clock
echo "scan shift: simulating, log in $out_dir/sim.log"
"$simulate" "$out_dir/files.f" scan_shift_tb 1 > "$out_dir/sim.log" 2>&1
status=$?
if ! grep -E "^(pass|FAIL|PASS)  |scan_shift_tb: " "$out_dir/sim.log"; then
  tail -n 20 "$out_dir/sim.log"
fi
if [ $status -ne 0 ] || ! grep -q "^PASS  scan shift" "$out_dir/sim.log"; then
  echo "FAIL  scan shift simulation of $level (simulator exit $status)"
  status=1
fi

# A gate whose test enable is off scan_en can pass the shift by chance of
# its other inputs, so it fails here on its own
[ -r "$out_dir/gate_faults.txt" ] || fail "the clock gates of $level were not checked"
if [ -s "$out_dir/gate_faults.txt" ]; then
  sed -e 's/^/FAIL  /' "$out_dir/gate_faults.txt"
  exit 1
fi
[ $status -eq 0 ] || exit 1
echo "PASS  scan shift simulation of $level, every clock gate's test enable on scan_en"
