Placement and the first clock trees
===================================

Three runs took the full block from synthesis through placement, and two of them
on through the clock tree. All were at two engines.

Placement
---------

r04 placed the block at 41% effective utilization of a 314 x 407 um L and
missed the clock by 241.6 ps. The picture showed the residual columns and their
lane channels as planned, with the detector's transform spread across the south
arm. The worst paths were all logic depth inside units, not wire:

.. code-block:: text

   slack   logic levels  endpoint <- start
   -241.6  24            u_det.u_fft...gen_stage[1]...u_multiply.ar <- gen_stage[0].out_re
   -208.5  11 (+8 bufs)  u_det.u_fft.first_delay_im[0] <- u_det.state
   -207.7  28            u_det.recon_in1_im <- u_det.chan_read[10]

The outline was then sized from the netlist at the 58% starting utilization
(315 x 409 um, 58.9% after placement, macros and taps included), and r05 and r06
placed it again. r06, from a clean clone of e306063 as continuous integration
runs it, gave -226.9 ps over 1,920 failing endpoints. By unit:

.. code-block:: text

   unit      failing  worst   path
   u_det     169      -190.2  u_even_rotate.sum_re <- ii_low (27 levels)
   u_search    6      -159.4  u_wld.pending <- u_wld.sweep (26 levels)
   u_cncl     46      -113.6  u_nco.phase <- frequency_held (24 levels, 212 um)
   u_trk       5      -102.6  stage3_difference <- timing_q (30 levels)

(unit counts from r05's placement, whose worst paths r06 repeats.) The
detector's multipliers, CORDIC and butterflies are cut into stages of 23 to 34
gate levels, about twice what the period allows, so the fix is more pipeline
stages in the RTL.

Clock tree
----------

r05's tree met hold by 0.8 ps with about 17,700 hold buffers and left -109 ps of
setup. Its clk tree is deep: insertion delays run from 217 to 543 ps, and the
setup skew is 331 ps. r06 repeated it with the spare groups placed (413 groups,
1.74% of the instances, farthest row point 17 um from a group) and showed two
new faults:

- The bus readies had been masked with the core's synchronized reset. That put
  a core-clock path onto the bus outputs with one core period against an
  output budget of 814 ps, and the reset pin reached the outputs through the
  test bypass (-615.5 ps and -175.2 ps). The masking was removed in 8249a9b; the
  interface now states that a handshake in the first bus cycle of a core reset
  is answered with SLVERR.
- With those paths aside, the worst register path after the tree ends at a
  reconstruction buffer's pins (-70.5 ps), and hold is met by 3.4 ps.

What was not run
----------------

No run has been routed, so there are no overflow, DRC or antenna figures, and
the whole sign-off run has not been made. The clock tree's skew is far above
what the port budgets allow and needs a designed trunk.
