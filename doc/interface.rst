============================================
Sidelink synchronization detector: interface
============================================

The block takes a four-antenna sample stream, sends one 64-bit report for each
source that it finds and one at the end of every window, and is set up and
read through an AXI4-Lite slave. This document specifies everything that you
see at its ports and registers. The internal arithmetic and the schedule are
in :doc:`plan`.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 7 8 13 50

   * - Name
     - Width
     - Dir.
     - Clock
     - Meaning
   * - ``clk``
     - 1
     - in
     -
     - core clock, 1.2288 GHz
   * - ``rst_n``
     - 1
     - in
     - none
     - core reset, active low
   * - ``axil_clk``
     - 1
     - in
     -
     - bus clock, ``clk`` divided by 2
   * - ``axil_rst_n``
     - 1
     - in
     - none
     - bus reset, active low
   * - ``s_axis_tdata``
     - 128
     - in
     - ``clk``
     - one sample of each antenna
   * - ``s_axis_tvalid``
     - 1
     - in
     - ``clk``
     - beat valid
   * - ``s_axis_tready``
     - 1
     - out
     - ``clk``
     - beat accepted
   * - ``s_axis_tuser``
     - 1
     - in
     - ``clk``
     - first sample of a slot
   * - ``rpt_data``
     - 64
     - out
     - ``clk``
     - report word
   * - ``rpt_valid``
     - 1
     - out
     - ``clk``
     - report valid
   * - ``rpt_ready``
     - 1
     - in
     - ``clk``
     - report accepted
   * - ``s_axil_awaddr``
     - 16
     - in
     - ``axil_clk``
     - write address
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - 1, 1
     - in, out
     - ``axil_clk``
     - write address handshake
   * - ``s_axil_wdata``
     - 32
     - in
     - ``axil_clk``
     - write data
   * - ``s_axil_wstrb``
     - 4
     - in
     - ``axil_clk``
     - byte strobes
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - 1, 1
     - in, out
     - ``axil_clk``
     - write data handshake
   * - ``s_axil_bresp``
     - 2
     - out
     - ``axil_clk``
     - write response, OKAY (00) or SLVERR (10)
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - 1, 1
     - out, in
     - ``axil_clk``
     - write response handshake
   * - ``s_axil_araddr``
     - 16
     - in
     - ``axil_clk``
     - read address
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - 1, 1
     - in, out
     - ``axil_clk``
     - read address handshake
   * - ``s_axil_rdata``
     - 32
     - out
     - ``axil_clk``
     - read data
   * - ``s_axil_rresp``
     - 2
     - out
     - ``axil_clk``
     - read response, OKAY (00) or SLVERR (10)
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - 1, 1
     - out, in
     - ``axil_clk``
     - read data handshake
   * - ``scan_enable``
     - 1
     - in
     - both
     - shift the scan chains
   * - ``test_mode``
     - 1
     - in
     - static
     - test mode, 0 in functional use
   * - ``scan_in``
     - 16
     - in
     - both
     - scan chain inputs
   * - ``scan_out``
     - 16
     - out
     - both
     - scan chain outputs

``axil_clk`` must come from the same source as ``clk``, divided by 2 with its
rising edges aligned to those of ``clk``, because the two domains are timed as
one synchronous design. The AXI4-Lite protection signals (AWPROT, ARPROT) are
left out because the slave would ignore them.


Sample stream
=============

A beat carries one sample of each antenna at 7.68 Msps, antenna a in bits
32a + 31 to 32a, with I in the low 16 bits and Q in the high 16 bits, both in
two's complement. ``s_axis_tuser`` is set on the beat that holds the first
sample of a slot (3,840 samples). Beats may arrive at any rate up to one a
cycle, with gaps, nominally one every 160 cycles.

The block expects element n (0 to 126) of the S-PSS and of the S-SSS on bin
n - 63 (mod 256) of the symbol's 256-point transform, so subcarrier 65 of the
S-SS/PSBCH block must lie at the stream's DC. That is 30 kHz below the
frequency location that ``sl-AbsoluteFrequencySSB`` gives, which is subcarrier
66 (TS 38.213, section 16.1). Reported frequencies are offsets from the
stream's DC.

Out of reset, ``s_axis_tready`` is always high, and every beat is accepted. A
beat that no window captures is dropped and counted in ``BEATS_DROPPED``.

The capture numbers slots from the first ``s_axis_tuser`` beat after reset,
which is slot 0, up to 319, and then wraps with the 160 ms period. The slot
advances at every ``s_axis_tuser`` beat and also after 3,840 beats without
one. The half-slot boundary is at sample 1,920 of the slot. A window captures
4,096 consecutive beats from a half-slot boundary, as the window schedule in
:doc:`plan` describes.


Reports
=======

A report leaves when ``rpt_valid`` and ``rpt_ready`` are both high at a rising
edge of ``clk``. ``rpt_data`` holds still while ``rpt_valid`` is high and
``rpt_ready`` is low, and ``rpt_valid`` drops only after its report is taken.
The reports of a window leave in the order of its iterations, and its closing
report leaves last, before any report of the next window. The block holds four
reports. When they are not taken, processing waits and ``WINDOW_CYCLES`` grows,
while the stream is still accepted.

Source report
-------------

One source report is sent for each confirmed source whose sync block lies
wholly inside the window.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - type
     - 01 for a tracked source, 11 for a source that found the track table
       full
   * - 61:52
     - SL-SSID
     - N_ID1 + 336 x N_ID2, 0 to 671
   * - 51:46
     - track index
     - entry of the track table, 0 for an untracked source
   * - 45
     - new
     - 1 when the source took a new entry, 0 for an untracked source
   * - 44:33
     - block start
     - first sample of the block's first S-PSS prefix, counted from the
       window's first sample, 0 to 3,000
   * - 32:25
     - fine timing
     - signed, in 1/256 sample
   * - 24:5
     - frequency
     - signed, in the frequency format below
   * - 4:0
     - power code
     - 0 for a channel power of 0, otherwise 2m + b, where m is the position
       of the power's highest set bit and b the bit below it (0 when m is 0)

Frequencies are signed 20-bit phase increments per sample at 7.68 Msps, where
2^20 is one cycle per sample. One unit is 7.32 Hz, and 7.5 kHz is 1,024 units.

The block's position in the 160 ms period is slot x 3,840 + half x 1,920 +
block start samples, with slot and half taken from the closing report of its
window.

Closing report
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - type
     - 10
   * - 61:46
     - window number
     - windows completed before this one, low 16 bits (0 for the first window
       after reset)
   * - 45:37
     - slot
     - slot of the window's first sample, 0 to 319
   * - 36
     - half
     - 1 when the window starts at sample 1,920 of its slot
   * - 35:29
     - confirmed
     - source reports sent for this window
   * - 28:24
     - iterations
     - candidates taken from the list, dropped ones included
   * - 23:18
     - dropped
     - candidates not confirmed or not fitting the window
   * - 17:0
     - zero
     -


Registers
=========

Registers are 32 bits wide at byte offsets from the block's base. The slave
decodes 16 address bits and ignores bits 1:0.

.. list-table:: Register map
   :header-rows: 1
   :widths: 18 26 12 44

   * - Offset
     - Name
     - Access
     - Content
   * - 0x000
     - ``ID``
     - RO
     - block identifier
   * - 0x004
     - ``CAPABILITY``
     - RO
     - sizes of this build
   * - 0x008
     - ``CONTROL``
     - RW
     - enable
   * - 0x00C
     - ``STATUS``
     - RO
     - window and track state
   * - 0x010
     - ``SEARCH_THRESHOLD``
     - RW
     - candidate threshold
   * - 0x014
     - ``DETECT_THRESHOLD``
     - RW
     - identity threshold
   * - 0x018
     - ``ITERATION_LIMIT``
     - RW
     - iterations a window
   * - 0x01C
     - ``CAPTURE_STEP``
     - RW
     - half-slots between window starts
   * - 0x020
     - ``TRACK_AGE_LIMIT``
     - RW
     - windows before a track is freed
   * - 0x040
     - ``WINDOW_COUNT``
     - RO
     - windows completed
   * - 0x044
     - ``SOURCE_COUNT``
     - RO
     - source reports of the last window
   * - 0x048
     - ``WINDOW_CYCLES``
     - RO
     - processing time of the last window
   * - 0x04C
     - ``SEARCH_CYCLES``
     - RO
     - issue cycles of the last full search
   * - 0x050
     - ``ITERATION_CYCLES``
     - RO
     - longest iteration of the last window
   * - 0x054
     - ``BEATS_DROPPED``
     - RO
     - beats not captured
   * - 0x058
     - ``CAPTURE_OVERRUNS``
     - RO
     - window starts missed
   * - 0x1000 to 0x17FF
     - ``TEMPLATE``
     - RW
     - template memory, 256 words of 64 bits
   * - 0x1800 to 0x1FFF
     - ``WAVEFORM``
     - RW
     - S-PSS waveform memory, 256 words
   * - 0x2000 to 0x21FF
     - ``CANDIDATE``
     - RO
     - candidate list, 64 words
   * - 0x2800 to 0x2DFF
     - ``TRACK``
     - RO
     - track table, 3 x 64 words

Any other address gets SLVERR, and a read of it returns 0. A write of a
read-only register is answered OKAY and changes nothing. Reserved bits read 0
and ignore writes. A register write changes only the bytes whose strobe is
set. The one exception is the respin's ``STATUS`` bit 8, which any write of
``STATUS`` clears.

Every setting that a running window reads (``SEARCH_THRESHOLD``,
``DETECT_THRESHOLD``, ``ITERATION_LIMIT``, ``CAPTURE_STEP`` and
``TRACK_AGE_LIMIT``) can be written at any time and reads back at once, but a
window that is being captured or processed keeps the value it started with. The
new value takes effect at the next window start.

ID (0x000)
----------

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 16 40

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 31:0
     - ID
     - RO
     - 0x534C5344
     - the letters SLSD

CAPABILITY (0x004)
------------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 16 40

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 3:0
     - ENGINES
     - RO
     - N
     - search engines of this build, 2 to 8
   * - 7:4
     - ANTENNAS
     - RO
     - 4
     -
   * - 14:8
     - SOURCES
     - RO
     - 64
     - track table entries
   * - 20:16
     - ITERATIONS
     - RO
     - 24
     - largest iteration limit

CONTROL (0x008)
---------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 16 40

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 0
     - ENABLE
     - RW
     - 0
     - capture windows

Setting ENABLE arms the capture, and the first window starts at the next
slot start, of either kind that the sample stream section gives. Clearing it stops further window starts. A window that is
already being captured or processed runs to its closing report.

STATUS (0x00C)
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 16 40

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 0
     - BUSY
     - RO
     - 0
     - a window is being captured or processed
   * - 1
     - CAPTURING
     - RO
     - 0
     - a window is being captured
   * - 2
     - TRACK_FULL
     - RO
     - 0
     - every track table entry is in use
   * - 8
     - SATURATION
     - RO, W
     - 0
     - reads 0 in the base revision

In the base revision a write of ``STATUS`` is answered OKAY and changes
nothing. In the respin, bit 8 is set when a cancel write-back saturates in any
lane, and any write of ``STATUS`` clears it, whatever the data and strobes. A
saturation in the same cycle as the write leaves the bit set.

Settings
--------

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 12 42

   * - Register and bits
     - Field
     - Access
     - Reset
     - Meaning
   * - ``SEARCH_THRESHOLD`` 22:0
     - VALUE
     - RW
     - 0
     - a segment maximum enters the candidate list when its score is greater
   * - ``DETECT_THRESHOLD`` 31:0
     - VALUE
     - RW
     - 0
     - an identity is confirmed when its metric is greater, in units of
       1/65,536 of a perfect match (at most 65,536)
   * - ``ITERATION_LIMIT`` 4:0
     - VALUE
     - RW
     - 24
     - iterations a window, values above 24 act as 24
   * - ``CAPTURE_STEP`` 3:0
     - VALUE
     - RW
     - 7
     - half-slots between window starts, values below 5 act as 5
   * - ``TRACK_AGE_LIMIT`` 7:0
     - VALUE
     - RW
     - 16
     - windows without an update before a track is freed, 0 acts as 1

Choose a capture step that is odd and not a multiple of 5, so that window
starts visit every half-slot of the 160 ms period.

Counters
--------

Every counter is read-only, is cleared by the core reset and is never cleared
by a write. A read in the cycle that a counter changes returns either value.

.. list-table::
   :header-rows: 1
   :widths: 26 10 12 52

   * - Register
     - Bits
     - Reset
     - Meaning
   * - ``WINDOW_COUNT``
     - 15:0
     - 0
     - windows whose closing report has been taken, wraps
   * - ``SOURCE_COUNT``
     - 6:0
     - 0
     - source reports of the last completed window
   * - ``WINDOW_CYCLES``
     - 19:0
     - 0
     - cycles from the one after the last sample write of the last window to
       the one in which its closing report was taken, saturating
   * - ``SEARCH_CYCLES``
     - 15:0
     - 0
     - cycles from the first to the last score issue of the last full search
   * - ``ITERATION_CYCLES``
     - 15:0
     - 0
     - longest iteration of the last completed window, saturating
   * - ``BEATS_DROPPED``
     - 31:0
     - 0
     - accepted beats that no window captured, saturating
   * - ``CAPTURE_OVERRUNS``
     - 15:0
     - 0
     - window starts missed because the buffer was in use, saturating


Memory windows
==============

Each memory window holds 64-bit words. Word n lies at the window's base plus
8n, with its low half at +0 and its high half at +4.

* A read of either half reads the whole word from the memory and returns the
  addressed half, so the halves can be read in either order.
* A write of the low half changes no memory. It is kept in a holding register.
* A write of the high half writes the word, with this write as the high half
  and the holding register as the low half.

Write every word low half first. The holding register is shared by the
template and waveform windows and is not reset. In a partial write of either
half, the bytes whose strobe is low take the data of the previous write of that
half to either window, whatever its word, and not the old bytes of the memory
word.

Software can reach the memory windows only while ``CONTROL.ENABLE`` and
``STATUS.BUSY`` are both 0. At any other time an access of a memory window,
either half, gets SLVERR, a write changes nothing and a read returns 0. A
write of the candidate or track window always gets SLVERR.

Template memory
---------------

Hypothesis h = 16 x root + offset holds 128 samples of the S-PSS of its root,
decimated to 3.84 Msps and rotated by the offset's frequency, which is
(offset - 7.5) x 7.5 kHz. Sample k (0 to 127) of hypothesis h is in word
8h + k div 16, bits 4j + 3 to 4j with j = k mod 16, as Q in the upper two bits
and I in the lower two. A 2-bit code c stands for the value 2c - 3 (-3, -1, +1,
+3).

S-PSS waveform memory
---------------------

Word 128r + n div 2 holds samples n and n + 1 (n even) of the time-domain S-PSS
symbol of root r without its prefix, sample n in bits 31:0 and sample n + 1 in
bits 63:32. Each sample has I in its low 16 bits and Q in its high 16 bits. The
symbol has its elements on the bins that the sample stream section gives.

Both images are written by ``model/sequences.py``, and software loads them
after every power-up. A reset leaves the memories' contents as they are.

Candidate list
--------------

Word 32 x root + index holds entry ``index`` of that root's bank.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Meaning
   * - 63:46
     - zero
     -
   * - 45:35
     - lag
     - decimated lag, 0 to 1,920
   * - 34
     - root
     - S-PSS root
   * - 33:30
     - offset
     - frequency offset index
   * - 29:7
     - score
     - 23-bit score
   * - 6:0
     - flags
     - 0

A free entry reads 0.

Track table
-----------

The track window holds three memories of 64 words. Entry i of memory m is at
0x2800 + 0x200 x m + 8i.

.. list-table::
   :header-rows: 1
   :widths: 14 14 20 52

   * - Memory
     - Bits
     - Field
     - Meaning
   * - 0
     - 9:0
     - SL-SSID
     -
   * - 0
     - 17:10
     - age
     - windows since the last update
   * - 0
     - 18
     - valid
     - the entry is in use
   * - 1
     - 28:0
     - timing
     - block start in the 160 ms period, in 1/256 sample
   * - 2
     - 19:0
     - frequency
     - signed, in the frequency format
   * - 2
     - 35:20
     - power
     - channel power

The other bits read 0. After a core reset every valid bit reads 0, and the
other fields keep their old contents until the entry is written again.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Software access of a memory window while ``CONTROL.ENABLE`` or
       ``STATUS.BUSY`` is 1
     - SLVERR, a write changes nothing and a read returns 0
   * - Write of a setting while a window is captured or processed
     - stored and read back at once, used from the next window start
   * - ``CONTROL.ENABLE`` cleared during a window
     - the window completes with its reports, and no further window starts
   * - AXI4-Lite read and write waiting in the same cycle
     - one transaction at a time, and the slave alternates between reads and
       writes, so neither waits for more than one transaction of the other
       kind. Which one goes first is not specified.
   * - Read of a register in the cycle that a write changes it
     - cannot occur, because transactions do not overlap
   * - Read of a counter in the cycle that the core changes it
     - either value
   * - Write of ``STATUS`` and a saturation in one cycle (respin)
     - the bit stays set
   * - Residual bank wanted by the cancel, the capture, the detector and the
       loader in one cycle
     - priority in that order. The cancel is always granted. The others wait
       and repeat the request, and none is lost. The cancel never reads and
       writes one bank in one cycle.
   * - Capture write and processing on the residual buffer
     - cannot occur, because a window starts only while the buffer is free
   * - Inverse transform and cancel on a reconstruction buffer
     - cannot occur, because all inverse transforms finish before the cancel
       starts
   * - ``rpt_ready`` held low while reports are due
     - processing waits once four reports are held, the stream is still
       accepted, and later window starts count overruns. The residual buffer
       stays in use and ``STATUS.BUSY`` reads 1 until the window's closing
       report is taken.
   * - ``s_axis_tuser`` inside a window
     - the slot advances and its sample count restarts, and the window goes on
       to its 4,096th beat


Resets
======

Each domain has its own reset pin, which can be asserted and released at any
time. Both the assertion and the release pass a three-flop synchronizer on the
domain's own clock and then a short delay line, 2 ``clk`` flops for the core
reset and 1 ``axil_clk`` flop for the bus reset. The AXI4-Lite slave takes
both synchronizer outputs ahead of their delay lines, so it withdraws its
readies and responses a whole bus cycle before the logic behind them enters
reset.

Counting the edges of each domain's own clock from the edge after the pin
falls, the table gives when each reset takes effect. When the first flop
resolves late, every count is one higher. The release follows the same
counts after the pin rises.

.. list-table:: Reset timing in edges of the domain's own clock
   :header-rows: 1
   :widths: 40 30 30

   * - Event
     - ``rst_n``, ``clk`` edges
     - ``axil_rst_n``, ``axil_clk`` edges
   * - synchronizer output falls at edge
     - 3
     - 3
   * - ports of the domain low after edge
     - 5 (``s_axis_tready``), 6 (``rpt_valid``)
     - 4 (readies, ``s_axil_bvalid``, ``s_axil_rvalid``)
   * - logic of the domain in reset from edge
     - 6
     - 5

The slave samples the core's synchronizer output at ``axil_clk`` edges. Its
readies are therefore low at every ``axil_clk`` edge at which the core logic
is in reset, and a transaction presented then waits until the reset ends, as
an access in the first cycle after a reset does. No port accepts a transfer
while the logic behind it is in reset.

.. list-table:: Ports in reset
   :header-rows: 1
   :widths: 30 35 35

   * - Port
     - Core reset held
     - Bus reset held
   * - ``s_axis_tready``
     - low
     - unchanged
   * - ``rpt_valid``
     - low
     - unchanged
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``
     - low
     - low
   * - ``s_axil_bvalid``, ``s_axil_rvalid``
     - high only to answer a transaction accepted before the reset
     - low

Core reset alone
----------------

The core reset returns every register to its reset value, empties the
candidate list, the track table and the report queue, and abandons a window in
capture or processing. Reports that were not yet taken are lost. Memory
contents are kept, so the templates and waveforms need not be reloaded.

A transaction that the slave had already accepted is still answered, either
with its normal response or with SLVERR and read data 0. Which of the two it
gets, when the core reset falls during its transfer between the clocks, is not
specified. A write answered with SLVERR in this way may still have reached a
memory window. No new transaction is accepted until the core reset ends.

Bus reset alone
---------------

The bus reset returns the AXI4-Lite slave to idle and drops a transaction in
flight without a response. The core goes on undisturbed. A write in flight may
or may not take effect, and the register file finishes or abandons the access
without waiting for the slave. Reset the bus master together with the slave, as
AXI4-Lite requires.

Minimum length
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Pin
     - ``clk`` cycles
     - ``axil_clk`` cycles
     - Made up of
   * - ``rst_n``
     - 6
     - 3
     - synchronizer 4, held 2
   * - ``axil_rst_n``
     - 10
     - 5
     - synchronizer 4, held 1 (in ``axil_clk`` cycles)

Each pin must stay low until its synchronizer output has fallen, which takes
3 edges and one more when the first flop resolves late, and then for as long
as the reset must be held. The delay lines carry the reset on by themselves.

* ``rst_n`` is held for 2 ``clk`` cycles. The clock gates are forced open by
  the reset itself and pass its first edge, and every control and valid flop of
  the core takes its reset value at that edge, so gated groups and pipelines
  need one cycle. The AXI4-Lite slave samples the core's synchronizer output
  only at ``axil_clk`` edges and must see it once to withdraw a request to the
  register file, which needs a whole ``axil_clk`` cycle.
* ``axil_rst_n`` is held for 1 ``axil_clk`` cycle. The slave takes its reset
  values at the first edge and withdraws its request. The register file sees
  the withdrawal within that cycle and answers no more. After the reset the
  slave raises a new request only once the acknowledge of the previous one has
  fallen.

When both pins are asserted and released together, hold both for the longer
length, 10 ``clk`` cycles.

An access presented in the first cycle after a reset ends waits for the ready
signals and then completes normally.


Scan
====

The block has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``. Every
flip-flop is on a chain except the reset synchronizers and the spare flops.
Chains 0 to 14 hold the ``clk`` flops and chain 15 the ``axil_clk`` flops, so
no chain crosses between the clocks. The respin's ``STATUS`` bit 8 is held in a
spare flop that joins one ``clk`` chain, so that chain is one flop longer in
the respin. Each revision's chain list is handed off with its views.

``test_mode`` is held at 1 throughout a scan test and at 0 in functional use.
It bypasses the reset synchronizers, so the reset pins act directly, and it
opens every clock gate. ``scan_enable`` selects shift. In the ``shift`` mode
both clocks run at 100 MHz in phase. Until the chains are stitched,
``scan_out`` is tied low.
