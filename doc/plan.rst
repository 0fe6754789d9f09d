==============================================
Sidelink synchronization detector: the design
==============================================

The ``slsd`` block finds the sidelink synchronization blocks (S-SSB) of many
unsynchronized vehicles in a four-antenna capture, cancels the strongest
sources one at a time so that weaker ones appear, and tracks the timing and
frequency of up to 64 sources. One instance serves the modem. It is built flat
in ASAP7 for a core clock of 1.2288 GHz, which is 160 times the sample rate of
7.68 Msps, with about 80,000 standard cells and 43 SRAM macros.

The ports, registers and the formats that software sees are specified in
:doc:`interface`. The internal arithmetic below is shared bit for bit by the
reference model and the RTL. Faults found in the plan, and their fixes, are
listed in :doc:`design_review`.


Operation
=========

The block works on windows. A window is 4,096 consecutive samples of each
antenna, taken from the stream into the residual buffer. While a window is
processed, the stream is still accepted, and its beats are counted and dropped.
Processing has three phases.

1. Full search. All 32 hypotheses (two S-PSS roots times 16 frequency offsets)
   are scored at all 2,048 lags of the window decimated to 3.84 Msps. The best
   peaks enter the candidate list.
2. Iterations, at most 24 a window (``ITERATION_LIMIT``). Each iteration takes
   the best candidate and detects its S-SSS identity. A confirmed source whose
   sync block lies wholly inside the window has its channel measured, its
   reconstruction built, and its four sync symbols cancelled from the residual.
   The lags that the cancel changed are searched again and the track table is
   updated. A candidate that is not confirmed, or whose block does not fit,
   is dropped and costs only the detection.
3. Reports. A source report leaves during the iteration of each confirmed
   source that fits, and a closing report ends the window.

Neither the detector nor the cancel ever reads or writes past either end of
the window. The iteration loop ends when the limit is reached or the candidate
list is empty.

Window schedule
---------------

Window starts lie on half-slot boundaries (1,920 samples). When
``CONTROL.ENABLE`` is set, the first window starts at the next slot start at
which the residual buffer is free, whether the slot start is a
``s_axis_tuser`` beat or comes 3,840 beats after the previous one. Every later window starts
``CAPTURE_STEP`` half-slots after the previous start (7 by default). Each time
the buffer is still in use at the boundary due, the capture counts an overrun
and tries again at the next slot start (for the first window) or
``CAPTURE_STEP`` half-slots later. Clearing ``CONTROL.ENABLE`` stops further
starts, and a window already started is captured and processed to its end.

The step must be odd and prime to the 640 half-slots of the 160 ms S-SSB
period, so that the window start visits every half-slot phase of the period,
once in 640 windows at the default step. A half-slot plus a sync block
(1,920 + 1,096 = 3,016 samples) is shorter than a window, so every block
position of the period then lies wholly inside some window. The
offset of successive windows also alternates between 0 and 1,920 samples, so a
block cut by one window's end is whole in the next.

The step register has a floor of 5 half-slots. Capture takes 4,096 x 160 =
655,360 cycles and processing at most one slot (614,400 cycles), together
1,269,760 cycles or 4.13 half-slots of 307,200 cycles, so at 5 half-slots and
more a window never waits for the buffer on a steady stream.


Units and their pipeline
========================

Beats from the stream are written by the capture into the residual buffer, two
samples to a word. The window loader reads words of all four antennas, forms
the 1-bit decimated samples and shifts them into the window register, which
drives every search engine. The peak finder reduces the engines' scores and
inserts segment maxima into the candidate list. The sequencer pops candidates
and starts the detector, which reads the residual, writes the reconstruction
buffers and hands its estimates to the track table. The cancel reads the
reconstruction and the residual and writes the residual back, while the
re-search trails it. Reports go through a small queue to the report port.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 18 60

   * - Unit
     - Module
     - Function
   * - Clock and reset
     - ``slsd_crg``
     - reset synchronizers, clock-gate test enable
   * - Capture
     - ``slsd_cap``
     - stream slave, slot count, window placement, residual writes
   * - Residual buffer
     - ``slsd_rbuf``
     - 32 macros (4 antennas times 8 banks) and the arbitration of their users
   * - Search
     - ``slsd_search``, ``slsd_eng``
     - window loader, window and template registers, N engines, peak finder,
       candidate list
   * - Detector
     - ``slsd_det``
     - 256-point transform, S-SSS identity search, S-PSS check, channel,
       timing and frequency estimates, reconstruction
   * - Cancel
     - ``slsd_cncl``
     - eight I/Q lanes, rotation, subtract, rounding, saturation, write-back
   * - Sequencer
     - ``slsd_seq``
     - phases, iteration limit, re-search span, cycle counters
   * - Track table
     - ``slsd_trk``
     - 64 sources, association, timing and frequency loops, ageing
   * - Report output
     - ``slsd_rpt``
     - report queue and the valid/ready port
   * - Registers
     - ``slsd_csr``, ``slsd_axil``
     - register file on ``clk``, AXI4-Lite slave on ``axil_clk``

The number of engines N is the sizing parameter ``NUM_ENGINES`` of the
package, accepted from 2 to 8 and planned at 6. It is set to the value whose
synthesized cell count comes nearest 80,000, and software reads it from
``CAPABILITY``. The block is built at N = 2, because an engine takes about
13,000 cells and the rest of the block is already far above 80,000 cells. The
limits stated at N = 6 are then held by the throughput script.


Memories
========

All macros are the kit's ``fakeram_256x64`` (single port) and
``fakeregfile_32x46`` and ``fakeregfile_64x64`` (one read port and one write
port), each behind a wrapper. Their simulation models are the project's own,
with a plain overwrite, because the kit's single-port model ORs a write into the
old word. The macros have a typical timing view only, so every figure that rests
on their timing is an estimate. Both modes' constraints derate the macros'
delays by 10% and raise their setup and hold checks by 10% at every corner.

.. list-table:: Memories
   :header-rows: 1
   :widths: 22 22 8 48

   * - Memory
     - Macro
     - Count
     - Contents
   * - Residual buffer
     - fakeram_256x64
     - 32
     - antenna a, bank b = word index mod 8, address = word index div 8
   * - Templates
     - fakeram_256x64
     - 1
     - 32 hypotheses of 8 words, loaded by software
   * - S-PSS waveforms
     - fakeram_256x64
     - 1
     - the two roots' time-domain symbols, loaded by software
   * - Reconstruction
     - fakeram_256x64
     - 4
     - one per antenna, transform spectra and then the reconstructed symbols
   * - Candidate list
     - fakeregfile_32x46
     - 2
     - one bank of 32 entries per S-PSS root
   * - Track table
     - fakeregfile_64x64
     - 3
     - identity and state, timing, frequency and power

A residual word holds two consecutive samples of one antenna. Sample 2w is in
bits 31:0 and sample 2w + 1 in bits 63:32, each with I in the low 16 bits and
Q in the high 16 bits, two's complement. Word indices run from 0 to 2,047.

A reconstruction buffer holds the S-PSS symbol at addresses 0 to 127 and the
S-SSS symbol at 128 to 255, in the residual's word format. All eight inverse
transforms finish before the cancel starts, because each buffer has one port.


Search
======

Decimation
----------

The decimated sample of word w is one bit each for I and Q. The I bit is the
sign of I(2w) + I(2w + 1), summed in 17 bits. A negative sum gives the value
-1 and any other sum, zero included, gives +1. Q is formed the same way. The
window ring is the 2,048 decimated samples of an antenna.

Score
-----

For hypothesis h at lag p (0 to 2,047), every antenna a correlates 128 window
samples with the template of h::

   C_a = sum over k = 0..127 of  w_a[(p + k) mod 2048] * conj(t_h[k])
   Re_a = sum (wi * ti + wq * tq)
   Im_a = sum (wq * ti - wi * tq)
   score = sum over a of (Re_a^2 + Im_a^2)

Window values are +1 or -1 and template values are -3, -1, +1 or +3, so
\|Re\| and \|Im\| are at most 128 x 6 = 768, which fits 11 signed bits. The
score is at most 4 x 2 x 768^2 = 4,718,592, below 2^23, and is exact in 23
unsigned bits. Every term of Re and Im is a sum of two odd products, so both are
even and the score is a multiple of 4. The peak finder therefore carries
score / 4 in 21 bits. Lags from 1,921 to 2,047 wrap past the window's end and
are masked before the segment maximum is taken, so the last segment of the
full search holds lag 1,920 alone.

Sweep
-----

The 65,536 positions (32 hypotheses times 2,048 lags) are swept as one
sequence, hypothesis by hypothesis and lag ascending. Each cycle, engine e
scores the position q + e, where q advances by N. Each engine holds the
template of its own hypothesis and loads the next one from a staging register
when its position crosses into the next hypothesis, so the sweep never idles.
Scores issue for ceil(65,536 / N) cycles and are final a fixed pipeline latency
later.

Segments and the candidate list
-------------------------------

A segment is 16 consecutive lags of one hypothesis (segment = lag div 16). In a
re-search the span's first and last lag clip the end segments. The maximum score
of every segment (the lowest lag on a tie) is inserted into the list of its root
if it is strictly greater than ``SEARCH_THRESHOLD``. Segments are inserted in
sweep order.

An insertion into a root's bank follows the first rule that applies:

1. If an entry of that bank lies within 2 lags (plain difference, no wrap), the
   entry with the lowest index among them is compared. The new peak replaces it
   if its score is strictly greater and is dropped otherwise.
2. If the bank has a free entry, the peak takes the lowest free index.
3. The peak replaces the entry with the lowest score (the lowest index on a
   tie) if its score is strictly greater, and is dropped otherwise.

A full search first empties both banks. A pop removes and returns the entry
with the highest score over both banks, root 0 first on a tie and then the
lower lag. A removed entry leaves its index free.


Detection
=========

Both S-PSS symbols of a source carry one sequence, so a source gives two peaks
137 lags apart, and a candidate at lag L can belong to either symbol. Lag L
points at sample 2L, the first sample after the prefix of an S-PSS symbol. A
sync block is four symbols of 274 samples (18 of prefix and 256 of body),
S-PSS, S-PSS, S-SSS and S-SSS, 1,096 samples in all.

The detector transforms the symbols at samples 2L and 2L + 548 of every
antenna, with the prefix removed and the candidate's frequency offset taken
out. The second of them is an S-SSS in both cases. A candidate above lag 1,646
would need samples past the window's end, so it is dropped without a read. The
S-SSS search combines the antennas coherently, with the S-PSS channel estimate
as reference, and scores the 336 identities of the candidate's root in three
passes of 112 cyclic shifts. Because the second S-SSS sequence is an
m-sequence, each pass is one 128-point Walsh-Hadamard transform. The metric is \|C\|^2 / (127 sum \|Z\|^2) in units of
1/65,536, where Z are the combined products quantized to 4 bits and C their
correlation with the identity's sequence. A perfect match scores 65,536. The
identity is confirmed when its metric exceeds ``DETECT_THRESHOLD`` and the
S-PSS check agrees.

The S-PSS check correlates one symbol of every antenna against the stored S-PSS
waveform and compares the result with the same correlation on the candidate's
own symbol. Each correlation sums the energy over waveform offsets of -2 to +2
samples, because the S-PSS fills half the band and its autocorrelation has
nulls 2 samples off, where the search can place a peak. The check matches when
four times the check symbol's correlation exceeds the candidate's, and the
match decides which S-PSS the peak was.

* If 2L - 274 is 0 or more, the check reads the symbol at 2L - 274. A match
  means that L was the second S-PSS and the block starts at 2L - 292. No match
  means that L was the first S-PSS and the block starts at 2L - 18.
* If 2L - 274 is negative, that symbol lies before the window, so the check
  reads the symbol at 2L + 274 instead. A match means that L was the first
  S-PSS and the block starts at 2L - 18. No match means that L was the second
  S-PSS of a block that starts before the window, and the candidate is dropped.

The block start stays on the frame given by the peak's lag. The fine timing
is the delay of the channel's phase slope across subcarriers, in 1/256 sample
and limited to half a sample (-128 to +127). The slope follows the channel's
centre of power, and after a few cancels the residues of other sources too, so
it is reported and never moves the block start. A block fits when its start
lies from 0 to 3,000, so that all 1,096 samples lie inside the window. A
candidate that does not fit is dropped without a reconstruction.

The channel estimate of every antenna is restricted to delays within the
cyclic prefix by smoothing across eleven subcarriers with the weights 1, 2, 3,
4, 4, 4, 4, 4, 3, 2, 1 over 32, the edge subcarriers repeated beyond the band.
The identity products use the smoothed estimate, which lets a crowded window
confirm more of its weaker sources, while the slope and the power use the
estimate as it is. A confirmed source that fits has its estimate rotated to the
frame start and smoothed again for the reconstruction.
Without that restriction the estimate of a strong source also takes in a weak
source that overlaps it, and the cancel removes half of the weak one. The
window is wider than the prefix alone asks for, because a residual frequency
offset of up to half the search's step leaks each S-PSS subcarrier into its
neighbours with alternating sign, and the wider window takes that leakage down
further.

The cancel of a source under heavy overlap leaves a residue 10 to 16 dB below
it, which the search can find again. A candidate whose SL-SSID equals that of
one of the last 24 sources confirmed in the same window, within 278 lags (two
symbols and 8 samples) of its lag, is taken for such a residue and dropped.
The list is emptied when a window starts, because a periodic source comes back
at its old lag in a later window and must be found there. Fine frequency comes
from the phase between the S-PSS and S-SSS, which are 548 samples apart, and
the reported frequency is the candidate's offset plus the fine estimate. The
inverse transforms of the channel times the S-PSS and times the S-SSS go to
the reconstruction buffers.

The reported power is the sum of the squared channel over the four antennas and
127 subcarriers, shifted right by 14 bits and saturated to 65,535. The channel
of a subcarrier is its bin times the S-PSS element, in the stream's LSB,
because the forward transform divides its sum by 256. Before squaring, each
component is truncated by an arithmetic shift right of s bits and limited to
the range -127 to 127, and the sum is shifted left by 2s ahead of the shift
right by 14. Here s = max(e div 2 - 2, 0), where 2^e is the quantization step
of Z, and for one source the cut keeps about five bits of the channel. The
power is therefore close to the mean \|x\|^2 of the S-PSS symbol summed over
the antennas and divided by 2^14, which is A^2 / 2,048 when I and Q each have
an RMS of A LSB on every antenna. A noiseless source with A = 800 reads 293 to
328 over its carrier phase and frequency, 312 on average against 312.5 from
the formula, and always gives power code 16. The power saturates near
A = 11,600.

The fixed-point detail of the detector is given by its reference model
(``model/det.py``).


Cancel and re-search
====================

The cancel subtracts the reconstructed symbols, rotated by the source's
frequency and placed at its block start, from the four sync symbols with their
prefixes. It processes one sample of every antenna each cycle in eight lanes
(I and Q of four antennas). For s = 0 to 1,095, counted from the block start::

   j = s div 274,   m = s mod 274
   r = symbol sample (m - 18) mod 256 of the S-PSS (j = 0, 1) or the S-SSS (j = 2, 3)
   phase = (frequency * s) mod 2^20,   index = phase[19:10]
   c = cos_table[index],   d = sin_table[index]
   rotated_I = (rI * c - rQ * d + bias) >>> 15
   rotated_Q = (rI * d + rQ * c + bias) >>> 15
   new = saturate16(residual - rotated)

``cos_table[i]`` is round(32767 cos(2 pi i / 1024)) and ``sin_table[i]`` is
round(32767 sin(2 pi i / 1024)), with halves rounded away from zero. The
products are exact and the shift is arithmetic. The base revision has
``bias`` = 0, so it rounds towards minus infinity. The respin has ``bias`` =
2^14 and rounds to nearest. The rotated value keeps its full width, and only the
difference is saturated to -32,768 to 32,767. A lane's saturation flag is set
for each write-back whose value the saturation changed.

The rotated reconstruction does not depend on the residual, so it is computed
ahead, and only the subtract, the saturation and the write are between a
residual read and its write-back. A write-back lands at most 6 cycles after its
read. The nominal latency is at most 5 cycles, so that a write-back delayed
by one cycle still lands within 6. The cancel wins every bank conflict.

The re-search covers every lag whose 128 words overlap a cancelled sample.
With w0 = block_start div 2 and w1 = (block_start + 1,095) div 2, the span runs
from max(0, w0 - 127) to min(1,920, w1), which is 675 lags for an even block
start. The re-search first deletes every candidate of both roots whose lag lies
in the span, then sweeps the span for all 32 hypotheses, with the same segment
and insertion rules. Its first hypothesis trails the cancel pointer at a fixed
distance, so it reads only words that have been written back. Above N = 4 the
loader reads half-blocks of four words while the cancel runs, because a block
of N words would too often need the bank that the cancel holds.

The span does not wrap, so every hypothesis starts again at the span's first
lag. The loader saves the window register when the first hypothesis starts and
restores it for each later one, so that no hypothesis waits for the register to
refill.


Track table
===========

A confirmed source that fits is placed in the 160 ms period in units of 1/256
sample::

   sample = (slot * 3840 + half * 1920 + block_start) mod 1,228,800
   timing = (sample * 256 + timing_fine) mod 314,572,800

It is associated with the first valid entry (lowest index) that has the same
SL-SSID and a timing error of at most 32 samples (8,192 units), the error being
taken into the range of half a period either side. An associated entry is
updated with a gain of 1/4 (each estimate moves by the arithmetic shift right by
2 of its error) for timing, frequency and power, and its age is cleared. A
source without an entry takes the lowest free index and is reported as a new
track. When the table is full the source is reported as untracked.

At the end of every window, each valid entry that was neither updated nor taken
in that window ages by one, and an entry whose age reaches ``TRACK_AGE_LIMIT``
is freed, so the age never passes 255. A limit of 0 acts as 1.


Iteration schedule and cycle budget
===================================

A window's processing time is counted from the cycle after its last sample is
written to the acceptance of its closing report. With 24 confirmed iterations it
must end within one slot (614,400 cycles) at every accepted N. At N = 6 the full
search must issue in 10,923 cycles, and one detect-cancel-track iteration must
take at most 8,000 cycles, as the requirements set.

A transform step takes its input cycles, 128 cycles of drain and a pipeline
depth taken as 40. Eight transforms of 256 samples at two samples a cycle take
8 x 128 + 128 + 40 = 1,192 cycles. The cancel takes 1,096 cycles and about 10
of latency. After the cancel, the first re-search hypothesis still has 127 lags
to score, because its last 127 lags wait for the last cancelled word. Each other
hypothesis takes ceil(675 / N) cycles.

As built, the transform's latency is 157 cycles, drain included, so a transform
step takes 1,024 + 156 = 1,180 cycles. The detector smooths each antenna's
channel estimate in one pass over the reconstruction buffers between the S-PSS
and the S-SSS transforms, and it holds its residual reads for 16 cycles ahead
of the last S-SSS symbol to leave the buffers to those passes, so the forward
step takes 16 cycles more. The cancel takes 1,110 cycles from start
to done, and 1,112 with an odd block start.

.. list-table:: Iteration budget in cycles
   :header-rows: 1
   :widths: 46 13 13 14 14

   * - Step
     - N = 2
     - N = 4
     - N = 6
     - N = 8
   * - Candidate pop and set-up
     - 50
     - 50
     - 50
     - 50
   * - Forward transforms (8), channel smoothing
     - 1,208
     - 1,208
     - 1,208
     - 1,208
   * - S-SSS search, S-PSS check in parallel
     - 450
     - 450
     - 450
     - 450
   * - Inverse transforms (8), track association in parallel
     - 1,192
     - 1,192
     - 1,192
     - 1,192
   * - Cancel, first re-search hypothesis trailing
     - 1,106
     - 1,106
     - 1,106
     - 1,106
   * - End of the first hypothesis, ceil(127 / N)
     - 64
     - 32
     - 22
     - 16
   * - Other 31 hypotheses, 31 x ceil(675 / N)
     - 10,478
     - 5,239
     - 3,503
     - 2,635
   * - Report
     - 20
     - 20
     - 20
     - 20
   * - Iteration
     - 14,568
     - 9,297
     - 7,551
     - 6,677

At N = 6 the iteration has 449 cycles (5.6%) in hand against 8,000. If the
re-search had to refill its window register between hypotheses it would lose
about 31 x 21 = 650 cycles and miss, which the saved window register avoids.

.. list-table:: Window budget in cycles
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - 
     - N = 2
     - N = 4
     - N = 6
     - N = 8
   * - Full search, ceil(65,536 / N)
     - 32,768
     - 16,384
     - 10,923
     - 8,192
   * - Issue cycles times N
     - 65,536
     - 65,536
     - 65,538
     - 65,536
   * - 24 iterations
     - 349,632
     - 223,128
     - 181,224
     - 160,248
   * - Window
     - 382,400
     - 239,512
     - 192,147
     - 168,440
   * - Margin against 614,400
     - 232,000
     - 374,888
     - 422,253
     - 445,960
   * - Largest iteration that still fits
     - 24,234
     - 24,917
     - 25,144
     - 25,258

The window figures leave out the search's pipeline latency and the closing
report, a few tens of cycles. A dropped candidate costs the pop and the
detection, 1,708 cycles, and counts as an iteration. Issue cycles times N stay
at most 65,543 for every N from 2 to 8, because the last cycle leaves at most
N - 1 engines idle.

The testbench prints these figures as ``FIGURE NAME VALUE`` lines in its
workload run, and a throughput script runs that workload on the RTL elaborated
at N = 2, 6 and 8 as well as at the built value.

.. list-table:: Throughput figures
   :header-rows: 1
   :widths: 24 50 26

   * - Figure
     - Meaning
     - Limit
   * - ``window_cycles``
     - ``WINDOW_CYCLES`` of a window with 24 confirmed iterations
     - at most 614,400
   * - ``search_issue_cycles``
     - ``SEARCH_CYCLES``, first to last score issue of the full search
     - times ``engines``, at most 65,543
   * - ``engines``
     - N, from ``CAPABILITY``
     -
   * - ``iteration_cycles``
     - ``ITERATION_CYCLES``, the longest iteration of the window
     - at most 8,000 at N = 6


Clocks, resets and modes
========================

The core clock ``clk`` has a period of 813.802 ps. The bus clock ``axil_clk``
is ``clk`` divided by 2 outside the block (1,627.604 ps), from the same source
and with rising edges aligned. Only the AXI4-Lite slave runs on ``axil_clk``. It
passes each transaction to the register file on ``clk`` by a four-phase request
and acknowledge that is timed as a synchronous path, so no synchronizer sits
between the two clocks, and a one-cycle core event is never sampled by the
slower clock.

Each domain has its own reset pin. Both assertion and release pass a
three-flop synchronizer in the domain, because the kit's scan flops have no
reset pin and registers are reset through D. An unsynchronized assertion could
reach the two ends of a transfer between the clocks in different cycles and
tear it. A short delay line after each synchronizer (2 ``clk`` flops for the
core, 1 ``axil_clk`` flop for the bus) lets the AXI4-Lite slave, which takes the
synchronizer outputs ahead of it, withdraw its readies before either reset
reaches its logic. While a synchronized reset is held, every clock gate of its
domain is forced open so that gated groups are reset. What each reset does at the ports,
and its minimum length, are given in :doc:`interface`.

.. list-table:: Modes
   :header-rows: 1
   :widths: 15 45 40

   * - Mode
     - Clocks
     - Held
   * - ``func``
     - ``clk`` 813.802 ps, ``axil_clk`` 1,627.604 ps
     - ``test_mode`` = 0, ``scan_enable`` = 0
   * - ``shift``
     - ``clk`` and ``axil_clk`` both 10 ns, in phase
     - ``test_mode`` = 1, ``scan_enable`` = 1

Clock gates are the kit's ICG, with the test enable driven by ``test_mode`` or
``scan_enable``. The gated groups are each engine, the loader, the transform,
the identity search and the cancel lanes.


Floorplan
=========

Outline
-------

The outline is an L. The sidelink channel estimator takes the northeast quarter
of the bounding box, so nothing of this block is placed, routed or pinned there.

The macros cover 27,591.6 um2::

   fakeram_256x64     38 x 16.72 x 42.0 = 26,685.1
   fakeregfile_32x46   2 x  6.08 x 16.8 =    204.3
   fakeregfile_64x64   3 x  8.36 x 28.0 =    702.2

The width of the west arm follows from the residual buffer. Four columns of
macros with two lane channels of 34 um take 4 x 16.72 + 2 x 34 = 134.9 um, so
the arm is 135 um wide. Eight macros stack to 8 x 42 = 336 um, so the height is
350 um. The bounding box is 270 x 350 um, and the notch is 135 x 175 um.

.. list-table:: Areas
   :header-rows: 1
   :widths: 40 20 20 20

   * - Region
     - Size (um)
     - Area (um2)
     - Macros (um2)
   * - Bounding box
     - 270 x 350
     - 94,500
     -
   * - Notch (keep-out)
     - 135 x 175
     - 23,625
     -
   * - West arm
     - 135 x 350
     - 47,250
     - 22,471.7
   * - South arm
     - 135 x 175
     - 23,625
     - 5,120.0
   * - L
     -
     - 70,875
     - 27,591.6

The starting utilization is 58% with spares, counting cells and macros over the
L. That places 0.58 x 70,875 = 41,108 um2, which leaves 13,516 um2 for cells
once the macros are subtracted. The first estimate is 13,000 um2 of cells, and
153 spare groups add 196 um2.

The floorplan recomputes the outline from every netlist in the same way. It
counts each flop at the area of its scan flop, adds 1.5% for spares, adds the
macros and divides by 0.58 to get the L's area, which is three quarters of the
bounding box. The box keeps the height-to-width ratio of 350 / 270 = 1.296 and
is never lower than 8 x 42 + 14.5 = 350.5 um, the residual stack and a tapped
strip under it. The two lane channels share what the four columns leave of the
west arm.

The L's centroid is at (112.5, 145.8) um, found from the centroids of the
bounding box (135, 175) and of the notch (202.5, 262.5) weighted by their
areas.

West arm
--------

The residual buffer stands in four columns of 8 macros. The first and third
columns are mirrored so that each pair faces across a lane channel with its
pins towards it. In each channel, the northern 4 + 4 macros hold one antenna
and the southern 4 + 4 another. Each antenna's capture writes, decimators and
cancel lanes sit in its own stretch of channel, so that the cancel's
write-back loop stays inside it and the loader reaches every bank in the arm.

South arm
---------

The search array is an east-west spine of window and template registers with
engines on both sides. The template memory is at its western end, nearest the
loaders. The detector, the S-PSS waveform memory and the four reconstruction
buffers are at the arm's western end, next to the southern antennas' lanes. The
candidate list lies between the peak finder and the sequencer, its two banks
10.8 um in from the east edge and 10.8 um apart, so that the grid reaches them
from every side. The track table,
sequencer, report output, register file and AXI4-Lite slave are along the south
edge under their pins.

Macros are placed flush with the core's edge or with a gap that still takes
taps, and keep halos for the hold buffers that their inputs need. The end cap
of every row is a tap cell, so a row segment between two memories, or between
a memory and the edge, holds a tap at each end however short it is. The layout
check asks for a tap in every row of every gap beside a memory.

Pins
----

.. list-table:: Pins per edge
   :header-rows: 1
   :widths: 20 50 15

   * - Edge
     - Ports
     - Pins
   * - West
     - stream (128 data, valid, ready, user)
     - 131
   * - South
     - reports (66), AXI4-Lite (114), clocks and resets (4), test (34)
     - 218
   * - North, east, notch
     - none
     - 0

The stream pins are grouped by antenna at the height of that antenna's stretch
of lane channel. The west edge gives 350 / 131 = 2.7 um a pin. The report and
AXI4-Lite pins lie under the south arm, 135 um for 180 pins or 0.75 um a pin,
which is 15 tracks of M5 at its 48 nm pitch.

Port budgets
------------

.. list-table:: Port budgets in ps
   :header-rows: 1
   :widths: 30 16 16 16 22

   * - Interface
     - Period
     - External
     - Uncertainty
     - Left inside
   * - Stream input
     - 813.8
     - 366
     - 25
     - 422.8
   * - Report output
     - 813.8
     - 326
     - 25
     - 462.8
   * - AXI4-Lite, ``axil_clk``
     - 1,627.6
     - 814
     - 25
     - 788.6

The budgets leave room for a register near the pins and little logic before
it. Hold is checked with an external delay of 0 and an uncertainty of 8 ps.


Power grid
==========

Rails run on M1 and M2 along the rows. Straps on M5 and M6 cross the core and
the macros, and M5 meets the macros' M4 supply pins. M7 straps cross the M6
straps and the M8 mesh, and a mesh on M8 and M9 is fed from a bump pattern on
M9 and carries power alone. Each strap layer crosses the one below it: M6 and
M8 both run horizontally, and joined directly they would meet only where two
straps happen to overlap. M7 carries signals between its straps, which take
about a fifth of its tracks, and M6 gives its straps about a quarter.

The bumps stand 40 um apart, so most of the drop builds up laterally in the
upper layers. M8 takes the widest strap that the technology allows, and the
mesh runs at half the bump pitch. The register files draw as much as a 256x64
memory on a third of its width, so they get M5 straps of their own at a tenth
of the core pitch, and the two candidate lists stand apart and away from the
east edge, with grid on every side.

Each strap and mesh line is a pair of ``VDD`` and ``VSS`` wires repeated at
the pitch below. The memories get a 1 um halo in the grid.

.. list-table:: Power grid
   :header-rows: 1
   :widths: 16 28 20 18 18

   * - Layer
     - Use
     - Direction
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails
     - along the rows
     - 0.018
     - 0.27
   * - M5
     - straps, to memory M4 pins
     - vertical
     - 0.12
     - 5.4
   * - M5 over register files
     - straps, to their M4 pins
     - vertical
     - 0.12
     - 0.54
   * - M6
     - straps
     - horizontal
     - 0.288
     - 2.7
   * - M7
     - straps, M6 to M8
     - vertical
     - 0.544
     - 5.4
   * - M8
     - mesh
     - horizontal
     - 2.0
     - 10
   * - M9
     - mesh and supply pins
     - vertical
     - 2.0
     - 10

The static drop must stay within 3% of the supply on each rail. Sign-off takes
the power at the typical corner, 0.7 V, so the limit there is 21 mV. The macros
draw 38 x 2.0 + 5 x 1.2 = 82 mW on top of their own Liberty power, which puts a
register file at about 8 mW in the workload. The cells' share comes from the
workload's activity.


Clock tree
==========

The L's centroid lies at 5/12 of the box's width and 5/12 of its height,
whatever its size. ``clk`` enters on the south edge below it, and a trunk of
three BUFx16f buffers, evenly spaced, takes it north to the centroid. The tree
is built below the last trunk buffer from low-threshold buffers (BUFx24 at the
root, BUFx12, BUFx8 and BUFx4 below), which take about a fifth off the
insertion delay of a tree this deep at the slow corner.

The macros' clock pins are taken off the clock before the tree is built and
hung on the nearest register leaf afterwards. Built on their own, they get a
tree that clocks them well ahead of the flops and costs thousands of hold
buffers.

``axil_clk`` enters beside ``clk`` and clocks only the AXI4-Lite slave, about a
hundred flops, so its own tree is about 300 ps shorter than the core tree. The
two clocks are timed together across the register file's handshake, and each
bus-to-core bit would need that much hold delay. A chain of BUFx4 buffers at
the ``axil_clk`` pin therefore delays its tree until its mean register arrival
lies within 15 ps of the core tree's.

The port budgets count from the mean register arrival of each clock, and a
register on a port path must be clocked within 5% of the period of it
(40.7 ps). After the tree, a port register more than 20 ps off the mean is
moved to the nearest leaf of the same clock net (never across a clock gate)
whose registers lie within 8 ps of the mean.

That estimate misses the west arm, whose upper clock nets span 100 um and more
and come out up to 50 ps late once routed, with every leaf near the capture's
registers as late. So after detailed routing the block is extracted and each
register's arrival measured again. The buffers of the three levels above a
port register more than 20 ps late that drive nets longer than 40 um are sized
up one step a round, for up to four rounds, and only the nets of the sized and
legalized cells are routed again. The levels further up feed most of the block
and are left alone.


Routing and timing repair
=========================

Signals are routed on M2 to M7 and clocks on M4 to M7. Once detailed routing
and the port register step are done, the block is extracted and repaired at
both corners on its routed wires, for up to two rounds, and only the nets of
changed cells are routed again. Setup and hold are each repaired to 10 ps of
slack. The setup margin covers the difference between the repair's own
extraction, which prices only the nets that can decide timing exactly, and
sign-off's full extraction. On r11, with no setup margin, the flow read +0.6 ps
where sign-off read -4.7 ps on one endpoint.


Scan
====

Every flip-flop is scanned except the reset synchronizers and the spare flops.
There are 16 chains, stitched by location after a first global placement.
Chains 0 to 14 hold the ``clk`` flops and chain 15 the ``axil_clk`` flops, so
no chain needs a lockup latch. Until the chains are
stitched, ``scan_out`` is tied low in the RTL.

The stitching writes the chain list, with the clock, the length and the flops
of each chain in shift order, to ``build/slsd/place_reports/scan_chains.txt``.
The clock tree, hold repair and the routed repair put buffers and inverter
pairs between a flop and the next but reorder no chain, so the list also
describes the final netlist. ``make scan-shift`` shifts a pattern through every
chain of the final netlist in zero-delay simulation and compares what leaves
each chain with its length from the list. ``make scan-shift-cut`` ties one SI
low in the middle of chain 3 and passes only when that chain alone fails.


Spares and the metal-only respin
================================

A spare group holds a NAND2, a NOR2, an inverter, an AOI21, an AO22, a second
inverter that serves as the mux (the kit has no two-input mux cell) and two scan
flops. Their inputs are tied to the group's own tie-low cell, and the flops'
clocks are tied low. With x1 cells a group takes 1.28 um2.

The eight spare cells of each group must make up at least 1.5% of all
instances, spares and ties included. With I functional instances and g groups,
8g >= 0.015 (I + 9g), so g >= 0.015 I / 7.865, which is 153 groups at 80,000
instances. The flow sizes them for 15% more instances, to leave room for the
buffers that later steps add. Every point of cell area must lie within 30 um of
a group. On a square grid that needs a pitch of at most 30 x 1.41 = 42 um, or
about 25 groups over the 43,300 um2 left by the macros, so the count governs and
the groups are about 17 um apart. Extra groups go where the cancel lanes or the
register file fill a tile. The groups are placed after global placement, and
their gates are kept from optimization.

The respin changes only M1 to M7 and vias. Its two changes are prepared in the
base.

* Rounding. Each lane's rounding term is in the base RTL, enabled by a kit tie
  cell behind a wrapper that is low in the base. The respin connects it to logic
  1 from a spare inverter whose input is tied low.
* Sticky saturation bit. The base takes the eight lanes' saturation flags ahead
  of the lanes' clock gate, qualified by the write-back, and keeps their OR in
  one register beside the register file. ``STATUS`` bit 8 reads a tie. The
  respin builds the bit from a spare flop on an ungated ``clk`` leaf, inserted
  in a ``clk`` chain. It is set by the kept register, cleared by any write of
  ``STATUS`` and by the synchronized core reset, and then drives bit 8.

The base and the respin are XOR-clean below M1.

Building the respin
-------------------

The base's RTL, constraints and flow scripts stay as they are, so make still
rebuilds the base database. The respin's RTL change is ``eco/rtl.patch``, and
``make eco-rtl`` applies it to a copy in ``build/slsd/respin/rtl``. The layout
change is ``flow/eco.tcl``, which ``make eco`` runs on the base's
``final.odb``. It writes the respin's database, DEF, netlists, SPEF and timing
reports at both corners to ``build/slsd/respin``, and ``reports/eco.txt`` there
lists the spare cells it used and the nets it touched.

.. list-table:: Respin targets
   :header-rows: 1
   :widths: 25 75

   * - Target
     - Result
   * - ``eco-rtl``
     - patched RTL copy
   * - ``eco-tb``
     - patched testbench copy, with the respin's expectations
   * - ``eco-design``
     - design description of the copy, for sign-off
   * - ``eco-synth``
     - synthesized netlist of the copy
   * - ``eco``
     - respin layout from the base's final database
   * - ``eco-gds``
     - respin GDS
   * - ``eco-scan-shift``
     - scan shift through every chain of the respin's final netlist, with the
       respin's chain list
   * - ``eco-equivalence``
     - respin netlist against the patched RTL
   * - ``eco-frozen``
     - sign-off's ``frozen`` check of the respin against the base
   * - ``eco-views``
     - the respin's hand-off views
   * - ``eco-signoff``
     - every check of ``signoff/slsd_respin.toml`` on the respin

The script finds every object by its name or by its connections, never by
coordinates. Every edit moves a pin from one net to another. Before routing
and again after fill, the script compares every cell with the base (master,
location, orientation and placement status) and stops on any difference.

The rounding enable of each lane is the net of its tie cell
(``u_lane_i.u_round_tie.u_cell`` and ``u_lane_q``). In the synthesized netlist
that tie drives three pins, but placement repair gives every further load of a
tie cell a tie cell of its own, so in the base's database it may drive only
one. The script therefore reads the tie's loads from the synthesized netlist
(``build/slsd/synth.v``) and moves each load that sits on a tie cell of its own
back onto the enable, and it stops if a load is missing or sits on anything
else. The tie cell's output is then taken off the net, and the nearest free
spare inverter (``inv`` or ``mux_inv``) drives it instead. The inverter's input
stays on its group's tie-low net, so the enable is high. The lane's tie cell
and the tie cells that lost their load stay in place with no load.

The sticky bit takes five cells of one group, the one nearest to the read mux
of ``STATUS`` bit 8 and its decode gates. The flop holds the bit in its own
polarity and gives its complement on QN. The kept register's QN is a weak
driver and may lie far from that group, so pairs of the free spare inverters
nearest to the line between them repeat it, and no segment of its wire is
longer than 60 um.

.. list-table:: Sticky bit cells
   :header-rows: 1
   :widths: 14 50 36

   * - Cell
     - Inputs
     - Output
   * - ``aoi21``
     - register write (A1), ``STATUS`` decode (A2), flop QN (B)
     - bit held, unless ``STATUS`` is written
   * - ``mux_inv``
     - QN of ``cancel_saturation_seen``
     - OR of the lane flags
   * - ``ao22``
     - core reset and OR of the flags (A), core reset and held bit (B)
     - next state
   * - ``flop0``
     - next state (D), ``clk`` leaf (CLK), scan chain (SI, SE)
     - QN
   * - ``inv``
     - flop QN
     - ``STATUS`` bit 8, in place of the status tie

The ``STATUS`` decode is the other input of the read mux's AND term that the
status tie drove. The register write is the AND3 gate whose inputs come from
``access_write`` and ``hit_register`` through inverters, and whose third input
is the execute state. The core reset comes from the net of the core reset's
buffer tree whose driver lies nearest the flop. The flop's clock is the
nearest leaf of ``clk`` whose buffers lead to the clock pin without a clock
gate. In the scan chain the flop follows the nearest ``clk`` scan flop. It
takes that flop's QN on SI and its scan enable, and drives the SI that the
flop drove before (or the chain's output buffer). The chain grows by one flop
and one inversion. The script writes the respin's own chain list to
``build/slsd/respin/scan_chains.txt``, which is the base's list with the spare
flop after the flop that it follows. Before routing, it traces every chain of
that list from its scan input through its flops in order to its scan output,
through buffers and inverter pairs only, with every flop on the chain's clock,
and it stops on any difference.

The router's incremental session opens before the first edit. The wires of
every touched net are removed, the session closes and detailed routing
finishes the nets. Fill then runs as in the base and must find no gap.

You check the respin with ``make eco-equivalence``, which runs the base's
equivalence job on the respin's netlist against the patched RTL, guided by the
inner stages of the patched copy's own synthesis. The netlist copy that the
proof reads gives the sticky bit's spare flop the name that synthesis gives
the RTL register, because under its spare name the proof found no partner for
it and left the bit's read data undecided. You also check it with
``signoff/slsd_respin.toml``, whose ``[frozen]`` table holds every cell, the
ports, the pins, the outline and the M8 and M9 mesh with their vias (V7, V8).
Its power table is the base's, with the same bump feed points and activity.

The respin's bench is the base's with ``eco/tb.patch`` applied, which
``make eco-tb`` writes to ``build/slsd/respin/tb``. It compares the reports,
candidate list and track table with the reference model run with rounding
(``reports_respin.hex``, ``candidates_respin.hex`` and ``track_respin.hex`` in
each case folder), and it checks ``STATUS`` bit 8 in every run. The bit must
read 0 before a window and after a window that does not saturate. In the
saturation run it must read 1 after the saturating window and on a second
read, 0 after a write of 0, 1 again after a core reset and a second pass of
the window, and 0 after a further core reset.

The workload cannot place a saturation in the cycle of a ``STATUS`` write, so
the patched register file also has a bench of its own (``make eco-sticky``,
``tb/slsd_sticky_tb.sv`` in the patched copy). It sets the bit from every
lane, clears it with a write that has no strobes, and places one saturation 0
to 9 cycles after the request of a clearing write. The bit must read 1 when
the registered flag comes in the cycle of the write or later, and 0 when it
comes earlier. The bench fails when no delay hits the write's cycle. It was
seen to fail on a register file that clears the bit in that cycle.

Respin results
--------------

On the r14 base the script uses 15 spare cells: the sticky bit in
``spare_g360``, 3.2 to 7.4 um from the gates it joins and 147 um from the kept
register, two inverters that repeat the kept register's wire
(``spare_g183_mux_inv`` and ``spare_g142_inv``), and eight inverters within
5.4 um of the lanes' rounding loads. It moves 16 rounding loads back from the
tie cells that placement repair had given them, and touches 41 nets. The spare
flop is flop 434 of 2,443 in scan chain 10. Detailed routing leaves no
violation, antenna violation or unrouted net, and the flow reads no slew,
capacitance or fanout violation. The core reset that the sticky bit takes
reaches the kept register's gate through inverter pairs of the routed repair,
which the script follows.

.. list-table:: Timing on extracted wires, ps
   :header-rows: 1
   :widths: 40 20 20 20

   * - Check
     - Corner
     - Base
     - Respin
   * - ``clk`` setup
     - slow
     - 11.15
     - 11.15
   * - ``axil_clk`` setup
     - slow
     - 241.42
     - 241.40
   * - ``clk`` hold
     - fast
     - 12.73
     - 12.73
   * - ``axil_clk`` hold
     - fast
     - 14.68
     - 14.68
   * - sticky bit setup (from the kept register)
     - slow
     -
     - 178.73
   * - sticky bit hold (its own loop)
     - fast
     -
     - 53.59

The sticky bit's setup rests on where placement puts the kept register. On the
trial layout r14t (the runs table), whose netlist differs from r14's only by
the capture and reset changes, the kept register lay 220 um from the sticky
group, the script took four repeaters and the path missed setup by 11.46 ps,
which the respin's flow check reports.

Before the script moved the split rounding loads, sign-off's comparison of the
respin's final netlist with the synthesized netlist of the patched RTL found
136 cancel registers (``rotated`` of all eight lanes) whose next states
differ, and the gate-level bench of that respin reported wrong reports in the
workload run. With the loads moved, the comparison passes all six items.

The whole sign-off run of the respin on r14 (run record "Whole sign-off run of
the respin on r14, and the hand-off of both revisions") passes 24 checks,
among them equiv, rtl, frozen (0 cells added, moved or resized, 43 nets
routed again, 9 removed cells that are the eight lane tie cells and the status
tie, which stay in place but lose their only connection), lvs, drc, slack
(setup +13.9 ps, hold +11.8 ps), electrical, clocks, power and the static drop
(2.06% on VDD, 2.15% on VSS). It ends with SIGNOFF OPEN on the base's listed
detection items only.

The project's own equivalence proof of the respin's netlist against the
patched RTL (``make eco-equivalence``) passes (exit 0) in about two minutes,
with the sticky bit's flop under its register's name. Under the spare's name it
ended with no answer (exit 2) on bit 8 of the register file's read data. On a
copy whose sticky flop takes its hold term as next state, the proof ends with
no answer after its hour, which counts as a failure.

Sizes and margins
=================

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - Quantity
     - Value
     - From
   * - Core clock period
     - 813.802 ps
     - 1 / (160 x 7.68 MHz)
   * - Slot
     - 614,400 cycles
     - 0.5 ms, 3,840 samples x 160
   * - Full search at N = 6
     - 10,923 cycles
     - ceil(65,536 / 6)
   * - Iteration at N = 6
     - 7,551 cycles
     - 5.6% under 8,000
   * - Window at N = 2
     - 382,400 cycles
     - 37.8% under one slot
   * - Macro area
     - 27,591.6 um2
     - 43 macros
   * - L area
     - 70,875 um2
     - 94,500 - 23,625
   * - Utilization
     - 58%
     - 41,108 um2 placed
   * - Pins
     - 131 west, 218 south
     - 349 ports
   * - Stream input inside the block
     - 422.8 ps
     - 813.8 - 366 - 25
   * - Report output inside the block
     - 462.8 ps
     - 813.8 - 326 - 25
   * - AXI4-Lite inside the block
     - 788.6 ps
     - 1,627.6 - 814 - 25
   * - Static IR drop
     - 21 mV a rail
     - 3% of 0.7 V, the typical corner of the power check
   * - Spare groups
     - 153 or more
     - 1.5% of 80,000 instances
