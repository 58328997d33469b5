#!/usr/bin/env bash
# Reference model self-test
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/model
mkdir -p "$out"
status=0

sources=("$root/rtl/bcr_pkg.sv" "$root/model/bcr_model_pkg.sv" "$root/tests/model/model_selftest.sv")
printf '%s\n' "${sources[@]}" > "$out/files.f"

# build and run in Verilator
echo "model: Verilator build"
rm -rf "$out/verilator"
if verilator --binary --timing --top-module model_selftest \
     --Mdir "$out/verilator" -o model_selftest "${sources[@]}" > "$out/verilator_build.log" 2>&1; then
  echo "model: Verilator run"
  "$out/verilator/model_selftest" | tee "$out/verilator.log"
  grep -q '^MODEL PASS' "$out/verilator.log" || status=1
else
  cat "$out/verilator_build.log"
  status=1
fi

# run in the four-state simulator
echo "model: four-state run"
(cd "$out" && "$root/tools/sim.sh" files.f model_selftest 1) | tee "$out/fourstate.log"
grep -q '^MODEL PASS' "$out/fourstate.log" || status=1

# compare the FEC digests of both simulators
echo "model: comparing burst digests"
if ! diff <(grep '^burst' "$out/verilator.log") <(grep '^burst' "$out/fourstate.log"); then
  echo "model: simulators disagree"
  status=1
fi

if [ "$status" -eq 0 ]; then
  echo "model: both simulators pass"
else
  echo "model: FAILED"
fi
exit "$status"
