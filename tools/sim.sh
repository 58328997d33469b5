#!/usr/bin/env bash
# Four-state simulation
# Usage: tools/sim.sh FILES.f TOP SEED [more options]
# Runs the project's four-state simulator; exit 1 on $error or a failed assertion.
set -euo pipefail
files=$1
top=$2
seed=$3
shift 3
command -v poppy >/dev/null 2>&1 || { echo "sim: the four-state simulator is not installed" >&2; exit 127; }
exec poppy sim -f "$files" --top "$top" --seed "$seed" "$@"
