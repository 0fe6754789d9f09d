Whole sign-off run of the respin on r14, and the hand-off of both revisions
===========================================================================

This run took the respin on the r14 base (RTL and flow of commit 0ce4d21, the
respin script and patches of the same commit) through every check of
``signoff/slsd_respin.toml`` in one whole run (``-j 10``, ``--record``). It ran
alone on the machine and took 2 h 46 min. It ended with SIGNOFF OPEN: every
check passes except the five that the base's detection miss keeps open, each
under its row in ``signoff/pending``. The respin is therefore not signed off,
for the base's reason only, and both revisions of r14 now stand at the same
listed items.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Lines from the report
   * - lock, size, design, structure, placement
     - pass
     - 1, 2, 14, 7 and 4 items
   * - equiv, rtl
     - pass
     - 6 and 7 items; rtl leaves 1,871 of 114,146 compare points to 20,000
       random cycles and proves the rest
   * - frozen
     - pass
     - 10 items: 0 cells added, moved or resized, 9 cells removed (the eight
       lane tie cells and the status tie lose their only connection and stay
       in place), 43 nets routed again, base layers, M8, M9 and their vias
       unchanged
   * - electrical
     - pass
     - 13 items; worst slew 0.3154 ns at SS on ``hold26915/Y`` (at most
       0.32 ns), the base's own pin and figure
   * - slack, parasitics, corners
     - pass
     - 36, 3 and 11 items; worst setup +13.9 ps (func, SS, the stream input
       ``s_axis_tdata[20]``), worst hold +11.8 ps (FF, a cancel lane into a
       residual macro's ``wd_in``)
   * - clocks, sdc, constrained, exceptions, crossings
     - pass
     - 16, 21, 19, 3 and 4 items; port register skew 26.8 ps on ``clk`` at SS
       (at most 40.7 ps)
   * - grid, macros, routing, lvs, drc
     - pass
     - 7, 15, 6, 7 and 3 items; no judged DRC marker in the 255 windows that
       the deck ran
   * - power, ir
     - pass
     - 306.5 mW at the full_track activity (an estimate, the memories' power
       being the limits' figures); VDD 2.06% (14.4 mV), VSS 2.15% (15.1 mV)
   * - bench
     - open, listed
     - 14 of 16 items; workload and backpressure,seed=3 miss the base's 8
       sources
   * - gatesim
     - open, listed
     - 20 of 24 items; exactly the four keyed rows (both runs on the
       synthesized and the final netlist)
   * - mutants, coverage, goals
     - open, listed
     - each refuses to judge while the workload run fails on the RTL
   * - antenna, rebuilt, levels, faults, record
     - N/A
     - no antenna rules in the kit, no rebuilt view, no hardened block, no
       planted fault for the respin; 13 figures written

The run ended:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 907 s
   OPEN  gatesim      20 of 24 items passed, 1950 s
   PASS  drc          3 of 3 items passed, 3037 s
   PASS  rtl          7 of 7 items passed, 3136 s
   PASS  ir           2 of 2 items passed, 5240 s
   PASS  electrical   13 of 13 items passed, 5970 s
   PASS  slack        36 of 36 items passed, 5995 s
   PASS  clocks       16 of 16 items passed, 9203 s
   PASS  routing      6 of 6 items passed, 9900 s
   figures: synth_cells=1.4437e+05 die_area_um2=1.241e+05 core_area_um2=1.241e+05
   cell_area_um2=28871 wire_length_um=1.3184e+06 power_mw=306.5 period_ns=0.8138
   setup_slack_ns=0.013936 hold_slack_ns=0.011815
   SIGNOFF OPEN slsd_respin (not signed off): 24 passed; open: bench, coverage, mutants,
   gatesim, goals; not applicable: antenna, rebuilt, levels, faults, record

Its figures replaced the r13 respin's under ``slsd_respin`` in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - r13 respin
     - r14 respin
   * - setup slack (ns)
     - 0.00237
     - 0.013936
   * - hold slack (ns)
     - 0.012663
     - 0.011815
   * - power (mW)
     - 306.026
     - 306.502
   * - cells of the patched RTL's synthesis
     - 145,040
     - 144,366
   * - cell area (um2)
     - 28,960
     - 28,871.2
   * - wire length (um)
     - 1,307,140
     - 1,318,440

The setup slack is 0.9 ps below the base's (+14.8 ps) on the same stream
input path, as on earlier respins, because the clock reference of the port
budgets moves with the sticky flop's added clock pin.

Hand-off
--------

``make handoff`` was built from the r14 base run (runs/r14-reset-derate.rst)
and this run, with ``BASE_REPORT`` and ``RESPIN_REPORT`` set to them. Each
summary checked that its run judged the DEF it describes. Lines from the
respin's summary:

.. code-block:: text

   respin: sign-off verdict OPEN (slsd_respin, signoff 1.6d)
   timing, worst slack of each mode and corner (slack check: pass)
     setup/func/SS          0.013936 ns (at least 0), s_axis_tdata[20] to u_cap.gen_antenna[0].beat_sample[20]$_DFF_P_/D
     hold/func/FF           0.011815 ns (at least 0), u_cncl.gen_antenna[2].u_lane_i.write_low_inverted[9]$_DFF_P_/QN to ...
   static IR drop (ir check: pass)
     drop/VDD               2.055 % (at most 3), 14.4 mV at clkbuf_leaf_475_clk_trunk17868 (237.438, 8.37)
     drop/VSS               2.1534 % (at most 3), 15.1 mV at u_search.u_cand.u_list_root0.u_macro (295.472, 47.76)
   threshold mix of 176620 logic cells (taps, fill and decaps not counted)
     SLVT      21199  12.00%

The base's summary reads the r14 base run with the verdict OPEN, setup
+14.8 ps, hold +11.8 ps and the same static drop.

``make handoff-check`` read both revisions' views back:

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Respin
   * - ports (349 alike in the RTL, netlist, LEF and both Liberty files)
     - pass
     - pass
   * - abstract (every port with a check or an arc and a constrained path)
     - pass
     - pass
   * - agreement of each Liberty model with flat timing (tolerance 5 ps)
     - pass, within 2.9 ps
     - pass, within 2.9 ps
   * - steps
     - pass
     - pass
   * - outline
     - fail, GDS up to 23 nm past the LEF box north and south
     - fail, the same

The largest difference between model and flat timing is on the stream's
``s_axis_tready`` output at the slow corner (+2.86 ps). The reference
arrivals that the check read are now in the integration notes (SS: ``clk``
395.8 and 460.3 ps, ``axil_clk`` 398.6 and 451.1 ps; FF: 237.9 and 271.7 ps,
212.5 and 240.0 ps). The respin's differ by at most 1.2 ps.

Not run or still open
---------------------

- The bench, gatesim, mutants, coverage and goals stay open for the workload's
  detection miss, as in the base.
- The outline item of the hand-off check fails on both revisions, as on r12
  and r13. The grid's M5 straps end 23 nm past the north and south edges, and
  the cells of the first and last rows reach 5 to 22 nm past them on the
  device layers, M1 to M4 and their vias. The integration notes give the
  clearance. Moving the core inside the die would change the base's layout
  and with it the respin and both sign-off runs, and was not done.
- The sticky bit's own bench (``make eco-sticky``) runs on the patched RTL,
  not on the respin's netlist.
