Runs
====

Every run that decided something is listed here, failed ones too. Times are at
the slow corner (SS, 0.63 V, 100 C) with the 813.8 ps period, 25 ps of setup
uncertainty and 5% derates. From r09 on, the setup and hold figures after
routing come from the flow's extraction; overflow is counted against the
global router's adjusted capacity and DRC by the router's own check.

.. list-table::
   :header-rows: 1

   * - Run
     - Sources
     - Engines
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - r01
     - working sources, 22:16
     - 6
     - synthesis
     - 332,567
     - 
     - 
     - 
     - 
     - 
     - 73,551
   * - r02
     - working sources, 22:50
     - 6
     - synthesis
     - 230,081
     - 
     - 
     - 
     - 
     - 
     - 60,743
   * - r03
     - working sources, 22:55
     - 2
     - synthesis
     - 173,027
     - 
     - 
     - 
     - 
     - 
     - 52,502
   * - r04
     - working sources, 23:33
     - 2
     - placement
     - 168,678
     - -241.6
     - -98.6
     - 
     - 
     - 
     - 56,648
   * - r05
     - working sources, 00:22
     - 2
     - clock tree
     - 172,231
     - -109
     - -57.9
     - +0.8
     - 
     - 
     - 
   * - r06
     - e306063, clean clone
     - 2
     - clock tree
     - 172,433
     - -226.9 placed, -615.5 after the tree
     - -87.2 placed, -3.6 after the tree
     - +3.4
     - 
     - 
     - 57,642 placed
   * - r07
     - ff62f84, clean clone
     - 2
     - clock tree
     - 202,574
     - -185.1 placed, -44.1 after the tree
     - -42.6 placed, -3.2 after the tree
     - +1.6
     - 
     - 
     - 62,100 placed

   * - r08
     - working sources, 05:10
     - 2
     - synthesis
     - 140,312
     - 
     - 
     - 
     - 
     - 
     - 49,332
   * - r09
     - a1880d4
     - 2
     - routed, GDS
     - 140,542
     - -62.1 placed, -12.6 after the tree, 0.00 at global route, +7.7 routed (SS)
     - -1.90 placed, -0.33 after the tree, 0 routed
     - +12.7 (FF), +31.8 (SS)
     - 0
     - 0
     - 56,007 routed
   * - r10
     - 6034e6c
     - 2
     - routed, GDS
     - 143,544
     - -22.4 placed, -10.8 after the tree, +10.0 at global route, +10.6 routed, +16.7 sign-off (SS)
     - -0.03 placed, -0.11 after the tree, 0 routed
     - +12.3 (FF), +30.8 (SS); +11.6 sign-off
     - 0
     - 0
     - 56,680 routed
   * - r11
     - 75f5fc7
     - 2
     - routed, GDS
     - 144,691
     - -1.1 placed, -12.9 after the tree, -2.2 at global route, +0.6 routed, -4.7 sign-off (SS, 1 endpoint)
     - -0.001 placed, -0.47 after the tree, 0 routed
     - +13.1 (FF); +12.7 sign-off
     - 0
     - 0
     - 56,897 routed
   * - r12
     - 3cffe82
     - 2
     - routed, GDS, two whole sign-off runs (FAIL on a stale pending row, then OPEN)
     - 144,691
     - +10.4 routed, +5.6 sign-off (func, SS)
     - 0 routed
     - +13.1 (FF); +12.7 sign-off
     - 0
     - 0
     - 56,896 routed
   * - r12 respin
     - f34e801 script, 5ec088d script
     - 2
     - respin routed, GDS, whole sign-off run (f34e801); respin rebuilt with repeaters (5ec088d)
     - 144,691
     - +10.38 routed, +2.4 sign-off (func, SS); +10.44 routed with repeaters
     - 0 routed
     - +13.09 (FF); +12.7 sign-off
     - 0
     - 0
     - 56,896 routed
   * - r13 respin
     - 5ec088d script
     - 2
     - respin with repeaters, whole sign-off run (SIGNOFF OPEN), hand-off
     - 144,691
     - +10.44 routed, +2.4 sign-off (func, SS)
     - 0 routed
     - +13.09 (FF); +12.7 sign-off
     - 0
     - 0
     - 56,896 routed
   * - r14t
     - a8ea7fb
     - 2
     - routed, GDS, respin (trial of the memory check derate on the earlier RTL)
     - 145,533
     - +11.55 routed; respin -11.46 (sticky bit, 220 um from the kept register)
     - 0 routed; respin -0.011
     - +12.64 (FF)
     - 0
     - 0
     - 56,992 routed
   * - r14
     - 0ce4d21
     - 2
     - routed, GDS, whole sign-off run (SIGNOFF OPEN)
     - 145,221
     - +11.15 routed, +14.8 sign-off (func, SS)
     - 0 routed
     - +12.73 (FF); +11.8 sign-off
     - 0
     - 0
     - 56,808 routed
   * - r14 respin
     - 0ce4d21
     - 2
     - respin, whole sign-off run (SIGNOFF OPEN), hand-off and its read-back
     - 145,221
     - +11.15 routed, +13.9 sign-off (func, SS)
     - 0 routed
     - +12.73 (FF); +11.8 sign-off
     - 0
     - 0
     - 56,808 routed

Records
-------

- :doc:`r01-engine-count`: r01 to r03, the cell counts that set the engine count.
- :doc:`r04-r06-placement`: placement and the first clock trees, with the worst
  paths by unit.
- :doc:`r07-path-rework`: the rework of the longest paths and the run that
  continuous integration repeats.
- :doc:`r08-size`: the cut of the cell count from 202,574 to 140,312 cells.
- :doc:`r09-routed`: the first routed block, its clock tree rework, and the
  first whole sign-off run.
- :doc:`r10-grid-timing`: the grid's M7 straps, the retimed netlist, the shift
  mode's reset timing, and the sign-off checks that r09 failed.
- :doc:`r11-grid-port-clocks`: the denser upper grid and the candidate lists'
  new place that bring the static drop to 2.0%, and the sizing of the clock
  buffers above late port registers that brings port skew to 28.7 ps.
- :doc:`r12-whole-run`: the routed repair's setup margin that closes the last
  setup endpoint, the first whole sign-off run to reach its verdict, and the
  respin's rounding loads that placement repair had split off.
- :doc:`r12-second-run`: the second whole sign-off run of the base (SIGNOFF
  OPEN on the listed detection items only), the hand-off rebuilt from it, and
  the read-back of both revisions' views, which corrected the reference of the
  port budgets in the integration notes and found the GDS 23 nm past the LEF
  outline.
- :doc:`r12-respin-run`: the respin's whole sign-off run, the slew on the
  sticky bit's input wire and the spare inverters that now repeat it, and the
  respin's equivalence proof guided by its own synthesis.
- :doc:`r13-respin-run`: the repeated respin's whole sign-off run (SIGNOFF OPEN
  on the listed detection items only), its equivalence proof passing with the
  sticky flop under its register's name, and the hand-off of both revisions.
- :doc:`r14-reset-derate`: the capture's arming at either slot start, the
  AXI4-Lite readies withdrawn ahead of a reset, the memories' check derate, the
  scan shift of the final netlists and the gate-level pending rows, built
  again as r14 after the trial layout r14t.
- :doc:`r14-respin-run`: the whole sign-off run of the respin on r14 (SIGNOFF
  OPEN on the listed detection items only), the hand-off of both revisions and
  its read-back, which fails on the GDS outline alone.
