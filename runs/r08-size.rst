Cell count cut
==============

r07 synthesized to 202,574 cells, far above the planned 80,000 and above the
size that one whole sign-off run fits on the build machine (about 113,000
cells with four jobs, out of memory at 150,000). Every unit was rewritten for
area with its results unchanged: each changed module was compared against its
old version, by a formal proof where one finished and otherwise by random and
corner-value simulation of old and new side by side (one to ten million
vectors or cycles per module), and the testbench gave the same pass and fail
pattern with the same first error lines after every step.

The main causes and fixes:

- The kit's flip-flops have only an inverted output, so every flop of a plain
  shift chain needed an inverter behind it. The transform's delay lines, its
  edge delays and the identity search's stages now hold the complement in
  every second tap (about 11,000 cells).
- The complex multipliers were carry-save trees of plain partial products into
  Kogge-Stone adders, which met timing but doubled their size. They are now
  radix-4 Booth rows into Dadda trees with fewer pipeline registers (8
  multipliers from 42,300 to 17,300 cells); the squarer, the eighth-turn
  constant product and the sine tables were folded the same way.
- The residual buffer registered all 2,048 read bits behind the 32 memories;
  it now selects first and registers the chosen words (2,131 to 392 flops).
- Registers written rarely (templates, window, peak queue, candidate entries
  and ranks) held their value through multiplexers; they now sit behind clock
  gates of their own (79 more gates).
- The cancel's products are Booth rows in two carry-save steps per lane, and
  its rotation table holds one octant.

.. list-table::
   :header-rows: 1

   * - Unit
     - r07 (ff62f84)
     - r08
   * - u_det
     - 105,094
     - 66,900
   * - u_search
     - 55,262
     - 44,277
   * - u_cncl
     - 22,212
     - 14,756
   * - u_rbuf
     - 9,179
     - 5,546
   * - u_trk, u_seq, u_cap, u_csr, u_rpt, u_axil, u_crg, top
     - 10,827
     - 8,833
   * - Total
     - 202,574
     - 140,312
   * - Flops
     - 42,519
     - 34,544

The detector grew by about 2,600 cells in the same period from the repeat
check and the wider channel smoothing, which are counted in r08.

The count is still 1.75 times the planned 80,000 at NUM_ENGINES = 2, the
lowest engine count that keeps the window within one slot. What remains is
mostly storage that the plan asks for: the transform's delay lines (8,900
flops), the engines' pipelines (2,500 flops), the loader's two window
registers (2,400 flops) and the candidate list's entries (2,900 flops), which
must be compared at the rate that peaks arrive.

Not done: the per-module slack rule of +150 ps in synthesis was not met,
because synthesis spends any spare time on area and every path lands near 0 ps
by its own estimate; timing is closed in layout instead (see the runs table).
