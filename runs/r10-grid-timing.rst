Grid, retimed netlist and port registers
========================================

r10 takes the netlist with the detector's and the search engines' long paths
retimed, the power grid with M7 straps, the shift constraints' reset timing and
the port register step after the clock tree, from synthesis to GDS at commit
6034e6c, and then through the sign-off checks that r09 failed.

Power grid
----------

On r09 the static drop was 38.5% on VDD and 21.9% on VSS, and the worst point
lay beside a VDD feed point. M6 and M8 both run horizontally in the kit, so
``add_pdn_connect -layers {M6 M8}`` joined them only where an M6 strap
happened to lie under an M8 strap. Those few overlaps carried the whole
current between the mesh and the straps below, and their long via arrays and
M7 patches were also the source of the 7,736 V6.S.1-2-3 and 13 M7.W.2
markers. Vertical M7 straps of 0.544 um (the widest M7 width of the
technology) at a 10.8 um pitch now cross both M6 and M8, with a cut pitch of
0.078 um on V6 and V7.

Reset pins in the shift mode
----------------------------

The shift constraints held ``rst_n`` and ``axil_rst_n`` as static inputs at
the core clock's mean arrival, so hold was checked into the first stage of the
bus reset synchronizer (-26.95 ps at SS). They now get the functional mode's
treatment: an input delay at the ideal edge, a bound of one shift period
without clock latency and no hold check, each with its reason.

Port registers
--------------

After the tree, any register on a port path more than 20 ps from its clock's
mean arrival is moved to the nearest leaf of the same clock net whose
registers lie within 8 ps of the mean. On this tree the step found all 487
port registers within 20 ps at the slow corner and moved none.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (SS)
     - Setup TNS
     - Hold WNS
   * - placed, ideal clock
     - -22.4 ps
     - -0.03 ns
     -
   * - after the tree
     - -10.8 ps
     - -0.11 ns
     - +8.8 ps
   * - global route
     - +10.0 ps
     - 0
     - +10.0 ps
   * - routed, extracted
     - +10.6 ps
     - 0
     - +12.3 ps (FF), +30.8 ps (SS)

The only failing placed path ran from the detector's buffer word register to
``u_det.z_part_re[0]`` (-22.4 ps, 98 um of wire); it closed after the tree.

Other figures: 143,544 synthesized cells (+2.1% on r09), 36,401 flops, die
308.4 x 400.1 um, 57.9% starting utilization over the L with spares, design
area 56,680 um2 routed, about 10,700 hold buffers over the tree, global route
and routed repairs, 0 router DRC markers, 0 unrouted nets, 1,600,989 um of
global wiring, SLVT 7.99% of placed cells, 383 spare groups (2.17% of
instances, farthest cell 16.2 um), all 16 scan chains pass the shift
simulation, the four-state reset check passes, the equivalence proof of the
final netlist passes, and the flow check passes all 13 items. The iteration
at 6 engines takes 7,918 cycles and the workload window at 2 engines 243,973.

Sign-off checks
---------------

The layout and timing checks that r09 failed, and those that the new grid and
netlist touch, were run on this layout in two runs of their own (``--only``,
``-j 4``). The layout run was stopped by the machine's memory limit after the
power check and the VDD half of the ir check, while other jobs ran beside it,
so drc was started again on its own (``-j 6``).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Lines from the report
   * - slack
     - pass (all 36 timing items)
     - setup +16.7 ps and hold +11.6 ps, both modes, SS, TT and FF; hold in
       the shift mode +19.9 ps at SS (r09: -26.95 ps); the pending row was
       removed
   * - clocks
     - fail
     - port_skew/func/SS/clk 51.5 ps (at most 40.7 ps), 57 of 392 port
       registers over, u_cap.gen_antenna[0].beat_sample[6] at 484 ps against
       a mean of 432.5 ps
   * - electrical, parasitics, corners, sdc, constrained, exceptions
     - pass
     - 13, 3, 11, 21, 19 and 3 items
   * - grid, macros, routing, power
     - pass
     - 7, 15, 6 and 4 items; power on the full_track activity, an estimate
       because the memories' power is only what the limits state
   * - drc
     - pass (run of its own)
     - 3 of 4 items and the pending row to remove; the deck ran on 255 of the
       die's 1,271 windows, with no V6.S.1-2-3 or M7.W.2 marker (r09: 7,749);
       156,371 markers in 16 rules that stock blocks break too are not judged
   * - ir
     - fail, VDD only
     - VDD 6.35% (44.5 mV) at u_trk.u_identity.u_macro (242.8, 13.9);
       VSS not run

The drop fell from 38.5% to 6.35% on VDD. Most of the block now lies at 10 to
20 mV, against 21 mV for 3% of the 0.7 V that the check uses. The worst points
are the small two-port memories at the east end of the south arm
(u_trk.u_identity, u_trk.u_frequency and u_trk.u_timing at 38 to 44 mV, and a
candidate list memory at 41 mV). Each is 8.36 um wide and draws about 8 mW in
the power estimate, and its M4 supply pins meet only one or two M5 straps at
the 5.4 um pitch. Denser M5 straps over the memories, in the memories' own
grid, are the next step.

The port register step after the tree moved nothing, because the placement
estimate put every port register within 20 ps of the mean. After routing the
capture's registers on the west edge arrive up to 52 ps after it, so the step
needs the routed arrivals, as an ECO stage on the routed block.

Not run on this layout: lock, design, bench, gatesim, mutants, coverage, size,
equiv, rtl, structure, crossings, placement, lvs, faults, levels, goals and
record (the equivalence proof of the flow and the own checks ran instead, and
pass). ``runs/signoff.csv`` is not recorded.
