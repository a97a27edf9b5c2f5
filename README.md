# rae: remote accumulate engine

`rae` is the block of a supercomputer NIC that applies accumulate updates from the network to
64-byte lines of host memory. It keeps the lines it works on resident on chip, so repeated
updates to a line combine here instead of each costing a host round trip. Updates arrive one
512-bit flit per cycle on a credit stream; lines are fetched and written back over a 512-bit
AXI4 master; every packet is answered on a 128-bit completion stream. The combine lanes do
integer add, min, max and bitwise operations on 64- and 32-bit elements, and FP64, FP32 and
BF16 addition with round to nearest even. The design is built in ASAP7 on a yield-approved cell
subset at 900 MHz, as four identical `rae_slice` partitions under the top, with 16
`fakeregfile_128x64` macros.

![The top after routing and fill: four slices in a 2 x 2 grid, park macros in the west corners](runs/top-eighth-route.png)

**Status: not signed off.** The RTL now has the fixes of three faults seen at the ports (a
ninth ingress buffer entry and credit, a failed line read again once its parked updates are
replayed, and the one-lane slice's intake at one update every 8 cycles; runs/runs.rst, RTL
freeze). The slice of this RTL is routed to GDS and through its ECO stage and is signed off:
SIGNOFF PASS (setup +5.6 ps, hold +2.9 ps, estimates; static drop 0.807%;
runs/slice-port-fixes-route). The top of this RTL has not been laid out yet, so every top-level layout figure below is of the RTL before the fixes
(commit a11bf0b). Timing figures through the park and line-buffer macros are estimates, on the
macro's typical view with its 10% derate, and the top's also rest on the slice's timing views.

On the RTL before the fixes both levels were synthesized at full size, scan-stitched, placed, routed to GDS and
run through `signoff` in full. The eighth routed top after its third ECO (runs/top-eighth-route,
commit a11bf0b) was routed with no violation. Its sign-off run left three items open, each on
the pending list: setup -135.8 ps at SS on 851 of 39,069 endpoints (19.27 ns in all, an
estimate), three pins over the slew limit at SS, and 49,380 cells against at most 48,000. Port
skew passed at every corner (52.9 ps at SS against 55.6), and so did hold (+1.2 ps at FF, an
estimate), clock-pin slew (40.7 ps), static drop (1.272%), DRC, LVS, equivalence, the
comparison with the RTL, gate-level simulation, the macros and the levels check. Flat timing
across the hierarchy missed (setup -199.7 ps at SS, hold -22.0 ps at FF) and stands on the
pending list as `flat_timing`.

What closed most of the gap: the global router sends many nets round the slices, and repair on
placement parasitics does not see it (-47.0 ps there, -1,009.8 ps on the same database's global
routes). The global-route stage now puts repeaters along the global routes of the nets over the
slew target (`flow/rae/grt_repeaters.tcl`) and routes them again with CUGR, which took the
routed top from -659.4 ps (sixth) to -399.1 ps before its ECO; the ECO stage's repeater and hold
step then routed clean and its Vt steps reached -157.4 ps. Repeaters on every net of the
failing paths made it worse, and were not kept (runs/top-seventh-route). What is left runs from
the host port's fill rows to the feeders and down the reset and control trees. ABC's area
script would bring the top under the size bar (46,226 cells) but made the netlist slower
(runs/top-fifth-route), so the speed script stays.

The floorplan puts the park banks on end in the core's north-west and south-west corners,
beside ingress and dispatch and out of the bands' path, with the slices N, FN, FS and S in a
2 x 2 grid at the centre (runs/top-eleventh-placement). Mirroring the west slices instead
moved their scan pins below the north-west bank and did not lower the overflow
(runs/top-thirteenth-placement). The global route overflows by about 410, at the top slices' port edge as we read the router's
grid, and detailed routing still ends with no violation. The routed top has an ECO stage of
its own (`make top-eco`): delay cells out of the paths that miss setup where hold allows, one
drive up for slew drivers, repeaters on slew nets and hold chains, all routed (taken back when
its route is not clean); Vt swaps; and a last swap of the clock gates of
port registers clocked far from their mean.

The RTL was frozen at commit b21a821. Five changes have been made since, three for a placement
report, one for sign-off's comparison with the RTL and one for three faults that tests at the
ports found: commit 3820bb9 registers dispatch's pick
(a cycle of latency), commit 7b4d736 gives the pick its own copy of the launch register (proved
equal to the earlier dispatch by `scripts/module_equiv.sh`), commit 039c33f loads the host
port's read beat registers from flops, and the next holds only the line and slice of the
completion unit's host record, whose constant bits synthesis dropped, and the last gives the
ingress buffer a ninth entry, takes a failed table entry with nothing parked out of the lookup
and lets the one-lane input stage take a burst's row 0 while the last beat of the one before
leaves (runs/runs.rst, RTL freeze). What is open is listed below and in `signoff/pending`.

## Targets and measured results

| target | specification | measured | where |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 900 MHz, WNS >= 0 after sign-off | estimates on the macro's typical view with its 10% derate, the top's also on the slice's timing views, slice with the port fixes, sign-off after its ECO stage: setup WNS +5.6 ps (SIGNOFF PASS, runs/slice-port-fixes-route); of the RTL before the port fixes: top, sign-off after its ECO stage: -135.8 ps on 851 of 39,069 endpoints (eighth routed top, third ECO, commit a11bf0b; the same on its second ECO, commit c33ae97); -158.0 ps on 904 (seventh, with the trim, commit 1487227); -157.4 ps on 1,178 (seventh, commit d4e402a) | runs/slice-route-eco, runs/top-eighth-route, runs/top-seventh-route |
| hold at FF | met | estimates as above: slice with the port fixes, sign-off: +2.9 ps (runs/slice-port-fixes-route); of the RTL before the port fixes: top, sign-off: +1.2 ps, none over (eighth routed top, third ECO, commit a11bf0b) | runs/slice-route-eco, runs/top-eighth-route |
| clock pin slew at TT | at most 60 ps | slice with the port fixes: 34.2 ps, none over (runs/slice-port-fixes-route); top, RTL before the fixes: 40.7 ps, none over (eighth routed top) | runs/slice-route-eco, runs/top-eighth-route |
| port skew, registers on port paths | within 5% of the period (55.6 ps) of their mean, every corner | top: 52.9 ps at SS, 41.1 at TT, 34.4 at FF (eighth routed top, third ECO, commit a11bf0b); 56.6 ps at SS on its second ECO | `signoff run`, runs/top-eighth-route |
| data pin slew | at most the Liberty limit, 0.32 ns | slice with the port fixes: 0.3177 ns at FF, none over (runs/slice-port-fixes-route); top, RTL before the fixes: 0.3561 ns at SS, 3 pins over (eighth routed top) | runs/slice-route-eco, runs/top-eighth-route |
| updates per cycle, consecutive lines | >= 1.0 | 1.000 with a sender that uses each credit two cycles after it arrives | bench `+test=workload` and `+test=reset,credit_loop`, RTL with the port fixes |
| updates per slice at `LANES` = 1 | throughput halves | one every 8.000 cycles | `tests/lanes/run.sh`, RTL with the port fixes |
| cycles per update to one line | <= 4 | 4.000; 4.000 on a hot line after its fill | bench `+test=workload` and `+test=hot_fill`, commit b21a821 |
| resident latency, flit to record | <= 20 cycles | 18 | bench `+test=workload`, commit 3820bb9 |
| coverage, lines and branches | >= 90% | top 100% and 100%, slice 100% and 100% (commit d40e7cc) | `signoff run --only coverage`, doc/verification.rst |
| mutants caught | bars of the locked limits | top: 93.3% of all (bar 85%), 90% of control (bar 70%); slice: 96.7% and 100% (RTL with the port fixes) | `signoff run --only mutants`, commit d40e7cc, doc/verification.rst |
| banned-cell instances | 0 at both levels | 0 (both final netlists; the top's of the RTL before the fixes) | `scripts/cell_usage.py`, runs/slice-port-fixes-route (slice), runs/top-eighth-route (top) |
| SLVT share | <= 32% | slice with the port fixes 13.4%, top 7.1% (RTL before the fixes) (final netlists) | `scripts/cell_usage.py`, runs/slice-port-fixes-route (slice), runs/top-eighth-route (top) |
| starting utilization | slice 54%, top 52% | 53.9%, 52.0% | `scripts/check_floorplan.tcl`, runs/slice-second-route, runs/top-third-route |
| channels between slices | at most 12 um | 11.916 and 11.900 um | `scripts/check_floorplan.tcl`, runs/top-third-route |
| scan chains | about 1,000 flops at most | slice 8 of at most 823, top 48 of at most 918 | `scan_chains.rpt`, runs/top-third-route |
| placed cells | about 120,000 | about 246,000 (4 x 44,538 in the slices with the port fixes, 67,877 at the top after routing on the RTL before them) | runs/slice-port-fixes-route, runs/top-third-route |
| static IR drop | at most 3% per rail (slice 1.0%, top 2.0%) | slice with the port fixes 0.807% (fed over its M6 pins, runs/slice-port-fixes-route); RTL before the fixes: top 1.272% (bump feed points, eighth routed top); IR split passes, 2.033% in all | `signoff run`, `scripts/ir_split.py`, runs/slice-eco-second-version, runs/top-eighth-route |
| power | reported | slice with the port fixes 22.9 mW (runs/slice-port-fixes-route); RTL before the fixes: top 177.9 mW with its slices, at TT on the `workload` run (eighth routed top) | `signoff run`, runs/top-eighth-route |
| scan shift | every chain shifts | slice with the port fixes: 8 chains pass (runs/slice-port-fixes-route); RTL before the fixes: top with its slices: 48 chains pass (final netlists) | `scripts/scan_shift`, runs/top-seventh-route |
| flat timing across the hierarchy | no negative setup or hold slack, both modes, SS and FF | miss: setup -199.7 ps at SS (TNS -48,371.6 ps), hold -22.0 ps at FF (TNS -2,482.3 ps, output hold at `axi_wdata`), function mode, eighth routed top after its third ECO (commit a11bf0b); pending as `flat_timing` | `make flat-timing`, runs/top-eighth-route |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the top and the slice, one module per file; `rtl/macros/` holds our model of the macro |
| `tb/` | self-checking top-level bench and the bit-exact reference model |
| `tests/` | vectors (`cases/`), the combine lane's unit bench, the four-state simulation |
| `model/` | Murphi models of the message protocol and the slice pipeline |
| `constraints/` | SDC for each level and mode |
| `flow/` | OpenROAD-flow-scripts configuration and hook scripts for each level |
| `scripts/` | don't-use list, cell-usage report, floorplan check, CI, layout pictures |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | the plan, the interface note, the design review and the protocol models |
| `runs/` | the run table and a record of each run that decided something |

## Building and testing

The test command is `make ci` (`.ci/run` calls it). It runs, in two streams side by side:
`signoff lock`; the combine lane's unit bench; `signoff run --only lock,design,bench,mutants,coverage`
for `rae` and `--only lock,design,bench,coverage` for `rae_slice`; the slice through global
placement with the flow's own checks, the floorplan and scan check, the cell list and
`signoff run --early`; then the slice's abstract, the top's synthesis and `signoff run --early`
on it. It ends with one line `ci: N passed, M failed`. Coverage joined the list at the RTL
freeze. Clean-checkout runs with an empty HOME took 29.7 minutes on commit e1637b5 and 27.1
on commit a2a0f9f (8 passed, 0 failed), on 15 cores that other flows were loading, the flow
stream being the longer, and 7.5 minutes on commit f204c7e on the faster machine of
runs/top-third-route, beside a detailed route.

`make` builds both levels to GDS with the slice's hand-off views (GDS, LEF, one Liberty view a
corner, netlist, SPEF, SDC). `make signoff` does the same from a clean checkout, then runs
`signoff run` at both levels and the project's own checks (`make own-checks`: the scan shift
through both final netlists, flat timing across the hierarchy, the cell list and the floorplan
and scan check on both final databases, and the IR split, with flat timing last; `make
own-checks-slice` runs the slice's part alone).

Other targets: `make slice-place`, `make slice-final` (the slice through the clock tree,
routing, fill and GDS), `make slice-eco` (the ECO stage on the routed slice, a routing step that splits wide nets and puts
delay cells in front of input ports that meet logic directly, then Vt swaps; its database is the
slice's final one), `make slice-views`, `make top-place`, `make top-grt`, `make top-final`
(the top to GDS, on the slice's views), `make top-eco` (the top's ECO stage: trim, repeaters and hold chains routed, Vt swaps, port
clock gates; its database is the top's final one), `make scan-shift-slice-final` and
`make scan-shift-top-final`, `make flat-timing`, `make model` (the Murphi models, outside CI),
`make lane-unit`, `make fourstate`. Each flow stage is redone when the content of its inputs
changes, and `FLOW_BUILD` in the environment moves the whole build. `SLICE_ROUTE_CORES` and
`TOP_ROUTE_CORES` in the environment give detailed routing more threads, and `TOP_GRT_CORES`
the top's global-route stage, whose pin access takes most of it (4 by default); the runs in
runs/ name the count they used. `scripts/module_equiv.sh REVISION MODULE` proves a module equal,
cycle for cycle, to its version at an earlier commit, for RTL changes after the freeze that only
restructure logic.

`scripts/bumps.py` writes the top's bump feed points into `signoff/rae.toml`, from the bump
array that doc/plan.rst gives.

Tools needed: `signoff` (the project's sign-off command), OpenROAD-flow-scripts with its asap7
platform, Yosys, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout with its Python
module, Python 3, and rumur (Debian package) for `make model`.

## Own checks, and how each was seen to fail

| check | seen to fail on |
|---|---|
| `scripts/cell_usage.py` (banned cells, SLVT share) | a copy of a netlist with NAND4xp25, AOI31xp33 and DLLx1 put in (3 banned instances, exit 1), and a scratch netlist at 41.5% SLVT |
| `scripts/check_floorplan.tcl` (utilization, keep-outs, pin sides and layers, macro and slice orientation, channels, scan flops and chain lengths, routing layers) | a run with `IO_PLACER_V=M4` and `CORE_UTILIZATION=25` (three items failed), a database without its chain report, and a copy of the eleventh placement with one park macro moved east of the slice grid (`macros:park_banks` failed) |
| `scripts/module_equiv.sh` (a module against its version at an earlier commit) | dispatch with the barrier's entry register loaded from the barrier's eligibility instead of the pick (8 points unproven) |
| long-route list of the top's global-route stage (`flow/rae/grt_post.tcl`) | a wire-length file with one line it cannot read (the stage stops with an error) |
| `scripts/scan_shift` (shift through every chain of a netlist at 100 MHz, inversions counted) | a slice netlist with one SI pin moved to skip a flop (chain 3: 61 bits wrong), the same on a top flop (chain 17), a chain report one flop short, a missing netlist |
| `scripts/flat_timing.tcl` (both levels' final netlists and SPEF, each slice copy by path) | a missing top netlist (exit 1); on the routed top its first run stopped on two faults of its own, since fixed |
| `scripts/flat_timing_judge.py` (`make flat-timing` fails on a negative setup or hold WNS in any mode and corner) | reports with the eighth routed top's function-mode figures (setup -199.7 ps at SS, hold -22.0 ps at FF; exit 1), a report without its hold line, one with an infinite slack, one with an unparsed figure, and a missing report |
| `scripts/ir_split.py` (slice and top drops against their shares of 3%) | a missing report (exit 1), and the routed top's drop (exit 1, 4.50% against 3%) |
| `scripts/ci_flow.sh` log checks | an SDC with a misspelled port (`scan_enable`, STA-0366), a floating M6 shape (PSM-0069), a supply pin on no net (FLW-0931) |
| `tests/fourstate` (no unknown control output after reset) | no reset applied (304 cycles unknown), and `axi_rvalid` forced unknown for three cycles |
| `tests/unit/combine_lane` | one wrong expected value (77 passed, 1 failed) |
| `model/run.sh` (Murphi) | 15 variants, each with one rule switched off, each failing with its expected message |
| top-level bench | ten faults put into a throw-away behavioural engine, mutants of the RTL on scratch copies, the top RTL before replays drained ahead of new updates (`hot_fill`: 5.417 cycles per update) and the slice before a flush freed its lines (`barrier_cases`: host memory 8, expected 3) |

None of these faulty inputs is committed.

## Open items

- The top has not been laid out on the RTL with the port fixes. Its synthesis with the ninth
  ingress entry has 53,348 cells (52,075 before), so the cell count at the top will be further
  over its bar. Until that layout is signed off, every top-level layout figure in this README
  is of the RTL before the fixes (commit a11bf0b), and the slice of runs/slice-port-fixes-route
  has not yet been read at the top through its views.
- The eighth routed top misses setup by 135.8 ps at SS (851 endpoints), with 3 pins over the
  slew limit (runs/top-eighth-route, third ECO). The worst paths run from the host port's fill
  register in the east column west to the feeders' row mux and back east to the slices'
  `in_data`; most of the rest, 40 to 70 ps, are band routes from slice 1's `in_ready` and the
  hops to the park banks and the host port, which the global router sends round the slices. A
  size-up of the cells on the failing paths, timed on the unchanged wires, reached -77.8 ps on
  the seventh top; on the eighth its 1,359 moved cells left 1,023 routing faults. The third ECO
  resized only cells that fit at their place (689 of them), but its route still stayed at
166 faults (101 on the changed nets) and the step was taken back; the faults were not traced
to the resized cells. That second routed step is no longer in the build. It runs at commit
754541b (`make top-eco` there), and its script `flow/eco_size.tcl` stays in the tree, since the
routing step still sizes its slew drivers with it. Flat timing on the eighth top reads -199.7 ps at SS and -22.0 ps of hold
  at FF (all output hold at `axi_wdata`), worse than sign-off with the slice's views; that
  difference has not been traced. The scan shift, the cell list and the floorplan check pass on
  the eighth top. Shorter routes (the feeders' row mux next to the slices' port edges, or a
  register half way along the fill rows) are the next step; no RTL was changed for it.
- The global route overflows by about 394 before the repeaters, at the top slices' port edge
  as we read the router's grid (runs/top-thirteenth-placement); detailed routing still ends
  with no violation.
- The top's sign-off run also leaves open the cell count at the top (49,380, at most 48,000;
  holding the feeders' payload inverted saved 1,203 cells in a trial synthesis but added 6% of
  area, and was not kept; `signoff/pending`).
- `flow/eco.tcl`'s slew pass takes every slew violator for a cell pin and stops on a port
  (eighth routed top). The script is shared with the slice, so it is unchanged; the top gives
  that pass an unreachable target and sizes its slew drivers in the ECO's first step.
- The hold fix's chains can break setup: a setup guard takes such delay cells back out, and
  a further step puts each endpoint's delay on its shortest path, in front of the first input
  with setup room (runs/top-twelfth-placement).
- The slice's worst data net after its routing ECO, `place5061` (84 loads), stands at
  0.318 ns at FF, 2 ps under the limit (runs/slice-route-eco). The second and third routed
  tops were built on the slice's views from before its routing ECO.
- Of the slice's own draw of mutants, 29 of 30 are caught (20 of 20 in control logic). The survivor,
  a stuck term of a park flag, changes nothing at the ports (doc/verification.rst).
- Four mutants of the top's draw survive the bench on commits 3820bb9, 7b4d736, 039c33f and e1637b5.
  Three change nothing at the ports, and one (the write-back idle counter) shows only after
  131,072 idle cycles, beyond the bench's time budget. The fourth was set aside by the sign-off
  command on commit b21a821 and counted as a survivor since, because its proof left an empty
  log (doc/verification.rst).
- Detailed routing took 127 minutes for the slice at 10 threads and 137 for the top at 13 on the
  machine of the earlier runs, and 24 and 27 minutes at 11 and 12 threads on the machine of
  runs/top-second-route and runs/top-third-route.
- The cell count is about twice the specification's estimate. The registers that the plan
  itself calls for, and combine lanes of about 11,300 cells each, set it. LANES stays at 2,
  because LANES = 1 would miss the locked throughput and latency goals.
