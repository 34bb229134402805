Pegmatite-PSE interface
=======================

Pegmatite-PSE is the plane-wave compounding pre-sum engine of a 128-channel
ultrafast ultrasound receive chip. One block (``pse_top``) serves 16 channels.
It turns each demodulated I/Q sample by the carrier phase of its fine delay and
adds it into one of 512 depth words of its channel, so that after a set of up
to 16 steering angles each word holds the compounded sum. The sums leave in
depth order to the channel-sum beamformer. The block holds four copies
(``u_part0`` to ``u_part3``) of the hardened partition ``pse_part``; copy p
serves channels 4p to 4p+3.

This page gives what you see at the ports and at the registers that matter,
fully enough to verify the block from it. The floorplan and the clocking are
in :doc:`plan`.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Domain
   * - ``clk``
     - 1.000 ns
     - 10 ns
     - input parser, presets, partitions, drain merge, write side of the output FIFO
   * - ``out_clk``
     - 1.333 ns, asynchronous to ``clk``; slower clocks up to 3.0 ns are allowed
     - 10 ns
     - read side of the output FIFO and the output registers

``rst_n`` (core) and ``out_rst_n`` (output) are asynchronous and active low.
Each domain synchronizes both pins, asserting at once and releasing after two
edges of its own clock. In ``test_mode`` the synchronizers are bypassed and the
pins act directly. All other registers take the synchronized resets as
synchronous resets. A reset must stay low across at least one rising edge of
its own domain's clock (``clk`` for ``rst_n``, ``out_clk`` for ``out_rst_n``),
because the registers behind the ports clear only at an edge while the port
gating follows the pin.

The domain's own reset may assert at any time, because every register that it
reaches is being reset and the synchronizer holds it for two more edges. The
other domain's reset reaches logic that keeps running (the merge's stall, the
FIFO side that is not being reset), so after its synchronizer it passes
through two further flops of the receiving domain and asserts and releases at
that domain's clock edges. No register that is not being reset sees an edge
of a reset between clock edges.

The output FIFO is reset on both sides by either reset, and each side stays
in reset until the other side has seen the reset: the write side, after a
core reset, until the core reset's copy in the output domain has risen and
fallen and that news has crossed back; the read side, after an output reset,
until the output reset's copy in the core domain has done the same. Both
pointers are therefore zero together before either side moves again, even
after a pulse that spans a single edge. The merge stalls for exactly as long
as the FIFO's write side is held, and takes the same registered signal.

Core reset alone
   Every core register is cleared. The accumulator banks are swept to zero in
   128 cycles, all banks in parallel, and ``in_ready`` stays low until every
   partition reports ``idle`` after the sweep. The output FIFO is emptied on
   both sides. Preset valid flags, the apertures, the angle count field (0,
   which means N = 1) and the selected preset are cleared, so data beats are dropped with ``in_error`` set
   until a preset is selected again. The preset memory keeps its entries; only
   the valid flags are cleared. The output domain keeps running and sees
   an empty FIFO. Its read side enters reset at the third ``out_clk`` edge
   after ``rst_n`` falls (the fourth if ``rst_n`` falls inside the first
   retiming flop's setup window), and beats already in the FIFO may leave up
   to and including that edge. From that edge ``out_data``, ``out_first`` and
   ``out_last`` read zero. Each is a whole beat of the cut set. The set that was leaving is cut short, without its ``out_last``, and
   the next beat that leaves is the first of a new set, with ``out_first``.

Output reset alone
   ``out_valid`` is low while ``out_rst_n`` is low, and the output FIFO is
   emptied on both sides. The merge stalls while the FIFO's write side is held
   in reset, so no word leaves the merge buffers. The beats that were in the
   output FIFO (at most eight) are lost, and ``out_last`` may be among them.
   The next beat after release is the next one in order, and ``out_first``
   and ``out_last`` still mark set starts and ends.

The receiver
   After either reset the receiver discards any partial set and takes the next
   beat with ``out_first`` as depth 0, beat 0 of a new set. ``out_first`` and
   ``out_last`` come only with the first and the last beat of a set, so a
   receiver that counts beats from ``out_first`` needs no other mark.

No port accepts a transfer while the logic behind it is in reset.
``in_ready`` is the ready register gated by the core reset as asserted
asynchronously at its pin, and ``out_valid`` is the valid register gated by the
output reset pin in the same way, so a handshake can never complete in the
cycle in which the own domain's reset is asserted. A core reset alone does not
gate ``out_valid`` at the pin: it reaches the read side through the two
further flops, and ``out_valid`` falls at an ``out_clk`` edge.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan modes; bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - static
     - shift enable; also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 37 each
     - see below
     - scan chains, each with its own pair of ports
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1 each
     - ``clk``
     - input handshake; a beat moves when both are high at a rising edge;
       ``in_valid`` may fall, and ``in_data`` change, before a beat is taken
   * - ``in_data``
     - in
     - 144
     - ``clk``
     - input beat
   * - ``in_error``
     - out
     - 1
     - ``clk``
     - sticky error flag
   * - ``out_clk``
     - in
     - 1
     -
     - output clock
   * - ``out_rst_n``
     - in
     - 1
     - async
     - output reset, active low
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1 each
     - ``out_clk``
     - output handshake
   * - ``out_data``
     - out
     - 128
     - ``out_clk``
     - output beat
   * - ``out_first``
     - out
     - 1
     - ``out_clk``
     - high with the first beat of a set (depth 0, beat 0)
   * - ``out_last``
     - out
     - 1
     - ``out_clk``
     - high with the last beat of a set

Scan chains: ``scan_in[8p+k]`` and ``scan_out[8p+k]`` are chain k of
``u_partp`` (p from 0 to 3, k from 0 to 7). ``scan_in[35:32]`` and
``scan_out[35:32]`` are the top's four ``clk`` chains, and ``scan_in[36]`` and
``scan_out[36]`` its ``out_clk`` chain. The chains are stitched in the layout.
In the RTL the top's own scan outputs are driven low and the partitions'
outputs are passed through.

Input beat
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Data beat (``[143]`` = 0)
     - Configuration beat (``[143]`` = 1)
   * - ``[142:141]``
     - channel group g (partition)
     - ``[142:140]`` opcode
   * - ``[140:137]``
     - angle a
     -
   * - ``[136:128]``
     - sample index s
     - see the opcode table
   * - ``[127:0]``
     - four samples; sample k (channel 4g+k) at ``[32k+31:32k]``, Q in
       ``[31:16]``, I in ``[15:0]``, each signed 16 bits
     - see the opcode table

Data beats arrive in order of sample index, then angle (0 to N-1), then group
(0 to 3). A set holds 512 sample indices, so it has 2048 x N data beats.
Configuration beats may come between any two data beats.

Configuration packets
---------------------

Each configuration beat is one packet. Bits that the table does not name are
ignored.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Fields
     - Action
   * - 1
     - ``WRITE_PRESET``
     - ``[138:128]`` first address A = {preset[2:0], channel[3:0], angle[3:0]};
       ``[121:120]`` count n (0 to 3); entry k at ``[39k+38:39k]``
     - writes entries 0 to n-1, entry k to address A+k (modulo 2048); each
       entry written marks its own preset valid, and an entry written into the
       selected preset arms a reload of it; an entry whose slope is below
       1.0 is not written, marks and arms nothing and sets ``in_error``
   * - 2
     - ``WRITE_APERTURE``
     - ``[111:0]``, channel c's aperture start at ``[7c+6:7c]``
     - writes all 16 apertures and arms a reload of the selected preset
   * - 3
     - ``SET_ANGLES``
     - ``[3:0]`` = N-1
     - sets the angle count from the next set start
   * - 4
     - ``SELECT_PRESET``
     - ``[2:0]`` preset
     - selects the preset from the next set start; a preset that is not valid
       sets ``in_error`` and the packet is ignored
   * - 5
     - ``CLEAR_ERROR``
     -
     - clears ``in_error``; an error in the same cycle wins
   * - 0, 6, 7
     - unknown
     -
     - sets ``in_error``; the packet is dropped

Preset entry (39 bits): start in ``[38:18]``, signed with 10 integer and 11
fraction bits, in depth words; slope in ``[17:0]``, unsigned with 2 integer and
16 fraction bits, in depth words per sample. A valid slope is at least 1.0
(``[17:16]`` not zero). Eight presets x 16 channels x 16 angles fill one
2048-word memory at address {preset, channel, angle}.

Aperture start (7 bits, per channel): the first contributing sample index,
divided by four. Apertures live in registers and reach the partitions with the
next preset load, which the write itself arms.

Set starts and preset loads
---------------------------

A set starts when the parser, at a set boundary (expecting index 0, angle 0,
group 0), takes a data beat. If a load is armed at that moment, the parser
first holds the input, waits until its own pipeline to the partitions is empty
and every partition reports ``idle``, and copies the 256 entries of the
selected preset with the apertures into the partitions' law memories, one entry
a cycle. It then takes the beat.

The selected preset is the one named by the last accepted ``SELECT_PRESET``,
whether its load is still pending or done. A load is armed by:

* a ``SELECT_PRESET`` or a ``SET_ANGLES``;
* a ``WRITE_APERTURE``, in the cycle in which the parser takes it;
* a ``WRITE_PRESET`` entry that is written into the selected preset. An
  entry that the parser takes in cycle t is registered in cycle t+1 and
  written into the preset memory in cycle t+2. It is compared with the
  selected preset in that cycle, by the memory's own registered address, and
  the load is armed from cycle t+3.

An entry's preset is bits ``[10:8]`` of its own address, (A + k) modulo 2048,
so a packet that starts at 256p - 1 or 256p - 2 reaches preset p with its
second or third entry, and one that starts at 2047 reaches preset 0. An entry
of another preset, and an entry refused for its slope, arm nothing, so a write
into a preset that is not selected costs no load. New apertures and rewritten
entries of the selected preset therefore take effect at the next set start,
and a select is needed only to change the preset.

Every load copies the preset memory as it stands when the copies begin, at
least eight cycles after the load starts. An entry that reaches the memory
while a load is armed, starting or running is copied by that load and arms no
second one.

A set start that is at the head of the input while an accepted entry of any
preset is on its way to the memory (cycles t+1 and t+2 above) is held, so
that an entry of the selected preset has armed its load first. From cycle t+3
the set start is handled as usual, loading if a load is armed. A held set
start is released as soon as a load is armed, even while a later entry is on
its way, because that load copies the entry. A set start
right behind the last accepted entry of a ``WRITE_PRESET`` thus waits two
cycles, and one that reaches the head a cycle later waits one. Behind an entry
of another preset the set start loses these cycles and no load follows. A load
that was already armed when the set start reached the head starts at once,
without the hold. No other data beat waits for a preset entry, and a refused
entry holds nothing.

A load into idle partitions holds the set's first beat for the hub's eight
quiet cycles, the 256 copies and three cycles that flush the preset memory's
reads. With ``in_valid`` held high, the second beat fills the input buffer,
and the third is taken exactly 270 cycles after the first. A set start held
behind a preset entry adds the cycles of its hold, so the third beat comes 272
cycles after the first when the set start directly follows a one-entry
``WRITE_PRESET``. Behind a packet of three entries the third beat comes 272
cycles after the first when entry 0 is of the selected preset, 273 when entry
1 is the first that is, and 274 when only entry 2 is. Behind three entries of
another preset it comes 6 cycles after the first, with no load.

During a run the load also waits for the previous set to drain, because a
partition reports ``idle`` only once no closed set is draining. The hub
retimes each partition's ``idle``, by one cycle for ``u_part1`` and
``u_part3`` and by two for ``u_part0`` and ``u_part2``. The copies begin when
the last retimed ``idle`` arrives, and the third beat is taken 261 cycles
after that cycle. The wait of a set start is thus the drain plus the load,
and the 270 cycles hold only for idle partitions. Without such writes the set
periods under Throughput and the sample latency of 14 cycles are those of
release 2.0.

Data beats that arrive while no preset has been loaded since reset are
dropped and set ``in_error``. Apertures and preset entries written before the
first ``SELECT_PRESET`` load nothing and change nothing at the ports, and a ``SET_ANGLES`` stays pending until
the first load.

Release 2.0 differs in one way. In it only a ``SELECT_PRESET`` or a
``SET_ANGLES`` arms a load, so new apertures and rewritten entries of the
active preset wait for a select of that preset, and no set start is held
behind a preset entry.

Order errors
------------

The parser compares each data beat with its expected (index, angle, group).
A beat that does not match sets ``in_error``. If a set is in progress (the
parser has sent at least one of its beats), the parser then sends an
end-of-set marker (``in_end_set``) behind the beats already sent, so that the
broken set closes, drains in full with its partial sums and ends with
``out_last``. Every partition closes the broken set exactly once, so that all
four partitions count the same sets and the merge joins words of one set:

* The marker goes to every partition that has not closed the set. A partition
  that received no beat of the broken set closes an empty one, which drains
  as zeros.
* Where the error falls on index 511 at the last angle, with group g of 1 to
  3 due, partitions 0 to g-1 have already closed the set on their own last
  beat. The marker goes to partitions g to 3 only, and the parser waits for
  their readiness alone.

A beat out of order at a set boundary, before any beat of a set was sent,
sends no marker.

The beat that broke the order is dropped, and so is every data beat after it
until one with index 0, angle 0 and group 0 arrives. Every dropped data beat
sets ``in_error``. Configuration beats are handled as usual meanwhile.

A data beat with index 0, angle 0 and group 0 that arrives while a set is in
progress is a restart, as the chip sends when it cuts a transmit event short.
It closes the broken set as above and sets ``in_error``, but it is not
dropped. It stays at the head of the input and starts the next set. The
first beat of the set after a broken one, a restart beat included, waits
until every partition has returned all its staging credits, because the
broken set may still be draining. A pending ``SELECT_PRESET`` or
``SET_ANGLES`` is loaded at that beat as at any set start.

Release 1.0 differs in two ways. Its marker goes to all four partitions, so
an order error on the last beat of group 1, 2 or 3 makes the partitions that
have already closed the set close a second, empty one. The partitions then
count different sets, the merge waits for a set that the others never close,
and the input stalls until a core reset. Release 1.0 also drops a restart
beat with the beats after it, so the whole next set is lost.

Delay law and rotation
----------------------

For channel c, angle a and sample index s, with start S and slope K from the
loaded entry and aperture start W:

* position P = S x 32 + K x s, an integer in units of 2^-16 depth words
  (S has 11 fraction bits, K has 16);
* depth d = floor(P / 2^16); the sample is added only if 0 <= P < 512 x 2^16
  and s >= 4 x W;
* phase f = bits ``[15:6]`` of P (ten bits, in 1/1024 turn);
* quadrant q = f[9:8], offset k = f[7:0].

The quarter-wave table holds T[k] = round(16383 x sin(2 pi (k + 0.5) / 1024))
for k from 0 to 255. Sine and cosine come from it by quadrant, with k' = 255 - k
(the one's complement of k):

.. list-table::
   :header-rows: 1

   * - q
     - sine
     - cosine
   * - 0
     - T[k]
     - T[k']
   * - 1
     - T[k']
     - -T[k]
   * - 2
     - -T[k]
     - -T[k']
   * - 3
     - -T[k']
     - T[k]

The rotated sample is I' = (I x C - Q x S + 4) >>> 3 and
Q' = (I x S + Q x C + 4) >>> 3, with C the cosine, S the sine and >>> an
arithmetic shift. Both fit in 28 bits, so 16 angles never overflow the 32-bit
sums. Depth words hold the Q sum in ``[63:32]`` and the I sum in ``[31:0]``,
in two's complement, wrapping.

A whole depth word of delay is a whole carrier turn, because the front end
demodulates at a quarter of the ADC rate, which equals the sample rate. The
phase therefore comes from the fraction of the position alone.

Output
------

For each set the block sends every depth from 0 to 511 in order, eight beats a
depth. Beat k of depth d holds the word of channel 2k+1 in ``[127:64]`` and the
word of channel 2k in ``[63:0]``. ``out_first`` is high on beat 0 of depth 0 and
``out_last`` on beat 7 of depth 511. A set is 4096 beats. Words that no sample reached are zero.

Throughput
----------

With 16 angles and an output that keeps up, the block takes one beat every
cycle and a set takes exactly 32,768 cycles from the acceptance of its first
beat to the acceptance of the next set's first beat. This holds when, in every
channel, the highest start of its angles plus 4 x (``STAGING_DEPTH`` + 2) = 72
depth words lies below depth 511 and below the lowest depth that any angle of
any channel reaches at sample index 511. Realistic laws (starts of 0 to 40
words, slopes of 1.0 to 2.0) meet it with room. Other legal laws lengthen the
period by the admission wait (see Admission under Partition operation): the
next set's first beats wait until the older set's drain pointer has passed that
sum, which moves one depth per 16 cycles. With angle 0 of channel 0 starting
at -500 words and angle 1 at +400, both at slope 1.0, and every other entry
realistic, for example, a set takes about 40,150 cycles (with
``STAGING_DEPTH`` 16).

The drain merge moves at most one depth per 16 cycles, so with four angles or
fewer and ``out_clk`` at 1.333 ns the set period is 8,192 cycles, and the input
is held by ``in_ready``. A slower ``out_clk`` can lengthen it.
This is the steady-state period averaged over sets, and a single period in
steady state may differ from it by up to 40 cycles. Counting the period from
each set's first beat to the next set's, with one to three angles the first
period of a run is shorter (2,316 cycles with one angle, 4,364 with two and
6,412 with three) and so is the second, because the first set enters at the
input's rate and the banks then hold a set ahead of the merge. The third and
fourth periods take at most 9,000 cycles while the input and the drain settle,
and from the fifth on the period is in steady state.

Partition ports
---------------

Every partition input other than ``spare_in`` is registered at its pin, and
every output other than ``spare_out`` comes from a register. At both levels a
data output changes only with its valid (or, for ``in_credit``, ``idle`` and
``in_error``, as the table says) and otherwise holds its last value, zero
after reset.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's synchronizer
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - scan chains; ``scan_out`` is driven low in the RTL
   * - ``in_valid``
     - in
     - 1
     - a beat or an end-of-set marker for this partition
   * - ``in_sample``
     - in
     - 128
     - four samples as in the input beat, sample k for local channel k
   * - ``in_angle``, ``in_index``
     - in
     - 4, 9
     - angle and sample index
   * - ``in_last_angle``
     - in
     - 1
     - the beat's angle is the last of the set (N-1)
   * - ``in_end_set``
     - in
     - 1
     - with ``in_valid``: an end-of-set marker, carrying no sample
   * - ``in_credit``
     - out
     - 1
     - one staging credit returned
   * - ``law_write``
     - in
     - 1
     - writes ``law_data`` at ``law_address``; only while ``idle``
   * - ``law_address``
     - in
     - 6
     - {local channel[1:0], angle[3:0]}; a load writes all 16 angles of each
       channel, from angle 0 upward; a reset clears the highest starts taken
       from it, so a set after a reset must follow a load, as the top ensures
   * - ``law_data``
     - in
     - 46
     - {aperture start[6:0], preset entry[38:0]}
   * - ``idle``
     - out
     - 1
     - no beat in the port register, the staging FIFOs or the law read stage,
       no closed set still draining, and the reset sweep is over
   * - ``drain_valid``
     - out
     - 1
     - a drained word
   * - ``drain_word``
     - out
     - 64
     - the word, as a depth word
   * - ``drain_channel``, ``drain_depth``
     - out
     - 2, 9
     - its local channel and depth
   * - ``drain_credit``
     - in
     - 1
     - one drain credit returned
   * - ``drain_base``, ``drain_set``
     - in
     - 9, 1
     - the base of the drain window, 12 depths below the oldest depth that
       the merge has not yet read out (below depth 12 it lies in the previous
       set), and the parity of the set that the base lies in
   * - ``spare_in``
     - in
     - 4
     - no function; unread
   * - ``spare_out``
     - out
     - 4
     - no function; driven low

Input credits and spacing
   The top holds ``STAGING_DEPTH`` credits per partition after reset and spends
   one on each beat or marker. A partition takes at most one beat every four
   cycles, so the top never sends two within four cycles to one partition. A
   beat or marker frees its staging entry when the last channel pops it, and
   the partition then owes one credit. It returns owed credits (one pulse a
   cycle) only while admission allows, below.

Drain credits
   A partition holds ``DRAIN_CREDITS`` (4) after reset, spends one on each
   drained word and gets one back with each ``drain_credit`` pulse.

Spare ports
   The top drives every partition's ``spare_in`` low and leaves its
   ``spare_out`` open. The spare pins stand in the pin corner with the other
   ports and have the same port budgets, so that a later metal-only fix can
   carry a signal across the partition boundary. :doc:`integration` tells how.

Partition operation
-------------------

Channel slots are fixed. In cycle t the partition serves local channel
t mod 4. A beat is written into the four staging FIFOs (entry); each channel
pops its head in its own slot, so two consecutive angles of one channel are
exactly four cycles apart. The law memory entry {channel, angle} is read at the
pop. A sample reaches its bank word at most 14 cycles after it enters the
partition, counted from the clock edge at which the port register takes the
beat to the edge at which the bank writes the word, whatever the flow of
credits. As designed it takes exactly 14 in the worst slot: one at the port
register and 13 from the staging FIFO write. No cycle is spare.

Each channel's 512 words lie in four 128 x 64 banks: bank = d[8:7], address =
d[6:0]. Per channel the bank cycles run in a fixed order of four phases: update
read, update write, drain read, drain clear (zero written back).

Forwarding
   Each channel's add unit is used once every four cycles. The add takes the
   previous update's sum instead of the bank's word only when the previous
   update of the channel was read exactly four cycles earlier, belongs to the
   same set, wrote, and wrote the same depth word. Otherwise the previous write
   has landed and the bank word is current. Two angles with equal delays thus
   add correctly into one word.

Sets in the partition
   Each update carries its set's parity. A set closes after the last angle of
   sample index 511, or at an end-of-set marker; the parity then flips. At most
   two sets live in the banks: the newest is being added, the older is
   draining.

Drain
   Per channel the frontier is the lowest depth that any angle reached at the
   latest sample whose updates are all written; no later update goes below it.
   When a set closes its frontier becomes 512. A per-channel drain pointer
   reads each word below the frontier in increasing depth, sends it with
   ``drain_valid`` and writes zero back. A word is drained only if it lies in
   the window and a drain credit is free. The window holds depths
   drain_base <= e < drain_base + 16, where e = d for a word of the set whose
   parity equals ``drain_set`` and e = d + 512 for a word of the next set, so
   near depth 511 the first depths of the next set can already move. Words of one channel leave in increasing depth; the
   order across channels is free.

Admission
   Owed staging credits are returned only while, in every channel, the newest
   set's highest position so far plus 4 x (``STAGING_DEPTH`` + 2) depth words
   lies below the older set's drain pointer (when a set closes, the newest
   set's highest position starts at the channel's highest start, the deepest
   word that any of its 16 loaded law entries reaches at sample index 0, so an
   angle whose start lies far above the others counts before its first beat,
   even when the closed set ended early or was empty), and while a closed newest set
   would not meet a still-draining older one (three live sets). Near the end of
   a set (the partition counts the beats left from the sample index and the
   angle count, which it learns from ``in_last_angle``), a credit is returned
   only for a beat that must still belong to the current set, unless the next
   set's first positions (those of sample index 0 under the same law) already
   lie below the drain pointer. So an admitted sample never finds an undrained
   word, and nothing waits after the staging FIFO write. An assertion at the
   position stage checks this.

   Two cases fall outside what the partition can see, and the top covers them.
   After an end-of-set marker the top holds the next set's first beat until
   every partition has returned all its credits. A preset load changes the
   law, so ``idle`` also requires that no closed set is still draining, and the
   load waits for it.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Where
     - What meets
     - Outcome
   * - bank word
     - two updates of one channel four cycles apart on one word
     - forwarding; the second adds to the first's sum
   * - bank word
     - update of a set and the previous set's last write on one word
     - no forwarding across sets; the parity differs, and admission keeps the
       word drained and zero before the new set reaches it
   * - bank word
     - update and drain of one word
     - cannot meet: drain stays below the frontier and the older set's
       pointer stays above the newest set's reach
   * - bank cycle
     - update read, update write, drain read, drain clear of one channel
     - fixed phases, one access a cycle
   * - merge slot
     - words of one depth and channel from a partition
     - each word has its own slot {d[3:0], channel}; only words inside the
       window are sent, so a slot is always free
   * - merge buffer
     - incoming words and read-out of the oldest depth
     - read-out first; incoming words wait in the per-partition queue
   * - law memory
     - preset load and law reads
     - cannot meet: the load waits for ``idle`` and the input is held
   * - preset memory
     - ``WRITE_PRESET`` and a preset load
     - cannot meet: the input is held during the load
   * - parser
     - configuration beat and data beat
     - one beat a cycle, in arrival order, except that a ``WRITE_PRESET`` of n
       entries holds the input for n cycles, a set start right behind an
       accepted entry waits up to two more cycles, and a ``SELECT_PRESET`` in
       the cycle after an accepted entry waits one cycle; a configuration change, a new
       aperture or a rewritten entry of the selected preset included, applies
       at the next set start
   * - parser
     - an order error and partitions that have closed the set
     - the marker goes only to the partitions that have not closed it, so
       each closes the broken set once
   * - parser
     - a restart beat (index 0, angle 0, group 0) and a set in progress
     - the set closes as broken and the beat starts the next set once every
       staging credit is back
   * - ``in_error``
     - an error and ``CLEAR_ERROR`` in one cycle
     - the error wins

Test view
---------

The partition bench reads the time of each bank write from the bank model
(``fakeram7_128x64`` in ``tb/models/``), which logs every write with its cycle into a
bench package. The bank's hierarchical name holds ``g_channel[c]`` and
``g_quarter[q]``, so that the log tells channel and bank apart.

The standard test cases use a sample stream that a testbench can make itself.
For set number n (0 upward), sample index s, angle a and channel c (0 to 15),
the seed x = ((n x 512 + s) x 16 + a) x 16 + c + 1 is taken as a 32-bit
unsigned value. The xorshift step (x ^= x << 13, then x ^= x >> 17, then
x ^= x << 5, all modulo 2^32) is applied to it twice. The sample's I is
x[15:0] and its Q is x[31:16], each read as a signed 16-bit value.
