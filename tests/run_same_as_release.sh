#!/usr/bin/env bash
# FEC output against a release
# Usage: tests/run_same_as_release.sh RELEASE_TREE, or RELEASE_ROOT=RELEASE_TREE
# SAME_AS_RELEASE_EXTRA adds plusargs to the runs on this tree only.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${TB_BUILD:-$root/build/tb}/same_as_release
source "$root/tests/sim_common.sh"
mkdir -p "$out/logs"
period="+period_ns=$(core_period)"
extra=${SAME_AS_RELEASE_EXTRA:-}

release=${1:-${RELEASE_ROOT:-}}
if [ -z "$release" ] || [ ! -f "$release/design.json" ]; then
  echo "FAIL: name the release source tree, as the argument or in RELEASE_ROOT"
  exit 1
fi
release=$(cd "$release" && pwd)

# Build with four jobs at most, to leave room for other runs on the machine
nproc() { echo 4; }

# this tree's bench against each tree's RTL
for tree in release this; do
  design=$root
  [ "$tree" = release ] && design=$release
  for bench in bcr_tb soak_tb deadline_tb; do
    DESIGN_ROOT=$design write_file_list "$out/$tree.$bench.f" "tb/$bench.sv"
    verilator_build "$bench" "$out/$tree.$bench.f" "$out/$tree/$bench"
  done
done

# runs that leave DROP_MARK at its reset value: name, bench, plusargs
runs=(
  "normal            bcr_tb      +test=normal"
  "back_to_back_p16  bcr_tb      +test=back_to_back_p16"
  "back_to_back_p64  bcr_tb      +test=back_to_back_p64"
  "idle_stall        bcr_tb      +test=idle_stall +release=1.0"
  "skew_pos          bcr_tb      +test=skew_pos"
  "skew_neg          bcr_tb      +test=skew_neg"
  "short_burst       bcr_tb      +test=short_burst"
  "reset_core        bcr_tb      +test=reset_core"
  "reset_lane        bcr_tb      +test=reset_lane"
  "reset_apb         bcr_tb      +test=reset_apb"
  "apb               bcr_tb      +test=apb"
  "workload          bcr_tb      +test=workload"
  "soak_fast         soak_tb     +test=soak_fast +seed=1"
  "soak_mixed        soak_tb     +test=soak_mixed +seed=2"
  "deadline_full     deadline_tb +first=0 +full=1"
)

echo "same as release: ${#runs[@]} runs on each tree, at most $jobs_max at once"
[ -n "$extra" ] && echo "plusargs on this tree only: $extra"
for run in "${runs[@]}"; do
  read -r name bench args <<< "$run"
  read -r -a words <<< "$args"
  read -r -a more <<< "$extra"
  run_background "$out/release/$bench/$bench" "$out/logs/$name.release.log" "${words[@]}" +fec_dump "$period"
  run_background "$out/this/$bench/$bench" "$out/logs/$name.this.log" "${words[@]}" "${more[@]}" +fec_dump "$period"
done
wait

# Each run must pass on both trees and print the same FEC words in the same cycles
echo "results"
for run in "${runs[@]}"; do
  read -r name bench args <<< "$run"
  for tree in release this; do
    grep "^FEC " "$out/logs/$name.$tree.log" > "$out/logs/$name.$tree.fec"
  done
  words=$(wc -l < "$out/logs/$name.release.fec")
  if ! judge "$out/logs/$name.release.log" "$(cut -d' ' -f1 "$out/logs/$name.release.log.status")"; then
    failed=$((failed + 1)); status=1
    printf '  %-20s FAIL  the run fails on the release, see %s\n' "$name" "$out/logs/$name.release.log"
  elif ! judge "$out/logs/$name.this.log" "$(cut -d' ' -f1 "$out/logs/$name.this.log.status")"; then
    failed=$((failed + 1)); status=1
    printf '  %-20s FAIL  the run fails on this tree, see %s\n' "$name" "$out/logs/$name.this.log"
  elif [ "$words" -eq 0 ]; then
    failed=$((failed + 1)); status=1
    printf '  %-20s FAIL  no FEC word to compare\n' "$name"
  elif ! cmp -s "$out/logs/$name.release.fec" "$out/logs/$name.this.fec"; then
    failed=$((failed + 1)); status=1
    line=$(cmp "$out/logs/$name.release.fec" "$out/logs/$name.this.fec" 2>&1 | sed -n 's/.* line \([0-9]*\).*/\1/p')
    printf '  %-20s FAIL  FEC words differ from word %s (%s on the release, %s here)\n' "$name" "${line:-?}" \
      "$words" "$(wc -l < "$out/logs/$name.this.fec")"
    for tree in release this; do
      sed -n "${line:-1}p" "$out/logs/$name.$tree.fec" | cut -c1-60 | sed "s/^/      $tree: /"
    done
  else
    passed=$((passed + 1))
    printf '  %-20s same  %6d FEC words, last in cycle %s\n' "$name" "$words" \
      "$(tail -1 "$out/logs/$name.this.fec" | cut -d' ' -f2)"
  fi
done

summary same_as_release
