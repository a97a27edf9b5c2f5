#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/bench/fourstate
mkdir -p "$out"
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
sources="rtl/rae_pkg.sv $(ls rtl/*.sv | grep -v '/rae_pkg.sv$') $(ls rtl/macros/*.sv)"

# The kit's cell file uses specify features Icarus does not take, so timing stays off.
rm -f "$out/rae_fourstate.vvp"
iverilog -g2012 -o "$out/rae_fourstate.vvp" -s rae_fourstate_tb $sources "$cells" \
  tests/fourstate/rae_fourstate_tb.sv 2>&1 | grep -v "sorry: ifnone with an edge-sensitive path" || true
test -f "$out/rae_fourstate.vvp"
vvp -n "$out/rae_fourstate.vvp" | tee "$out/run.log"
grep -q "^FOURSTATE PASS" "$out/run.log"
