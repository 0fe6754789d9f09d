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

Not finished when this record was written, and so neither passed nor failed
here: gatesim, mutants, coverage, rtl, macros, routing, power, ir, drc,
corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions,
levels, goals, faults, record. The early run of continuous integration passed
sdc, constrained, exceptions and placement on the placed block of the same
commit. ``runs/signoff.csv`` is not recorded yet, because no whole run has
ended.
