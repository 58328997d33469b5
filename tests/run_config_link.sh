#!/usr/bin/env bash
# Configuration link of the APB registers against resets
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${TB_BUILD:-$root/build/tb}/config_link
source "$root/tests/sim_common.sh"
mkdir -p "$out/logs"
period="+period_ns=$(core_period)"

# Build with four jobs at most, to leave room for other runs on the machine
nproc() { echo 4; }

# LINK_EXPECT=closed, the default, fails on any core cycle loaded with a
# mark other than DROP_MARK. LINK_EXPECT=open expects the window that
# release 1.2 leaves, so the held-command and APB reset families must count
# cycles at marks 3 and 5, and every other family and mark must count none.
expect=${LINK_EXPECT:-closed}
if [ "$expect" != closed ] && [ "$expect" != open ]; then
  echo "FAIL: LINK_EXPECT is $expect, closed or open expected"
  exit 1
fi

# Take the RTL and cell models from LINK_SOURCES when set, to run the bench
# against another copy of the sources.
sources=$(cd "${LINK_SOURCES:-$root}" && pwd)
echo "config_link: RTL from $sources/rtl, window expected $expect"
{
  for name in rtl/bcr_pkg.sv rtl/bcr_sync.sv rtl/bcr_reset_sync.sv rtl/bcr_clock_gate.sv rtl/apb_core_if.sv \
              rtl/apb_regs.sv tb/cells/INVx1_ASAP7_75t_R.sv tb/cells/AO22x1_ASAP7_75t_R.sv \
              tb/cells/ICGx1_ASAP7_75t_R.sv; do
    echo "$sources/$name"
  done
  echo "$root/tb/config_link_tb.sv"
} > "$out/files.f"
verilator_build config_link_tb "$out/files.f" "$out/verilator"

# totals per family and mark
declare -A cycles cases covered
marks="1 3 5"

# run one case of a family at a mark, a pulse or reset offset and a core
# clock phase, and add its cycles loaded with another mark to the family's
run_case() {
  local family=$1
  local name=$2
  local mark=$3
  local offset=$4
  local phase=${5:-0}
  local log="$out/logs/${name}_${mark}_${offset}_$phase.log"
  local count
  run_verilator "$name mark $mark, $offset ps, phase $phase" "$out/verilator/config_link_tb" "$log" \
    "+case=$name" "+mark=$mark" "+offset_ps=$offset" "+phase_ps=$phase" "+expect=$expect" "$period"
  count=$(sed -n 's/^FIGURE .*loaded with another mark \([0-9]*\) core cycles.*/\1/p' "$log" | tail -1)
  cycles[$family $mark]=$(( ${cycles[$family $mark]:-0} + ${count:-0} ))
  cases[$family $mark]=$(( ${cases[$family $mark]:-0} + 1 ))
  if grep -q "^FIGURE .*\(request held\|APB reset ahead\)" "$log"; then
    covered[$family $mark]=$(( ${covered[$family $mark]:-0} + 1 ))
  fi
}

echo "config_link: DROP_MARK never written, no mark command and no CTRL read but the reload, through writes and resets of both domains"
run_case plain plain 1 0

echo "config_link: DROP_MARK = 3 written during a long core reset, sent after it, mark before CTRL"
run_case mark_in_reset mark_in_reset 3 0

# The clock periods are close to a ratio of 45 to 8, so the core edges keep
# nearly the same place against the APB edges through a run. The sweep of the
# held command is repeated at four core clock phases to move the reset
# against both clocks.
for mark in $marks; do
  echo "config_link: DROP_MARK = $mark, 0.4 ns core reset pulse while the configuration command is held, 0 to 19.75 ns after the request"
  for phase in 0 222 444 666; do
    for offset in $(seq 0 250 19750); do
      run_case held pulse_held "$mark" "$offset" "$phase"
    done
  done
done

echo "config_link: DROP_MARK = 5, APB reset 0 to 60 ns after the mark's command is served, following a core reset"
for offset in $(seq 0 2000 60000); do
  run_case apb_reset apb_reset 5 "$offset"
done

# The configuration command is served 40 ns after the mark's command, so
# about two thirds of these APB resets land ahead of it.
for mark in $marks; do
  echo "config_link: DROP_MARK = $mark written during a long core reset, APB reset 0 to 59.25 ns after the mark's command is served"
  for phase in 0 444; do
    for offset in $(seq 0 750 59250); do
      run_case apb_reset apb_reset_unloaded "$mark" "$offset" "$phase"
    done
  done
done

for mark in $marks; do
  echo "config_link: DROP_MARK = $mark, 0.4 ns core reset pulse on an idle link, 0 to 9.875 ns after an APB edge"
  for offset in $(seq 0 125 9875); do
    run_case idle pulse_idle "$mark" "$offset"
  done
done

# report the totals and judge them against the expected window
echo "config_link: core cycles loaded with a mark other than DROP_MARK"
for family in plain mark_in_reset held apb_reset idle; do
  for mark in $marks; do
    key="$family $mark"
    [ -n "${cases[$key]:-}" ] || continue
    case $family in
      held) extra=", ${covered[$key]:-0} with the request held at the core reset" ;;
      apb_reset) extra=", ${covered[$key]:-0} with the APB reset ahead of the configuration" ;;
      *) extra="" ;;
    esac
    echo "config_link: $family mark $mark: ${cycles[$key]} cycles loaded with another mark in ${cases[$key]} cases$extra"

    window=no
    if [ "$expect" = open ] && [ "$mark" != 1 ] && { [ "$family" = held ] || [ "$family" = apb_reset ]; }; then
      window=yes
    fi
    if [ "$window" = no ] && [ "${cycles[$key]}" -ne 0 ]; then
      echo "FAIL: config_link: $family mark $mark loaded with another mark, none expected"
      status=1
    elif [ "$window" = yes ] && [ "${cycles[$key]}" -eq 0 ]; then
      echo "FAIL: config_link: $family mark $mark never loaded with another mark, the window of release 1.2 expected"
      status=1
    fi
  done
done

echo "config_link: $((passed + failed)) cases"
if [ "$status" -eq 0 ]; then
  echo "PASS: config_link"
elif [ "$failed" -eq 0 ]; then
  echo "FAIL: config_link, every case passed but the totals do not match LINK_EXPECT=$expect"
else
  echo "FAIL: config_link, $failed of $((passed + failed)) cases"
fi
summary config_link
