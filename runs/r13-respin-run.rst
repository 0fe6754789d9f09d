Whole sign-off run of the repeated respin, its equivalence proof and hand-off
============================================================================

This run took the respin with the repeated sticky-bit wire (the r12 base, the
respin script of commit 5ec088d) through every check of
``signoff/slsd_respin.toml`` in one whole run (``-j 10``, ``--record``). It
ended with SIGNOFF OPEN: every check passes except the five that the base's
detection miss keeps open, all listed in ``signoff/pending``. The respin is
therefore not signed off, for the base's reason only.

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
   * - equiv, rtl
     - pass
     - 6 and 7 items; rtl proves 35,194 of 37,058 registers' next states and
       finds 0 differences in 64 random runs of 20,000 cycles
   * - frozen
     - pass
     - 10 items: no cell added, moved or resized, base layers unchanged
   * - electrical
     - pass
     - 13 items; worst slew 0.264 ns at SS (hold29325/Y, the base's own),
       against 0.527 ns on the sticky bit's wire in the r12 respin run
   * - slack, parasitics, corners
     - pass
     - 36, 3 and 11 items; worst setup +2.4 ps (func, SS), worst hold +12.7 ps
       (FF)
   * - clocks, sdc, constrained, exceptions, crossings
     - pass
     - 16, 21, 19, 3 and 4 items; port register skew 28.7 ps on ``clk``
       (limit 40.7 ps)
   * - grid, macros, routing, lvs, drc
     - pass
     - 7, 15, 6, 7 and 3 items
   * - power, ir
     - pass
     - 306 mW at the full_track activity; VDD 2.00% (14.0 mV), VSS 2.03%
       (14.2 mV)
   * - bench
     - open, listed
     - 14 of 16 items; workload and backpressure,seed=3 miss the base's 8
       sources
   * - gatesim
     - open, listed
     - 20 of 24 items; the same two runs on both netlists, from every start
   * - mutants, coverage, goals
     - open, listed
     - each refuses to judge while the workload run fails on the RTL
   * - antenna, rebuilt, levels, faults, record
     - N/A
     - no antenna rules in the kit, no rebuilt view, no hardened block, no
       planted fault for the respin; 13 figures written

The run took 4 h 2 min. It ended:

.. code-block:: text

   figures: synth_cells=1.4504e+05 die_area_um2=1.2389e+05 core_area_um2=1.2389e+05
   cell_area_um2=28960 wire_length_um=1.3071e+06 power_mw=306.03 period_ns=0.8138
   setup_slack_ns=0.00237 hold_slack_ns=0.012663 timed_endpoints=1.5318e+05
   exceptions=16 excepted_endpoints=4232 max_delays_ns=12.441
   SIGNOFF OPEN slsd_respin (not signed off): 24 passed; open: bench, coverage, mutants,
   gatesim, goals; not applicable: antenna, rebuilt, levels, faults, record

Its figures replaced the r12 respin's under ``slsd_respin`` in
``runs/signoff.csv``. Only the setup slack changed (0.002362 to 0.00237 ns).

On the same day the base's slack and goals checks were run again alone on the
r12 layout (recorded in "Routed setup margin, first whole sign-off run and the
respin's rounding loads"): slack passes and goals is open under its row, so
both revisions now stand at the same listed items.

Equivalence proof of the respin
-------------------------------

The project's own proof (``make eco-equivalence``) had ended with no answer on
every earlier respin. Guided by the patched copy's own synthesis stages, it
had left one compare point open, bit 8 of the register file's read data, which
rests on the sticky bit. The sticky bit is held by the spare flop
``spare_g081_flop0``, and the proof had found no partner for it. The proof now
reads a copy of the netlist in which that flop carries the name that synthesis
gives the RTL register (``u_csr.cancel_saturation_sticky$_SDFF_PP0_``), written
by ``scripts/name_spare_flop.py``. A name only guides the search. The registers
stay free and the certificate is checked as before.

.. list-table::
   :header-rows: 1

   * - Netlist that the proof read
     - Result
   * - respin, spare name (r12 respin record)
     - exit 2, budget used at 3,207 s, bit 8 of the read data open
   * - respin, register name
     - exit 0 in about 2 minutes: EQUIVALENT, certificate accepted
   * - respin, register name, sticky flop fed its hold term instead of its
       next state
     - exit 2 after the one-hour budget, which counts as a failure

Hand-off
--------

``make handoff`` was built from the r12 base run and this run
(``BASE_REPORT`` and ``RESPIN_REPORT`` set to them). Each summary checked that
its run judged the DEF it describes. Lines from the respin's summary:

.. code-block:: text

   respin: sign-off verdict OPEN (slsd_respin, signoff 1.6d)
   timing, worst slack of each mode and corner (slack check: pass)
     setup/func/SS          0.00237 ns (at least 0), s_axis_tdata[30] to u_cap.gen_antenna[0].beat_sample[30]$_DFF_P_/D
     hold/func/FF           0.012663 ns (at least 0), u_cncl.u_nco.cosine_high_inverted[31]$_DFF_P_/QN to ...
   static IR drop (ir check: pass)
     drop/VDD               2.004 % (at most 3), 14 mV at clkbuf_leaf_301_clk_trunk19048 (224.532, 8.91)
     drop/VSS               2.0303 % (at most 3), 14.2 mV at memory_clock_45 (237.276, 25.92)
   threshold mix of 177690 logic cells (taps, fill and decaps not counted)
     SLVT      18114  10.19%

The base's summary reads the r12 whole run, whose verdict was SIGNOFF FAIL
on the stale slack row described in its record, so it says "slack check:
fail" beside the same passing figures. A whole base run to replace it has not
been made.

Not run or still open
---------------------

- The bench, gatesim, mutants, coverage and goals stay open for the workload's
  detection miss, as in the base.
- The sticky bit's own bench (``make eco-sticky``) runs on the patched RTL, not
  on the respin's netlist.
- The hand-off views were not read back by a top level.
