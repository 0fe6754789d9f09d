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

![Placed block](runs/placed.png)

The block is **not signed off**. It is placed with its clock tree built, and the
figures below come from the runs named in the table and recorded in
[runs/](runs/README.rst).

## Targets and results

Figures are from run r07 (commit ff62f84, a clean clone as continuous
integration runs it) unless the table says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS 0.63 V 100 C, 813.802 ps, 25 ps uncertainty, 5% OCV | slack at least 0 | -185.1 ps placed; -44.1 ps after the clock tree (TNS -3.2 ns) | r07 |
| hold at SS and FF, 8 ps uncertainty | slack at least 0 | +1.6 ps at SS after the clock tree; FF not run | r07 |
| port budgets (stream 366 ps, reports 326 ps, AXI4-Lite 814 ps) | in the SDC, from the mean clock arrival | sdc, constrained and exceptions pass in the early sign-off run | r07 |
| SLVT share | at most 35% of cells | 7.95% | r07 |
| starting utilization, spares included | 58% | 58.0% of the L | r07 |
| signal layers | M1 to M7, M8 and M9 power only | signals set to M2 to M7, grid to M9; not routed yet | r07 |
| static IR drop | 3% per rail | not run | |
| spares | at least 1.5% of instances, every cell within 30 um of a group | 2.02% with tie cells (1.80% without), farthest cell 16 um | r07 |
| size | about 80,000 cells | 202,574 cells at 2 engines | r07 |
| engines | 2 to 8, nearest 80,000 cells | 2 (every value is above 80,000) | r01 to r03 |
| window with 24 iterations | at most 614,400 cycles | 225,624 (workload; only 12 of its 24 sources are confirmed) | r07 bench |
| full search, issue cycles times engines | at most 65,543 | 32,768 x 2 = 65,536 | r07 bench |
| iteration at 6 engines | at most 8,000 cycles | 7,837 | r07 throughput |
| testbench | every run passes | 7 of 11 runs pass; workload, backpressure, full_track and weak_unmask fail | r07 bench |
| scan | 16 chains, shift through every chain | 16 chains pass the shift simulation | r07 |
| sign-off | SIGNOFF PASS | no whole run yet | |

## Status

The RTL, the reference model, the testbench, the constraints and the flow
through the clock tree are in place at full size. What is open, each with its
reason in `signoff/pending` or in the run records:

- Detection quality. The workload window confirms 12 of its 24 sources, and the
  reference model agrees with the RTL bit for bit, so the fault lies in the
  detection and reconstruction algorithm: the channel estimate from one S-PSS
  under overlapping sources leaves residues that are confirmed again.
- Size. The block is 202,574 cells at the lowest accepted engine count against
  about 80,000 planned; the detector alone is about 105,000.
- Timing. Setup misses by 44 ps after the clock tree, and the clk tree has
  378 ps of skew.
- Not reached: routing, GDS, the hand-off views, the whole sign-off run, IR
  drop, equivalence, coverage and mutants (these wait for a passing bench), and
  the metal-only respin.
- The bench runs take about 90 s together against the sign-off command's
  40 s guide.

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
script at 2, 6 and 8 engines and the built count, the flow at full size as far
as it goes (placement and clock tree now), `signoff run --early` on the placed
block, and the project's own checks (layout and scan rules, the four-state
reset check, the scan shift through every chain, the SLVT share and the spare
cells).

Other targets:

| target | what it builds |
|---|---|
| `make synth` | the synthesized netlist and its cell counts |
| `make floorplan` | the L outline, macros, pins, taps, power grid and scan flops |
| `make place` | global and detailed placement with scan stitching and spare groups |
| `make cts` | the clock trees and the repairs after them |
| `make bench` | the sign-off command's function checks on the RTL |
| `make early` | the sign-off command's early checks on the placed block |
| `make own-checks` | the project's own checks listed above |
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
| `flow/` | the Tcl flow library: setup, floorplan, grid, placement, spares, clock tree |
| `tools/` | everything that names a tool: the make include, the synthesis script, tool notes |
| `scripts/` | the project's own checks and the throughput script |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, review table and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
