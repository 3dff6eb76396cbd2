#!/bin/sh
set -eu
broken=0
resets=
case ${1:-} in
--break) broken=1; shift ;;
--resets-low) resets=+resets_low; shift ;;
esac
if [ $# -ne 1 ]; then
    echo "usage: scripts/scan_shift.sh [--break|--resets-low] NETLIST.v|NETLIST.def" >&2
    exit 2
fi
if [ ! -f "$1" ]; then
    echo "FAIL no netlist at $1"
    exit 1
fi
netlist=$(realpath "$1")
cd "$(dirname "$0")/.."

out=${BUILD:-build}/scan_sim/shift
copy_option=
if [ $broken = 1 ]; then
    out=${BUILD:-build}/scan_sim/broken
    copy_option="--break-copy $out/broken.v"
elif [ -n "$resets" ]; then
    out=${BUILD:-build}/scan_sim/resets_low
fi
rm -rf "$out"
mkdir -p "$out"

# NETLIST FROM A LAYOUT
if [ "${netlist%.def}" != "$netlist" ]; then
    scripts/scan/netlist_from_def.sh "$netlist" "$out/netlist.v"
    netlist=$out/netlist.v
fi

# CHAINS
status=0
python3 scripts/scan/chains.py "$netlist" "$out" $copy_option > "$out/chains.log" 2>&1 || status=1
cat "$out/chains.log"
if [ ! -f "$out/scan_chains_pkg.sv" ]; then
    echo "FAIL the chains do not run from scan_in to scan_out: no simulation"
    exit 1
fi

# SHIFT
model=model/sky130_sram_2kbyte_1rw1r_32x512_8.sv
if [ $broken = 0 ]; then
    tools/netlist_sim.sh "$out/shift.log" scan_shift_tb $model "$netlist" "$out/scan_chains_pkg.sv" \
        "$out/scan_pin_watch.sv" scripts/scan/shift_tb.sv $resets || status=1
    python3 scripts/scan/shift_result.py "$out/shift.log" "$out/chains.tsv" || status=1
    exit $status
fi

# BROKEN COPY
# Chains 2 and 3 are crossed at their tenth flop. The trace of the copy must reject it, and
# its shift, compared with the good netlist's chain table, must fail on those two chains alone.
if [ $status != 0 ]; then
    echo "FAIL the netlist itself does not pass the trace"
    exit 1
fi
mkdir -p "$out/trace"
if python3 scripts/scan/chains.py "$out/broken.v" "$out/trace" > "$out/broken_chains.log" 2>&1; then
    echo "FAIL the trace accepts the broken copy"
    status=1
else
    grep -E "^ERROR" "$out/broken_chains.log" | head -4
    echo "PASS the trace rejects the broken copy"
fi
tools/netlist_sim.sh "$out/shift.log" scan_shift_tb $model "$out/broken.v" "$out/scan_chains_pkg.sv" \
    "$out/scan_pin_watch.sv" scripts/scan/shift_tb.sv || status=1
python3 scripts/scan/shift_result.py "$out/shift.log" "$out/chains.tsv" --expect-failing 2 3 || status=1
exit $status
