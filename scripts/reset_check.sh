#!/bin/sh
set -eu
cut=
if [ "${1:-}" = "--cut-reset" ]; then
    cut=${2:?"--cut-reset needs an output port"}
    shift 2
fi
if [ $# -ne 1 ]; then
    echo "usage: scripts/reset_check.sh [--cut-reset PORT] NETLIST.v|NETLIST.def" >&2
    exit 2
fi
if [ ! -f "$1" ]; then
    echo "FAIL no netlist at $1"
    exit 1
fi
netlist=$(realpath "$1")
cd "$(dirname "$0")/.."

out=${BUILD:-build}/reset_check/functional
if [ -n "$cut" ]; then
    out=${BUILD:-build}/reset_check/cut_$cut
fi
rm -rf "$out"
mkdir -p "$out"

# NETLIST FROM A LAYOUT
if [ "${netlist%.def}" != "$netlist" ]; then
    scripts/scan/netlist_from_def.sh "$netlist" "$out/netlist.v"
    netlist=$out/netlist.v
fi

# CUT COPY
if [ -n "$cut" ]; then
    python3 scripts/reset/cut_reset.py "$netlist" "$cut" "$out/cut.v" \
        || { echo "FAIL no reset pin to cut behind $cut"; exit 1; }
    netlist=$out/cut.v
fi

# RESET AND RUN
status=0
tools/netlist_sim.sh "$out/reset.log" reset_check_tb model/sky130_sram_2kbyte_1rw1r_32x512_8.sv \
    "$netlist" scripts/reset/reset_tb.sv || status=1
python3 scripts/reset/reset_result.py "$out/reset.log" ${cut:+--expect-unknown "$cut"} || status=1
exit $status
