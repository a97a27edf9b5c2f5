#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

build=build/flow
results=$build/rae_slice/results/asap7/rae_slice/base
logs=$build/rae_slice/logs/asap7/rae_slice/base
failed=0

fail() {
  echo "ci_flow: FAIL $1"
  failed=1
}

# SLICE THROUGH GLOBAL PLACEMENT
make --no-print-directory slice-gp

# TOOL WARNINGS
# A log that is missing fails, so that a grep never passes for want of its file.
for log in 1_synth 2_1_floorplan 2_2_floorplan_macro 2_4_floorplan_pdn 3_3_place_gp; do
  [ -s "$logs/$log.log" ] || fail "no log $logs/$log.log"
done

# check_setup runs on the flow's SDC at the floorplan; its warnings name unconstrained endpoints,
# ports without a delay, unclocked registers and loops.
grep -q 'Floorplan check_setup' "$logs/2_1_floorplan.log" || fail "check_setup did not run"
if grep -E '^Warning: There (is|are) [0-9]+ ' "$logs/2_1_floorplan.log"; then
  fail "check_setup is not clean"
fi

# An SDC name that matches nothing, or a constraint the timer refuses, while the SDC is read.
if grep -E '\[WARNING STA-0[0-9]{3}\]' "$logs"/1_synth.log "$logs"/2_1_floorplan.log; then
  fail "the SDC names something that is not in the design"
fi

# Macros placed off the core or the grid, or left for the macro placer.
if grep -E '\[(ERROR|WARNING) (MPL|GPL)-[0-9]+\]' "$logs"/2_2_floorplan_macro.log "$logs"/3_3_place_gp.log; then
  fail "macro placement"
fi
if ! grep -q 'No unfixed macros' "$logs/2_2_floorplan_macro.log"; then
  fail "the line-buffer macros were not all placed by the floorplan script"
fi

# Supply pins on no net and supply grids in pieces stop the floorplan stage; their warnings stay.
if grep -E '\[(ERROR|WARNING) (PDN|PSM|FLW)-[0-9]+\]' "$logs/2_4_floorplan_pdn.log"; then
  fail "power grid"
fi

# FLOORPLAN AND SCAN TARGETS, CELL LIST
make --no-print-directory slice-gp-check || fail "floorplan and scan targets, or the cell list"

# EARLY SIGN-OFF
signoff run signoff/rae_slice.toml --early "$results/3_3_place_gp.odb" || fail "signoff --early"

if [ "$failed" -ne 0 ]; then
  echo "ci_flow: FAIL"
  exit 1
fi
echo "ci_flow: PASS"
