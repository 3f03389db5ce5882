#!/usr/bin/env bash
# ============================================================================
# sim_fourstate.sh
# Four-state simulator run of a bench
# ============================================================================

# Usage: sim_fourstate.sh LOG TOP SEED SOURCES_AND_PLUSARGS...
# Registers and nets start unknown. Cell timing is off, so netlists run
# from the kit's models without delays. The log holds everything printed,
# and the exit code is the simulator's.

set -euo pipefail

log=$1
top=$2
seed=$3
shift 3

mkdir -p "$(dirname "$log")"
status=0
poppy sim --top "$top" --seed "$seed" --timescale 1ns/1ps -nospecify \
  --threads "${SIM_THREADS:-4}" "$@" > "$log" 2>&1 || status=$?
exit $status
