#!/usr/bin/env bash
# FEC comparison on its bad inputs
# Usage: tests/run_compare_cases.sh [CASE ...], by default every case below
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
base=${TB_BUILD:-$root/build/tb}/compare_cases
status=0

# patches of tests/cases, each with the verdict that it must get below
cases=("$@")
[ "${#cases[@]}" -eq 0 ] && cases=(fec_valid_late fec_data_idle)

for name in "${cases[@]}"; do
  dir=$base/$name
  log=$dir/compare.log
  echo "case $name"

  # copy the design and apply the patch
  rm -rf "$dir"
  mkdir -p "$dir/tree"
  cp -r "$root/design.json" "$root/rtl" "$root/model" "$dir/tree/"
  if ! patch -s -p1 -d "$dir/tree" < "$root/tests/cases/$name.patch"; then
    echo "FAIL  $name: the patch does not apply"
    status=1
    continue
  fi

  # compare this tree against the copy
  TB_BUILD=$dir "$root/tests/run_compare_release.sh" "$dir/tree" 2>&1 | tee "$log" | sed 's/^/    /'
  code=${PIPESTATUS[0]}

  # judge the verdict and its reason
  valid_runs=$(grep -c "^  [a-z0-9_,=]* *FAIL  [0-9]* differences\?, [1-9][0-9]* of them in fec_valid" "$log")
  other_fails=$(grep "FAIL" "$log" | grep -vc "FAIL  [0-9]* differences\?, [1-9][0-9]* of them in fec_valid")
  idle_runs=$(grep -c "same .* [1-9][0-9]* without it whose other outputs differ" "$log")
  case $name in
    fec_valid_late)
      if [ "$code" -eq 0 ]; then
        echo "FAIL  $name: the comparison passed a late fec_valid"
        status=1
      elif [ "$valid_runs" -eq 0 ] || [ "$other_fails" -gt 0 ]; then
        echo "FAIL  $name: the comparison failed, but not on fec_valid alone, see $log"
        status=1
      else
        echo "pass  $name: failed as it must, in fec_valid in $valid_runs run(s)"
        grep -m 1 -A 1 "of them in fec_valid" "$log" | sed 's/^ */      /'
      fi
      ;;
    fec_data_idle)
      if [ "$code" -ne 0 ]; then
        echo "FAIL  $name: the comparison failed on data that fec_valid does not mark, see $log"
        status=1
      elif [ "$idle_runs" -eq 0 ]; then
        echo "FAIL  $name: no run saw the changed data, so the case shows nothing"
        status=1
      else
        echo "pass  $name: passed as it must, with other data without fec_valid in $idle_runs run(s)"
      fi
      ;;
    *)
      echo "FAIL  $name: no verdict is set for this case"
      status=1
      ;;
  esac
done

exit "$status"
