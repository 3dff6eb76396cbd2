#!/bin/sh
set -eu
cd "$(dirname "$0")/.."
shared=${ACK_TO_HEADER_BUILD:-build/probe}
build=${TB_BUILD:-build/tb}/probe
mkdir -p "$shared" "$build"
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
limit=10

# Runs to time, and extra plusargs (a skew of 12 cycles shows the check failing)
runs=${ACK_TO_HEADER_RUNS:-"two_streams credit retry workload"}
extra=${ACK_TO_HEADER_PLUSARGS:-}

design_file=${DESIGN_FILE:-design.json}
period=$(python3 -c 'import json, sys; print([c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk_core"][0])' "$design_file")

# SHARED BUILD
# The period is a run-time argument, so every level runs the same build. It stays in one
# folder for all levels, and the lock keeps two levels from building there at once.
exec 9> "$shared/lock"
flock -w 7200 9 || { echo "ack_to_header: FAIL, no lock on $shared within two hours"; exit 1; }

python3 - "$shared" "$design_file" "${ACK_TO_HEADER_FILES:-}" <<'PY'
import json, sys, tomllib
shared = sys.argv[1]
design = json.load(open(sys.argv[2]))
bench = design["bench"]
config = tomllib.load(open("signoff/usb3_video.toml", "rb"))
names = [n for n in design["files"] if n.endswith("_pkg.sv")]
names += [n for n in design["files"] if not n.endswith("_pkg.sv")]
for macro in config.get("macro", []):
    names += [m for m in macro.get("model", []) if m not in names]
with open(f"{shared}/probe.f", "w") as f:
    for d in design.get("inc", []) + bench.get("inc", []):
        f.write(f"-I{d}\n")
    for name in names + bench["files"] + ["tb/probes/ack_to_header_probe.sv"] + sys.argv[3].split():
        f.write(name + "\n")
with open(f"{shared}/top.txt", "w") as f:
    f.write(bench["top"] + "\n")
PY

# Kit cells that the preprocessed sources name, with the primitives and cells that they use
defines="-DFUNCTIONAL -DUNIT_DELAY="
verilator -E $defines -f "$shared/probe.f" > "$shared/preprocessed.sv" 2> "$shared/preprocess.log" ||
  { echo "ack_to_header: FAIL, the sources do not preprocess, see $shared/preprocess.log"; exit 1; }
python3 scripts/kit_cells.py --out "$shared/kit_cells.v" --kit "$kit/primitives.v" --kit "$kit/sky130_fd_sc_hd.v" \
  "$shared/preprocessed.sv" > "$shared/kit_cells.log" 2>&1 || {
    cat "$shared/kit_cells.log"; echo "ack_to_header: FAIL, kit cells not extracted"; exit 1; }
cat "$shared/kit_cells.log"

# The design's own assertions are left out, so that they cannot end a run before the probe has timed it.
# The bench's tests are inlined into one process of about 330,000 lines of C++, which took 80 minutes
# to compile at the default -Os and 6 minutes at -O0. The four runs then take 13 s instead of 5 s.
options="--binary --timing --no-assert -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ns/1ps
  --top $(cat "$shared/top.txt") $defines -MAKEFLAGS OPT_FAST=-O0"

# The build is reused only when the compiler, its options, the file list and the preprocessed text
# are the same, so a change in an included file or a define rebuilds it and a touched file does not.
inputs=$( { verilator --version; echo "$options"; cat "$shared/probe.f" "$shared/preprocessed.sv" "$shared/kit_cells.v"; } |
  sha256sum | cut -d ' ' -f 1)
if [ -x "$shared/obj/sim" ] && [ "$(cat "$shared/inputs.sha256" 2>/dev/null)" = "$inputs" ]; then
  echo "ack_to_header: build reused, inputs $inputs"
else
  rm -rf "$shared/inputs.sha256" "$shared/obj"
  start=$(date +%s)
  # shellcheck disable=SC2086
  verilator $options -j 4 -Mdir "$shared/obj" -o sim "$shared/kit_cells.v" -f "$shared/probe.f" \
    > "$shared/build.log" 2>&1 || { echo "ack_to_header: FAIL, build failed, see $shared/build.log"; exit 1; }
  echo "$inputs" > "$shared/inputs.sha256"
  echo "ack_to_header: built in $(( $(date +%s) - start )) s, inputs $inputs"
fi

# A private copy runs, so that a later build for other inputs cannot replace it mid-run.
cp "$shared/obj/sim" "$build/sim.new"
mv "$build/sim.new" "$build/sim"
flock -u 9

# RUNS
worst=-1
failed=0
for run in $runs; do
  # shellcheck disable=SC2086
  # The bench keeps running after a failure, so the probe reports on the whole run.
  "$build/sim" +test="$run" $extra +period_ns="$period" +verilator+error+limit+1000 > "$build/$run.log" 2>&1 || true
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
