#!/bin/sh
set -eu
cd "$(dirname "$0")/.."
build=${TB_BUILD:-build/tb}/probe
mkdir -p "$build"
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
limit=10

# Runs to time, and extra plusargs (a skew of 12 cycles shows the check failing)
runs=${ACK_TO_HEADER_RUNS:-"two_streams credit retry workload"}
extra=${ACK_TO_HEADER_PLUSARGS:-}

design_file=${DESIGN_FILE:-design.json}
period=$(python3 -c 'import json, sys; print([c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk_core"][0])' "$design_file")

python3 - "$build" "$design_file" <<'PY'
import json, sys, tomllib
build = sys.argv[1]
design = json.load(open(sys.argv[2]))
bench = design["bench"]
config = tomllib.load(open("signoff/usb3_video.toml", "rb"))
names = [n for n in design["files"] if n.endswith("_pkg.sv")]
names += [n for n in design["files"] if not n.endswith("_pkg.sv")]
for macro in config.get("macro", []):
    names += [m for m in macro.get("model", []) if m not in names]
with open(f"{build}/probe.f", "w") as f:
    for d in design.get("inc", []) + bench.get("inc", []):
        f.write(f"-I{d}\n")
    for name in names + bench["files"] + ["tb/probes/ack_to_header_probe.sv"]:
        f.write(name + "\n")
with open(f"{build}/top.txt", "w") as f:
    f.write(bench["top"] + "\n")
PY

# Kit cells that the preprocessed sources name, with the primitives and cells that they use
defines="-DFUNCTIONAL -DUNIT_DELAY="
verilator -E $defines -f "$build/probe.f" > "$build/preprocessed.sv" 2> "$build/preprocess.log" ||
  { echo "ack_to_header: FAIL, the sources do not preprocess, see $build/preprocess.log"; exit 1; }
python3 scripts/kit_cells.py --out "$build/kit_cells.v" --kit "$kit/primitives.v" --kit "$kit/sky130_fd_sc_hd.v" \
  "$build/preprocessed.sv" > "$build/kit_cells.log" 2>&1 || {
    cat "$build/kit_cells.log"; echo "ack_to_header: FAIL, kit cells not extracted"; exit 1; }
cat "$build/kit_cells.log"

# The design's own assertions are left out, so that they cannot end a run before the probe has timed it.
# shellcheck disable=SC2086
verilator --binary --timing --no-assert -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ns/1ps -j 4 \
  --top "$(cat "$build/top.txt")" $defines \
  -Mdir "$build/obj" -o sim "$build/kit_cells.v" -f "$build/probe.f" \
  > "$build/build.log" 2>&1 || { echo "ack_to_header: build failed, see $build/build.log"; exit 1; }

worst=-1
failed=0
for run in $runs; do
  # shellcheck disable=SC2086
  # The bench keeps running after a failure, so the probe reports on the whole run.
  "$build/obj/sim" +test="$run" $extra +period_ns="$period" +verilator+error+limit+1000 > "$build/$run.log" 2>&1 || true
  figure=$(sed -n 's/^FIGURE ack_to_header_cycles \([0-9]*\)$/\1/p' "$build/$run.log" | tail -n 1)
  timed=$(sed -n 's/^ack_to_header: \([0-9]*\) ACKs timed.*/\1/p' "$build/$run.log" | tail -n 1)
  if [ -z "$figure" ] || [ -z "$timed" ] || [ "$timed" -eq 0 ]; then
    echo "ack_to_header: +test=$run timed no ACK, see $build/$run.log"
    exit 1
  fi
  echo "ack_to_header: +test=$run at $period ns, $timed ACKs, at most $figure core cycles"
  grep '^ack_to_header: .* headers queued' "$build/$run.log" | tail -n 1
  if grep -q '^PROBE FAIL' "$build/$run.log"; then
    grep '^PROBE FAIL' "$build/$run.log"
    failed=1
  fi
  [ "$figure" -gt "$worst" ] && worst=$figure
done

echo "FIGURE ack_to_header_cycles $worst"
if [ "$worst" -gt "$limit" ] || [ "$failed" -ne 0 ]; then
  echo "ack_to_header: FAIL, $worst cycles against $limit"
  exit 1
fi
echo "ack_to_header: PASS"
