#!/bin/sh
set -eu
cd "$(dirname "$0")/.."
build=${TB_BUILD:-build/tb}/pointers
mkdir -p "$build"
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
runs=${RESET_POINTER_RUNS:-"link_reset_flow core_reset_flow fifo_resets"}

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
    for name in names + bench["files"] + ["tb/probes/fifo_pointer_probe.sv"]:
        f.write(name + "\n")
with open(f"{build}/top.txt", "w") as f:
    f.write(bench["top"] + "\n")
PY

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ns/1ps -j 4 \
  --top "$(cat "$build/top.txt")" -DFUNCTIONAL -DUNIT_DELAY= \
  -Mdir "$build/obj" -o sim "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" -f "$build/probe.f" \
  > "$build/build.log" 2>&1 || { echo "reset_pointers: build failed, see $build/build.log"; exit 1; }

# The bench keeps running after a failure, so every reset of the run is counted.
for run in $runs; do
  # shellcheck disable=SC2086
  "$build/obj/sim" +test="$run" +period_ns="$period" +verilator+error+limit+1000 > "$build/$run.log" 2>&1 || true
  echo "reset_pointers: +test=$run, $(grep '^BENCH' "$build/$run.log" | tail -n 1)"
  grep '^pointer_probe:' "$build/$run.log" | sed 's/usb3_video_tb\.dut\.//; s/\.u_pointer_probe//'
done
