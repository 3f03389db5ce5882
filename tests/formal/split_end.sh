#!/bin/bash
# ============================================================================
# split_end.sh
# Lays out and runs the split ordering proof
# ============================================================================

# Usage: split_end.sh TASK DIR [SED]
# TASK is a task of split_end.sby (prove, faults, reach or window). The RTL
# files of the proof are copied into DIR, with SED applied to the file it
# names.
# read_slang reads no concurrent assertion, so the copies leave them out,
# and the harness states the ones the proof needs as immediate assertions.
# The exit status is the prover's, or 124 after FORMAL_LIMIT seconds.

set -u

task=$1
dir=$2
fault=${3:-}
limit=${FORMAL_LIMIT:-1800}
files="bdc_pkg bdc_sync bdc_reset_sync bdc_clock_gate bdc_cmd_fifo bdc_ret_fifo bdc_dispatcher bdc_split_queue
       bdc_write_issue bdc_split_engine bdc_command_path bdc_cmd_reserve bdc_bank_arbiter"

command -v sby > /dev/null || { echo "split_end: sby is not installed, so the proof cannot run"; exit 1; }
for need in tests/formal/split_end.sby tests/formal/split_end_formal.sv tb/cells/ICGx1_ASAP7_75t_R.sv; do
  [ -f "$need" ] || { echo "split_end: $need is missing, so the proof cannot run"; exit 1; }
done

rm -rf "$dir"
mkdir -p "$dir"

# RTL copies
for name in $files; do
  [ -f "rtl/$name.sv" ] || { echo "split_end: rtl/$name.sv is missing, so the proof cannot run"; exit 1; }
  sed '/assert property/,/);$/d' "rtl/$name.sv" > "$dir/$name.sv"
done

# bad input
if [ -n "$fault" ]; then
  target=$(basename "$fault" .sed)
  [ -f "rtl/$target.sv" ] || { echo "split_end: $fault names no file of rtl/"; exit 1; }
  sed -f "$fault" "rtl/$target.sv" > "$dir/$target.edited"
  if cmp -s "rtl/$target.sv" "$dir/$target.edited"; then
    echo "split_end: $fault changed nothing"
    exit 1
  fi
  sed '/assert property/,/);$/d' "$dir/$target.edited" > "$dir/$target.sv"
fi

if grep -l "assert property" "$dir"/*.sv; then
  echo "split_end: a concurrent assertion is left in the copies above"
  exit 1
fi

cp tests/formal/split_end.sby tests/formal/split_end_formal.sv tb/cells/ICGx1_ASAP7_75t_R.sv "$dir/"

# proof
status=0
start=$(date +%s)
( cd "$dir" && timeout "$limit" sby -f split_end.sby "$task" > sby.log 2>&1 ) || status=$?
grep -E "summary: |DONE" "$dir/sby.log" | sed 's/^SBY [0-9:]* //'
echo "split_end $task: exit $status after $(( $(date +%s) - start )) s"
exit $status
