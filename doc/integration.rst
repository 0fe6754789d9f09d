=================
Integration notes
=================

The ``slsd`` block is delivered as a hard block with an L-shaped outline. It
takes the sample stream from the front end on its west edge and has its
reports, AXI4-Lite slave, clocks, resets and test ports on its south edge. The
northeast quarter of its bounding box is left to the sidelink channel
estimator. The ports and registers are specified in :doc:`interface`, and the
derivation of the sizes below is in :doc:`plan`. Measured results are kept in
the run table under ``runs/``.


Outline
=======

In the plan's first estimate the bounding box is 270 um wide and 350 um high,
and the notch at its northeast corner is 135 x 175 um (x from 135 to 270, y
from 175 to 350). The floorplan recomputes the outline from each netlist at a
58% starting utilization, keeping that shape, so take the final size from the
LEF of the release you integrate. The notch is always the northeast quarter of
the box, with its inner corner half a row (0.135 um) below the box's middle.

Nothing of this block lies in the notch. It holds no cell, wire, pin or power
strap of ``slsd``, on any layer, so you can place the channel estimator there
without a blockage. The block has no pins on its north edge, its east edge or
the two edges of the notch.

The block routes its signals on M1 to M7, with power straps on M5 to M7, and its
power mesh on M8 and M9 over its whole area, so chip-level signals cannot cross it. Route them around the
L.


Ports and timing budgets
========================

The block's constraints give each interface the external delay below. Your
logic outside the block must fit in that external delay, and the block fits its
own path in what is left of the period after the clock uncertainty of 25 ps for
setup. Hold is checked with an external delay of 0 and an uncertainty of 8 ps.

The external delays are not measured from the clock edge at the block's pins.
They count from the clock's arrival at one register of the block's tree, the one
nearest the tree's mean insertion delay, taking its late arrival for the maximum
delays and its early arrival for the minimum ones. Balance your clock tree so
that the registers on these interfaces see the clock at that instant. The
insertion delays of the delivered layouts are in the table below the budgets.

.. list-table::
   :header-rows: 1
   :widths: 16 27 9 12 12 12 12

   * - Interface
     - Ports
     - Edge
     - Clock
     - Period (ps)
     - External (ps)
     - Inside (ps)
   * - Stream
     - ``s_axis_*``
     - west
     - ``clk``
     - 813.8
     - 366
     - 422.8
   * - Reports
     - ``rpt_*``
     - south
     - ``clk``
     - 813.8
     - 326
     - 462.8
   * - AXI4-Lite
     - ``s_axil_*``
     - south
     - ``axil_clk``
     - 1,627.6
     - 814
     - 788.6
   * - Scan
     - ``scan_in``, ``scan_out``
     - south
     - both, ``shift`` mode
     - 10,000
     - 4,000
     - 5,975

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Corner
     - ``clk`` early (ps)
     - ``clk`` late (ps)
     - ``axil_clk`` early (ps)
     - ``axil_clk`` late (ps)
   * - SS, 0.63 V, 100 C
     - 395.8
     - 460.3
     - 398.6
     - 451.1
   * - FF, 0.77 V, 0 C
     - 237.9
     - 271.7
     - 212.5
     - 240.0

These are the arrivals at the reference registers of the base revision's layout
(run r14), read from its netlist and SPEF by ``make handoff-check``. The respin
changes no cell, and its reference arrivals differ from these by at most 1.2 ps
(``clk`` at FF).

The stream's external delay covers the front end's register and the wire across
the die. The constraints assume that each input is driven by a BUFx2 cell and
that each output drives 5 fF.

Pins are on M6 along the west edge and on M5 along the south edge, at these
places (W is the box's width).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Ports
     - Place
   * - ``s_axis_tdata``
     - west edge, 84 um for each antenna from the top: antennas 0, 2, 1, 3
   * - ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tuser``
     - west edge, just below the residual stack, near the south edge
   * - ``test_mode``, ``scan_enable``, ``scan_in``, ``scan_out``, ``rst_n``
     - south edge, from x = 4 um to 10 um short of ``clk``
   * - ``clk``
     - south edge, x = 5W / 12, below the L's centroid
   * - ``axil_clk``, ``axil_rst_n``
     - south edge, 6 to 20 um east of ``clk``
   * - ``s_axil_*``
     - south edge, from W / 2 + 4 um to W - 50 um
   * - ``rpt_*``
     - south edge, from W - 48 um to W - 4 um


Clocks
======

``clk`` runs at 1.2288 GHz (813.802 ps), 160 times the sample rate. ``axil_clk``
must be ``clk`` divided by 2 (1,627.604 ps), from the same source and with its
rising edges aligned with those of ``clk`` at the block's pins. The block times
the two clocks together as one synchronous design and has no synchronizer
between them, so any skew between them at the pins comes out of the clock
uncertainty. Inside the block the ``axil_clk`` tree is balanced to the ``clk``
tree.

In the ``shift`` mode both clocks run at 100 MHz in phase.


Resets
======

``rst_n`` resets the core and ``axil_rst_n`` the AXI4-Lite slave. Both are
active low and asynchronous at the pins. Inside the block, assertion and
release are both synchronized to the domain's own clock by three flops, so you
need no reset synchronizer of your own. Registers are reset through their D
inputs, so both clocks must run while a reset is held.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Pin
     - Minimum low
     - In ``clk`` cycles
   * - ``rst_n``
     - 3 ``axil_clk`` cycles
     - 6
   * - ``axil_rst_n``
     - 5 ``axil_clk`` cycles
     - 10

The clock edges after which each port follows its pin are given in the table
"Reset timing in edges of the domain's own clock" under Resets in
:doc:`interface`.

Reset the AXI4-Lite master together with the slave, because the bus reset
drops a transaction in flight without a response. The core reset keeps the
contents of the memories, so software reloads the templates and S-PSS waveforms
only after power-up. In test mode the synchronizers are bypassed and the pins
reset the block directly.


Scan
====

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - Mode
     - Clocks
     - Held
   * - ``func``
     - ``clk`` 813.802 ps, ``axil_clk`` 1,627.604 ps
     - ``test_mode`` = 0, ``scan_enable`` = 0
   * - ``shift``
     - both 10 ns, in phase
     - ``test_mode`` = 1, ``scan_enable`` = 1

The block has 16 chains from ``scan_in[i]`` to ``scan_out[i]``. Every flip-flop
is on a chain except the reset synchronizers and the spare flops. Chains 0 to 14
hold the ``clk`` flops and chain 15 the ``axil_clk`` flops, and the tester
applies and strobes every pin 4 ns after the edge of its chain's clock. Hold
``test_mode`` at 1 for the whole test, since it opens every clock gate and
bypasses the reset synchronizers. The chains are stitched by location after the
first global placement, and the flow reports each chain's length and order.


Power
=====

The block has one supply, ``VDD`` and ``VSS``, at 0.63 V at the slow corner.
Rails run on M1 and M2, straps on M5 and M6, and a mesh on M8 and M9 that
carries power alone. The block's supply pins are its vertical M9 lines, a
``VDD`` and a ``VSS`` line of 2.0 um every 10 um. The chip feeds the mesh through
a bump pattern on M9 over the block, so place your bumps, or your M9
connections, on those lines.

The block's static drop is held within 3% of the supply on each rail, measured
from its own M9 at the typical corner (21 mV at 0.7 V). That is the block's share of the drop alone,
because the drops of the levels add, so the chip's own grid needs a budget of
its own above it. The drop analysis takes 2.0 mW for each of the 38 single-port
macros and 1.2 mW for each of the 5 register files, 82 mW in all, and the
cells' power from the workload's activity.


Hand-off views
==============

Two revisions ship, the base and the metal-only respin, each with the full set
of views below. They share the outline, the pins and every layer below M1. The
base's views are built by ``make views`` into ``build/slsd/views`` and the
respin's by ``make eco-views`` into ``build/slsd/respin/views``. The respin
keeps the base's constraints, and its abstract differs from the base's only if
the frozen outline, pins or occupied layers did. ``make handoff`` gathers both
sets into ``build/slsd/handoff``, with the respin script, the RTL patch and a
summary of each revision's timing, static IR drop and threshold mix taken from
the runs of ``make signoff``. Neither revision is signed off (see the README),
so the views serve floorplanning and timing at the top, not a tape-out.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Content
   * - GDS
     - the merged layout of the standard cells; the kit's memories have no
       layout and stand as empty cells of their own names, to be replaced by
       the memory layouts at the chip level
   * - LEF
     - the abstract, with the L outline, the pins on the west and south edges
       and obstructions over the block's area on M1 to M9
   * - Liberty
     - one timing view per corner, SS at 0.63 V and 100 C, and FF at 0.77 V
       and 0 C, in the ``func`` mode, each written in a run with only its own
       corner loaded and from constraints without the input drivers, which
       the model would otherwise count into every arc
   * - Netlist
     - the routed Verilog netlist with the scan chains stitched
   * - Scan chains
     - the chain list (``slsd_scan_chains.txt``), with the clock, the length
       and the flops of each of the 16 chains from scan input to scan output;
       the respin's list has the sticky bit's spare flop in its ``clk`` chain
   * - SPEF
     - parasitics of the routed block; the kit has one set of extraction
       rules, so one file serves both corners
   * - SDC
     - the block's constraints for the ``func`` and ``shift`` modes

The macros have a typical timing view only, so the block's timing figures that
rest on them are estimates, with a 10% derate on the macros' delays and on their
setup and hold checks.

You can read both revisions back as the chip will with ``make handoff-check``,
after ``make handoff``. It requires the same ports, directions and bus widths in
the RTL top, the netlist, the LEF and both Liberty files, a shape on every LEF
pin, and a LEF ``SIZE`` equal to the extent of the GDS top cell, labels left out.
It times each corner's Liberty model in a generated top with the ``func``
constraints, less the memories' derate since the memories are inside the model.
The clocks are propagated, and the external delays count from virtual clocks
whose latencies are the reference registers' arrivals, which the check reads
from the flat netlist and SPEF first. Every port must have a timing check or arc
and a constrained path, except ``test_mode`` and ``scan_enable``, which the mode
holds at 0, and bits 1 and 0 of ``s_axil_awaddr`` and ``s_axil_araddr``, which
nothing reads. The worst slack of each interface, in and out, must agree within
5 ps with the same interface timed flat, for setup and hold at the slow corner
and for hold at the fast corner. The check prints one line for each revision and
fails unless both pass. Set ``HANDOFF_DIR`` to check another copy of the views.

On the delivered views of r14 the ports, the arcs and the timing agree
(within 2.9 ps on every interface), and the outline does not. The GDS extends
up to 23 nm beyond the LEF box on the north and south edges: 23 nm where the grid's M5
straps end, and 5 to 22 nm on the device layers, M1 to M4, their vias and M9,
where the kit's cells in the first and last rows and the grid's edge shapes
reach past the outline. The west and east edges and the notch are clean. Keep
shapes of the chip at least 23 nm clear of the north and south edges, or bloat
the abstract by that much.
