Pegmatite-PSE implementation plan
=================================

Pegmatite-PSE is the plane-wave compounding pre-sum engine of a 128-channel
ultrafast ultrasound receive chip. One block serves 16 channels and the chip
holds eight blocks. For each channel the block delays each demodulated I/Q
sample by a whole number of depth words and turns it by the carrier phase of
the remaining fraction. This is phase-rotation beamforming as described in
"New demodulation filter in digital phase rotation beamforming" (section 2.1,
Digital phase rotation beamforming with digital quadrature demodulation) and in
"New Demodulation Method for Efficient Phase-Rotation-Based Beamforming"
(section II.A, PRBF with Quadrature Demodulation). The rotated samples of up to
16 steering angles are added into 512 depth words per channel, and the sums
leave in depth order to the channel-sum beamformer.

The block is built in ASAP7 at 1.0 GHz as a top level ``pse_top`` that holds
four copies of the hardened partition ``pse_part``. Ports, formats, resets and
behaviour are specified in :doc:`interface`, which takes precedence over this
page. The chip-level view of the block is in :doc:`integration`.

This page describes release 2.3, which has been built to GDS at both levels.
Its partition is release 2.0's (commit ``9676d46``), and its top was laid out
again with the drain merge's reads alternating with paired writes
(``release_2_3.rst``). Sizes on this page are measured where a run has given
them, and each names its record in ``runs/`` and the commit of that record.
Release 2.3's figures come from its runs of record at ``c0caeaa`` or from the
own checks that the same clone's ``make signoff`` ran after them. A figure
that only an earlier release measured is marked with that release, and the
partition's figures of release 2.0 hold for release 2.3. A figure marked as
an estimate rests on the SRAMs' typical-only views or on a placed database
without routing.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Contents
     - Cells
     - Macros
   * - ``pse_top``
     - 1
     - input skid buffer, parser, presets, hub, drain merge, output FIFO and
       reset synchronizers
     - 14,532 at synthesis in release 2.3, with the four partitions as
       hardened cells (run of record, ``c0caeaa``)
     - one ``fakeram7_2048x39``, two ``fakeram7_128x64``
   * - ``pse_part``
     - 4 (``u_part0`` to ``u_part3``)
     - staging FIFOs, delay unit, sine and cosine table, rotator, accumulator
       and drain for channels 4p to 4p+3 of copy ``u_partp``
     - 17,418 at synthesis in release 2.0 (run of record, ``9676d46``)
     - 16 ``fakeram7_128x64``, two ``fakeram_32x46``

The routed block of release 2.3 holds 109,609 cells with its four
partitions, spare cells included (own check ``slvt`` of the record run at
``c0caeaa``), against about 117,000 in the first estimate. The
specification's limits plan 52,000 cells for the partition and 26,000 for the
top, and sign-off's size check lets the partition reach 78,000.

The staging FIFO depth ``STAGING_DEPTH`` in ``rtl/pse_pkg.sv`` is the main
area lever, and any value from 4 to 16 is accepted. Each entry costs about 300
cells, so even 16 entries leave the partition short of the 26,000 cells that
were planned. It is therefore set to 16, the nearest to the estimate
(``pse_part_synth.rst``, ``8329643``).

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Mode ``func``
     - Mode ``shift``
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - left edge
     - 1.000 ns
     - 10 ns
     - 30 ps
     - 8 ps
   * - ``out_clk``
     - notch's lower edge
     - 1.333 ns, asynchronous to ``clk``
     - 10 ns
     - 40 ps
     - 8 ps

The core clock is 16 times the 62.5 MHz ADC clock, and ``out_clk`` is the
beamformer's 750 MHz clock.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Use
   * - ``func``
     - 0
     - 0
     - normal operation
   * - ``shift``
     - 1
     - 1
     - scan shift at 100 MHz on both clock pins

Capture is not a separately signed-off mode. Both modes are timed at the
corners listed under `Timing`_.

Partition pipeline
------------------

The partition retires one update per cycle. Channel slots are fixed. In cycle t
it serves local channel t mod 4, and two consecutive angles of one channel are
therefore four cycles apart. A beat enters the partition at the edge at which
its port register takes it (cycle -1 below), and is written into the four
staging FIFOs one cycle later (cycle 0). Each channel pops its head in its
next slot, s cycles after the FIFO write, where s is 1 to 4.

.. list-table::
   :header-rows: 1

   * - Cycle after the FIFO write
     - Step
   * - -1
     - beat taken by the partition's port register (the sample enters)
   * - 0
     - beat written into the four staging FIFOs (entry)
   * - s
     - channel pops its FIFO head, law macro reads entry {channel, angle}
   * - s+1
     - law entry registered
   * - s+2, s+3
     - index times slope plus start, then the depth address, phase and the
       range and aperture flags registered
   * - s+4
     - bank read issued, sine and cosine registered
   * - s+5, s+6
     - bank data registered beside the bank, then the channel's bank selected,
       while the rotator registers its products and sums
   * - s+7
     - 32-bit add of I and of Q with the forwarding select
   * - s+8
     - write data registered beside the bank
   * - s+9
     - bank written

The worst case is s = 4, which gives 13 cycles from the FIFO write to the bank
write and 14 from the port register, which is where the specification counts
from. Its bound of 14 cycles is therefore met exactly, and no cycle is spare:
a third rotator stage, or any other stage, can only come in place of one that
is removed. Admission (below) guarantees that no admitted sample waits after
the FIFO write, and the bound therefore also holds under backpressure. The
partition bench reports the largest time from the edge at which the port
register takes a beat to the bank write of each of its samples as
``FIGURE sample_latency``, taken from the write log of the bank model.

The sine and cosine come from a 256-entry quarter-wave table addressed by the
lower eight phase bits, with the top two bits as the quadrant. This is the
quarter-wave compression of the phase-to-amplitude converter in "An FPGA
Implementation of 8-Channel Arbitrary Waveform Generator for Medical
Ultrasound Research Activities" (section II, Implementation of Digital
Frequency Synthesizer). The table values and the folding are given in
:doc:`interface`. The table is synthesized as logic.

Forwarding
   The bank read at s+4 and the write at s+9 are five cycles apart. The next
   update of the same channel reads at s+8, one cycle before the previous write
   lands, and the bank word can then be stale. Each channel has a separate add
   unit, used once in four cycles, and its sum register still holds the
   previous result at that point. The select takes that sum only under the rule
   in :doc:`interface`. Because no older update can be in flight, one
   comparison is enough. The add and the select together must fit in one cycle.

Bank phases
   Per channel the bank cycles run in four fixed phases: update read, update
   write, drain read and drain clear. The update read and write are five
   cycles apart, which is one phase modulo four. A single-port bank therefore
   sees at most one access a cycle.

Throughput
----------

The top accepts one beat a cycle and sends each beat to the partition of its
channel group. A set of 16 angles holds 512 x 16 x 4 = 32,768 beats and
therefore takes 32,768 cycles. Each partition takes one beat per four
cycles and makes four updates from it, one a cycle.

The drain merge moves at most one depth per 16 cycles, because each merge
buffer takes eight writes and eight reads for a depth at one access a cycle.
A set therefore needs at least 512 x 16 = 8,192 cycles in the merge. With N
angles the input needs 2,048 x N cycles. With four angles or fewer the merge
sets the period, and ``in_ready`` holds the input.

The 16 cycles are met only when every write cycle takes an even and an odd
word together. While a depth is read out and a pair of words waits in the
queues, the merge therefore alternates reads with paired writes, and it writes
a word alone only in a cycle with nothing to read. Eight reads in a row would
return the partitions' credits in bursts, so that their words arrive one
parity at a time and many take a write cycle alone (``release_2_3.rst``).

.. list-table::
   :header-rows: 1

   * - Angles N
     - Input cycles
     - Merge cycles
     - Set period (cycles)
   * - 1
     - 2,048
     - 8,192
     - 8,192
   * - 3
     - 6,144
     - 8,192
     - 8,192
   * - 4
     - 8,192
     - 8,192
     - 8,192
   * - 16
     - 32,768
     - 8,192
     - 32,768

A set is 4,096 output beats, which take 5.5 us at 750 MHz. That is less than
the shortest set period of 8.2 us, and the output keeps up while
``out_ready`` stays high. The top bench measures the period as
``FIGURE set_cycles`` in its workload run.

Flow control and admission
--------------------------

The top holds ``STAGING_DEPTH`` staging credits per partition in place of a
ready signal across the die. A partition returns a credit only while admission
allows it. In each channel the newest set's highest position so far, plus a
margin of 4 x (``STAGING_DEPTH`` + 2) depth words, must lie below the older
set's drain pointer, and a new set must not make three sets live. Slopes are
below 4.0 in their format, and a beat therefore moves a channel's position by
less than four words. The margin of 72 words (with ``STAGING_DEPTH`` = 16)
covers the beats in the staging FIFO and the two beats that can be in flight
between a credit decision and the position stage.

Because admission holds the input before entry, nothing stalls after the
staging FIFO write, and the position stage carries only an assertion that no
update reaches an undrained word of the older set. With realistic laws,
16 angles and an output that keeps up, credits are not withheld.

The drain side uses ``DRAIN_CREDITS`` = 4 credits per partition, which covers
the round trip between the partition's drain register and the merge queue.
The partition drains only words inside the window that ``drain_base`` and
``drain_set`` give, so each word that reaches the merge has a free slot. The
top sets the window's base 12 depths below the oldest depth not yet read out,
so a channel drains at most four depths ahead of it. The four drain credits
are shared by a partition's four channels, and with the window 16 depths
ahead its leading channels could spend them all on deep words while the merge
waited for a lagging channel's word of the oldest depth (``release_2_2.rst``).

Memories
--------

The block holds 75 macros, all single-port.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Per partition
     - At the top
     - In all
     - Use
     - Power
   * - ``fakeram7_128x64``
     - 16.72 x 21.60
     - 16
     - 2
     - 66
     - depth banks, merge buffers
     - 2 mW
   * - ``fakeram_32x46``
     - 6.08 x 11.20
     - 2
     - 0
     - 8
     - delay laws
     - 1 mW
   * - ``fakeram7_2048x39``
     - 20.33 x 166.60
     - 0
     - 1
     - 1
     - presets
     - 3 mW

Each channel's 512 depth words lie in four banks, one per quarter of depth.
The bank is depth[8:7] and the address is depth[6:0]. A word holds the Q sum
in [63:32] and the I sum in [31:0]. The law macros hold channels 0 and 1 in
the first and channels 2 and 3 in the second, at address {channel[0], angle}.
The presets macro is addressed by {preset, channel, angle}. The merge buffers
hold the even channels in one and the odd channels in the other, at address
{depth[3:0], channel[3:1]}.

Technology change
   The memory release withdraws the 256x64 single-port SRAM that the first
   architecture used for the depth banks. The banks are built from 128x64
   macros instead of 256x32, because a 64-bit word then lies in one macro.
   An update touches one bank, which leaves the other three banks of the
   channel free for the drain in any cycle. The kit set-up step that each
   level's build runs first writes the run-time list of macro views without
   ``fakeram_256x64``, and synthesis and the flow read only that list. The
   negative case in ``tests/cases/no_256x64/`` instances the withdrawn macro,
   and ``make check-no256`` passes only when its build fails. Latency and
   throughput are those of the original architecture.

Depth-bank map
~~~~~~~~~~~~~~

Use this map for memory test. Global channel 4p + c is local channel c of
partition p. Depth d of a channel is row d[6:0] of the bank whose quarter is
d[8:7]. Instance paths are given from ``pse_top``. The other eleven macros
are listed after the banks.

.. csv-table::
   :header: "Partition", "Channel (local)", "Quarter", "Macro instance", "Depths"
   :widths: 8, 10, 8, 50, 12

   0, 0 (0), 0, ``u_part0.g_channel[0].g_quarter[0].u_bank.u_macro``, 0 to 127
   0, 0 (0), 1, ``u_part0.g_channel[0].g_quarter[1].u_bank.u_macro``, 128 to 255
   0, 0 (0), 2, ``u_part0.g_channel[0].g_quarter[2].u_bank.u_macro``, 256 to 383
   0, 0 (0), 3, ``u_part0.g_channel[0].g_quarter[3].u_bank.u_macro``, 384 to 511
   0, 1 (1), 0, ``u_part0.g_channel[1].g_quarter[0].u_bank.u_macro``, 0 to 127
   0, 1 (1), 1, ``u_part0.g_channel[1].g_quarter[1].u_bank.u_macro``, 128 to 255
   0, 1 (1), 2, ``u_part0.g_channel[1].g_quarter[2].u_bank.u_macro``, 256 to 383
   0, 1 (1), 3, ``u_part0.g_channel[1].g_quarter[3].u_bank.u_macro``, 384 to 511
   0, 2 (2), 0, ``u_part0.g_channel[2].g_quarter[0].u_bank.u_macro``, 0 to 127
   0, 2 (2), 1, ``u_part0.g_channel[2].g_quarter[1].u_bank.u_macro``, 128 to 255
   0, 2 (2), 2, ``u_part0.g_channel[2].g_quarter[2].u_bank.u_macro``, 256 to 383
   0, 2 (2), 3, ``u_part0.g_channel[2].g_quarter[3].u_bank.u_macro``, 384 to 511
   0, 3 (3), 0, ``u_part0.g_channel[3].g_quarter[0].u_bank.u_macro``, 0 to 127
   0, 3 (3), 1, ``u_part0.g_channel[3].g_quarter[1].u_bank.u_macro``, 128 to 255
   0, 3 (3), 2, ``u_part0.g_channel[3].g_quarter[2].u_bank.u_macro``, 256 to 383
   0, 3 (3), 3, ``u_part0.g_channel[3].g_quarter[3].u_bank.u_macro``, 384 to 511
   1, 4 (0), 0, ``u_part1.g_channel[0].g_quarter[0].u_bank.u_macro``, 0 to 127
   1, 4 (0), 1, ``u_part1.g_channel[0].g_quarter[1].u_bank.u_macro``, 128 to 255
   1, 4 (0), 2, ``u_part1.g_channel[0].g_quarter[2].u_bank.u_macro``, 256 to 383
   1, 4 (0), 3, ``u_part1.g_channel[0].g_quarter[3].u_bank.u_macro``, 384 to 511
   1, 5 (1), 0, ``u_part1.g_channel[1].g_quarter[0].u_bank.u_macro``, 0 to 127
   1, 5 (1), 1, ``u_part1.g_channel[1].g_quarter[1].u_bank.u_macro``, 128 to 255
   1, 5 (1), 2, ``u_part1.g_channel[1].g_quarter[2].u_bank.u_macro``, 256 to 383
   1, 5 (1), 3, ``u_part1.g_channel[1].g_quarter[3].u_bank.u_macro``, 384 to 511
   1, 6 (2), 0, ``u_part1.g_channel[2].g_quarter[0].u_bank.u_macro``, 0 to 127
   1, 6 (2), 1, ``u_part1.g_channel[2].g_quarter[1].u_bank.u_macro``, 128 to 255
   1, 6 (2), 2, ``u_part1.g_channel[2].g_quarter[2].u_bank.u_macro``, 256 to 383
   1, 6 (2), 3, ``u_part1.g_channel[2].g_quarter[3].u_bank.u_macro``, 384 to 511
   1, 7 (3), 0, ``u_part1.g_channel[3].g_quarter[0].u_bank.u_macro``, 0 to 127
   1, 7 (3), 1, ``u_part1.g_channel[3].g_quarter[1].u_bank.u_macro``, 128 to 255
   1, 7 (3), 2, ``u_part1.g_channel[3].g_quarter[2].u_bank.u_macro``, 256 to 383
   1, 7 (3), 3, ``u_part1.g_channel[3].g_quarter[3].u_bank.u_macro``, 384 to 511
   2, 8 (0), 0, ``u_part2.g_channel[0].g_quarter[0].u_bank.u_macro``, 0 to 127
   2, 8 (0), 1, ``u_part2.g_channel[0].g_quarter[1].u_bank.u_macro``, 128 to 255
   2, 8 (0), 2, ``u_part2.g_channel[0].g_quarter[2].u_bank.u_macro``, 256 to 383
   2, 8 (0), 3, ``u_part2.g_channel[0].g_quarter[3].u_bank.u_macro``, 384 to 511
   2, 9 (1), 0, ``u_part2.g_channel[1].g_quarter[0].u_bank.u_macro``, 0 to 127
   2, 9 (1), 1, ``u_part2.g_channel[1].g_quarter[1].u_bank.u_macro``, 128 to 255
   2, 9 (1), 2, ``u_part2.g_channel[1].g_quarter[2].u_bank.u_macro``, 256 to 383
   2, 9 (1), 3, ``u_part2.g_channel[1].g_quarter[3].u_bank.u_macro``, 384 to 511
   2, 10 (2), 0, ``u_part2.g_channel[2].g_quarter[0].u_bank.u_macro``, 0 to 127
   2, 10 (2), 1, ``u_part2.g_channel[2].g_quarter[1].u_bank.u_macro``, 128 to 255
   2, 10 (2), 2, ``u_part2.g_channel[2].g_quarter[2].u_bank.u_macro``, 256 to 383
   2, 10 (2), 3, ``u_part2.g_channel[2].g_quarter[3].u_bank.u_macro``, 384 to 511
   2, 11 (3), 0, ``u_part2.g_channel[3].g_quarter[0].u_bank.u_macro``, 0 to 127
   2, 11 (3), 1, ``u_part2.g_channel[3].g_quarter[1].u_bank.u_macro``, 128 to 255
   2, 11 (3), 2, ``u_part2.g_channel[3].g_quarter[2].u_bank.u_macro``, 256 to 383
   2, 11 (3), 3, ``u_part2.g_channel[3].g_quarter[3].u_bank.u_macro``, 384 to 511
   3, 12 (0), 0, ``u_part3.g_channel[0].g_quarter[0].u_bank.u_macro``, 0 to 127
   3, 12 (0), 1, ``u_part3.g_channel[0].g_quarter[1].u_bank.u_macro``, 128 to 255
   3, 12 (0), 2, ``u_part3.g_channel[0].g_quarter[2].u_bank.u_macro``, 256 to 383
   3, 12 (0), 3, ``u_part3.g_channel[0].g_quarter[3].u_bank.u_macro``, 384 to 511
   3, 13 (1), 0, ``u_part3.g_channel[1].g_quarter[0].u_bank.u_macro``, 0 to 127
   3, 13 (1), 1, ``u_part3.g_channel[1].g_quarter[1].u_bank.u_macro``, 128 to 255
   3, 13 (1), 2, ``u_part3.g_channel[1].g_quarter[2].u_bank.u_macro``, 256 to 383
   3, 13 (1), 3, ``u_part3.g_channel[1].g_quarter[3].u_bank.u_macro``, 384 to 511
   3, 14 (2), 0, ``u_part3.g_channel[2].g_quarter[0].u_bank.u_macro``, 0 to 127
   3, 14 (2), 1, ``u_part3.g_channel[2].g_quarter[1].u_bank.u_macro``, 128 to 255
   3, 14 (2), 2, ``u_part3.g_channel[2].g_quarter[2].u_bank.u_macro``, 256 to 383
   3, 14 (2), 3, ``u_part3.g_channel[2].g_quarter[3].u_bank.u_macro``, 384 to 511
   3, 15 (3), 0, ``u_part3.g_channel[3].g_quarter[0].u_bank.u_macro``, 0 to 127
   3, 15 (3), 1, ``u_part3.g_channel[3].g_quarter[1].u_bank.u_macro``, 128 to 255
   3, 15 (3), 2, ``u_part3.g_channel[3].g_quarter[2].u_bank.u_macro``, 256 to 383
   3, 15 (3), 3, ``u_part3.g_channel[3].g_quarter[3].u_bank.u_macro``, 384 to 511

.. list-table::
   :header-rows: 1

   * - Macro instance
     - Type
     - Contents
   * - ``u_partp.u_delay.g_law[0].u_law.u_macro``
     - ``fakeram_32x46``
     - laws of local channels 0 and 1 of partition p
   * - ``u_partp.u_delay.g_law[1].u_law.u_macro``
     - ``fakeram_32x46``
     - laws of local channels 2 and 3 of partition p
   * - ``u_presets.u_presets.u_macro``
     - ``fakeram7_2048x39``
     - the eight presets
   * - ``u_merge.u_even_buffer.u_macro``
     - ``fakeram7_128x64``
     - merge window of the even channels
   * - ``u_merge.u_odd_buffer.u_macro``
     - ``fakeram7_128x64``
     - merge window of the odd channels

The paths follow the generate blocks of ``rtl/pse_part.sv``,
``rtl/pse_delay_unit.sv``, ``rtl/pse_presets.sv`` and ``rtl/pse_merge.sv``
and the copies in ``rtl/pse_top.sv``, and every one is found in the signed-off
DEF of each level.

Floorplan
---------

Partition size
~~~~~~~~~~~~~~

The partition was sized from its macros and an estimate of its routed cells at
the specification's 53% utilization, counted as standard cells, taps and
macros over the core. The plan asked for a core of about 137 x 141 um. The
die was that size rounded up to whole sites (0.054 um) and rows (0.27 um),
137.052 x 141.48 um up to release 1.1, and the core is inset by 1.08 um on
every side. Release 2.0's spare islands took the partition to 53.1% at that
width, so its die is 12 sites (0.648 um) wider, 137.700 x 141.48 um
(`Spare cells`_).

.. list-table::
   :header-rows: 1

   * - Item
     - Planned (um2)
     - Release 2.0 (um2)
   * - 16 ``fakeram7_128x64`` and 2 ``fakeram_32x46``
     - 5,915
     - 5,914.6
   * - standard cells after scan, repair and the clock tree, taps and spare
       cells
     - 4,300
     - 4,041.6
   * - core
     - 19,300
     - 18,883.4 (135.540 x 139.32 um)
   * - die
     -
     - 19,481.8 (137.700 x 141.48 um)
   * - utilization
     - 53%
     - 52.7%

The release 2.0 figures are from its run of record at ``9676d46``
(``runs/signoff.csv``) and the own check ``part-utilization`` of that run,
which counted 9,956.2 of 18,883.4 um2. The cells' row is that area less the
macros. Filler and decap cells are not counted. The core is 2.2% smaller than
planned, so about 52 um2 of further cells will put the partition over 53%.
Each spare island takes 2.58 um2 (`Spare cells`_). Note that the first
routing held 23,755 cells and missed the limit at 53.9%, until the scan chains
were reordered by clock leaf (``pse_part_route.rst``, ``5195f5d``).

Outline
~~~~~~~

The outline is a 3:2 rectangle with its top-right corner (35% of the width
and 40% of the height) notched for the beamformer. The four partitions fill
the left 65% as a 2 x 2 grid. ``flow/pse_top/outline.tcl`` derives it from the
partition's abstract. The offsets of the upper row and the right column are
rounded down to rows and M5 tracks, so that no channel grows past 12 um. The
height is rounded up to whole rows, and the width is 1.5 times the height in
whole sites.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 442.260 x 294.840 um, a rectilinear polygon of six corners
   * - notch
     - x from 287.469 to 442.260 um, y from 176.904 to 294.840 um
   * - area inside the L
     - 112,141 um2
   * - vertical channel
     - 11.964 um
   * - horizontal channel
     - 11.880 um
   * - top region under the notch
     - 154.791 x 176.904 um

These figures are from ``pse_top_place.rst`` (``737f966``), whose outline
check passes, and are the same in the routed top, except the vertical
channel, which is release 2.0's (``README.rst``). Release 2.0 keeps the
outline and narrows that channel for the wider partition. The grid needs
149.664 + 137.700 = 287.364 um of the 287.469 um left of the notch, which
leaves 0.105 um between ``u_part1`` and the notch's upright edge
(`Spare cells`_). The partitions' places below follow from those figures,
and the macros' are read from the routed top's DEF in ``build/pse_top/final``.

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
     - Orientation
   * - ``u_part2``
     - 0 to 137.700
     - 0 to 141.48
     - R0
   * - ``u_part3``
     - 149.664 to 287.364
     - 0 to 141.48
     - R0
   * - ``u_part0``
     - 0 to 137.700
     - 153.36 to 294.84
     - MX
   * - ``u_part1``
     - 149.664 to 287.364
     - 153.36 to 294.84
     - MX
   * - ``u_presets.u_presets.u_macro``
     - 421.92 to 442.25
     - 4.32 to 170.92
     - R0
   * - ``u_merge.u_even_buffer.u_macro``
     - 321.84 to 338.56
     - 151.2 to 172.8
     - R0
   * - ``u_merge.u_odd_buffer.u_macro``
     - 352.08 to 368.80
     - 151.2 to 172.8
     - R0

The presets macro stands along the right edge with its pins facing left. The
merge buffers sit just under the notch, next to the output FIFO and the output
registers. The parser is placed near the input pins at the bottom edge, and the
hub on the left side of the top region. The notch holds no cell, wire, pin or
fill. The top's pins by edge are listed in :doc:`integration`.

Partition pin corner
~~~~~~~~~~~~~~~~~~~~

The partition's signal pins stand in one corner in R0, which covers the
right third of the top edge and the top 20 um of the right edge, 1 um in from
each end. Release 2.0 adds the eight spare pins (``spare_in[3:0]`` and
``spare_out[3:0]``) to the top edge, which makes 207 pins there and 314 in
all, against 199 and 306 in the table below.

.. list-table::
   :header-rows: 1

   * - Edge
     - Region (um)
     - Pins
     - Used (um)
   * - top, M5
     - x 92.368 to 136.052
     - 199 (input stream, laws, ``idle`` and ``in_credit``)
     - x 92.460 to 120.204
   * - right, M4
     - y 121.480 to 140.480
     - 107 (drain, clock, reset, test and scan)
     - y 121.548 to 134.796

The positions are those of release 1.0's signed-off DEF
(``pse_part_signoff.rst``, ``a428f56``). On release 2.0's die of 137.700 um
the same rule gives x 92.800 to 136.700 um on the top edge, and no record of
release 2.0 gives the span that its pins use. The M5 straps of the grid take
about a fifth of M5, which still leaves 4,872 pin slots
(``pse_part_grid.rst``, ``49e4b49``). With the orientations above, all four pin corners face the
horizontal centre channel.
The corners of ``u_part1`` and ``u_part3`` meet at its right end next to the
top region, where the hub sits. The corners of ``u_part0`` and ``u_part2``
meet at its middle, about 150 um from the hub, which is why their beats pass
one more register stage in the centre channel. Because ``u_part1`` is
mirrored, its corner lies at the bottom of its right edge (y from 154.36 to
173.36 um), below the notch.

Banks
~~~~~

Inside the partition the 16 banks form a U at the periphery with their pins
(on M4, at the macro's left edge) facing the datapath. Each channel's four
banks lie in consecutive slots round the U, starting on the top edge, and the
channel's add unit is placed just inside them.

.. list-table::
   :header-rows: 1

   * - Slots
     - Banks
     - Place (um)
     - Orientation
   * - top edge
     - channel 0, quarter 0
     - x 29.322, y 118.80
     - MY
   * - left edge, top to bottom
     - channel 0, quarters 1 to 3, channel 1, quarters 0 to 2
     - x 1.08, y 112.56 down to 2.16, 22.08 apart
     - MY
   * - bottom edge, left to right
     - channel 1, quarter 3, channel 2, quarters 0 to 2
     - y 2.16, x 29.322, 46.116, 74.358 and 91.152
     - R0, MY, R0, MY
   * - right edge, bottom to top
     - channel 2, quarter 3, channel 3, quarters 0 to 3
     - x 119.232, y 2.16 up to 90.48, 22.08 apart
     - R0

Back-to-back banks and the two law macros stand 0.072 um apart (0.074 um
after the site grid), because their M4 obstructions count as wide metal.
Stacked banks keep ten M4 tracks (0.48 um) between them, since the lowest pins
of a bank lie 0.048 um above its edge. Bank corners sit on a 2.16 um grid in
y, which holds both the rows and the M4 tracks (``pse_part_route.rst``,
``5195f5d``). The three pin channels between the bottom banks are 11.52,
11.52 and 11.36 um wide. The right column ends at y 112.08 um, 9.4 um below
the pin corner.

The two law macros stand back to back on the top edge, at x 77.166 (R0) and
83.322 um (MY) and y 127.44 um, ending about 2 um left of the pin corner. The
pin corner is kept free of macros and holds the staging FIFOs and the port
registers. The rotator stands in the middle and feeds the four add units.

The places and channel widths above are those of the 137.052 um die up to
release 1.1. Release 2.0 places the banks by the same rules in its wider core,
so the banks move with it (``release_2_0.rst``), and its records give no
places.

Layers
~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Supply
   * - ``pse_part``
     - M2 to M5, with pin access on M1 and clock wires from M4
     - M1 and M2 rails, and M5 straps that cross the macros' M4 supply pins
       and are the partition's supply pins
   * - ``pse_top``
     - M2 to M7, with M6 and M7 over the partitions
     - M1 and M2 rails, M7 drops, M6 straps over the partitions and a mesh on
       M8 and M9 over the whole die

The 12 um channels hold the clock trunk, the repeaters of the top's wires and
the extra register stage for ``u_part0`` and ``u_part2``.

Power
-----

The specification allows a static IR drop of 2.5% per rail. Drops at the two
levels add, and the budget is therefore split into 0.5% inside the partition,
measured from its M5 pins, and 2.0% in the top, measured from the bumps.

Partition grid
~~~~~~~~~~~~~~

The partition has M1 and M2 rails and M5 straps 0.216 um wide, one pair every
2.16 um, which are also its supply pins (186 shapes a net). The straps run on
over the macros and take their M4 supply pins. The first grid, with 0.12 um
straps every 5.4 um, dropped 1.53% on the placed partition. Most of that drop
is in the via stacks from the rails to the straps, so wider and closer straps
were needed (``pse_part_grid.rst``, ``49e4b49``).

Top grid
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Use
   * - M1, M2
     - rails in every row
     - the top's own cells, M2 doubling M1
   * - M5, M6 over the SRAMs
     - 0.216 um every 2.16 um, 0.288 um every 5.4 um
     - the SRAMs' M4 supply pins
   * - M6 over the partitions
     - 0.544 um, one pair every 5.4 um
     - the partitions' M5 supply pins
   * - M7
     - 0.544 um, one pair every 5.4 um
     - drops from the mesh, at least one strap a net in each channel
   * - M8, M9
     - 1.6 um, one pair every 8.64 um
     - the mesh over the whole die

The V6 cuts of the stacks to M7 are spread to a pitch of 78 nm and the V8 cuts
to 114 nm, because the default arrays break the cut spacing
(``pse_top_checks.rst``, ``8415b15``). The chip feeds the mesh from bumps
with 16 um pads, 50 um apart on each rail, ``VDD`` from (25, 25) um and
``VSS`` from (50, 25) um. Each bump is taken as source points 3 um apart along
the M9 straps under its pad. The bumps whose pads straddle the notch edge feed
the part of their straps that lies inside the die. The points are written
into ``signoff/pse_top.toml`` by ``flow/pse_top/bumps.py``.

Drop and power
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Power at TT (estimate)
     - Budget
     - Static drop (estimate)
     - Record
   * - ``pse_part``, release 2.0
     - 98.4 mW, of which the macros take 34 mW
     - 0.5%
     - 0.19%
     - run of record, ``9676d46``
   * - ``pse_top``, M6 and M7 every 10.8 um, release 1.0
     - the partitions at 98.45 mW each, the SRAMs at 7 mW
     - 2.0%
     - 2.12% on ``VDD``, 2.52% on ``VSS``
     - ``pse_top_signoff.rst``, ``f540b69``
   * - ``pse_top``, M6 and M7 every 5.4 um, release 2.0
     - 418.5 mW for the block, the partitions at 98.4 mW each
     - 2.0%
     - 1.34% on ``VDD``, 1.61% on ``VSS``
     - run of record, ``9676d46``

Power comes from the workload run of each bench, with the macros at the
specification's 2 mW for each 128x64, 1 mW for each 32x46 and 3 mW for the
2048x39, and the activity taken without cell delays. The SRAM views are
typical only, so both columns are estimates. Note that a partition draws
about 5.1 W/mm2 over its die, where the top's grid was first sized for
2.4 W/mm2. With M6 and M7 every 10.8 um the top missed its share at the merge
buffers on ``VDD`` and in ``u_part2`` on ``VSS``, so both pitches were halved.
The SRAM straps on M5 were widened to 0.216 um at the same time, because the
layout check found M5 bends at the vias from the merge buffers' pins.
Release 2.0 is built on the 5.4 um grid.

Clocking
--------

Partition
~~~~~~~~~

The tree is built by the flow's tree builder on the placed partition, with
``BUFx4f_ASAP7_75t_L`` cells added by ``flow/pse_part/post_cts.tcl``:

* Each SRAM gets a clock buffer of its own beside its clock pin, fed from the
  tree net two levels above its nearest leaf. The banks are then clocked about
  one stage earlier than the registers that drive their inputs, which covers
  most of the macros' 50 ps input hold without hold buffers on about 1,200
  inputs, and every register stays on the balanced tree.

The constraints are read again with the tree built, so that port budgets
count from the mean clock arrival, and then setup and hold are repaired at SS
and FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0, signed off
   * - mean arrival at the registers
     - 225 ps at SS, 136 ps at FF
   * - skew among the registers
     - 26.4 ps
   * - port registers from the mean arrival
     - at most 13 ps (limit 50 ps)
   * - spread over every flop (own check, 50 ps)
     - 28.5 ps at SS, 24.4 ps at TT, 25.8 ps at FF
   * - insertion delay in the timing views, over the tables' slews
     - 193 to 285 ps at SS, 117 to 191 ps at FF

These figures are from release 1.0's partition sign-off of record at
``6a860fb`` (``pse_part_signoff.rst``) and ``make clock-tree`` on its
parasitics. Release 2.0 clocks the capture registers and the chains' first
flops a stage early (`Port budgets`_), and its records give the partition's
spread only as part of the block's (`Top`_). The bank hold margin rests on
the typical SRAM view and is an estimate.

Top
~~~

``clk`` enters the left edge at y 147.408 um, the middle of the horizontal
centre channel, and runs through five ``BUFx16f_ASAP7_75t_L`` repeaters about
70 um apart along that channel (``flow/pse_top/clock.tcl``). A tap buffer where
the channels cross (x 143.05 um) drives ``u_part0`` and ``u_part2`` behind one
more ``BUFx12f_ASAP7_75t_L``, which makes up for the two repeaters that lie
between the middle and the hub. One at the hub (x 289.47 um) drives
``u_part1`` and ``u_part3``, and a third at the hub is the root of the top
region's tree, behind three delay buffers. The tree builder keeps the trunk
and the taps, balances the gated branches of the region, and reads the
partition's insertion delay from its views. The delay buffers ahead of the
region's root were set from measured arrivals against the rebuilt partition's
views, and the region's mean arrival lies within 1 ps of the partitions' at SS
and 2 ps at FF (``runs/clock_spread.rst``).

.. list-table::
   :header-rows: 1

   * - Figure at SS, release 1.0 (``6a860fb``)
     - Value
   * - four partitions' flops
     - 420.8 to 452.2 ps, mean 436.5 ps
   * - the top's own flops
     - 430.0 to 445.9 ps, mean 437.2 ps
   * - spread over every flop of the block
     - 31.4 ps (the partition alone 28.5 ps)
   * - ``out_clk`` spread over its flops
     - 4.1 ps

These figures come from ``make clock-tree`` on the sign-off parasitics of the
release's runs of record. In release 2.0 the own check ``clock-tree`` of the
record run at ``9676d46`` measured a worst spread of 42.4 ps over the whole
block at SS. The partitions' capture registers, which are clocked a stage
early, are left out of that spread and lie at most 29.2 ps from the other
flops' mean.
In release 2.3 (``c0caeaa``) the same check measured 49.9 ps at SS, just
inside its bound of 50 ps. The top's own flops arrive at 416.6 to 442.2 ps
(mean 429.6 ps) and the partitions' at 428.8 to 466.5 ps (mean 443.1 ps), so
the region's tree now runs about 13.5 ps ahead of the partitions'.

Clock spread
~~~~~~~~~~~~

No locked limit applies to the spread of clock arrivals over the flops, so
the bound comes from the budgets. Each level times its ports from its own mean
arrival with no outside delay for hold, and only flat timing sees a path
between the levels whole. A register that launches such a path can therefore
be early against the capturing level's mean by no more than its own
clock-to-output, less the hold time and the 8 ps hold uncertainty. For the
fastest scan flop at FF (``SDFHx1_ASAP7_75t_SL``, 46 ps) that is
46 - 7 - 8 = 31 ps. With both levels balanced on one mean, the flops can then
spread over 62 ps at FF, or 98 ps at SS, where the tree's insertion is 1.59
times as long. On setup a late launch spends its lateness from the 800 ps that
the top has outside a partition port (780 ps up to release 1.1, of which the
top's worst path kept over 50 ps), so hold binds first.

The own check ``clock-tree`` holds the spread over every flop of each level
and of the whole block to 50 ps, 5% of the period, at SS, TT and FF. That is
under both derived figures, and leaves the rest for the wire and the hold
margins that the budgets do not count. From release 2.0 the partitions'
capture registers, which are clocked a stage early on purpose, stand outside
that spread, and each must lie within the same 50 ps of the other flops'
mean.

``out_clk`` feeds only the read side of the output FIFO and the output
registers at the notch edge. The output FIFO pointers, the reset
synchronizers and the two reset handshake synchronizers of the FIFO sides
are the only crossings between the two clocks. They are bounded
by maximum delays of one core cycle rather than cut.

Scan
----

The design uses full scan with clock gating.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops a chain
     - Clock
     - Top-level ports
   * - ``pse_part`` copy p
     - 8
     - 801 or 802
     - ``clk``
     - ``scan_in[8p+7:8p]``, ``scan_out[8p+7:8p]``
   * - ``pse_top``
     - 4
     - 975 or 976
     - ``clk``
     - ``scan_in[35:32]``, ``scan_out[35:32]``
   * - ``pse_top``
     - 1
     - 146
     - ``out_clk``
     - ``scan_in[36]``, ``scan_out[36]``

The chains hold 29,704 scan flops in all (``own_checks.rst``, release 1.0).
Each chain has a separate top-level port pair, so no chain crosses a clock
domain and no lockup latch is needed. Flops are swapped to scan flops after the
floorplan and stitched by location after global placement, with each chain's
first and last flop next to its scan ports. ASAP7 scan flops have only a QN
output, so a chain of odd length (801, 975) inverts its data and one of even
length (802, 976, 146) does not.

In the partition each chain is ordered again by clock leaf once the tree is
built (``flow/common/scan_reorder.tcl``). A hop between two leaves fails hold
by the skew between them, and the reorder cut the hold buffers from 3,313 to
1,661 and the utilization from 53.3% to 52.8% (``pse_part_cts.rst``,
``5195f5d``).

Clock gates are ``ICGx1_ASAP7_75t_L`` behind ``pse_clock_gate``, with the
test enable on ``scan_en``. Only synchronizer stages stay out of the chains,
so that a first stage feeds only its second: the four reset synchronizers
with their retiming flops, the two acknowledge synchronizers of the FIFO's
reset handshake and the output FIFO's pointer synchronizers. These 32 flops
are all that the chains leave out. The handshake's four state flops
(``write_hold``, ``write_acknowledged``, ``read_hold`` and
``read_acknowledged``) are ordinary flops and lie on the chains of their
clocks. ``make own-checks`` flushes every chain in a shift simulation.

The chain lengths above are release 1.0's. From release 2.0 every chain also
holds the spare flops of its clock (`Spare cells`_). In the record run of
release 2.3 at ``c0caeaa`` the own check ``scan`` shifted all 37 chains, of
154 to 1,010 flops, with 60 spare flops in each partition's chains and 156
in the top's (3 of them on ``out_clk``), and found only the top's 32
synchronizer stages off the chains.

Spare cells
-----------

Both levels carry islands of spare cells, so that a logic fix can be made in
the metal layers alone. Each island holds 20 cells in two adjacent rows,
9.56 um of row and 2.58 um2.

.. list-table::
   :header-rows: 1

   * - Cell
     - Threshold
     - Count
     - Width each (um)
   * - ``INVx2``
     - LVT
     - 2
     - 0.216
   * - ``NAND2x1``, ``NOR2x1``
     - LVT
     - 2 each
     - 0.324
   * - ``AND2x2``, ``OR2x2``
     - LVT
     - 1 each
     - 0.324
   * - ``AOI22x1``, ``OAI22x1``
     - LVT
     - 1 each
     - 0.540
   * - ``XOR2x1``
     - LVT
     - 1
     - 0.648
   * - ``AO21x2``
     - LVT
     - 1
     - 0.378
   * - ``BUFx8``
     - LVT
     - 1
     - 0.648
   * - ``NAND2x2``, ``NOR2x2``
     - SLVT
     - 1 each
     - 0.540
   * - ``INVx4``
     - SLVT
     - 1
     - 0.324
   * - ``SDFHx1``
     - LVT
     - 2
     - 1.350
   * - ``TIEHIx1``, ``TIELOx1``
     - LVT
     - 1 each
     - 0.162

Release 1.1's fix first missed setup by 116 ps with new gates at minimum size
(``eco_order.rst``), so every island also carries the three SLVT gates and the
``BUFx8`` for a path with little slack.

Every spare input is tied to one of its island's two tie cells, never to a
rail, so a fix only cuts and adds wires. Gate outputs are open. The spare gates
are ``dont_touch`` and named ``spare_<island>_<cell>``.

The two spare flops are sinks of the local clock (``clk``, or ``out_clk`` in
the top's output region) on an ungated branch, and are stitched into that
clock's scan chains with D tied low. A fix that uses one as a state bit
rewires only D, so the level keeps full scan and neither the clock tree nor
the chains change. The flops are not ``dont_touch``, because the clock tree
builder refuses ``dont_touch`` sinks.

The islands stand on a grid of about 25 um over each level's standard-cell
area, and closer over control logic (the partition's admission, FIFO and
drain control, and the top's parser, hub and merge). The partition's pin
corner has an island of its own. No logic cell then lies more than about
25 um (Manhattan) from an island. The flow inserts the islands after global
placement and before the clock tree, at fixed places.

Spare cells are counted apart from the cell figures that are compared with the
planned size, but they take core area. The partition must stay at or under
53% with its islands (own check ``part-utilization``), and the die may widen
by up to 12 sites (0.648 um) where it does not. At 137.052 um the routed
partition measured 53.1%, so release 2.0's partition is 137.700 x 141.48 um
(19,481.8 um2, under sign-off's die area goal of 19,500 um2). The outline
stays 442.26 x 294.84 um. The vertical channel is 11.964 um, and ``u_part1``
ends at x = 287.364 um, 0.105 um left of the notch's upright edge. Its halo
then passes that edge, and the top's grid could not join the M2 rail of the
row that ends 0.054 um under the notch, so the top's grid step leaves that
row out.

The own check ``spares`` reports the islands of each level and fails on a
missing island or on a spare input tied to a rail.

.. list-table::
   :header-rows: 1

   * - Figure, release 2.0
     - ``pse_part``
     - ``pse_top``
   * - islands
     - 30
     - 78
   * - spare cells
     - 600
     - 1,560
   * - spare flops on ``clk``
     - 60
     - 155
   * - spare flops on ``out_clk``
     - none
     - 1
   * - spare area (um2)
     - 77.4
     - 201.3
   * - farthest logic cell from an island (um)
     - 22.0
     - 22.4
   * - farthest control cell from an island (um)
     - 11.0
     - 13.1
   * - utilization with the islands
     - 52.7%
     -
   * - die
     - 137.700 x 141.48 um
     - 442.26 x 294.84 um

The figures come from ``make spares`` and ``make part-utilization`` on the
routed layouts of release 2.0 (``9676d46``, whose layouts are those of
``65a554a``). The distances run from each cell's centre to
the nearest island's outline, after routing. The islands were chosen at
global placement with a reach of 25 um to each island's centre, counting the
macro pins as well as the cells, and at the top every row sampled 5 um
apart, since repairs after the islands put buffers beside the SRAM pins and
repeaters in the channels. The grid's offset is the one, in quarters of its
pitch, that needs the fewest islands.

Timing
------

.. list-table::
   :header-rows: 1

   * - Check
     - Corner
     - Derate
   * - setup
     - SS, 0.63 V, 100 C
     - 5% early and late on cells and nets
   * - hold
     - SS, 0.63 V, 100 C and FF, 0.77 V, 0 C
     - 5% early and late on cells and nets

Parasitics are extracted at each corner. The SRAM macros have a typical view
only, which is used at all corners with a 10% derate on those instances.
Every path through these views (macro access and setup times, and the bank
and merge-buffer paths) is an estimate.

.. list-table::
   :header-rows: 1

   * - Level, release 2.0
     - Setup slack, SS
     - Hold slack, FF
     - Record
   * - ``pse_part``
     - +8.9 ps
     - +0.3 ps (``scan_in[6]``)
     - run of record, ``9676d46`` (``release_2_0.rst``)
   * - ``pse_top``
     - +146.2 ps
     - +6.5 ps
     - run of record, ``9676d46`` (``release_2_0.rst``)
   * - flat, both levels
     - +23.9 ps
     - +6.6 ps
     - own check ``flat`` of the record run, ``9676d46``
   * - ``pse_top``, release 2.3
     - +59.4 ps
     - +8.7 ps
     - run of record, ``c0caeaa`` (``release_2_3.rst``)
   * - flat, both levels, release 2.3
     - +23.9 ps
     - +8.7 ps
     - own check ``flat`` of the record run, ``c0caeaa``

The partition's worst hold path runs from ``scan_in[6]`` to the scan input of
the spare flop in the pin corner's island, which went ahead of chain 6's first
flop and stays on its leaf while the chains' first flops are clocked a stage
early. It holds in ``func`` and ``shift``. The partition's slack in ``func``
comes after a timing ECO on the routed database (``pse_part_eco.rst``,
``8a26d40``). Flat timing is no worse than the partition alone, since the
top's real wires are shorter than the partition's port budgets.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers. Top ports
are driven by ``BUFx2_ASAP7_75t_L`` and loaded with 10 fF.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Delay outside
     - Left inside
   * - ``pse_top``
     - inputs on ``clk`` (``in_valid``, ``in_data``)
     - 400 ps
     - 600 ps
   * - ``pse_top``
     - outputs on ``clk`` (``in_ready``, ``in_error``)
     - 600 ps
     - 400 ps
   * - ``pse_top``
     - input on ``out_clk`` (``out_ready``)
     - 400 ps
     - 933 ps
   * - ``pse_top``
     - outputs on ``out_clk``
     - 600 ps
     - 733 ps
   * - ``pse_top``
     - scan ports in ``shift``
     - 2 ns
     - 8 ns
   * - ``pse_part``
     - inputs and outputs in ``func``
     - 800 ps
     - 200 ps
   * - ``pse_part``
     - inputs and outputs in ``shift``
     - 2 ns
     - 8 ns

Every partition port other than the spare ports is registered, and its side
of a port path is a port buffer, a wire and the setup or clock-to-output of a
register, together with the 30 ps uncertainty and the 5% derate. The derate
also counts against the mean arrival that the budget starts from, which costs
about 10% of the insertion at SS (236 ps before release 2.0, which has no
record of it).

The input capture registers are placed within about 15 um of their pins.
The long wire to the loads of a register with a wide fanout
(``in_sample_q[32]`` feeds 64 FIFO entries) then lies in the cycle after
capture, the staging FIFO write, and the latency stays at 14 cycles. The
partition's side of a port is a short wire, and the partition keeps 200 ps.
The top has the other 800 ps for up to 150 um of repeated wire between the
hub and a pin corner. Flat timing across both levels judges the real paths.
These partition budgets are the project's and are not locked.

The flow fixes the capture registers, and a reset gate where one joins a pin,
in the free sites nearest their pins before global placement (212 cells of
209 inputs, the farthest 4.0 um from its pin). The clock tree reaches the pin
corner about 24 ps after the mean arrival, and hold against the ports' zero
minimum delay then took four delay cells an input. After the tree is built
the capture registers of each leaf therefore get a clock buffer of their own,
fed from the tree net two levels above the leaf, which clocks them about one
stage early. Two stages early put 31 of them more than 50 ps before the mean
arrival at SS, past sign-off's bound for port registers, and three missed
setup at SS on the inputs whose leaves lie near the clock pin.

Up to release 1.1 the capture registers were placed among their loads, up to
67 um from their pins, and their inputs carried that wire and the hold
buffers that FF asks for. With 200 ps the rebuilt partition then missed setup
by 0.6 ps on such inputs while hold at FF had 17 ps to spare, so those
releases kept 220 ps and gave the top 780 ps, of which the top's worst setup
path kept more than 50 ps.

The spare ports carry no path until a metal-only fix connects them, and such a
fix must meet the same budget on both sides of the pin.

Outside ``shift`` the scan ports carry nothing, so they get no setup check in
``func``, and their hold checks stay. ``scan_en`` changes only between shift
and capture. The layout flow therefore times it from the start of the cycle in
the partition and bounds it at 8 ns in the top, so that its tree to about
6,400 scan flops a partition is not held to a core cycle.

Threshold voltages
~~~~~~~~~~~~~~~~~~

LVT is the base threshold voltage. SLVT may make up at most 25% of the cells
at each level and in the whole block, because of the chip's leakage budget.
In release 2.0 the partition has 7.1% SLVT cells, the top's own cells 3.7%
and the whole block 6.4% of its 108,959 cells, spare cells included (own check
``slvt`` of the record run at ``9676d46``).

ECO margin
~~~~~~~~~~

A metal-only fix keeps the base layers, placement, clock tree, pins, ports
and outline, and adds no cell. It can spend only the slack that the layout
leaves, mostly at the endpoints of control logic, where such fixes land.
Release 2.3 reports that slack for each group of control endpoints at both
levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Endpoints
     - Setup slack, SS, ``func`` (ps)
     - Hold slack, FF, ``func`` (ps)
   * - ``pse_part``
     - admission
     - +172.0
     - +22.7
   * - ``pse_part``
     - FIFO control
     - +422.1
     - +34.8
   * - ``pse_part``
     - drain control
     - +140.3
     - +14.6
   * - ``pse_top``
     - parser
     - +229.0
     - +21.5
   * - ``pse_top``
     - hub
     - +168.6
     - +17.6
   * - ``pse_top``
     - merge
     - +59.0
     - +25.4

The figures come from ``make eco-margin`` on the routed layouts of release
2.3 (``c0caeaa``) with the parasitics of its sign-off runs, the top timed flat
with its four partitions. The worst setup paths end at ``drain_credits[1]``
(partition) and a merge queue entry (top). Release 1.1's fix of the parser
needed 116 ps that its first gates did not have, and the parser's endpoints
now keep +229.0 ps. The merge keeps +59.0 ps, since its read decision now
also waits on the queues' even and odd words. The partition's figures are those of release 2.0, whose
layout it keeps.

Verification
------------

The partition bench (``pse_part_tb``) and the top bench (``pse_top_tb``) run
on the RTL and on the synthesized and routed netlists. Each partition run
prints ``FIGURE sample_latency``, and the workload runs of both benches print
``FIGURE set_cycles``. The limits hold these to 14 cycles and 32,768 cycles.
Release 2.0's partition gives 14 and 32,768, and its top 32,768, in the runs
of record at ``9676d46``. The runs that cover each review finding are listed
in :doc:`design_review`.
