#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
source_dir=$root/model/murphi
build=$root/build/model
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}
mkdir -p "$build"

if ! command -v rumur >/dev/null 2>&1; then
  echo "run.sh: rumur not found (Debian package rumur)" >&2
  exit 2
fi

# one model run, sets verdict to PASS, ERROR or FAIL
check() {
  model=$1
  name=$2
  shift 2
  cpp -x c -P -traditional-cpp -undef -nostdinc "$@" "$source_dir/$model.m" > "$build/$name.m"
  rumur --threads "$threads" --pack-state off --deadlock-detection off \
    "$build/$name.m" -o "$build/$name.c"
  cc -O2 -mcx16 -pthread "$build/$name.c" -o "$build/$name"
  start=$(date +%s)
  status=0
  timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$build/$name.log" | tail -1)
  if [ "$status" -eq 124 ]; then
    verdict=FAIL
    echo "$name: did not finish within $limit s" >&2
  elif grep -q "No error found" "$build/$name.log" && [ "$status" -eq 0 ] && [ -n "$states" ] && [ "$states" -gt 0 ]; then
    verdict=PASS
  elif grep -q "error(s) found" "$build/$name.log"; then
    verdict=ERROR
    grep -m1 -A2 "error trace for\|violated" "$build/$name.log" | sed 's/^[[:space:]]*//' | grep -v '^$' >&2 || true
  else
    verdict=FAIL
    echo "$name: verifier ended with status $status and no verdict" >&2
  fi
  echo "$name: $verdict, ${states:-0} states, $seconds s"
}

# an entry is a model, or a model and its switches (flow:ONE_RETRY+PLANT_X)
run_entry() {
  model=${1%%:*}
  switches=
  name=$model
  if [ "$model" != "$1" ]; then
    name=$model.$(echo "${1#*:}" | tr + .)
    switches=$(echo "${1#*:}" | tr + '\n' | sed 's/^/-D/')
  fi
  check "$model" "$name" $switches
}

# The full flow size with a host that also asks again in flow control runs
# past the time limit, so that host is checked with one retry.
models="messages pipeline flow:HOST_WAITS_FOR_ERDY flow:ONE_RETRY"

if [ "${1:-}" = "--plants" ]; then
  failures=0
  for entry in messages:PLANT_EARLY_FREE messages:PLANT_NRDY_IN_FLIGHT \
               messages:PLANT_NO_RESET_ERDY messages:PLANT_NO_SEND_BUMP \
               pipeline:PLANT_LATE_ACK pipeline:PLANT_STALE_CREDIT \
               pipeline:PLANT_EARLY_FREE \
               flow:HOST_WAITS_FOR_ERDY+PLANT_ACK_EVENT \
               flow:HOST_WAITS_FOR_ERDY+PLANT_READ_POINTER_EVENT \
               flow:HOST_WAITS_FOR_ERDY+PLANT_NRDY_KEPT flow:HOST_WAITS_FOR_ERDY+PLANT_EOB_KEPT \
               flow:HOST_WAITS_FOR_ERDY+PLANT_ERDY_FORGOTTEN \
               flow:HOST_WAITS_FOR_ERDY+PLANT_CORE_RESET_CLEARS_OWED \
               flow:HOST_WAITS_FOR_ERDY+PLANT_EOB_KEEPS_CREDIT \
               flow:HOST_WAITS_FOR_ERDY+PLANT_NRDY_ON_ZERO \
               flow:HOST_WAITS_FOR_ERDY+PLANT_FIRST_LOST \
               flow:WINDOW3+LINES3+ONE_RETRY+HOST_WAITS_FOR_ERDY+ALLOW_STRAY_ERDY+PLANT_ACK_CANCELS; do
    run_entry "$entry"
    if [ "$verdict" != ERROR ]; then
      echo "$name: planted fault was not caught" >&2
      failures=$((failures + 1))
    fi
  done
  exit "$failures"
fi

if [ "${1:-}" = "-D" ]; then
  run_entry "$3:$2"
  [ "$verdict" = PASS ]
  exit
fi

failures=0
for entry in ${*:-$models}; do
  run_entry "$entry"
  [ "$verdict" = PASS ] || failures=$((failures + 1))
done
exit "$failures"
