#!/bin/sh
# Four-state simulation of che_node after reset, with Icarus Verilog.
# Usage: tb/fourstate/run.sh [rtl files...]   (default: the files of design.json)
#        tb/fourstate/run.sh --netlist FILE   (gate level, cells modelled from the kit's Liberty)
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)

netlist=
if [ "$1" = "--netlist" ]; then
  if [ "$#" -ne 2 ]; then
    echo "FOURSTATE FAIL: --netlist takes one file" >&2
    exit 1
  fi
  case "$2" in
    /*) netlist=$2 ;;
    *) netlist=$PWD/$2 ;;
  esac
  if [ ! -f "$netlist" ]; then
    echo "FOURSTATE FAIL: $netlist is missing" >&2
    exit 1
  fi
  shift 2
fi
cd "$root"

if [ -n "$netlist" ]; then
  work=${FOURSTATE_DIR:-build/fourstate_netlist}
  python3 flow/checks/cell_models.py "$netlist" "$work" > /dev/null
  files="$netlist $work/cells.v"
elif [ "$#" -gt 0 ]; then
  work=${FOURSTATE_DIR:-build/fourstate}
  files="$*"
else
  work=${FOURSTATE_DIR:-build/fourstate}
  files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
fi
mkdir -p "$work"

iverilog -g2012 -s che_node_fourstate_tb -o "$work/fourstate.vvp" \
  $files tb/macros/*.v tb/fourstate/che_node_fourstate_tb.sv
vvp -n "$work/fourstate.vvp" | tee "$work/fourstate.log"
grep -q '^FOURSTATE PASS' "$work/fourstate.log"
