#!/usr/bin/env bash
set -euo pipefail
if [ $# -lt 2 ]; then
  echo "usage: simulate.sh FILELIST TOP [PLUSARGS...]" >&2
  exit 2
fi
file_list=$1
top=$2
shift 2

# Cell timing is left out: the checks are functional and run from X.
exec poppy sim -nospecify --threads "${SIM_THREADS:-4}" --build-threads "${SIM_THREADS:-4}" \
  -f "$file_list" --top "$top" "$@"
