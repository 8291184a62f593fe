#!/usr/bin/env bash
set -euo pipefail
if [ $# -lt 2 ]; then
  echo "usage: simulate.sh FILELIST TOP [PLUSARGS...]" >&2
  exit 2
fi
file_list=$1
top=$2
shift 2

# SAIF of ACTIVITY_SCOPE from ACTIVITY_FROM (ps) to the end of the run, where ACTIVITY_FILE is set
activity=()
if [ -n "${ACTIVITY_FILE:-}" ]; then
  activity=(--activity "$ACTIVITY_FILE" --activity-scope "$ACTIVITY_SCOPE" --activity-from "${ACTIVITY_FROM:-0}")
fi

# Compiled work is kept in SIM_CACHE where it is set, so that many runs of one bench compile once.
# SIM_BUILD_THREADS=0 keeps a run on one core: the build thread otherwise spins beside the simulation.
cache=()
if [ -n "${SIM_CACHE:-}" ]; then
  cache=(--cache "$SIM_CACHE")
fi

# Cell timing is left out: the checks are functional and run from X.
exec poppy sim -nospecify --threads "${SIM_THREADS:-4}" --build-threads "${SIM_BUILD_THREADS:-${SIM_THREADS:-4}}" \
  "${cache[@]}" "${activity[@]}" -f "$file_list" --top "$top" "$@"
