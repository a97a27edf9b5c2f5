#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${LANES_BUILD:-build/bench/lanes}
jobs=${LANES_JOBS:-4}
tests=(workload formats random "random +seed=2" park errors barriers backpressure reset barrier_cases fill_cases
       hot_fill credit_loop fill_recovery lanes)

# TOOLS
for tool in verilator python3 make timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "lanes: $tool not found" >&2
    exit 1
  fi
done

# ONE-LANE SLICE
# Verilator takes no defparam below the first level of hierarchy and Icarus does not read the bench, so the
# slice is compiled from a copy of its RTL whose LANES default is 1. The copy must differ in that line alone.
mkdir -p "$build"
rm -rf "$build/obj" "$build"/run.*
slice="$build/rae_slice.sv"
sed 's/^\(  parameter int unsigned LANES = \)2\b/\11/' rtl/rae_slice.sv > "$slice"
if [ "$(diff rtl/rae_slice.sv "$slice" | grep -c '^>')" -ne 1 ] || ! grep -q '^  parameter int unsigned LANES = 1\b' "$slice"; then
  echo "lanes: the LANES declaration of rtl/rae_slice.sv was not found" >&2
  exit 1
fi

# BUILD
sources=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))' |
          sed "s|rtl/rae_slice.sv|$slice|")
if [ -z "$sources" ] || ! grep -q -- "$slice" <<< "$sources"; then
  echo "lanes: no slice among the sources that design.json lists" >&2
  exit 1
fi
echo "lanes: building the bench with one lane per slice"
if ! verilator --binary --timing -j 8 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD --output-groups 8 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --top-module rae_lanes_tb --Mdir "$build/obj" -o bench \
    rtl/macros/fakeregfile_128x64.sv tests/unit/combine_lane/cell_models.sv $sources tests/lanes/rae_lanes_tb.sv \
    > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "lanes: build failed, see $build/build.log" >&2
  exit 1
fi

# RUNS
run_one() {
  local plusargs=$1
  local log="$build/run.${plusargs// /_}.log"
  timeout 150 "$build/obj/bench" +test=$plusargs +lanes=1 +period_ns=1.111 > "$log" 2>&1
  echo $? > "$log.rc"
}

for plusargs in "${tests[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run_one "$plusargs" &
done
wait

# VERDICT
echo "lanes: at one lane the bench takes per-slice rates at half the two-lane rate (credit_loop 0.5 updates a cycle,"
echo "lanes: hot_fill and lanes 8 cycles per update), and its time limits and slow fills twice as long"
echo "lanes: the workload figures are printed and not judged, since their targets (1.0 updates a cycle, 4 cycles on"
echo "lanes: one line, 20 cycles of latency) hold at two lanes only"
failed=0
for plusargs in "${tests[@]}"; do
  log="$build/run.${plusargs// /_}.log"
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" 2> /dev/null | tail -n 1)
  rc=$(cat "$log.rc" 2> /dev/null || echo missing)
  figures=$(grep '^FIGURE' "$log" 2> /dev/null | grep -v '^FIGURE cycles' | cut -d' ' -f2- | tr '\n' ',' | sed 's/,$//; s/,/, /g')
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$log" && [ "$rc" = 0 ]; then
    echo "lanes: PASS $plusargs${figures:+ ($figures)}"
  else
    echo "lanes: FAIL $plusargs (${verdict:-no verdict line}, exit $rc), see $log"
    grep '^ERROR' "$log" 2> /dev/null | head -n 5
    failed=$((failed + 1))
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "lanes: $failed of ${#tests[@]} runs failed at one lane per slice"
  exit 1
fi
echo "lanes: all ${#tests[@]} runs pass at one lane per slice"
