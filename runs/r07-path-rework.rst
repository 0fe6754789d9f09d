Rework of the longest paths
===========================

r06 showed that the failing paths were logic depth inside units: synthesis had
built every plain adder as a ripple chain, and the detector's multipliers,
CORDIC and butterflies took 23 to 34 gate levels. The RTL was changed at the
cause, with no change of results (every unit still matches its model bit for
bit, and the bench gives the same pass and fail pattern):

- detector: complex multipliers and the S-PSS check's squarer as carry-save
  trees into prefix adders, the rounding one as a carry input in the
  butterflies, the S-PSS check's correlation terms registered, the
  reconstruction's centre sign found a cycle early;
- cancel: a local copy of the frequency at the phase accumulator, per-antenna
  copies of the rotation factors, products in three stages, the lane add split
  over two stages (the cancel now takes 1,110 cycles, the write-back still 5
  cycles after its read);
- search: the loader's token decision compares against registered limits, the
  buffer decodes each lane's bank into a registered one-hot select, and the
  candidate bank compares against both roots at once;
- track table and capture: long differences split at a carry, the capture step
  held less one.

r07 is the run that continuous integration makes, from a clean clone of
ff62f84, in 24 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r07
   * - Cells
     - 172,433
     - 202,574
   * - Placed WNS / TNS
     - -226.9 ps / -87.2 ns
     - -185.1 ps / -42.6 ns
   * - WNS / TNS after the tree (register paths)
     - -70.5 ps / -3.6 ns
     - -44.1 ps / -3.2 ns
   * - Hold WNS after the tree
     - +3.4 ps
     - +1.6 ps
   * - Hold buffers
     - about 14,700
     - about 16,800
   * - clk setup skew
     - 379 ps
     - 378 ps

The detector grew from about 83,000 to 105,000 cells, since each multiplier
about doubled. After the tree the worst paths run between the detector and the
cancel's product stages (-28 to -30 ps) and into a reconstruction buffer's pins
(-37 ps), which points at placement across the south arm and at the skew of a
deep clk tree (insertion 178 to 552 ps) as much as at logic.

Other figures of r07: starting utilization 58.0% of the 327 x 424 um L with
spares, SLVT 7.95% of cells, 498 spare groups (1.80% of instances, 2.02% with
their tie cells, farthest cell 16 um from a group), all 16 scan chains pass the
shift simulation, the four-state reset check passes on the RTL from an unknown
and four random states and on the synthesized netlist, the early sign-off run
passes placement, sdc, constrained and exceptions, and the bench gives 11 of 15
items (the four detection runs listed in the pending list fail). The workload
run printed window_cycles 225,624, search_issue_cycles 32,768, engines 2 and
iteration_cycles 14,853; the throughput script passed at 2, 6 (7,837 cycles an
iteration) and 8 engines.

Not run: routing, the whole sign-off run, hold at the fast corner, IR drop.
