#!/usr/bin/env bash
# Runs the landing checks in two streams side by side and ends with one summary line.
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
mkdir -p build/ci
rm -f build/ci/*.status

step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "ci: start $name"
  "$@" > "build/ci/$name.log" 2>&1
  local rc=$?
  echo "$rc $((SECONDS - started))" > "build/ci/$name.status"
  tail -n 25 "build/ci/$name.log"
  echo "ci: $name exit $rc after $((SECONDS - started)) s"
  return $rc
}

# FUNCTION STREAM
function_stream() {
  step lock signoff lock
  step unit_combine_lane bash tests/unit/combine_lane/run.sh
  step bench_lanes bash tests/lanes/run.sh
  step signoff_rae_function signoff run signoff/rae.toml --only lock,design,bench,mutants,coverage -j 6 --out build/signoff/rae.ci
  step signoff_slice_function signoff run signoff/rae_slice.toml --only lock,design,bench,coverage -j 6 --out build/signoff/rae_slice.ci
}

# FLOW STREAM
flow_stream() {
  step flow_slice_gp bash scripts/ci_flow.sh || return 1
  step flow_slice_abstract make --no-print-directory slice-abstract || return 1
  step flow_top_synth make --no-print-directory top-synth || return 1
  step early_rae signoff run signoff/rae.toml --early build/flow/rae/results/asap7/rae/base/1_2_yosys.v
}

function_stream > build/ci/function.out 2>&1 &
function_pid=$!
flow_stream > build/ci/flow.out 2>&1 &
flow_pid=$!
wait $function_pid
wait $flow_pid
cat build/ci/function.out build/ci/flow.out

# SUMMARY
passed=0
failed=0
for name in lock unit_combine_lane bench_lanes signoff_rae_function signoff_slice_function flow_slice_gp flow_slice_abstract flow_top_synth early_rae; do
  if [ -f "build/ci/$name.status" ] && [ "$(cut -d' ' -f1 "build/ci/$name.status")" = 0 ]; then
    passed=$((passed + 1))
  else
    echo "ci: FAILED $name"
    failed=$((failed + 1))
  fi
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
