#!/usr/bin/env bash
# Workload throughput at several engine counts

set -u -o pipefail

usage() {
  echo "usage: scripts/throughput.sh [--engines \"2 6 8\"] [--window-limit CYCLES] [--iteration-limit CYCLES] [--jobs N]"
  echo "Builds the testbench on copies of the RTL with NUM_ENGINES changed and runs the workload on each."
}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2

window_limit=614400
iteration_limit=8000
jobs=4
engine_list="2 6 8"

while [ $# -gt 0 ]; do
  case "$1" in
    --engines) engine_list=$2; shift 2 ;;
    --window-limit) window_limit=$2; shift 2 ;;
    --iteration-limit) iteration_limit=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage; exit 2 ;;
  esac
done

if ! command -v verilator > /dev/null; then
  echo "throughput: FAIL, verilator is not on PATH"
  exit 1
fi

# add the built engine count
package=rtl/slsd_pkg.sv
built=$(sed -n -E 's/^ *localparam +int +NUM_ENGINES *= *([0-9]+) *;.*/\1/p' "$package")
if [ -z "$built" ]; then
  echo "throughput: FAIL, no NUM_ENGINES in $package"
  exit 1
fi
engine_list=$(echo "$engine_list $built" | tr ' ' '\n' | grep -v '^$' | sort -n -u | tr '\n' ' ')
echo "throughput: engine counts $engine_list(built with $built)"

# sources in the order that the design description gives
read_list() {
  python3 -c "import json, sys; design = json.load(open('design.json')); print(' '.join($1))"
}
rtl_files=$(read_list "design['files']") || exit 1
bench_files=$(read_list "design['bench']['files']") || exit 1
bench_top=$(read_list "[design['bench']['top']]") || exit 1
model_files=$(ls tb/macros/*.sv)

failures=0
failed() {
  echo "throughput: N=$1: FAIL, $2"
  failures=$((failures + 1))
}

for engines in $engine_list; do
  directory=build/throughput/N$engines
  rm -rf "$directory"
  mkdir -p "$directory/rtl"

  # copy the RTL with the engine count changed
  copied=()
  for file in $rtl_files; do
    cp "$file" "$directory/rtl/"
    copied+=("$directory/rtl/$(basename "$file")")
  done
  sed -i -E "s/^( *localparam +int +NUM_ENGINES *= *)[0-9]+ *;/\1$engines;/" "$directory/rtl/slsd_pkg.sv"
  if ! grep -q -E "NUM_ENGINES *= *$engines *;" "$directory/rtl/slsd_pkg.sv"; then
    failed "$engines" "NUM_ENGINES was not set in the copied package"
    continue
  fi

  echo "throughput: N=$engines: building in $directory"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY \
      --top-module "$bench_top" -Mdir "$directory/obj" -j "$jobs" \
      "${copied[@]}" $model_files $bench_files > "$directory/build.log" 2>&1; then
    failed "$engines" "the bench did not build, see $directory/build.log"
    continue
  fi

  echo "throughput: N=$engines: running the workload"
  "$directory/obj/V$bench_top" +test=workload +period_ns=0.813802 > "$directory/workload.log" 2>&1
  # The bench's own verdict is shown, and its errors are judged by the bench runs, not here.
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$directory/workload.log" | tail -n 1)
  errors=$(grep -c '^ERROR' "$directory/workload.log")
  if [ -z "$verdict" ]; then
    failed "$engines" "the workload run ended without a verdict, see $directory/workload.log"
    continue
  fi
  echo "throughput: N=$engines: workload run: $verdict with $errors errors"
  if grep -q 'watchdog' "$directory/workload.log"; then
    failed "$engines" "the workload run hit its watchdog"
    continue
  fi

  # compare each figure with its limit
  figure() {
    sed -n -E "s/^FIGURE $1 ([0-9]+)$/\1/p" "$directory/workload.log" | tail -n 1
  }
  window=$(figure window_cycles)
  search=$(figure search_issue_cycles)
  iteration=$(figure iteration_cycles)
  reported=$(figure engines)
  if [ -z "$window" ] || [ -z "$search" ] || [ -z "$iteration" ] || [ -z "$reported" ]; then
    failed "$engines" "a figure is missing from $directory/workload.log"
    continue
  fi
  if [ "$reported" != "$engines" ]; then
    failed "$engines" "CAPABILITY gives $reported engines"
  fi

  search_limit=$(( (65536 + engines - 1) / engines ))
  if [ "$search" -le "$search_limit" ]; then
    echo "throughput: N=$engines: search_issue_cycles $search <= $search_limit: pass"
  else
    failed "$engines" "search_issue_cycles $search > $search_limit"
  fi
  if [ "$window" -le "$window_limit" ]; then
    echo "throughput: N=$engines: window_cycles $window <= $window_limit: pass"
  else
    failed "$engines" "window_cycles $window > $window_limit"
  fi
  if [ "$engines" -eq 6 ]; then
    if [ "$iteration" -le "$iteration_limit" ]; then
      echo "throughput: N=$engines: iteration_cycles $iteration <= $iteration_limit: pass"
    else
      failed "$engines" "iteration_cycles $iteration > $iteration_limit"
    fi
  else
    echo "throughput: N=$engines: iteration_cycles $iteration (limit applies at N=6 only)"
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "throughput: FAIL, $failures failed comparisons or runs"
  exit 1
fi
echo "throughput: PASS"
