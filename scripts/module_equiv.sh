#!/usr/bin/env bash
# Proves that a module of the working tree is equal, cycle for cycle, to the same module at an
# earlier commit: every output and every register that keeps its name, with Yosys's equivalence
# passes (equiv_simple and equiv_induct, three cycles deep). Registers added under new names
# are free. Used for RTL changes after the freeze that only restructure logic for timing.
#
#   scripts/module_equiv.sh REVISION MODULE
#
# Prints EQUIV PASS or EQUIV FAIL with the unproven points; exit 1 on a failure or on any
# error of the run.
set -euo pipefail
cd "$(dirname "$0")/.."
if [ $# -ne 2 ]; then
  echo "usage: $0 REVISION MODULE" >&2
  exit 2
fi
revision=$1
module=$2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
git show "$revision:rtl/$module.sv" | sed "s/^module $module\b/module ${module}_gold/" > "$work/gold.sv"
if ! grep -q "^module ${module}_gold" "$work/gold.sv"; then
  echo "EQUIV FAIL: no module $module in rtl/$module.sv at $revision"
  exit 1
fi
cat > "$work/equiv.ys" <<YS
read_slang rtl/rae_pkg.sv $work/gold.sv --top ${module}_gold
read_slang rtl/rae_pkg.sv rtl/$module.sv --top $module
proc
opt_clean
opt -fast
async2sync
equiv_make ${module}_gold $module equiv
hierarchy -top equiv
equiv_simple -seq 3
equiv_induct -seq 3
tee -o $work/status.txt equiv_status
YS
if ! yosys -q "$work/equiv.ys" > "$work/yosys.log" 2>&1; then
  cat "$work/yosys.log"
  echo "EQUIV FAIL: the Yosys run stopped"
  exit 1
fi
if grep -q "Equivalence successfully proven" "$work/status.txt"; then
  grep "Found .* \$equiv cells\|proven and" "$work/status.txt"
  echo "EQUIV PASS: $module equals its version at $revision"
  exit 0
fi
cat "$work/status.txt"
echo "EQUIV FAIL: $module differs from its version at $revision, or a point is unproven"
exit 1
