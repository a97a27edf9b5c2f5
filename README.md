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

![The top after routing, fill and its ECO: four slices in a 2 x 2 grid, park macros in the west corners](runs/top-ninth-paths-eco.png)

**Status: not signed off.** Both levels are synthesized at full size, scan-stitched, placed,
routed to GDS, run through their ECO stages and through `signoff` in full, on the RTL with the
fixes of three faults seen at the ports (a ninth ingress buffer entry and credit, a failed line
read again once its parked updates are replayed, and the one-lane slice's intake at one update
every 8 cycles; runs/runs.rst, RTL freeze). The slice is signed off: SIGNOFF PASS (setup
+5.6 ps, hold +2.9 ps, estimates; static drop 0.807%; runs/slice-port-fixes-route, commit
de5108c). The top, the ninth routed top after its ECO stage with the paths step and the east region's
slower clock trunk (runs/top-ninth-paths-eco, layout of commit fdf7412), is routed with no
violation and is not signed off: its sign-off run (26 passed; `clocks` failed only on its
pending row, which was then removed, and passes alone with the list as it stands) left open setup -105.0 ps at SS on 408 of 40,358 endpoints
(9.07 ns in all), output setup -23.4 ps at `rx_credit` and 50,099 cells against at most 48,000,
each on the pending list. Port skew passes at every corner (44.0 ps at SS, 38.6 at TT, 36.8 at
FF, against 55.6), hold passes at every corner in both modes (+3.8 ps at FF, an estimate), no pin
is over the slew limit, and DRC, LVS, routing, equivalence, the comparison with the RTL,
gate-level simulation, mutants, the macros, static drop (1.174%), clock-pin slew (35.6 ps) and
the levels check pass. Flat timing across the hierarchy misses in function mode (setup -160.0 ps
at SS, hold -1.2 ps at FF inside slice 3) and passes in shift mode; it stands on the pending
list as `flat_timing`. Timing figures through the park and line-buffer macros are estimates, on
the macro's typical view with its 10% derate, and the top's also rest on the slice's timing
views, which flat timing reads as optimistic at the slices' inputs.

The global router sends many nets round the slices, and repair on placement parasitics does not
see it. The global-route stage therefore puts repeaters along the global routes of the nets over
the slew target (`flow/rae/grt_repeaters.tcl`) and routes them again with CUGR (on the ninth top
961 repeaters on 443 nets, -820.6 ps to -415.1 ps on global-route parasitics), the ECO stage's
Vt steps take the routed top from -321.1 ps to -144.0 ps, and its paths step (cells on the paths
under -60 ps one drive up where they fit, then to SLVT) to -105.0 ps (runs/top-ninth-paths-eco).
What is left: slice-to-slice paths through the host port's fill-request arbiter
(`u_slice1/fill_req_valid` to `u_slice3/fill_req_ready`, -105.0 ps) and from the fill requests
to the host port's read address, whose top-level stages found no room or no gain, and the paths
from the `in_ready` of slices 1 and 3 to the park banks, over routes that the global router sends
round the slices. ABC's area script brought the netlist of the RTL before the fixes under the
size bar (46,226 cells) but made it slower (runs/top-fifth-route), so the speed script stays.

The floorplan puts the park banks on end in the core's north-west and south-west corners,
beside ingress and dispatch and out of the bands' path, with the slices N, FN, FS and S in a
2 x 2 grid at the centre (runs/top-eleventh-placement). Mirroring the west slices instead
moved their scan pins below the north-west bank and did not lower the overflow
(runs/top-thirteenth-placement). The routed top has an ECO stage of its own (`make top-eco`):
delay cells out of the paths that miss setup where hold allows, one drive up for slew drivers,
repeaters on slew nets and hold chains, all routed (taken back when its route is not clean); a
wire patch for routing faults that the router left on wires it did not change
(`flow/eco_edge.tcl`, with `flow/rae/eco_edge.patch` written for this layout, which fails on
any other set of faults); delay cells, routed, at pins on port paths under 5 ps of hold when
timed at FF alone with the port budgets chosen afresh on the routed tree, as sign-off chooses
them (`flow/eco_port_hold.tcl`); Vt swaps; a second routing step that sizes the cells on the
worst setup paths where they fit and moves their LVT and RVT cells to SLVT (`flow/eco_paths.tcl`);
Vt swaps again; and a last step that moves the clock cells over the port register farthest from
the mean one Vt step, from the root of its clock path down, with sign-off's own arrivals
(`flow/eco_port_clocks.tcl`; on the ninth top the east region's trunk, under the host port).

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
| core clock at SS, 0.63 V, 100 C | 900 MHz, WNS >= 0 after sign-off | estimates on the macro's typical view with its 10% derate, the top's also on the slice's timing views, sign-off after each level's ECO stage: slice +5.6 ps (SIGNOFF PASS, runs/slice-port-fixes-route, commit de5108c); top -105.0 ps on 408 of 40,358 endpoints, 9.07 ns in all, and output setup -23.4 ps at `rx_credit` (ninth routed top after its paths step, commit fdf7412) | runs/slice-port-fixes-route, runs/top-ninth-paths-eco |
| hold at FF | met | estimates as above, sign-off: slice +2.9 ps (runs/slice-port-fixes-route); top +3.8 ps at FF, +8.0 ps at TT, +11.2 ps at SS, both modes (ninth routed top after its paths step, commit fdf7412) | runs/slice-port-fixes-route, runs/top-ninth-paths-eco |
| clock pin slew at TT | at most 60 ps | slice 34.2 ps (runs/slice-port-fixes-route); top 35.6 ps (ninth routed top after its paths step, commit fdf7412); none over | runs/slice-port-fixes-route, runs/top-ninth-paths-eco |
| port skew, registers on port paths | within 5% of the period (55.6 ps) of their mean, every corner | slice 26.2 ps at SS (runs/slice-port-fixes-route); top 44.0 ps at SS, 38.6 at TT, 36.8 at FF, none of 1,867 port registers over (ninth routed top after its paths step, commit fdf7412) | `signoff run`, runs/top-ninth-paths-eco |
| data pin slew | at most the Liberty limit, 0.32 ns | slice 0.3177 ns at FF (runs/slice-port-fixes-route); top 0.3188 ns at SS (ninth routed top after its paths step, commit fdf7412); none over | runs/slice-port-fixes-route, runs/top-ninth-paths-eco |
| updates per cycle, consecutive lines | >= 1.0 | 1.000 with a sender that uses each credit two cycles after it arrives | bench `+test=workload` and `+test=reset,credit_loop`, RTL with the port fixes (commit d40e7cc), again in the sign-off run of runs/top-ninth-paths-eco |
| updates per slice at `LANES` = 1 | throughput halves | one every 8.000 cycles | `tests/lanes/run.sh`, RTL with the port fixes (commit d40e7cc) |
| cycles per update to one line | <= 4 | 4.000; 4.000 on a hot line after its fill | bench `+test=workload` and `+test=hot_fill`, RTL with the port fixes (commit d40e7cc), again in the sign-off run of runs/top-ninth-paths-eco |
| resident latency, flit to record | <= 20 cycles | 18 | bench `+test=workload`, RTL with the port fixes (commit d40e7cc), again in the sign-off run of runs/top-ninth-paths-eco |
| coverage, lines and branches | >= 90% | top 100% and 100%, slice 100% and 100% (commit d40e7cc) | `signoff run --only coverage`, doc/verification.rst |
| mutants caught | bars of the locked limits | top: 93.3% of all (bar 85%), 90% of control (bar 70%); slice: 96.7% and 100% (RTL with the port fixes) | `signoff run --only mutants`, commit d40e7cc, doc/verification.rst |
| banned-cell instances | 0 at both levels | 0 (both synthesized and both final netlists) | `scripts/cell_usage.py`, runs/slice-port-fixes-route (slice), runs/top-ninth-paths-eco (top) |
| SLVT share | <= 32% | slice 13.4%, top 6.9% (final netlists; 19.5% and 9.7% synthesized) | `scripts/cell_usage.py`, runs/slice-port-fixes-route (slice), runs/top-ninth-paths-eco (top) |
| starting utilization | slice 54%, top 52% | 53.9%, 52.0% | `scripts/check_floorplan.tcl`, runs/slice-port-fixes-route, runs/top-ninth-paths-eco |
| channels between slices | at most 12 um | 11.916 and 11.900 um | `scripts/check_floorplan.tcl`, runs/top-ninth-paths-eco |
| scan chains | about 1,000 flops at most | slice 8 of at most 823, top 48 of at most 930 | `scan_chains.rpt`, `scripts/check_floorplan.tcl`, runs/top-ninth-paths-eco |
| placed cells | about 120,000 | about 254,000 (4 x 44,538 in the slices, 75,590 at the top; sign-off's counts) | runs/slice-port-fixes-route, runs/top-ninth-paths-eco |
| static IR drop | at most 3% per rail (slice 1.0%, top 2.0%) | slice 0.807% (fed over its M6 pins, runs/slice-port-fixes-route); top 1.174% (bump feed points, ninth routed top after its paths step); IR split passes, 1.981% in all | `signoff run`, `scripts/ir_split.py`, runs/slice-port-fixes-route, runs/top-ninth-paths-eco |
| power | reported | slice 22.9 mW (runs/slice-port-fixes-route); top 177.9 mW with its slices, at TT on the `workload` run (ninth routed top after its paths step) | `signoff run`, runs/top-ninth-paths-eco |
| scan shift | every chain shifts | slice 8 chains pass, top with its slices 48 chains pass (final netlists of the ninth routed top after its paths step and of runs/slice-port-fixes-route) | `scripts/scan_shift`, runs/top-ninth-paths-eco |
| flat timing across the hierarchy | no negative setup or hold slack, both modes, SS and FF | miss: function mode setup -160.0 ps at SS (TNS -31,734.0 ps), hold -1.2 ps at FF (TNS -2.0 ps, inside slice 3); shift mode passes (hold +3.8 ps at FF, +8.2 ps at SS) (ninth routed top after its paths step, commit fdf7412); pending as `flat_timing` | `make flat-timing`, runs/top-ninth-paths-eco |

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
(the top to GDS, on the slice's views), `make top-eco` (the top's ECO stage: trim, repeaters and hold chains routed, the wire patch,
port hold chains routed, Vt swaps, the worst setup paths sized and routed, Vt swaps again, the
port registers' clock cells; its database is the top's final one; at 8 threads its detailed
routing needs more than this machine's 47 GB for a while, see Open items), `make scan-shift-slice-final` and
`make scan-shift-top-final`, `make flat-timing`, `make model` (the Murphi models, outside CI),
`make lane-unit`, `make fourstate`. Each flow stage is redone when the content of its inputs
changes, and `FLOW_BUILD` in the environment moves the whole build. `SLICE_ROUTE_CORES` and
`TOP_ROUTE_CORES` in the environment give detailed routing more threads, and `TOP_GRT_CORES`
the top's global-route stage, whose pin access takes most of it (4 by default); the runs in
runs/ name the count they used. `scripts/module_equiv.sh REVISION MODULE` proves a module equal,
cycle for cycle, to its version at an earlier commit, for RTL changes after the freeze that only
restructure logic. `scripts/slice_input_slew.tcl` (a diagnostic run by hand, its header gives
the command) reports how much setup each slice input loses at SS when its slew grows from the
ideal transition of the slice's timing views, and `scripts/flow_hold_reference.tcl` (the same)
the hold path from `scan_in[41]` as the flow's ECO sessions time it, with the port budgets'
reference register that the flow keeps from the clock tree.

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
| `scripts/flat_timing.tcl` (both levels' final netlists and SPEF, each slice copy by path; port budgets from the top's own registers) | a missing top netlist (exit 1); a copy of the shift mode's SDC without the clock arrival helper, so that no port reference could be held to the top's registers (exit 1); on the routed top its first run stopped on two faults of its own, since fixed |
| `scripts/flat_timing_judge.py` (`make flat-timing` fails on a negative setup or hold WNS in any mode and corner) | reports with the eighth routed top's function-mode figures (setup -199.7 ps at SS, hold -22.0 ps at FF; exit 1), a report without its hold line, one with an infinite slack, one with an unparsed figure, and a missing report |
| `flow/eco_edge.tcl` (the wire patch's nets against the routing step's fault report, each statement to leave against the wire) | a fault report with one more net (FLW-0962) and a patch with one statement to leave altered (FLW-0968), each on a copy of the ninth routed top's database |
| `scripts/ir_split.py` (slice and top drops against their shares of 3%) | a missing report (exit 1), and the routed top's drop (exit 1, 4.50% against 3%) |
| `scripts/ci_flow.sh` log checks | an SDC with a misspelled port (`scan_enable`, STA-0366), a floating M6 shape (PSM-0069), a supply pin on no net (FLW-0931) |
| `tests/fourstate` (no unknown control output after reset) | no reset applied (304 cycles unknown), and `axi_rvalid` forced unknown for three cycles |
| `tests/unit/combine_lane` | one wrong expected value (77 passed, 1 failed) |
| `model/run.sh` (Murphi) | 15 variants, each with one rule switched off, each failing with its expected message |
| top-level bench | ten faults put into a throw-away behavioural engine, mutants of the RTL on scratch copies, the top RTL before replays drained ahead of new updates (`hot_fill`: 5.417 cycles per update) and the slice before a flush freed its lines (`barrier_cases`: host memory 8, expected 3), and dispatch's completion register with its reset removed (`reset`: a flush still outstanding 1,000 cycles after a reset of one edge 17 cycles after four updates were taken) |

None of these faulty inputs is committed.

## Open items

- The ninth routed top misses setup by 105.0 ps at SS on 408 endpoints after its paths step
  (runs/top-ninth-paths-eco). The worst paths run from one slice's fill request through the host
  port's fill-request arbiter back to another slice's `fill_req_ready` and to the host port's
  read address; the step found no room or no gain at their top-level stages. Most of the other
  failing endpoints are park-bank list heads and clock gates behind the `in_ready` of slices 1
  and 3. Shorter routes (the arbiter and the feeders' row mux next to the slices' port edges, or
  a register half way along the fill rows) are the next step; no RTL was changed for it. The
  paths step sizes only where the larger cell fits at its place; the earlier second routing step
  of the eighth top, which legalized resized cells wherever the placer found room, left 166
  routing faults and was taken back (it runs at commit 754541b, `make top-eco` there).
- Output setup misses by 23.4 ps at `rx_credit`, from the top reset register, whose buffer
  drives 24 fF of wire to the port's NOR2 (runs/top-ninth-paths-eco).
- The flow chooses the port budgets' reference register once, after the clock tree, with SS and
  FF loaded, and keeps it in every later SDC; on the ninth top it is clocked 15.5 ps later at FF
  than the one sign-off chooses on the final layout with FF alone, so the flow read a hold path
  from `scan_in[41]` at +9.4 ps where sign-off read -6.2 ps. The ECO's port hold step
  (`flow/eco_port_hold.tcl`) mends the hold misses that this hides, at FF; the other stages,
  setup budgets included, still count from the kept register. Budgets chosen again at each
  corner on the routed tree throughout the flow need a new layout.
- Flat timing misses in function mode on the ninth top after its paths step (setup -160.0 ps at
  SS at the slices' first input registers; hold -1.2 ps at FF at slice 3's input registers,
  inside the slice, where sign-off reads the slice's view). The setup gap to sign-off's -105.0 ps
  is traced (runs/top-ninth-route): the slice's timing views give each input's setup as one
  figure at an ideal transition, and the slice alone loses more than 50 ps of setup at 232 of
  its 243 inputs with 150 ps of input slew (`scripts/slice_input_slew.tcl`), while flat timing
  reads 108 to 179 ps there on average at SS. Views written with the slew that the top holds at
  the slices' pins, or a port buffer ahead of each input's first cell in the slice, need a new
  layout of both levels. Flat timing counts the port budgets from the top's own registers, as
  sign-off does at the top (runs/top-ninth-paths-eco).
- The cell count at the top is 50,099, at most 48,000 (`signoff/pending`). The ninth ingress
  entry added 1,273 cells in synthesis. Holding the feeders' payload inverted saved 1,203 cells
  in a trial synthesis of the RTL before the fixes but added 6% of area, and was not kept.
- `flow/eco.tcl`'s slew and hold passes take every pin in their lists for a cell pin and stop on
  a port (eighth and ninth routed tops). The script is shared with the slice, so it is unchanged;
  the top gives the slew pass an unreachable target and sizes its slew drivers in the ECO's first
  step, and gives the hold pass a margin of 3 ps, under the worst hold before it.
- Detailed routing left three shorts between the slices' M6 obstruction and vias of `scan_in`
  nets on the M7 track that overlaps the obstruction's edge, and the ECO's router kept them; a
  wire patch written for this layout mends them. The abstract's obstruction ends 3 nm past that
  track, and the router does not avoid it there; the abstract is unchanged.
- The hold fix's chains can break setup: a setup guard takes such delay cells back out, and
  a further step puts each endpoint's delay on its shortest path, in front of the first input
  with setup room (runs/top-twelfth-placement).
- The slice's worst data pin stands at 0.3177 ns of slew at FF, 2.3 ps under the limit
  (runs/slice-port-fixes-route).
- Of the slice's own draw of mutants, 29 of 30 are caught (20 of 20 in control logic). The survivor,
  a stuck term of a park flag, changes nothing at the ports (doc/verification.rst).
- Four mutants of the top's draw survive the bench on commits 3820bb9, 7b4d736, 039c33f,
  e1637b5 and d40e7cc, and in the ninth routed top's sign-off run (mutants 12, 18, 104 and 109
  there). Three change nothing at the ports, and one (the write-back idle counter) shows only after
  131,072 idle cycles, beyond the bench's time budget. The fourth was set aside by the sign-off
  command on commit b21a821 and counted as a survivor since, because its proof left an empty
  log (doc/verification.rst).
- Detailed routing took 127 minutes for the slice at 10 threads and 137 for the top at 13 on the
  machine of the earlier runs, 24 and 27 minutes at 11 and 12 threads on the machine of
  runs/top-second-route and runs/top-third-route, and 64 minutes for the ninth top at 14 threads
  (42.6 GB at its peak, runs/top-ninth-route). The paths step's detailed routing of the ninth top
  peaked at 46.6 GB at 8 threads and at 14 was ended by the out-of-memory killer on this machine
  of 47 GB; it finished with a swap file of 16 GB added to the machine (runs/top-ninth-paths-eco).
- The cell count is about twice the specification's estimate. The registers that the plan
  itself calls for, and combine lanes of about 11,300 cells each, set it. LANES stays at 2,
  because LANES = 1 would miss the locked throughput and latency goals.
