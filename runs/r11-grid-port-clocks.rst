Upper mesh, candidate lists and port register clocks
=====================================================

r11 takes the current RTL (the smoothed channel estimate in the detector's
identity search) with a denser power grid, the candidate lists moved off the
east edge and a step after detailed routing that sizes up the clock buffers
above late port registers, from synthesis to GDS at commit 75f5fc7. It
then went through the sign-off checks of the layout and of timing.

Static drop
-----------

On r10 the ir check read 6.35% on VDD (44.5 mV against 21 mV at the typical
corner's 0.7 V). An exploratory drop analysis outside the flow, with the r10
workload's instance powers and the sign-off command's layer resistances,
reproduced it (7.1% on VDD, 7.8% on VSS) and showed where it came from.
Cells far from the memories still read up to 32 mV, most of it in the 1.6 um
M8 and M9 lines at 20 um between bumps 40 um apart. The two-port memories read
up to 50 mV. A register file draws about 8 mW in the workload (its own
Liberty power plus the 1.2 mW that the limits add) on 6 to 8 um of width, and
the two candidate lists stood stacked against the east edge, where the grid
reached them from one side only.

.. list-table::
   :header-rows: 1

   * - Grid, on the r10 placement
     - VDD
     - VSS
   * - r10 grid
     - 7.1%
     - 7.8%
   * - M8 at 2.0 um, M8 and M9 at 10 um
     - 5.0%
     -
   * - and own M5 straps over the register files (0.54 um)
     - 3.6%
     -
   * - and M6 and M7 at half their pitch
     - 3.0%
     - 4.4%
   * - and the candidate lists 10.8 um off the edge and apart (r11 layout)
     - 1.8%
     - 2.3%

These are estimates of the exploratory analysis, not sign-off figures. Denser
M5 straps alone hardly moved the candidate lists (25.1 mV at 0.54 um, 24.1 mV
with 0.216 um straps), so their drop lay above M5, in the straps around a
memory fed from one side. The M6 straps now take about a quarter of the M6
tracks and the M7 straps a fifth of the M7 tracks. Routing stayed clean, and
the grid check passes.

Port register clocks
--------------------

On r10, 57 of 392 port registers of ``clk`` arrived up to 51.5 ps after the
mean (limit 40.7 ps), all in the capture. The flow's own measure on extracted
wires, the mean of all 36,216 ``clk`` registers against every port register,
reproduced the count (57) and put the worst at +48.0 ps. The walk up the tree
from ``u_cap.gen_antenna[0].beat_sample[6]`` shows the cause:

.. code-block:: text

   net clknet_leaf_443   fanout 17  24 x 24 um   driver BUFx12  in 501.6  out 538.3
   net clknet_7_4__f     fanout  4  24 x 37 um   driver BUFx12  in 443.1  out 499.2
   net clknet_6_0_0      fanout 24  118 x 87 um  driver BUFx8   in 343.6  out 415.4
   net clknet_4_0_0      fanout  7  74 x 137 um  driver BUFx12  in 297.5  out 332.2

The BUFx8 that drives a 118 x 87 um net gives a slow edge to the level below
(56 ps in a BUFx12 with fanout 4). Every leaf near the capture hangs below it
and is as late, and one level up is about 50 ps early, so neither of the two
moves that were tried first helped: a leaf near the mean within 60 um (1 of 102
late registers found one) and hanging a register one to three levels higher
(up to 130 ps early). The step after detailed routing now sizes up, one size a
round, the buffers of the three levels above late port registers that drive
nets longer than 40 um:

.. code-block:: text

   port clocks: round 1, mean 463.1 ps, 102 of 488 port registers over 20 ps, worst 50.8 ps
   port clocks: round 2, mean 462.8 ps, 66 of 488 port registers over 20 ps, worst 30.0 ps
   port clocks: round 3, mean 462.7 ps, 48 of 488 port registers over 20 ps, worst 26.6 ps
   port clocks: round 4, mean 462.6 ps, 47 of 488 port registers over 20 ps, worst 30.5 ps
   port clocks: 7 buffers sized up, 16 nets routed again

After routing, the same measure gives +30.5 ps as the worst port register and
none over 40.7 ps. The fourth round made the worst 3.9 ps later again, which
the step does not undo.

Router markers
--------------

After the sizing and the routed-wire repair, one net of the report path kept
two of its own V6 cuts 64 nm apart on the lowest M6 tracks at the south edge,
and five more router passes made the same wire. A step now routes the nets of
any marker left after the repair once more, with the metal on both sides of the
marker's layer blocked over its box for that route alone. The router's report
is then empty.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (SS)
     - Setup TNS
     - Hold WNS
   * - placed, ideal clock
     - -1.1 ps
     - -0.001 ns
     -
   * - after the tree
     - -12.9 ps
     - -0.47 ns
     - +9.8 ps
   * - global route
     - -2.2 ps
     - -0.002 ns
     - +10.1 ps
   * - routed, extracted
     - +0.6 ps
     - 0
     - +13.1 ps (FF)

Other figures: 144,691 synthesized cells, design area 56,897 um2 routed, 0
router DRC markers, 0 unrouted nets, 0 global route overflow, and the flow
check passes all 13 items.

Sign-off checks
---------------

The layout and timing checks were run on this layout in three runs of their
own (``--only``, ``-j 4``, ``-j 3`` and ``-j 4``), side by side. A fourth run
of the logic checks passed lock (2 items), design (14), size (2), structure (7)
and equiv (6 items, the final netlist against the RTL), and was stopped while
rtl ran, ahead of faults, levels and goals, to end the session. bench,
crossings, gatesim, mutants, coverage and record were not run on r11. Continuous integration ran the bench, the flow check, the
equivalence proof of the final netlist, the early run and the own checks on
the same sources.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Lines from the report
   * - ir
     - pass (the pending row was removed)
     - VDD 2.00% (14.0 mV), VSS 2.03% (14.2 mV) at the full_track activity,
       306 mW; r10: VDD 6.35%, VSS not measured. The worst points are cells
       of the south arm near x = 224 to 237 um and the track tables
   * - clocks
     - pass (the pending row was removed)
     - port skew 28.7 ps against 40.7 ps (r10: 51.5 ps on 57 registers);
       clock skew 41.8 ps
   * - slack
     - fail, 1 endpoint
     - setup/func/SS -4.7 ps, ``u_cncl.wr_write`` to
       ``u_rbuf.gen_antenna[2].gen_bank[4].u_ram.u_macro/wd_in[58]``, 1 of
       76,466 endpoints; hold +12.7 ps; every other item passes
   * - electrical, parasitics, corners, exceptions, constrained, sdc
     - pass
     - 13, 3, 11, 3, 19 and 21 items
   * - placement, grid, macros, routing, lvs
     - pass
     - 4, 7, 15, 6 and 7 items
   * - drc
     - pass
     - 3 of 3 items on the 255 of 1,271 windows that the deck ran;
       357,644 markers in 14 rules that stock blocks break too are not judged
   * - power
     - pass
     - 306 mW, of which the memories 247 mW (an estimate: their power is what
       Liberty and the limits state)

The failing path carries eight hold buffers (about 250 ps) that the repair put
in for the memory's input hold at the fast corner, and its capture clock
passes a BUFx3 that the routed repair added below the sized-up
``clkbuf_6_0_0``. The flow read +0.6 ps on it. The next step is a scripted
change on the routed database that trades hold buffers on this path against
its hold margin, checked by a new slack run.

Respin on this base
-------------------

The respin script stopped at first on this base: the walk from the kept
saturation register to the core reset followed buffers only, and the routed
repair had split that branch with inverter pairs. With inverters allowed, it
used 13 spare cells (the sticky bit in ``spare_g081``), touched 21 nets,
routed with no violation, and kept ``clk`` setup at +0.52 ps and hold at
+13.09 ps in the flow (base +0.57 and +13.09). The sign-off frozen check of
the respin passes 10 of 10 items. Its equivalence, bench, DRC, LVS and slack
checks were not run.
