#!/usr/bin/env bash
# ============================================================================
# sim_random_start.sh
# Simulator run with the design starting from random state
# ============================================================================

# Usage: sim_random_start.sh LOG TOP MODULE DRAW SOURCES_AND_PLUSARGS...
# Every instance of MODULE runs in two states from a start drawn with DRAW:
# registers, latches and memories take random values, where a four-state
# run would start them unknown. The bench around it keeps four states.
# Cell timing is off, and SIM_THREADS sets the thread count (4 by default).
# The log holds everything printed, and the exit code is the simulator's.

set -euo pipefail

log=$1
top=$2
module=$3
draw=$4
shift 4

mkdir -p "$(dirname "$log")"
status=0
poppy sim --top "$top" --seed "$draw" --timescale 1ns/1ps -nospecify \
  --two-state="random:$draw" --two-state-module "$module" \
  --threads "${SIM_THREADS:-4}" "$@" > "$log" 2>&1 || status=$?
exit $status
