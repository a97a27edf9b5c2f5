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

![The top after placement: four slices in a 2 x 2 grid, park banks in the north and south bands, ingress in the west band](runs/top-second-placement.png)

**Status: not signed off.** Both levels are synthesized at full size and placed on their
floorplans. The slice meets timing at placement; the top does not yet. No level has a clock
tree, routing, GDS or a full `signoff` run. The cell count is well over the specification's
estimate. What is open is listed below and in `signoff/pending`.

## Targets and measured results

| target | specification | measured | where |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 900 MHz, WNS >= 0 after sign-off | slice placed WNS +34.4 ps, TNS 0; top placed WNS -77.9 ps, TNS -3.15 ns | runs/slice-registered-ports (commit f9668c1), runs/top-second-placement |
| updates per cycle, consecutive lines | >= 1.0 | 1.000 | bench `+test=workload`, commit fd26ef8 |
| cycles per update to one line | <= 4 | 4.000 | bench `+test=workload`, commit fd26ef8 |
| resident latency, flit to record | <= 20 cycles | 16 | bench `+test=workload`, commit fd26ef8 |
| banned-cell instances | 0 at both levels | 0 in both synthesized netlists | `scripts/cell_usage.py`, same runs |
| SLVT share | <= 32% | slice 22.2%, top 14.7% (synthesized) | `scripts/cell_usage.py`, same runs |
| starting utilization | slice 54%, top 52% | 53.9% (136.9 x 76.7 um core), 52.0% (382.4 x 273.2 um core) | floorplan logs of the same runs |
| channels between slices | at most 12 um | 10 um | `flow/rae/config.mk`, same runs |
| placed cells | about 120,000 | about 225,000 (4 x 41,200 per slice with taps, 60,600 at the top with taps) | runs/slice-registered-ports, runs/top-second-placement |
| static IR drop | at most 3% per rail | not run | |
| hold at FF, setup and hold after the tree | met | not run | |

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
`signoff lock`; the combine lane's unit bench; `signoff run --only lock,design,bench,mutants`
for `rae` and `--only lock,design,bench` for `rae_slice`; the slice through global placement with
the flow's own checks, the floorplan and scan check, the cell list and `signoff run --early`;
then the slice's abstract, the top's synthesis and `signoff run --early` on it. It ends with one
line `ci: N passed, M failed` and took 29 minutes on 15 cores from a clean checkout.

Other targets: `make slice-place`, `make slice-abstract`, `make top-place` (each stage is
redone when the content of its inputs changes), `make model` (the Murphi models, outside CI),
`make lane-unit`, `make fourstate`.

Tools needed: `signoff` (the project's sign-off command), OpenROAD-flow-scripts with its asap7
platform, Yosys, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout with its Python
module, Python 3, and rumur (Debian package) for `make model`.

## Own checks, and how each was seen to fail

| check | seen to fail on |
|---|---|
| `scripts/cell_usage.py` (banned cells, SLVT share) | a copy of a netlist with NAND4xp25, AOI31xp33 and DLLx1 put in (3 banned instances, exit 1), and a scratch netlist at 41.5% SLVT |
| `scripts/check_floorplan.tcl` (utilization, keep-outs, pin sides and layers, macro and slice orientation, channels, scan flops, routing layers) | a run with `IO_PLACER_V=M4` and `CORE_UTILIZATION=25` (three items failed) |
| `scripts/ci_flow.sh` log checks | an SDC with a misspelled port (`scan_enable`, STA-0366), a floating M6 shape (PSM-0069), a supply pin on no net (FLW-0931) |
| `tests/fourstate` (no unknown control output after reset) | no reset applied (304 cycles unknown), and `axi_rvalid` forced unknown for three cycles |
| `tests/unit/combine_lane` | one wrong expected value (77 passed, 1 failed) |
| `model/run.sh` (Murphi) | 15 variants, each with one rule switched off, each failing with its expected message |
| top-level bench | ten faults put into a throw-away behavioural engine, and mutants of the RTL on scratch copies |

None of these faulty inputs is committed.

## Open items

- The top's placed timing (-77.9 ps on its second run) misses the goal of about -56 ps; the
  feeder outputs toward the slice pins need a register.
- The cell count is about 1.9 times the specification's estimate. The registers that the plan
  itself calls for, and combine lanes of about 11,300 cells each, set it. LANES stays at 2,
  because LANES = 1 would miss the locked throughput and latency goals.
- Clock trees, routing, GDS, hand-off views, IR drop, the scan shift simulation, flat timing
  and a full `signoff run` at both levels have not been done yet.
