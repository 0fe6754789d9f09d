Second whole sign-off run of r12 and the hand-off read-back
===========================================================

The first whole run on the r12 layout ended with SIGNOFF FAIL, because the
pending list still held a slack row that nothing failed under and did not yet
list the goals check. Both rows were corrected, and the two checks passed or
were open when run again alone, but no whole run had shown the verdict. This
run repeats the whole sign-off of the base on the same layout (the same 52
inputs by SHA-256, among them ``final.def`` and ``final.gds``), with the
pending list of commit fe1333f, ``-j 10`` and ``--record``. It took 3 h 35 min.

Verdict
-------

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 547 s
   OPEN  bench        14 of 16 items passed, 831 s
   PASS  rtl          7 of 7 items passed, 4804 s
   PASS  slack        36 of 36 items passed, 7709 s
   PASS  ir           2 of 2 items passed, 10106 s
   PASS  routing      6 of 6 items passed, 12773 s
   OPEN  goals        0 of 2 items passed, 0 s
   PASS  faults       1 of 1 items passed, 1242 s
   figures: synth_cells=1.4465e+05 ... power_mw=306 period_ns=0.8138 setup_slack_ns=0.0056
   hold_slack_ns=0.012663 timed_endpoints=1.5318e+05 exceptions=16 excepted_endpoints=4230
   SIGNOFF OPEN slsd (not signed off): 24 passed; open: bench, coverage, mutants, gatesim,
   goals; not applicable: frozen, antenna, rebuilt, levels, record

Every check that can fail on the layout passes: lock, size, design, structure,
equiv, rtl, placement, crossings, lvs, grid, drc, power, macros, electrical,
parasitics, slack, corners, ir, exceptions, clocks, constrained, sdc, routing
and faults. The five open checks are the listed detection miss and the checks
that wait for it: bench (workload and backpressure,seed=3 confirm 16 of 24
sources), gatesim (the same two runs on both netlists, 20 of 24 items),
mutants and coverage (both refuse to judge while the workload run fails), and
goals (the bench figures are read only from a passing bench).

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - This run
   * - verdict
     - SIGNOFF FAIL (slack on a stale row, goals unlisted)
     - SIGNOFF OPEN
   * - worst setup, func, SS
     - +5.6 ps
     - +5.6 ps
   * - worst hold, FF, both modes
     - +12.7 ps
     - +12.7 ps
   * - static drop VDD, VSS
     - 2.00%, 2.03%
     - 2.004%, 2.030%
   * - power at the full_track activity
     - 306 mW
     - 306 mW (247 mW of it the memories' stated power)
   * - bench runs, simulated time
     - 797 s
     - 694 s
   * - duration
     - about 4 h 40 min
     - 3 h 35 min

The 13 recorded figures equal those of the first run, so ``runs/signoff.csv``
is unchanged. The rtl check notes, as in the first run, that 1,865 of its
114,134 compare points rest on 20,000 random cycles rather than a proof.

Hand-off rebuilt
----------------

``make handoff`` was built again from this run and the respin's r13 run, so the
base's summary now carries the OPEN verdict:

.. code-block:: text

   base: sign-off verdict OPEN (slsd, signoff 1.6d)
   timing, worst slack of each mode and corner (slack check: pass)

Hand-off read-back
------------------

``make handoff-check`` is new. It reads each revision's views as the chip will
and fails on any difference. Its first version timed each Liberty model in a
generated top with ideal clocks and the block's budgets at the pins, and found
the models up to 177 ps away from flat timing of the same netlist and SPEF
(slow hold of stream_in: 252.56 ps at the top against 75.54 ps flat). The cause
was the reference, not the models. The block's SDC counts every budget from the
clock at one register of its tree, the one nearest the tree's mean arrival,
taking its late arrival for maximum delays and its early one for minimum
delays. The check now reads those two arrivals from the flat run and gives the
top's external delays virtual clocks at those latencies:

.. code-block:: text

   slow budgets of clk from u_det.u_fft...delay_im[10][14]$_DFF_P_/CLK, early 398.392 ps, late 464.006 ps
   slow setup stream_in  abstract     6.69  flat     6.44  difference    +0.25 ps
   slow setup stream_out abstract   198.35  flat   196.72  difference    +1.63 ps
   slow hold  axil_out   abstract   126.33  flat   127.50  difference    -1.17 ps
   fast hold  axil_in    abstract    14.25  flat    14.43  difference    -0.18 ps

Every interface of both revisions agrees within 1.7 ps (tolerance 5 ps). The
integration notes said that the budgets count from the clock at the block's
pins, which was wrong, and now give the reference arrivals at both corners.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Respin
   * - ports (349, RTL, netlist, LEF, both Liberty files)
     - pass
     - pass
   * - arcs and constrained paths at the top
     - pass
     - pass
   * - abstract against flat, 18 figures
     - pass, within 1.7 ps
     - pass, within 1.7 ps
   * - outline, LEF box against the GDS
     - fail
     - fail

The outline fails on both revisions, and stays open. The GDS reaches 23 nm past
the LEF box on the north and south edges, where the grid's M5 straps end, and 5
to 22 nm there on the device layers, M1 to M4 and their vias, and M9. The west
and east edges and the notch are clean. The integration notes give the
clearance. Trimming the straps and bloating the abstract were not tried, since
either changes the delivered views.

The check was seen to fail on four bad copies of the base's views: a LEF
without ``s_axis_tuser`` (``lef: 1 missing against the RTL: s_axis_tuser``), a
slow Liberty with ``rpt_ready`` renamed (``liberty_slow: 1 missing against the
RTL: rpt_ready``), a slow Liberty with the setup arc of ``s_axil_wvalid``
raised by 50 ps (``slow setup axil_in abstract 311.95 flat 362.04 difference
-50.09 ps over``), and a LEF with a wider ``SIZE``. Both revisions took about
18 minutes, with a flat run of 2.7 GB at most.
