#!/usr/bin/env bash
# Four-state simulation with poppy

set -euo pipefail

if [[ $# -lt 2 ]]; then
  echo "usage: $0 FILE_LIST TOP [PLUSARG...]" >&2
  exit 2
fi
file_list=$1
top=$2
shift 2

# Cell timing stays off, so that a netlist with the kit's cell models runs from X.
exec poppy sim -f "$file_list" --top "$top" --seed "${SEED:-1}" --threads "${THREADS:-2}" -nospecify "$@"
