=============
Design review
=============

The plan was reviewed against the requirements before design work began. Each
fault below was shown on a concrete case, and :doc:`plan` carries the fix. R13
is answered with a reason instead of a change. Every finding of high or medium
severity is covered by a testbench case or a run, named in the last column.
A run that does not pass yet stays listed as a miss, with its cause, in
``signoff/pending``, which names the runs of this table that still fail.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The re-search span does not wrap, so each of the 31 later hypotheses
       restarts at the span's start and streams 802 samples through a register
       of 133. That costs 31 x 134 = 4,154 cycles instead of 3,503, and the
       iteration at N = 6 reaches about 8,150, over 8,000.
     - high
     - The loader saves the window register at the span's start and restores
       it for each later hypothesis. The budget shows the refill as the margin
       at risk.
     - workload case, throughput script at N = 6 (``iteration_cycles`` at most
       8,000)
   * - R2
     - The transform steps left out drain and pipeline depth. The eighth
       forward transform cannot finish before its last input, so eight
       transforms end at 1,152 cycles or later, not 1,030.
     - medium
     - Each transform step is budgeted as input plus 128 plus depth. Fine timing
       comes from the channel's phase slope, and the track association runs
       under the inverse transforms.
     - ``iteration_cycles`` in the workload case, and a per-step cycle trace in
       its run record
   * - R3
     - A reconstruction buffer has one port. Inverse transforms that overlap the
       cancel need one write each cycle and a cancel read every other cycle, 1.5
       accesses a cycle.
     - medium
     - All eight inverse transforms finish before the cancel starts.
     - workload case with the cancel at full rate, and an assertion that no
       buffer sees two accesses in one cycle
   * - R4
     - Both S-PSS symbols carry one sequence, so a source at lag 500 also peaks
       at lag 637. Taken as the first S-PSS, the cancel hits symbols 2 to 5,
       leaves symbol 1, writes negated copies into 3 and 5, and the source is
       tracked two or three times.
     - high
     - The detector transforms the symbols at 2L and 2L + 548, both S-SSS
       bodies in either case, and checks the symbol at 2L - 274 against the
       stored S-PSS.
     - second_peak case, with one report per source and a clean residual
   * - R5
     - Only lags 1,921 to 2,047 were masked. A source at lag 1,600 is confirmed
       and its cancel wraps onto samples 0 to 181. With windows fixed to slot
       starts, a slowly drifting vehicle whose block starts late in the slot is
       missed in every window.
     - high
     - Window offsets alternate between 0 and 1,920 samples. A candidate whose
       block does not lie wholly inside the window is dropped, and neither the
       detector nor the cancel wraps.
     - edges case, two windows with alternating offsets
   * - R6
     - The kit's single-port model ORs a write into the old word and starts
       unknown, so a cancel of 255 from 0x0100 stores 0x0101. The register-file
       models have the wrong ports.
     - medium
     - The project models each macro type with a plain overwrite.
     - write, overwrite and read-back of the template and waveform windows,
       and every case through the other memories
   * - R7
     - Scan flops have no reset pin and reset only through D on a clock edge.
       A gated group whose enable starts at 0 keeps stale valid stages through
       reset, and the first cancel writes to random addresses.
     - high
     - The synchronized reset forces every clock gate open, and the minimum
       reset length counts it.
     - resets run from a random start state at the minimum length, and the
       four-state reset check
   * - R8
     - With the status bit tied in the base, the lanes' saturation flags drive
       nothing and are removed. Flags inside a gated lane hold their last
       value, the spare flop has no reset, and a leaf behind a lane gate or on
       ``axil_clk`` loses events.
     - high
     - The base keeps a registered OR of the flags, taken ahead of the lane
       gate and qualified by the write-back. The respin's flop sits on an
       ungated ``clk`` leaf in a ``clk`` chain and is cleared through D by the
       synchronized reset.
     - saturation case on the respin's RTL (set, clear and reset of the bit),
       and the respin's equivalence proof
   * - R9
     - The rounding enable was to be re-tied through a spare tie cell, but the
       spare groups hold none.
     - medium
     - Logic 1 comes from a spare inverter whose input is tied low.
     - the respin's equivalence proof and its XOR below M1
   * - R10
     - The requirement says the sticky bit is cleared on write. Under the plan,
       a write of 0 to ``STATUS`` after a saturation left the bit set.
     - medium
     - Any write of ``STATUS`` clears the bit.
     - saturation case on the respin's RTL, writing 0 to ``STATUS``
   * - R11
     - The built N was expected between 2 and 4 and the testbench runs only the
       built N, so the 8,000-cycle iteration at N = 6 and the window at N = 2
       would never be run.
     - medium
     - A throughput script runs the workload on the RTL elaborated at N = 2, 6
       and 8 and at the built value.
     - throughput script in CI
   * - R12
     - At N = 8 the loader needs all eight banks of an antenna at once, and the
       cancel always holds one, so the first hypothesis cannot trail and ends
       about 100 cycles late. Giving the loader priority pushes write-backs to
       7 cycles.
     - medium
     - The cancel wins every conflict with a nominal write-back of at most 5
       cycles. Above N = 4 the loader reads half-blocks while the cancel runs.
     - throughput script at N = 8, and an assertion that every write-back lands
       within 6 cycles of its read
   * - R13
     - It was proposed to build at N = 6 and go lower only above what sign-off
       fits, about 110,000 cells.
     - medium
     - No change. The requirements make N the sizing parameter at about 80,000
       cells, so N is set nearest that. Engines are function, not padding, and
       R11 keeps the N = 6 figures tested.
     - cell count of the first synthesis in its run record
   * - R14
     - A spare flop with its clock tied low cannot shift, so a chain through it
       fails the shift simulation.
     - low
     - Spare flops are kept out of the base chains, like the reset
       synchronizers.
     - scan shift simulation through every chain
   * - R15
     - The 8,000-cycle limit at N = 6 was labelled as the project's own.
     - low
     - It is stated as a requirement of the specification.
     - as R11

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A source's block is cut by the window's start (block at sample -100), and
       its second S-PSS peaks at L = 96. The S-PSS check at 2L - 274 = -82 lies
       before the window, so the detector cannot tell which S-PSS it has.
     - high
     - When 2L - 274 is negative, the detector correlates the symbol at
       2L + 274 instead. A match means L was the first S-PSS, and no match
       drops the candidate.
     - edges case
   * - S2
     - The per-subcarrier channel estimate of a strong source also takes in a
       weak source that overlaps it, so the cancel removes about half of the
       weak source.
     - high
     - The estimate is restricted to delays within the cyclic prefix, by
       smoothing across subcarriers, before the reconstruction.
     - weak_unmask case
   * - S3
     - The default capture schedule locks to the 160 ms S-SSB period, so only
       about 39% of the start positions are ever seen.
     - high
     - Windows are scheduled in half-slot steps, 7 by default, which is odd and
       prime to the 640 half-slots of the period, so every phase is visited.
     - edges case over several windows, and the capture schedule in the
       workload case
   * - S4
     - An asynchronous reset assertion reaching D inputs can arrive at the two
       ends of a write between the clocks in different cycles and tear it.
     - high
     - Assertion is synchronized as well as release in each domain, the ports
       follow the synchronized reset, and the minimum reset length includes
       the synchronizer's delay.
     - resets run

Third review
============

The wider channel smoothing, the repeat check and the clock trunk with its bus
clock balance changed the plan after the second review, and were reviewed in
the same way. T1 is fixed in the clock tree script. T2 to T4 are answered
with a reason and stay open as known weaknesses, and T5 was not a fault.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Each memory's clock pin joined the nearest flop's leaf after the tree.
       A residual memory beside a cancel lane could join a leaf behind the
       lane's clock gate and lose every capture write while the cancel is
       idle, and the template and waveform memories could lose their loads
       the same way.
     - high
     - The clock tree script records each flop's clock net before the tree and
       joins a memory only to a leaf of the net that the memory had, which
       for every memory is the ungated ``clk``. It stops if no flop shares
       that net.
     - the gate-level bench runs and the equivalence proof of the final
       netlist
   * - T2
     - A dropped repeat stays in the residual. A later re-search span that
       covers it brings it back, each pop costs a detection and one of the 24
       iterations, and a weak source in the same lag segment stays hidden.
     - high
     - No change yet. Cancelling a repeat without a report was tried in the
       model, and with 48 iterations the workload still gave 13 of 24 sources,
       so the residue is not the only limit. The workload stays a listed miss.
     - workload run (listed miss)
   * - T3
     - The repeat radius of 278 lags is twice what a residue needs (at most
       about 147 lags from the stored lag). A real second source with the
       same SL-SSID up to 278 lags away is dropped in every window that holds
       both.
     - medium
     - No change yet. The proposed narrower match, within 16 lags of either
       S-PSS lag of the confirmed block, is left for the next detector change.
       Two sources with one SL-SSID so close together are rare.
     - none yet
   * - T4
     - The 11-tap window passes a tap 16 samples late at only 0.58, so a
       two-path channel with paths 16 samples apart leaves a residue about
       -10.6 dB below the source, against -17.9 dB with seven taps.
     - medium
     - No change yet. The 11-tap window found more sources in the committed
       cases (full_track 74 to 75 of 75, workload 11 to 13 of 24). Centring
       the window on the channel's delay slope before smoothing is the
       proposed next step.
     - full_track and weak_unmask cases
   * - T5
     - The bus clock's delay chain was thought to add about 375 ps of hold
       delay to each AXI4-Lite input.
     - none
     - Not a fault. The port delays are referenced to the mean arrival of the
       built tree, so the chain moves the reference with the registers, and
       hold at the ports closes with the port buffers alone.
     - clock tree stage hold report
