# slsd: sidelink synchronization and discovery detector

`slsd` is the block of a connected-vehicle 5G modem that finds the sidelink
synchronization blocks (S-SSB) of many unsynchronized vehicles in a
four-antenna capture, cancels the strongest sources one at a time so that weak
ones unmask, and tracks the timing and frequency of up to 64 sources. It is one
flat block in ASAP7 for a 1.2288 GHz core clock, with 43 SRAM macros in an
L-shaped outline whose northeast quarter is left to the sidelink channel
estimator. The specification is [doc/plan.rst](doc/plan.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), and the chip team's
notes are in [doc/integration.rst](doc/integration.rst).

![Routed block](runs/routed.png)

The block is **not signed off**. It is routed and merged to GDS, and the
figures below come from the runs named in the table and recorded in
[runs/](runs/README.rst).

## Targets and results

Layout figures are from run r14 (commit 0ce4d21, the current RTL and flow) and
its sign-off checks, recorded in [runs/r14-reset-derate.rst](runs/r14-reset-derate.rst)
for the base and in [runs/r14-respin-run.rst](runs/r14-respin-run.rst) for the
respin and the hand-off.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS 0.63 V 100 C, 813.802 ps, 25 ps uncertainty, 5% OCV, memories 10% on delays and checks | slack at least 0 | +14.8 ps in sign-off (func, SS), every slack item met (flow: +11.15 ps routed) | r14 sign-off |
| hold at SS and FF, 8 ps uncertainty | slack at least 0 | +11.8 ps in sign-off, both modes, every corner | r14 sign-off |
| port budgets (stream 366 ps, reports 326 ps, AXI4-Lite 814 ps) | in the SDC, from the mean clock arrival | sdc, constrained and clocks pass (port register skew 26.8 ps on clk, at most 40.7 ps) | r14 sign-off |
| SLVT share | at most 35% of cells | 12.00% of the final layout's cells | r14 |
| starting utilization, spares included | 58% | 57.9% of the L | r14 |
| signal layers | M1 to M7, M8 and M9 power only | signals on M2 to M7, grid to M9, 0 router DRC markers, 0 unrouted nets | r14 |
| static IR drop | 3% per rail | VDD 2.06%, VSS 2.15% at the full_track activity, 306.5 mW (estimate: memory power from Liberty and the limits) | r14 sign-off |
| spares | at least 1.5% of instances, every cell within 30 um of a group | 2.14% of instances in 381 groups, farthest cell 15.4 um | r14 |
| size | about 80,000 cells | 145,221 cells at 2 engines | r14 |
| engines | 2 to 8, nearest 80,000 cells | 2 (every value is above 80,000) | r01 to r03, r08 |
| window with 24 iterations | at most 614,400 cycles | 283,693 (workload; 16 of its 24 sources are confirmed) | bench, current RTL |
| full search, issue cycles times engines | at most 65,543 | 32,768 x 2 = 65,536 | bench, current RTL |
| iteration at 6 engines | at most 8,000 cycles | 7,934 | throughput, current RTL |
| testbench | every run passes | 10 of 12 runs pass; workload and backpressure miss 8 of 24 sources | r14 sign-off |
| scan | 16 chains, shift through every chain | 16 chains pass the shift simulation of each revision's final netlist | r14 |
| sign-off | SIGNOFF PASS | not passed; the whole run on r14 gives SIGNOFF OPEN: 24 checks pass (lock, size, design, structure, equiv, crossings, placement, lvs, drc, rtl, power, electrical, parasitics, slack, corners, grid, exceptions, constrained, clocks, sdc, ir, macros, routing, faults), and bench, gatesim, mutants, coverage and goals stay open for the workload's detection miss, all listed | r14 sign-off |
| respin | signed off with the same limits, metal-only | not passed; the whole run on r14 gives SIGNOFF OPEN: 24 checks pass (frozen with 0 cells added, moved or resized, equiv, rtl, lvs, drc, slack with setup +13.9 ps and hold +11.8 ps, electrical, clocks, ir 2.06%/2.15%, routing among them), and bench, gatesim, mutants, coverage and goals stay open for the base's listed detection miss | r14 respin sign-off |
| hand-off views | both revisions' GDS, LEF, Liberty, netlist, SPEF, SDC, scan chains | built from both r14 whole runs; read back with 349 ports alike, every port constrained, and each Liberty model within 2.9 ps of flat timing; the GDS reaches 23 nm past the LEF outline on the north and south edges, so the outline item fails (open) | r14 respin sign-off |

## Status

The RTL, the reference model, the testbench, the constraints and the flow
through routing, GDS and the hand-off views are in place at full size. What is
open, each with its reason in `signoff/pending` or in the run records:

- Detection quality. The workload window confirms 16 of its 24 sources, and the
  reference model agrees with the RTL bit for bit. With about six sync blocks
  over every sample, the channel estimate from one S-PSS symbol leaves a
  cancel residue 10 to 16 dB below each source, which buries the weakest ones.
  Mutants and coverage wait for a passing bench.
- Size. The block is about 145,000 cells at the lowest accepted engine count
  against about 80,000 planned. Most of the rest is storage that the plan asks for.
- Bench time. The twelve bench runs take about 530 s of simulation together
  (534 s in the r14 sign-off run), against the 40 s that the sign-off command
  advises, so each gate-level repeat of the bench takes a long time. The
  full_track run alone takes 254 s, because it needs five windows to fill the
  track table.
- Sign-off of the base. The whole run on r14 (runs/r14-reset-derate.rst) ends
  with SIGNOFF OPEN in 2 h 44 min. Every layout, timing and logic check
  passes, with setup at +14.8 ps and hold at +11.8 ps after the memories'
  setup and hold checks were raised by their 10% derate, and the open checks
  are the listed detection miss and the four checks that wait for a passing
  bench. `runs/signoff.csv` holds its figures. The power check takes its
  activity from the full_track run, because the workload run fails.
- Respin. The metal-only respin (rounding in the cancel lanes and a sticky
  saturation bit in ``STATUS``) is a script on the base's routed database
  (`make eco`, described in the plan's respin section) with its own sign-off
  configuration, `signoff/slsd_respin.toml`, and its own bench, patched from
  the base's by `eco/tb.patch`. On r14 it uses 15 spare cells, routes cleanly,
  keeps the base's flow timing (sticky bit setup +178.7 ps), shifts all 16
  chains with the chain list that it writes, and passes its own equivalence
  proof against the patched RTL. Its whole sign-off run on r14
  (runs/r14-respin-run.rst, 2 h 46 min) ends with SIGNOFF OPEN on the same
  listed items as the base, with setup at +13.9 ps and hold at +11.8 ps. The
  respin is not signed off, for the base's reason only.
- Hand-off. `make handoff` gathers both revisions' views, their scan chain
  lists, the respin script and its RTL patch, and a summary of each revision's
  timing, static drop and threshold mix from the whole sign-off runs. A summary
  refuses a run that judged another layout. It was built from the two r14
  runs. On it, `make handoff-check` finds the ports of the RTL, netlist, LEF
  and Liberty files alike and each Liberty model within 2.9 ps of flat timing,
  and fails on the outline of both revisions: the GDS reaches 23 nm past the
  LEF box on the north and south edges (M5 strap ends and the edge rows'
  cells), which the integration notes give as a clearance.

The RTL stands at commit 0ce4d21: 145,221 cells after synthesis with
`NUM_ENGINES` = 2. Later RTL changes need a reason from a report, a review or a
failing test.

## Building and testing

You need the sign-off command `signoff` (version 1.6d or later), the synthesis,
layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD for pictures, Verilator 5, Yosys with `read_slang`, GNU make and
Python 3 with NumPy. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command, which continuous integration runs from a clean checkout:

```sh
make ci
```

It runs the sign-off command's lock, design and bench checks, the throughput
script at 2, 6 and 8 engines and the built count, the flow at full size
through detailed routing and the final extraction, the flow check (overflow,
unrouted nets, router DRC, slack at both corners, pins over their slew,
capacitance or fanout limit, unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supply pins and
the bump feed points, each failing unless `signoff/pending` lists it), the
equivalence proof of the final netlist against the RTL, `signoff run --early`
on the placed block, and the project's own checks (layout and scan rules, the
four-state reset check, the scan shift through every chain of the final netlist, the SLVT share and
the spare cells), and the bench of the respin's sticky bit on the patched RTL.

Other targets:

| target | what it builds |
|---|---|
| `make synth` | the synthesized netlist and its cell counts |
| `make floorplan` | the L outline, macros, pins, taps, power grid and scan flops |
| `make place` | global and detailed placement with scan stitching and spare groups |
| `make cts` | the clock trunk, the clock trees and the repairs after them |
| `make groute` | global routing, repair on global routes and antenna repair |
| `make route` | detailed routing, repair on the routed block and fillers |
| `make final` | the final DEF, netlists, parasitics, reports and picture |
| `make gds` | the GDS merge |
| `make views` | the hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode |
| `make flow-check` | the flow check that CI runs on the routed block |
| `make equivalence` | the equivalence proof of the final netlist against the RTL |
| `make bench` | the sign-off command's function checks on the RTL |
| `make early` | the sign-off command's early checks on the placed block |
| `make own-checks` | the project's own checks listed above |
| `make signoff` | the block and its respin to GDS, then every sign-off check of both and the own checks (hours) |
| `make handoff` | both revisions' views and scan chain lists, the respin script and RTL patch, and a timing, IR and threshold-mix summary of each, from the runs of `make signoff` |
| `make handoff-check` | reads both revisions' views back: ports of the RTL, netlist, LEF and Liberty alike, the LEF outline against the GDS, and each Liberty model timed in a top against the flat netlist and SPEF |
| `make eco` | the metal-only respin on the base's final database and its own scan chain list (also `eco-gds`, `eco-views`, `eco-check`, `eco-scan-shift`, `eco-sticky`, `eco-equivalence`, `eco-frozen`, `eco-signoff`) |
| `make eco-scan-shift` | the scan shift through every chain of the respin's final netlist, with the respin's chain list; `eco-signoff` runs it first |
| `make eco-sticky` | the bench of the respin's sticky bit against a clearing write in every nearby cycle; `eco-signoff` runs it first |
| `make eco-check` | the flow check's items that the respin can change (wires, slack, slew, capacitance and fanout), on the respin's own reports; `eco-signoff` runs it first |
| `make throughput` | the workload at 2, 6 and 8 engines |

A stage reruns only when the content of its inputs changes. `build/` holds
everything that is built; link it to a cache folder if you want it to survive a
fresh checkout.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, macros, clock gates, ties and synchronizers behind wrappers |
| `tb/` | the self-checking testbench, the own checks' benches and the macro models |
| `model/` | the bit-exact reference model and the stimulus generator |
| `tests/cases/` | vectors written by the generator (regenerate with `python3 model/scenario.py --all`) |
| `constraints/` | one SDC for each mode (`func`, `shift`) |
| `flow/` | the Tcl flow library: setup, floorplan, grid, placement, spares, clock tree, routing, final layout and views |
| `tools/` | everything that names a tool: the make include, the synthesis script, tool notes |
| `scripts/` | the project's own checks, the flow check, the GDS merge, the bump feed points and the throughput script |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, review table and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
