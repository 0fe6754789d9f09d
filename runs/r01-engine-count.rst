Engine count from the first syntheses
=====================================

The engine count ``NUM_ENGINES`` is the sizing parameter. It is set to the
value in the accepted range (2 to 8) whose synthesized cell count comes nearest
the planned 80,000 cells. Three syntheses of the whole block decided it, each at
the slow corner with the project's synthesis script.

.. list-table::
   :header-rows: 1

   * - Run
     - Engines
     - Cells
     - Flip-flops
     - Area (um2, macros included)
   * - r01
     - 6
     - 332,567
     - 47,951
     - 73,551
   * - r02
     - 6
     - 230,081
     - 45,497
     - 60,743
   * - r03
     - 2
     - 173,027
     - 37,513
     - 52,502

r01 was the first synthesis of the complete RTL. Its detector alone had 162,023
cells. The detector and the search array were reworked before r02 (a radix-2^2
transform, a Walsh-Hadamard identity search, engines with half-size adder trees).
r02 and r03 ran on the same sources with only the engine count changed.

Per unit, r03 gave:

.. code-block:: text

   unit          cells  sequential
   u_det         80490       18475
   u_search      56459       11349
   u_cncl        16241        2807
   u_rbuf         9055        2070
   u_trk          3988        1000
   u_seq          2160         559
   u_cap          1657         504
   u_csr          1605          385
   other          1372          364

An engine costs about 13,000 cells, and about 30,000 cells of the search do not
depend on the engine count. Every value from 2 to 8 is above 80,000, so the
count was set to 2. The window requirement still holds at 2 (the throughput
script measured 227,307 cycles against 614,400).

What is open
------------

The block is twice its planned size at the lowest accepted engine count. The
plan put the transform's delay lines near 10,000 cells, but the detector as
built is about 80,000, of which the two-path transform is about 43,000. The
search's fixed part (candidate list about 17,000, loader about 9,000) and the
cancel (about 16,000) are also above what the plan implies. A single-path
transform would save about 15,000 cells but adds about 2,100 cycles an
iteration, which breaks the specification's 8,000-cycle iteration at six
engines. The size stays open until the detector and the fixed parts of the
search are reduced.

These runs were made on the working sources of the day, before every unit had
been committed, so their counts cannot be rebuilt exactly from one commit. The
count of the committed sources is given by r05.
