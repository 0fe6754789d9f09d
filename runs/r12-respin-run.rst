Whole sign-off run of the respin, and the sticky bit's slew
===========================================================

This run took the respin built on the r12 base (the script of commit
f34e801, with the rounding loads moved back) through every check of
``signoff/slsd_respin.toml`` in one whole run (``-j 10``, ``--record``). The
configuration first got the base's power table, so that the static drop is
judged on the same bump feed points and the same full_track activity as the
base. The run found one new miss, slew on the sticky bit's input wire, which
the respin script now repairs with spare inverters.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Lines from the report
   * - lock, design, size, structure, placement
     - pass
     - 1, 14, 2, 7 and 4 items
   * - equiv
     - pass
     - 6 items, the respin's final netlist against the synthesized netlist
       of the patched RTL
   * - rtl
     - pass
     - 7 items, the final netlist against the patched RTL; 1,797 of 113,818
       compare points rest on 20,000 random cycles, the rest are proved
   * - frozen
     - pass
     - 10 items: no cell added, moved or resized, base layers unchanged
   * - bench
     - open, listed
     - 14 of 16 items; workload and backpressure,seed=3 miss the base's 8
       sources
   * - gatesim
     - open, listed
     - 20 of 24 items; on both netlists the same two runs end with exactly
       the 8 sources not reported and no report that differs from the model
       with rounding (before the rounding loads were moved back, the final
       netlist's workload run had 34 errors)
   * - mutants, coverage
     - open, listed
     - both refuse to judge while the workload run fails on the RTL
   * - crossings, grid, power, lvs
     - pass
     - 4, 7, 4 and 7 items
   * - electrical
     - fail, now listed
     - 9 of 13 items; slew over the limit on the sticky bit's input wire
       (below)
   * - slack, parasitics, corners
     - pass
     - 36, 3 and 11 items; worst setup +2.4 ps (func, SS, the same stream
       port path as the base's +5.6 ps), worst hold +12.7 ps (FF)
   * - clocks, sdc, constrained, exceptions
     - pass
     - 16, 21, 19 and 3 items
   * - drc
     - pass
     - 3 items; 0 markers judged on the 255 of 1,271 windows that the deck
       ran, the GDS equal to the database
   * - ir, macros
     - pass
     - VDD 2.00% (14.0 mV), VSS 2.03% (14.2 mV) at 306 mW of the full_track
       activity, as in the base; 15 items
   * - routing
     - pass
     - 6 items; 0 opens, shorts or rule violations, no signal above M7
   * - goals
     - open, listed
     - the check takes the bench figures only from a passing bench
   * - antenna, rebuilt, levels, faults, record
     - N/A
     - no antenna rules in the kit, no rebuilt view, no hardened block, no
       planted fault for the respin, and no earlier respin figures

The run took about 4 h 40 min, beside the continuous integration run of this
session's first commits and the equivalence proofs below. It ended:

.. code-block:: text

   figures: synth_cells=1.4504e+05 die_area_um2=1.2389e+05 core_area_um2=1.2389e+05
   cell_area_um2=28960 wire_length_um=1.3071e+06 power_mw=306.03 period_ns=0.8138
   setup_slack_ns=0.002362 hold_slack_ns=0.012663 timed_endpoints=1.5318e+05
   exceptions=16 excepted_endpoints=4232 max_delays_ns=12.441
   SIGNOFF FAIL slsd_respin (not signed off): 23 passed; failed: electrical; open: bench,
   coverage, mutants, gatesim, goals; not applicable: antenna, rebuilt, levels, faults, record

Its 13 figures were recorded in ``runs/signoff.csv`` under ``slsd_respin``.
The setup slack of the respin (+2.4 ps) is 3.2 ps below the base's on the same
stream port path. The path's cells and delays are the same to the tenth of a
picosecond. Sign-off counts the port's input delay from a clock arrival that it
takes from the built tree, and that arrival moved from 0.4644 ns (a detector
register) to 0.4677 ns (a transform register). The only change to the tree is
the spare flop that the respin joins to a ``clk`` leaf, and the mean arrival
moved by 0.01 ps.

The sticky bit's slew
---------------------

The electrical check failed four items, the slew at SS and TT in both modes:

.. code-block:: text

   fail slew/func/SS: 3 pins over; worst spare_g081_mux_inv/A 0.5269 ns (at most 0.32),
   hold34606/A 0.5102 ns (at most 0.32)
   fail slew/func/TT: 3 pins over; worst spare_g081_mux_inv/A 0.3476 ns (at most 0.32),
   hold34606/A 0.3207 ns (at most 0.32)

The kept register that holds the OR of the lane flags lies 161 um from the
spare group that takes the sticky bit, which is the group nearest to the read
mux of ``STATUS`` bit 8. Its QN, an x1 scan flop output that also drives one
hold buffer, drove that whole wire. The flow's own limit report of the respin
had shown the same three pins (0.516 ns at the inverter), but only the base's
layout is read by the flow check, so the miss was first seen here.

The respin script now cuts the kept register's wire into segments of at most
60 um with pairs of the free spare inverters nearest to the line between the
two ends, which keeps the polarity. On r12 it takes two, spare_g181_mux_inv
and spare_g128_inv (5.7 and 9.8 um off the line), so the respin uses 15 spare
cells instead of 13.

.. list-table::
   :header-rows: 1

   * - Figure (flow, extracted)
     - Respin of this run
     - Respin with repeaters
   * - slew, capacitance and fanout violations
     - 3 pins (0.516 ns at spare_g081_mux_inv/A)
     - none
   * - ``clk`` setup at SS
     - +10.38 ps
     - +10.44 ps
   * - ``clk`` hold at FF
     - +13.09 ps
     - +13.09 ps
   * - sticky bit setup (from the kept register)
     - +271.0 ps
     - +175.3 ps
   * - sticky bit hold
     - +49.0 ps
     - +48.4 ps
   * - spare cells used
     - 13
     - 15

The rebuilt respin routed with no violation and no unrouted net. Sign-off's
equiv (6 items), frozen (10), lvs (7) and electrical checks were then run on
it alone (``--only``). Every electrical item passes, the worst slew at SS being
the base's own (hold29325/Y, 0.264 ns), and the check failed only on the
pending row, which has since been removed:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 4555 s
           fail pending/*: nothing fails under the pending row slsd_respin:electrical: remove the row

A whole sign-off run of the repeated respin has not been made, so its other
checks rest on the run above, whose respin touched four nets fewer and used
two spare inverters fewer.

Equivalence proof of the respin
-------------------------------

The project's own proof (``make eco-equivalence``) is now guided by the inner
stages of the patched copy's own synthesis rather than the base's stages with
the respin's edits written in. Its guided steps then leave a single compare
point undecided, bit 8 of the register file's read data, which is the sticky
bit, and the proof still ends with no answer (exit 2) at 3,207 s of a one-hour
budget. With a two-hour budget it ended the same way at 4,809 s, and a guide
stage that gave the spare flop the RTL register's name did not change it.
Sign-off's equiv and rtl checks above prove that point, so the gap lies in the
proof's search, not in the respin. It stays open.
