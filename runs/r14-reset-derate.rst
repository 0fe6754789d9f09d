r14: capture arming, readies ahead of a reset, and the memories' check derate
=============================================================================

Two design faults and three weak checks changed the RTL, the constraints and
the flow of the laid-out block, so the base was built again from synthesis
(r14) and the respin script was run again on it. The trial layout r14t
(commit a8ea7fb) carried only the new constraints, on the earlier RTL, and
served to try the respin script and the scan shift on a routed netlist while
the RTL changes were being tested.

Causes and fixes
----------------

Capture arming. The armed capture started its first window, or counted an
overrun, only at a beat that carried ``s_axis_tuser``, while the slot counter
also takes the slot start made after 3,840 beats without one. A capture
enabled in a stream that carries no more tuser never started: after a tuser
at beat 0 and ENABLE written at sample 1,160 of slot 1, no window started at
beat 7,680 and ``WINDOW_COUNT`` stayed 0. Both kinds of slot start now arm it,
in the RTL and in the reference model. The overruns run of the bench covers it
and fails on the earlier RTL.

AXI4-Lite readies in a reset. The slave raised its readies one bus cycle
ahead, from the core reset as sampled at an ``axil_clk`` edge, so a core reset
that asserted at that edge, or one ``clk`` cycle after it, let a read or a
write complete two ``clk`` cycles into the reset. The core reset now passes
two ``clk`` flops behind its three-flop synchronizer, and the slave takes the
synchronizer's output as an early copy. The bus reset had the same fault for
the slave's own readies and responses and is delayed by one ``axil_clk`` flop.
The Resets section of the interface gives the edge counts. The resets run
sweeps a read and a write from 8 cycles before to 16 after each pin falls, at
both ``clk`` phases. On the earlier RTL it fails with 737 errors, among them 6
reads and 5 writes taken at ``clk`` edge 4 or 5 of ``rst_n``.

Memory check derate. Both SDC files derated only the memories' cell delays,
so the 50 ps setup and hold values of their typical view applied unchanged at
SS and FF. They now also raise the memories' setup and hold checks by 10% at
every corner (``-cell_check`` early and late). A timing run of one flop into a
``fakeram_256x64`` pin read a library setup time of 50.00 ps and a hold time
of 50.00 ps before the change, and 55.00 ps for both after it.

Scan shift of the final netlists. The shift simulation read the placed
database, before the clock tree and the repairs edit the netlist, and nothing
shifted the respin's chain with its added flop. ``make scan-shift`` now reads
the final database, the respin script writes its own chain list and traces it
through the edited connections, and ``make eco-scan-shift`` shifts the
respin's chains from ``eco-signoff``.

Gate-level pending rows. The rows of both revisions now name the four failing
gate-level items (workload and backpressure,seed=3 on the synthesized and the
final netlist), so any other gate-level failure fails the run.

Trial layout r14t
-----------------

The base routed with setup met at both corners (``clk`` +11.55 ps at SS in
the flow's extraction) and hold +12.64 ps at FF. The respin script then
stopped:

.. code-block:: text

   Error: eco.tcl, 108 eco: 0 register write gates found, one expected

Setup repair had put a buffer between ``access_write``'s QN and the inverter
that feeds the register-write gate, and the script looked for inverters
directly on the QN. It now walks buffers and inverters from the QN. The
respin then routed cleanly, but the flow check of the respin failed on one
path:

.. code-block:: text

   u_csr.cancel_saturation_seen$_SDFF_PP0_/CLK ... spare_g361_flop0/D
   4 repeaters (INVx1), 220 um, launch clock 489 ps, capture clock 403 ps
   -11.46   slack (VIOLATED)

On this placement the kept register lay 220 um from the sticky group. The
respin's sticky path depends on where placement puts the kept register, and
r14 placed it 147 um away (below).

r14
---

.. list-table::
   :header-rows: 1

   * - Figure
     - r12
     - r14
   * - cells after synthesis
     - 144,691
     - 145,221
   * - ``clk`` setup at SS, flow / sign-off
     - +10.4 / +5.6 ps
     - +11.15 / +14.8 ps
   * - hold at FF, flow / sign-off
     - +13.1 / +12.7 ps
     - +12.73 / +11.8 ps
   * - memory setup and hold checks
     - 50 ps at every corner
     - 55 ps at every corner
   * - SLVT share of the final layout
     - 10.19%
     - 12.00%
   * - starting utilization with spares
     - 58.0%
     - 57.9%
   * - spare cells
     - 2.11%, 376 groups
     - 2.14% (3,429 cells), 381 groups, farthest cell 15.4 um
   * - respin sticky bit setup (flow)
     - +175.3 ps
     - +178.7 ps

The flow check passes all 14 items (0 overflow, 0 router markers, 0 unrouted
nets, no pin over its limit, nothing unconstrained or unmatched in either
mode), the equivalence proof of the final netlist against the RTL ends
EQUIVALENT, and the early sign-off run passes. The own checks pass: layout and
scan rules, the four-state reset check from an unknown and from four random
start states, the SLVT share and the spare cells. The scan shift passes all 16
chains of the base's final netlist (2,442 or 2,443 flops on each ``clk``
chain, 97 on the ``axil_clk`` chain); with chain 3 cut before its flop 1,222 it
fails on that chain alone, as it must.

The respin uses 15 spare cells and touches 41 nets. Its spare flop is flop 434
of 2,443 in chain 10, and the shift passes all 16 chains of the respin's final
netlist with the list that the script writes. With the base's list instead, the
shift's set-up stops on ``spare_g360_flop0`` as a scan flop on no chain. The
respin's flow check passes its 7 items, its equivalence proof against the
patched RTL ends EQUIVALENT, and sign-off's frozen (10 of 10) and lvs (7 of 7)
checks pass on it.

Sign-off checks run on r14 ahead of the whole run, alone: slack 36 of 36
(setup +14.8 ps at SS in ``func``, hold +11.8 ps at FF), electrical 13 of 13,
parasitics 3 of 3, corners 11 of 11, sdc 21 of 21, constrained 19 of 19 and
exceptions 3 of 3.

Whole sign-off run of r14
-------------------------

The whole run of the base (``-j 10``, ``--record``) read the layout above with
the pending list of this commit and took 2 h 44 min. A first start beside a
continuous integration run was stopped by the machine's memory limit after
its first checks, and the run was started again alone.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 393 s
   OPEN  bench        14 of 16 items passed, 530 s
   OPEN  gatesim      20 of 24 items passed, 1808 s
   PASS  drc          3 of 3 items passed, 2582 s
   PASS  rtl          7 of 7 items passed, 2783 s
   PASS  power        4 of 4 items passed, 3090 s
   PASS  slack        36 of 36 items passed, 4788 s
   PASS  clocks       16 of 16 items passed, 7562 s
   PASS  ir           2 of 2 items passed, 8284 s
   PASS  faults       1 of 1 items passed, 1017 s
   figures: synth_cells=1.4518e+05 power_mw=306.48 period_ns=0.8138
   setup_slack_ns=0.014816 hold_slack_ns=0.011815 excepted_endpoints=4236
   SIGNOFF OPEN slsd (not signed off): 24 passed; open: bench, coverage, mutants, gatesim,
   goals; not applicable: frozen, antenna, rebuilt, levels, record

Every check that can fail on the layout passes, with setup +14.8 ps at SS and
hold +11.8 ps at FF in every mode, port register skew 26.8 ps on ``clk``
(at most 40.7 ps), static drop 2.06% on VDD and 2.15% on VSS at 306.5 mW of
the full_track activity (an estimate, the memories' power being the limits'
figures), and no DRC marker in the 255 windows that the deck ran. The open checks are the listed detection
miss and the checks that wait for it: bench (14 of 16 items, the workload and
backpressure,seed=3 runs), gatesim (20 of 24 items, the same two runs on the
synthesized and the final netlist, each now listed by its own row), mutants
and coverage (both refuse to judge while the workload run fails), and goals
(the bench figures are read only from a passing bench). The resets run passes
on the RTL and on both netlists from all four starts.

Respin checks
-------------

Ahead of the respin's whole run, these sign-off checks were run alone on it
and passed: lock, size, design, structure, equiv, crossings, placement,
macros, grid, electrical, parasitics, slack (setup +13.9 ps at SS, hold
+11.8 ps at FF), corners, frozen, lvs and drc; its bench was open on the same
two listed runs as the base (14 of 16 items), and so was its gatesim (20 of 24
items, the four keyed rows of the respin). Two of these subset runs were
stopped by the machine's memory limit beside the base's whole run. The whole
run of the respin on r14, which ends with SIGNOFF OPEN on the listed items
only, and the hand-off built from both runs are recorded in "Whole sign-off
run of the respin on r14, and the hand-off of both revisions".
