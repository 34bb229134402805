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

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Contents
     - Cells (estimate)
     - Macros
   * - ``pse_top``
     - 1
     - input skid buffer, parser, presets, hub, drain merge, output FIFO and
       reset synchronizers
     - 13,000
     - one ``fakeram7_2048x39``, two ``fakeram7_128x64``
   * - ``pse_part``
     - 4 (``u_part0`` to ``u_part3``)
     - staging FIFOs, delay unit, sine and cosine table, rotator, accumulator
       and drain for channels 4p to 4p+3 of copy ``u_partp``
     - 26,000 each
     - 16 ``fakeram7_128x64``, two ``fakeram_32x46``

The block has about 117,000 placed cells. The specification's ceilings are
twice the estimates (52,000 cells for the partition and 26,000 for the top).
The staging FIFO depth ``STAGING_DEPTH`` in ``rtl/pse_pkg.sv`` is the main
area lever. It is 8 in the plan, and any value from 4 to 16 is accepted. It is
set after the first synthesis to bring the partition nearest 26,000 cells.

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
     - notch inner edge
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
therefore four cycles apart. A beat enters when it is written into the four
staging FIFOs. Each channel pops its head in its next slot, s cycles later,
where s is 1 to 4.

.. list-table::
   :header-rows: 1

   * - Cycle after entry
     - Step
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

The worst case is s = 4, which gives 13 cycles from entry to bank write. The
specification's bound is 14 cycles. The spare cycle is kept for a third rotator
stage in case the multiplies do not close under the SLVT cap. Admission (below)
guarantees that no admitted sample waits after entry, and the bound therefore
also holds under backpressure. The partition bench reports the largest
entry-to-write time of each run as ``FIGURE sample_latency``, taken from the
write log of the bank model.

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
less than four words. The margin of 40 words (with ``STAGING_DEPTH`` = 8)
covers the beats in the staging FIFO and the two beats that can be in flight
between a credit decision and the position stage.

Because admission holds the input before entry, nothing stalls after the
staging FIFO write, and the position stage carries only an assertion that no
update reaches an undrained word of the older set. With realistic laws,
16 angles and an output that keeps up, credits are not withheld.

The drain side uses ``DRAIN_CREDITS`` = 4 credits per partition, which covers
the round trip between the partition's drain register and the merge queue.
The partition drains only words inside the merge window (``drain_base`` and
``drain_set``), so each word that reaches the merge has a free slot.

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

Floorplan
---------

Partition size
~~~~~~~~~~~~~~

The partition is sized from its macros and its routed cells at the
specification's 53% utilization, counted as standard cells, taps and macros
over the core.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - 16 ``fakeram7_128x64`` (16.72 x 21.60 um)
     - 5,778
   * - 2 ``fakeram_32x46`` (6.08 x 11.20 um)
     - 136
   * - cells at synthesis
     - 3,600
   * - scan flops, timing repair and clock tree
     - 700
   * - total placed
     - 10,215
   * - core at 53%
     - 19,300

The core is about 137 um wide (w) and 141 um high (h), or 19,317 um2. The
left column of six banks takes 129.6 um of the height and leaves 11.4 um. The
first synthesis of the partition gives the real cell area, and h and w are
fixed from it.

Outline
~~~~~~~

The outline is a 3:2 rectangle with its top-right corner (35% of the width
and 40% of the height) notched for the beamformer. The four partitions fill
the left 65% as a 2 x 2 grid with 12 um channels. The height is therefore
H = 2 x 141 + 12 = 294 um and the width is W = 1.5 x H = 441 um. The grid
needs 2 x 137 + 12 = 286 um of the 0.65 x W = 286.7 um on the left. The notch
is 154.4 um wide and 117.6 um high, which leaves 111,500 um2 inside the L.

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
     - Orientation
   * - ``u_part2``
     - 0 to 137
     - 0 to 141
     - R0
   * - ``u_part3``
     - 149 to 286
     - 0 to 141
     - R0
   * - ``u_part0``
     - 0 to 137
     - 153 to 294
     - MX
   * - ``u_part1``
     - 149 to 286
     - 153 to 294
     - MX
   * - top region
     - 286.7 to 441
     - 0 to 176.4
     -
   * - notch, clear on all layers
     - 286.7 to 441
     - 176.4 to 294
     -

The top region under the notch is 154.4 x 176.4 um (27,200 um2). It holds
4,100 um2 of macros and about 2,200 um2 of routed cells, so it has room for
the hub, the parser and the repeaters. The presets macro (166.6 um high)
fits the 176.4 um height with 9.8 um to spare. It stands along the right edge
with its pins facing left. The parser is placed near the input pins at the
bottom edge, the hub on the left side of the region, and the merge buffers,
the output FIFO and the output registers along the notch edge. The top's pins
by edge are listed in :doc:`integration`.

Pin corners
~~~~~~~~~~~

The partition's 306 signal pins stand in one corner, which is the right third
of its top edge (45.7 um) and the top 20 um of its right edge in R0. At four
tracks apart (0.19 um on M4 and M5) these 65.7 um hold about 340 pins. With the
orientations above, all four pin corners face the horizontal centre channel.
The corners of ``u_part1`` and ``u_part3`` meet at its right end next to the
top region, which is where the hub sits. The corners of ``u_part0`` and
``u_part2`` meet at its middle, about 150 um from the hub, which is why their
beats pass one more register stage in the centre channel. Because ``u_part1``
is mirrored, its corner lies at the bottom of its right edge (y from 153 to 173
um), below the notch.

Banks
~~~~~

Inside the partition the 16 banks form a U at the periphery with their pins
(on M4, at the macro's left edge) facing the datapath:

* one on the top edge beside the left column,
* six on the left edge, mirrored (MY),
* four along the bottom edge as two back-to-back pairs,
* five on the right edge (R0), ending at least 8 um below the pin corner.

The right column takes 5 x 21.6 = 108 um, and with the 8 um gap and the 20 um
pin corner it uses 136 of the 141 um. Going round the U, each channel's four
banks are consecutive, and the channel's add unit is placed just inside them.
The pin corner is kept free of macros and holds the staging FIFOs, the law
macros and the port registers. The rotator stands in the middle and feeds the
four add units.

Layers
~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Supply
   * - ``pse_part``
     - M1 to M5
     - M1 rails and M5 straps, which also cross the macros' M4 supply pins
       and are brought out as M5 pins
   * - ``pse_top``
     - M1 to M7, with M6 and M7 over the partitions
     - mesh on M8 and M9 over the whole die, dropping through M7 and M6 to the
       partitions' M5 pins and to the top's M1 rails

The 12 um channels hold the clock trunk, the repeaters of the top's wires and
the extra register stage for ``u_part0`` and ``u_part2``.

Power
-----

The specification allows a static IR drop of 2.5% per rail. Drops at the two
levels add, and the budget is therefore split into 0.5% inside the partition,
measured from its M5 pins, and 2.0% in the top, measured from the bumps. The
macro powers are the specification's figures.

.. list-table::
   :header-rows: 1

   * - Level
     - Macro power
     - IR budget
   * - ``pse_part``
     - 16 x 2 mW + 2 x 1 mW = 34 mW
     - 0.5%
   * - ``pse_top``
     - 3 mW + 2 x 2 mW = 7 mW, plus four partitions
     - 2.0%

Over a partition's 19,300 um2 the macros alone draw 1.8 W/mm2, and about 2.4
W/mm2 with the logic. The M8 and M9 mesh is sized for that density. The chip
feeds the block from its bump array with bumps at a 50 um pitch on each rail,
and each bump is taken as source points along the M9 strap under its 16 um pad.
Sign-off's ``ir`` check at each level holds the drop to its share. The logic
power is an estimate until the workload run gives the activity.

Clocking
--------

``clk`` enters on the left edge at the height of the horizontal centre channel
and runs as a buffered trunk along that channel. It is tapped at the middle
for ``u_part0`` and ``u_part2`` and at the hub for ``u_part1``, ``u_part3``
and the top region. The top's registers that meet a partition (the hub and
centre-channel stages and the merge input) are balanced against the
partition's insertion delay taken from its timing views.

The macros' inputs need 50 ps of hold at all corners. The banks are clocked
slightly early against their bank-local registers instead of padding about
1,200 inputs with hold buffers (16 banks x 73 inputs for enable, write, seven
address bits and 64 data bits). The early clock costs setup only on the short
paths from the registers beside the bank into the macro.

``out_clk`` feeds only the read side of the output FIFO and the output
registers at the notch edge, so its tree stays local to that edge. The output
FIFO pointers and the reset synchronizers are the only crossings between the
two clocks, and they are bounded by maximum delays rather than cut.

Scan
----

The design uses full scan with clock gating.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Clock
     - Top-level ports
   * - ``pse_part`` copy p
     - 8
     - ``clk``
     - ``scan_in[8p+7:8p]``, ``scan_out[8p+7:8p]``
   * - ``pse_top``
     - 4
     - ``clk``
     - ``scan_in[35:32]``, ``scan_out[35:32]``
   * - ``pse_top``
     - 1
     - ``out_clk``
     - ``scan_in[36]``, ``scan_out[36]``

Each chain has a separate top-level port pair. No chain crosses a clock
domain, and no lockup latch is needed. Flops are swapped to scan flops after
the floorplan, and the chains are stitched by location after global
placement. ASAP7 scan flops have only a QN output, so the data inverts at
each flop along a chain and the shift test must expect the chain's parity.
Clock gates are ``ICGx1_ASAP7_75t_L`` behind ``pse_clock_gate``, with the
test enable on ``scan_en``. The four reset synchronizer flops of each domain
are the only flops outside the chains, and no chain ends on a synchronizer's
first stage. A shift simulation in the project flushes each chain.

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
Any figure that rests on these views (macro access and setup times, and the
bank and merge-buffer paths) is an estimate. A placed trial netlist, with
scan flops, clock gates, derates and uncertainty, must come within about 5% of
1.0 ns at SS before the floorplan is frozen.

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

The partition registers all its ports within a few microns of its pins. Its
side of a port path is a port buffer, a short wire and the setup or
clock-to-output of a register, which 200 ps covers together with the 30 ps
uncertainty and the 5% derate. The top then has 800 ps for up to 150 um of
repeated wire between the hub and a pin corner. These partition budgets are
the project's and are not locked.

Threshold voltages
~~~~~~~~~~~~~~~~~~

LVT is the base threshold voltage. SLVT may make up at most 25% of the cells
at each level and in the whole block, because of the chip's leakage budget.
It is expected mainly in the rotator multiplies.

Verification
------------

The partition bench (``pse_part_tb``) and the top bench (``pse_top_tb``) run
on the RTL and on the synthesized and routed netlists. Each partition run
prints ``FIGURE sample_latency``, and the workload runs of both benches print
``FIGURE set_cycles``. The limits hold these to 14 cycles and 32,768 cycles.
The runs that cover each review finding are listed in :doc:`design_review`.
