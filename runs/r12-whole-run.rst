Routed setup margin, first whole sign-off run and the respin's rounding loads
============================================================================

r12 is the r11 layout flow with one change: the timing repair on routed wires
now aims at 10 ps of setup slack instead of 0. It was built from synthesis to
GDS at commit 3cffe82 (the RTL of r11), and the sign-off command then ran every
check on it in one whole run (``-j 10``, ``--record``). The respin was built on
this base twice, since the whole run's netlist comparison of the respin found a
fault in the respin script.

Routed setup margin
-------------------

On r11 the flow read +0.6 ps of setup after routing and sign-off read
-4.7 ps on one endpoint. The repair after detailed routing extracts only the
nets that can decide timing exactly and reads the others quickly (its log says
about 2% off), so a gap of a few picoseconds is expected. The repair now aims
at 10 ps:

.. code-block:: text

   Routed: setup slack -29.354, total -342.816, hold slack 7.585, pins at or over limits 1.
   Round 1 kept: setup slack 10.471, total 0.000, hold slack 13.093, pins at or over limits 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - r11
     - r12
   * - flow, ``clk`` setup at SS after routing
     - +0.6 ps
     - +10.4 ps
   * - sign-off, worst setup (func, SS)
     - -4.7 ps
     - +5.6 ps
   * - sign-off, worst hold (FF, both modes)
     - +12.7 ps
     - +12.7 ps
   * - flow, ``clk`` hold at FF
     - +13.1 ps
     - +13.1 ps
   * - design area, routed
     - 56,897 um2
     - 56,896 um2

The gap between the flow and sign-off is 4.8 ps on r12 against 5.3 ps on r11,
so the margin leaves about 5 ps in hand. Routing stayed clean (0 router
markers, 0 unrouted nets), and the flow check passes all 13 items.

Whole sign-off run
------------------

This is the first whole run to reach its verdict (the one on r09 was stopped
before its last checks). It took about four hours. Its verdict is
SIGNOFF FAIL, for one reason only: the pending list still held the row for
the r11 slack miss, and sign-off fails a row that nothing fails under. Every
slack item passes, and the row has since been removed. The other open items
are the listed ones.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Lines from the report
   * - lock, design, size, structure, equiv
     - pass
     - 2, 14, 2, 7 and 6 items
   * - rtl
     - pass
     - 7 items, the final netlist against the RTL (it had not finished in
       earlier runs)
   * - bench
     - open, listed
     - 14 of 16 items; workload and backpressure,seed=3 miss 8 of 24 sources
   * - gatesim
     - open, listed
     - 20 of 24 items; the same two runs on both netlists
   * - mutants, coverage
     - open, listed
     - both refuse to judge while the workload run fails on the RTL
   * - placement, grid, macros, lvs, drc
     - pass
     - 4, 7, 15, 7 and 3 items
   * - electrical, parasitics, corners
     - pass
     - 13, 3 and 11 items
   * - slack
     - fail, stale row
     - 36 of 37 items; the one that fails is the pending row, since nothing
       fails under it
   * - clocks, sdc, constrained, exceptions, crossings, routing
     - pass
     - 16, 21, 19, 3, 4 and 6 items
   * - power, ir
     - pass
     - 306 mW at the full_track activity; VDD 2.00% (14.0 mV), VSS 2.03%
       (14.2 mV)
   * - goals
     - error, now listed
     - the check takes the bench figures only from a passing bench; the
       workload run printed window_cycles 283,693 and search_issue_cycles
       32,768 at 2 engines
   * - levels, antenna, frozen, rebuilt, record
     - N/A
     - no hardened block, no antenna rules in the kit, nothing frozen or
       rebuilt in the base, and no earlier figures to compare

The planted fault (the kept list of confirmed sources) failed run/test=same_lag
as it must, so faults passed its one item. The run ended:

.. code-block:: text

   figures: synth_cells=1.4465e+05 cell_area_um2=28960 power_mw=306 setup_slack_ns=0.0056
   hold_slack_ns=0.012663 timed_endpoints=1.5318e+05 exceptions=16 excepted_endpoints=4230
   SIGNOFF FAIL slsd (not signed off): 23 passed; failed: slack, goals; open: bench, coverage,
   mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, record

Its 13 figures were recorded in ``runs/signoff.csv``. The pending list now lists
goals and no longer lists slack.

The two checks that failed were then run again alone on the same layout (the
same DEF, by its SHA-256 among the report's inputs) with the pending list of
commit 3540934 (``--only slack,goals``, ``-j 2``). slack passed all 36 items
with the same worst figures (+5.6 ps setup at SS, +12.7 ps hold at FF), and
goals was open under its row:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 4381 s
   OPEN  goals        0 of 2 items passed, 0 s
   SIGNOFF PARTIAL slsd (not signed off): 1 passed; open: goals; not run: lock, design, ...

Every other check of the whole run above either passed or was open under its
row, so a whole run on this layout would end with SIGNOFF OPEN. Such a whole
run has not been made.

The respin's rounding loads
---------------------------

The respin's own sign-off, run beside the base, compared the respin's final
netlist with the synthesized netlist of the patched RTL and failed:

.. code-block:: text

   fail registers: 136 of 36739 registers' next states differ from the synthesised
   netlist: u_cncl.gen_antenna[0].u_lane_i.rotated[0], ...

In the synthesized netlist each lane's rounding tie drives three pins (two
inputs of the carry gate of bit 14 and the carry input of an adder). Placement
repair gives every further load of a tie cell a tie cell of its own, so in the
base's final netlist the lane's tie drove one pin and two new tie cells drove
the others. The respin's spare inverter took over the tie's net and therefore
reached one pin a lane, and the rounding term stayed half off. The gate-level
bench of that respin showed it too: on the final netlist the workload run had
34 errors, among them reports that differ from the rounding model
(``report 3 is 0x64f0e05901fdf997, the model gives 0x64f0e05901fdf957``),
against 8 on the synthesized netlist.

The respin script now reads each lane tie's loads from the synthesized
netlist and moves the pins that sit on a tie cell of their own back onto the
enable before the spare inverter drives it. It stops if a load is missing from
the base or sits on anything other than a tie cell of its own. On this base it
moved 16 pins, and the 16 tie cells stay in place with no load. The script then
used 13 spare cells and touched 37 nets, routed with no violation, and kept
``clk`` setup at +10.38 ps and hold at +13.09 ps in the flow. The sticky bit's
own paths have +271 ps of setup and +49 ps of hold. Sign-off's netlist
comparison of the respin then passed all 6 items, and its frozen check all 10
(0 cells added, moved or resized, 39 nets routed again), and its lvs check all
7. Its rtl, gatesim, timing, drc, power and ir checks were not run on the final
respin. The respin's bench on the patched RTL passes 10 of 12 runs, the
workload and backpressure runs missing the base's 8 sources.

The project's own equivalence proof of the respin against the patched RTL
still ends with no answer (exit 2), as it did before the fix. Its log says that
the guided steps from the RTL to the netlist ran out of budget with 76,702
points open, and that 959 registers found no partner. The guide is the base's
synthesis stages with the respin's edits written in, while the reference is
read from the patched RTL. A likely cause, not confirmed, is that the inner
names of that reference are numbered apart from the base's, so that the guide
no longer leads the search. This proof stays open. Sign-off's comparison with
the synthesized netlist of the patched RTL passes, and its comparison with the
RTL itself (``rtl``) has not been run on the respin.
