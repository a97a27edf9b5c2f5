#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/combine_lane
cases=$root/tests/cases/combine_lane
build=$root/build/lane/unit
mkdir -p "$build"

# BUILD
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_combine_lane --Mdir "$build" -o tb_combine_lane \
  "$root/rtl/rae_pkg.sv" \
  "$root/rtl/rae_clock_gate.sv" \
  "$root/rtl/rae_prefix_adder.sv" \
  "$root/rtl/rae_leading_zeros.sv" \
  "$root/rtl/rae_align_shifter.sv" \
  "$root/rtl/rae_fp_add.sv" \
  "$root/rtl/rae_int_alu.sv" \
  "$root/rtl/rae_combine_lane.sv" \
  "$here/cell_models.sv" \
  "$here/tb_combine_lane.sv" > "$build/build.log"

# RUN
"$build/tb_combine_lane" "+vectors=${VECTORS:-$cases/edge.vec:$cases/random.vec}" | tee "$build/run.log"

# VERDICT
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -n 1 || true)
if [[ -z $summary ]]; then
  echo "no summary line, the bench did not finish" >&2
  exit 1
fi
read -r passed _ failed _ <<< "$summary"
if (( failed != 0 || passed == 0 )); then
  exit 1
fi
