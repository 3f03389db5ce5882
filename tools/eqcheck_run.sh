#!/usr/bin/env bash
# ============================================================================
# eqcheck_run.sh
# Prove a synthesized netlist equal to its RTL
# ============================================================================
set -euo pipefail

usage="eqcheck_run.sh WORK_DIR TOP NETLIST STAGES_DIR 'CLOCKS' 'CONSTANTS' SOURCES.."
if [ $# -lt 7 ]; then
  echo "$usage" >&2
  exit 2
fi

# ---------------------------------------------------------------- arguments
work=$1; top=$2; netlist=$3; stages=$4; clocks=$5; constants=$6
shift 6
sources=("$@")
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)
threads=${EQ_THREADS:-4}
wall=${EQ_WALL_S:-1800}
remove_ports=${EQ_REMOVE_PORTS:-}

# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the resolved work folder with inputs one level down.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
cp "$netlist" "$work/in/net.v"

# Scan outputs carry the chains only in the netlist, so they leave both
# sides: --remove-port on the reference, and a wire in place of the output
# in the copy of the netlist.
for port in $remove_ports; do
  python3 - "$work/in/net.v" "$port" <<'PYTHON'
import re
import sys
path, port = sys.argv[1], sys.argv[2]
text = open(path).read()
header_end = text.index(");")
header = re.sub(rf"\s*\b{re.escape(port)}\b\s*,?", " ", text[:header_end]).rstrip().rstrip(",")
body = re.sub(rf"^(\s*)output(\s+\[[^]]+\])?\s+{re.escape(port)}\s*;", r"\1wire\2 " + port + ";",
              text[header_end:], count=1, flags=re.M)
open(path, "w").write(header + body)
PYTHON
done
cp -r "$(realpath "$stages")" "$work/in/stages"

# ---------------------------------------------------------------- libraries
mapfile -t liberty < <(cd "$root" && FLOW_HOME=$FLOW_HOME tclsh <<'TCL'
source flow/common/kit.tcl
foreach file [kit::liberty SS] { puts $file }
TCL
)
lib_args=()
lib_list=""
for file in "${liberty[@]}"; do
  lib_args+=(--lib "$file")
  lib_list+="${lib_list:+, }'$file'"
done

# ---------------------------------------------------------------- reference
remove_args=()
for port in $remove_ports; do
  remove_args+=(--remove-port "$port")
done
(cd "$root" && gatesyn ref --top "$top" "${lib_args[@]}" "${remove_args[@]}" -I rtl \
   --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}")

# ---------------------------------------------------------------- job
clock_list=""
for clock in $clocks; do
  clock_list+="${clock_list:+, }'$clock'"
done
sed -e "s|@TOP@|$top|g" \
    -e "s|@LIBERTY@|$lib_list|" \
    -e "s|@CLOCKS@|$clock_list|" \
    -e "s|@CONSTANTS@|$constants|" \
    -e "s|@WALL@|$wall|" \
    -e "s|@THREADS@|$threads|" \
    "$here/eqcheck_job.yaml" > "$work/job.yaml"

# ---------------------------------------------------------------- proof
# Only exit 0 is a pass; 2 (no answer) is a failure here too.
cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
if [ $status -ne 0 ]; then
  echo "eqcheck_run.sh: $top is not proved equal (exit $status), see $work/run.log" >&2
  exit 1
fi
echo "eqcheck_run.sh: $top netlist proved equal to RTL"
