#!/usr/bin/env bash
# ============================================================================
# sim_activity.sh
# Simulator run that records net activity
# ============================================================================

# Usage: sim_activity.sh LOG TOP SAIF SCOPE FROM_NS SOURCES_AND_PLUSARGS...
# Toggles and state times of every net under SCOPE (instance names joined
# by dots) are counted from FROM_NS to the end of the run and written to
# SAIF. SAIF may be "none" for a run that records nothing. Every file runs
# at 1ns/1ps, overriding the cell models' own precision, so that FROM_NS
# is exact in ticks and each run steps alike. Cell timing is off, and
# SIM_THREADS sets the thread count (2 by default). With SIM_RANDOM_MODULE
# set, every instance of that module runs in two states from a start drawn
# with SIM_RANDOM_DRAW (1 by default), as in sim_random_start.sh.

set -euo pipefail

log=$1
top=$2
saif=$3
scope=$4
from_ns=$5
shift 5

activity=()
if [ "$saif" != "none" ]; then
  from_ps=$(awk -v ns="$from_ns" 'BEGIN { printf "%d", ns * 1000 + 0.5 }')
  mkdir -p "$(dirname "$saif")"
  activity=(--activity "$saif" --activity-scope "$scope" --activity-from "$from_ps")
fi

start=()
if [ -n "${SIM_RANDOM_MODULE:-}" ]; then
  start=(--two-state="random:${SIM_RANDOM_DRAW:-1}" --two-state-module "$SIM_RANDOM_MODULE")
fi

mkdir -p "$(dirname "$log")"
status=0
poppy sim --top "$top" --seed 1 --timescale-override 1ns/1ps -nospecify \
  --threads "${SIM_THREADS:-2}" "${start[@]}" "${activity[@]}" "$@" > "$log" 2>&1 || status=$?
exit $status
