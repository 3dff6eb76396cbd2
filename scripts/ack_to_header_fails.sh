#!/bin/sh
set -eu
cd "$(dirname "$0")/.."
out=${BUILD:-build}/tests/ack_to_header
rm -rf "$out"
mkdir -p "$out"
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

miss() {
  echo "FAIL ack_to_header_fails: $1"
  exit 1
}

# Every ACK timed 12 cycles late, on the shared build
if ACK_TO_HEADER_RUNS=two_streams ACK_TO_HEADER_PLUSARGS=+ack_probe_skew=12 TB_BUILD="$out/skew" \
    scripts/ack_to_header.sh > "$out/skew.log" 2>&1; then
  miss "a skew of 12 cycles passed, see $out/skew.log"
fi
grep -q '^ack_to_header: FAIL, 13 cycles against 10$' "$out/skew.log" || miss "no FAIL line for the skew, see $out/skew.log"
grep '^ack_to_header: FAIL' "$out/skew.log"

# A kit cell that the kit does not have, in a build folder of its own
if ACK_TO_HEADER_FILES=tests/cases/kit_cell_unknown.sv ACK_TO_HEADER_BUILD="$out/unknown_build" TB_BUILD="$out/unknown" \
    scripts/ack_to_header.sh > "$out/unknown.log" 2>&1; then
  miss "an unknown kit cell passed, see $out/unknown.log"
fi
grep -q '^kit_cells: sky130_fd_sc_hd__sdlclkp_3 is not in ' "$out/unknown.log" || miss "unknown cell not named, see $out/unknown.log"
grep -q '^ack_to_header: FAIL, kit cells not extracted$' "$out/unknown.log" || miss "no FAIL line for the unknown cell"
grep '^ack_to_header: FAIL' "$out/unknown.log"

# Cells that the design does not use yet are extracted with their primitives and compile
python3 scripts/kit_cells.py --out "$out/added_cells.v" --kit "$kit/primitives.v" --kit "$kit/sky130_fd_sc_hd.v" \
  tests/cases/kit_cell_added.sv > "$out/added.log" 2>&1 || miss "cells of kit_cell_added.sv not extracted"
for name in 'sky130_fd_sc_hd__dfrtp_1' 'sky130_fd_sc_hd__dlclkp_1' 'sky130_fd_sc_hd__udp_dff$PR' 'sky130_fd_sc_hd__udp_dlatch$P'; do
  grep -q -F "$name " "$out/added_cells.v" || miss "$name missing from $out/added_cells.v"
done
verilator --lint-only -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= --top kit_cell_added \
  "$out/added_cells.v" tests/cases/kit_cell_added.sv >> "$out/added.log" 2>&1 || miss "extracted cells do not compile, see $out/added.log"

echo "PASS ack_to_header_fails: a 12-cycle skew and an unknown kit cell fail the check, and newly named kit cells are extracted"
