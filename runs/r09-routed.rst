First routed block
==================

r09 takes the netlist of r08, with the detector's read path retimed, from
synthesis through placement, the clock tree, global and detailed routing,
fillers, extraction and the GDS merge, at commit a1880d4, and then through the
first whole sign-off run. A clean clone of the same flow reproduced every flow
figure below.

Clock tree
----------

The clock tree was reworked on the way, and each step was judged on the path
reports after the tree:

- The core clock now climbs from its south-edge pin to the L's centroid through
  three BUFx16f buffers, and the tree below is built from low-threshold
  buffers. Insertion fell from 517-546 ps to 412-439 ps on the r07 netlist.
- The bus clock tree (about 100 flops) came out 300 ps ahead of the core tree,
  and every bus-to-core bit of the register file's handshake needed that much
  hold delay. A chain of nine BUFx4 at the ``axil_clk`` pin now brings its mean
  arrival within 15 ps of the core's (452.3 ps against 452.6 ps).
- The memories' clock pins were hung on the nearest flop's leaf, which could be
  a gated one (review finding T1); the equivalence proof of the r07 flow found
  15 memories clocked through the cancel's and the transform's gates. They now
  join only a leaf of their own original clock.
- Once the residual buffer's read registers were gone, a memory's nearest flop
  could be far away, and its clock took 86 ps of wire, so hold repair put
  chains of fourteen buffers on its write data (WNS after the tree -261.4 ps).
  Each memory now gets a BUFx8 beside its clock pin, fed from two levels above
  the nearest leaf, which clocks it about one buffer ahead of its flops. Fed
  from three levels above, WNS improved by 12 ps after the tree but TNS at
  global route grew from -0.87 ns to -50.4 ns, so two levels stayed.

.. list-table::
   :header-rows: 1

   * - Memory clock
     - WNS after the tree
     - TNS after the tree
     - Hold buffers at the tree
   * - nearest flop's leaf
     - -261.4 ps
     - -240.3 ns
     - 15,258
   * - own buffer, two levels above the leaf
     - -54.7 ps
     - -2.6 ns
     - 6,059

Routing
-------

The first global route ended with 34 tracks over the adjusted capacity at 21%
average use, in the lane channels and on M6 along the residual columns' pin
edges. The grid's straps already block their share above M4, so the capacity
cut there went from 0.1 to 0.05 on M4 and none on M5 to M7, and M3 from 0.2 to
0.1. The global route then ended with no overflow.

At global route the worst path (-113.6 ps) ran from a residual memory at the
far end of the west arm through the detector's 32-way word select. Each
antenna now registers its own bank's word beside its memories and the antenna
is picked behind the registers, in the same cycle as before; the block then
met setup at global route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (SS)
     - Setup TNS
     - Hold WNS
   * - placed, ideal clock
     - -62.1 ps
     - -1.90 ns
     - 
   * - after the tree
     - -12.6 ps
     - -0.33 ns
     - +0.9 ps
   * - global route
     - 0.00 ps
     - 0
     - +10.2 ps
   * - routed, extracted
     - +7.7 ps
     - 0
     - +12.7 ps (FF), +31.8 ps (SS)

Other figures: 140,542 synthesized cells, 34,738 flops, die 306.4 x 397.4 um
(L of 91,233 um2, 58.0% starting utilization with spares), design area
56,007 um2 routed, about 14,600 hold buffers over the tree, global route and
routed repairs, 0 router DRC markers, 0 unrouted nets, 1,801,655 um of global
wiring, SLVT 10.12% of placed cells, 374 spare groups (2.14% of instances,
farthest cell 14.4 um), all 16 scan chains pass the shift simulation.

The placed WNS (-62.1 ps) misses the aim of -41 ps at placement; an earlier
placement of nearly the same netlist reached -0.7 ps, so the figure moves by
tens of picoseconds with the draw of global placement. The engines' first
adder stage and the detector's multipliers hold most of the paths that
placement leaves behind.

Sign-off run
------------

A whole run of the sign-off command (``signoff run signoff/slsd.toml -j 2``)
was started on this layout, both modes, and a second run of only the layout,
timing and power checks beside it (``-j 3``, its own output folder). Neither had
ended when this record was written, about two hours in: the gate-level bench
alone repeats eleven runs on two netlists from four start states, about 190 s
of simulation for the workload run each time. The checks that had ended:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Lines from the report
   * - lock, design, size
     - pass
     - 2 of 2, 14 of 14, 2 of 2 items
   * - structure
     - fail
     - unread_input: s_axil_araddr[1:0] and s_axil_awaddr[1:0] not listed under
       [[allow]]; listed since, with the reason that the slave ignores the
       byte offset of its 32-bit registers
   * - equiv
     - pass
     - 6 of 6 items in 701 s, compared with scan_enable and test_mode at 0
   * - lvs
     - pass
     - 7 of 7 items in 1,794 s
   * - crossings
     - pass
     - 4 of 4 items; the shift mode only shifts the chains and was not searched
   * - bench
     - open
     - 13 of 15 items; workload and backpressure,seed=3 fail as listed
   * - antenna
     - not applicable
     - the kit has no antenna rules
   * - placement, grid
     - pass
     - 4 of 4 and 7 of 7 items (layout run)

The whole run was stopped before its remaining checks ended. Its power, ir,
coverage and mutants checks had ended in an error, because each needs the
workload run to pass. The remaining layout, timing and project checks were
then run on their own (``--only``, ``-j 4``), power and ir with the activity of
the full_track run, and the fault check with the planted fault of the
same_lag case, on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Lines from the report
   * - rtl
     - pass
     - 7 of 7 items; 1,747 of 107,899 compare points rest on 20,000 random
       cycles instead of a proof
   * - electrical, parasitics, corners, sdc, constrained, exceptions, macros,
       routing
     - pass
     - 13, 3, 11, 21, 19, 3, 15 and 6 items
   * - slack
     - fail
     - hold/shift/SS -26.95 ps and hold/shift/TT -5.50 ps, axil_rst_n to
       u_crg.u_bus_reset.stage1_n; functional setup and hold pass at every
       corner (worst setup +13.4 ps)
   * - clocks
     - fail
     - port_skew/func/SS/clk 48.6 ps (at most 40.7 ps), 2 of 392 port
       registers over, u_cap.gen_antenna[2].beat_sample[30] at 473 ps against
       a mean of 424 ps
   * - drc
     - fail
     - 13 markers of M7.W.2 (M7 wider than 640 nm) and 7,736 of V6.S.1-2-3 in
       the grid's via arrays, on 248 of 1,240 windows
   * - power
     - pass
     - 303.2 mW on the full_track activity; the memories' power is only what
       the limits state, so this is an estimate
   * - ir
     - fail
     - drop/VDD 38.47% (269 mV) at u_trk.u_timing.u_macro (266.1, 13.9),
       drop/VSS 21.93% (154 mV) at u_search.u_cand.u_list_root0.u_macro
       (303.4, 47.8)
   * - faults
     - pass
     - 1 of 1: the kept list of confirmed sources fails run/test=same_lag
   * - goals
     - error
     - the bench figures come only from a run that includes the bench

Not run on this layout: gatesim (its whole-run pass had not ended), levels and
record. ``runs/signoff.csv`` is not recorded yet. Each miss is listed in
``signoff/pending`` with its figure. The drop is the largest miss: it is
about thirteen times the limit on VDD. Its worst point is a tracking memory at
the east end of the south arm, close to a VDD feed point, so the current
does not get from the M9 straps to the memory's supply pins through enough
vias and straps. The ir check's per-segment current files were not read yet.
