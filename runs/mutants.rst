Surviving mutants
=================

The function group of both levels (``lock,design,bench,coverage,mutants``)
had left four mutants alive in the partition and six at the top. Each one is
answered here, either by a stronger check in a bench run that already
existed, or by the reason why no input that the interface allows can tell it
from the design. The RTL, the draw and the run lists are unchanged. No run
was added, so the partition still has its 12 runs and the top its 12.

Each new check was first seen to fail on a copy of the RTL with the mutant
written in by hand (``build/mutants/scratch``, built with Verilator as
sign-off builds the bench), and to pass on the design in every run of its
level. Where a mutant sits in one instance of a shared module, the hand copy
put it into every instance, which is the harder case for a claim of
equivalence.

.. list-table::
   :header-rows: 1

   * - Level, number
     - What the mutant changes
     - Answer
     - Result
   * - partition 10
     - The beats left in a set lose eight while eight or more angles of the
       current index remain (``left_angles[3]`` stuck at 0).
     - New check in every partition run: an owed staging credit must come
       back at the first edge at which fewer credits are out than beats are
       left, whenever every closed set has drained.
     - Caught by ``test=set_boundary``
   * - partition 106
     - The angle count is taken from every beat as its angle plus one
       (``count_last_angle`` stuck at 1).
     - The same check.
     - Caught by ``test=set_boundary_wait``
   * - partition 18
     - Channel 3 may drain during the reset sweep (``!sweep_active`` stuck at
       1 in ``eligible``).
     - ``test=reset`` now cuts a set with a reset and closes an empty set by
       a marker while the sweep runs. No word may be drained before the sweep
       has written every bank word.
     - Caught by ``test=reset``
   * - partition 24
     - ``newest_high`` of channel 1 resets to 8 instead of 0.
     - Equivalent by the argument below. The proof of ``make mutant-proofs``
       was undecided.
     - Survives
   * - top 3
     - A preset load leaves its flush one cycle early, so the input is held
       one cycle less.
     - ``test=config_errors`` loads a preset into idle partitions with the
       input kept full, and the set's third beat must be taken exactly 270
       cycles after its first.
     - Caught by ``test=config_errors``
   * - top 29
     - The merge does not see partition 3's even word at the second place of
       the pick order in one of four turns.
     - ``test=few_angles`` now holds the one-angle set period to exactly
       8,192 cycles, the figure that the interface gives for four angles or
       fewer, instead of only bounding it.
     - Caught by ``test=few_angles``
   * - top 17
     - The read side of the output FIFO acknowledges at once and leaves its
       reset without waiting for the write side.
     - ``test=reset_handshake`` now gives two output resets over one edge of
       an ``out_clk`` three times as fast as ``clk``.
     - Caught by ``test=reset_handshake``
   * - top 27
     - ``last_parity`` of ``u_part3`` channel 1 loads in every cycle instead
       of in phase 3.
     - Equivalent by the argument below. The proof was undecided.
     - Survives
   * - top 104
     - ``start_high`` of ``u_part2`` is not cleared by a reset.
     - Equivalent by the argument below. The proof was undecided.
     - Survives
   * - top 106
     - Entry 7 of ``u_part3`` channel 3's staging FIFO is loaded at every
       write.
     - Equivalent by the argument below, apart from the law memory's address
       pins while it is not enabled, which the proof compares.
     - Survives

Credits near a set end (partition 10 and 106)
---------------------------------------------

Both mutants only return staging credits later than the design. The bench's
audit checked that no credit came too early, but nothing checked that an owed
credit came at all, and a late credit costs no cycle while the top still holds
enough for the rest of the set. The bench now follows each beat and marker
from the port: it is counted against the beats left three edges after the
port takes it, and frees its entry five edges after. Once every closed set
has drained and the sweep is over, no channel can block, so the rule is exact
and every owed credit must show on ``in_credit`` at the next edge while fewer
credits are out than beats are left. The design met this in every run
(16,963 credits in ``set_boundary``, 16,321 in ``workload``). On the hand
copies:

.. code-block:: text

   partition 10:  ERROR cycle 18565: staging credit withheld with 1 owed, 15 out and 17 beats left in set 0
   partition 106: ERROR cycle 18061: staging credit withheld with 1 owed, 15 out and 143 beats left in set 0

The first version formatted the check's message in every cycle, which made
the unoptimized ``drain_stall`` run take 11 s instead of 8 s. ``48af646``
formats it only on a failure.

Drain during the sweep (partition 18)
-------------------------------------

The mutant lets channel 3 drain while the banks are being swept. A drain
needs a closed set, and the top closes none before the first preset load
after a reset, but the partition's ports take a marker whenever a credit is
held. ``test=reset`` now ends with a reset two cycles long after 121 sample
indices of two angles, so that the banks hold partial sums, and a marker right
after the release. The empty set must then drain as 2,048 zero words after the
sweep. On the hand copy channel 3 drained at once:

.. code-block:: text

   ERROR cycle 24787: channel 3 depth 0 drained while 1712 bank words still wait for the reset sweep

Preset load time (top 3)
------------------------

The mutant takes the state machine from its flush back to idle while the last
read is still returning, so the parser takes the waiting beat one cycle
earlier. The law data and the partitions see no change, and the interface
gives no load time, so no earlier check could see it. A load into idle
partitions is fixed by the design: one cycle to start, the hub's eight quiet
cycles, 256 copies, three flush cycles and two cycles through the input
buffer. With the input kept full the set's third beat is taken 270 cycles
after its first, and the bench now requires exactly that:

.. code-block:: text

   bench: a preset load into idle partitions held the input for 270 cycles
   BENCH FAIL cycle 9385 out_cycle 7040: the third beat after a preset load came 269 cycles after the first, not 270

The 270 cycles are a figure of the design, not of the interface.

Merge pick order (top 29)
-------------------------

The pick is a fixed rotation over the four partition queues. With the mutant,
partition 3's even word waits one cycle when the turn gives it the second
place, which changes only when words reach the merge buffers and when their
drain credits return. The data and the order of the output are the same. The
design reaches the one-angle period of 8,192 cycles at the third set and
keeps it (a scratch run of ten sets gave 2,316, 7,031 and then 8,192 every
time). The mutant's third period was 8,188:

.. code-block:: text

   BENCH FAIL cycle 26082 out_cycle 19567: one angle: set period 8188 cycles below 8192

Output FIFO reset handshake (top 17)
------------------------------------

With the read side's acknowledgement stuck, the read side leaves reset two
``out_clk`` edges after its own synchronizer releases, whether or not the
write side has been reset. At the specified clocks this changes no port. The
core domain puts the write side into reset at the second ``clk`` edge after
``out_rst_n`` falls, and the read side is held for four ``out_clk`` edges
after the pin rises (4.0 to 5.3 ns), so the write side has always been reset
first, and the first beat after the reset reaches the read side through the
write pointer's synchronizer, later than either release. Port traces of the
design and the mutant were the same in ``realign``, ``out_reset``,
``reset_handshake``, ``backpressure`` and ``core_reset``, including the
one-edge pulse that ``1261b67`` moved.

The interface states the handshake without a ratio of the two clocks. With
``out_clk`` at 0.3 ns the read side's own synchronizer releases before the
write side is reset, so only the handshake holds it. ``reset_handshake`` now
switches to that clock in the set that the double reset cuts, and gives two
output resets over one ``out_clk`` edge, each 50 ps after a ``clk`` edge, the
second five beats after the first so that the write pointer is not zero. The
design passes, and the hand copy read stale words:

.. code-block:: text

   BENCH FAIL cycle 16208 out_cycle 12194: the first beat after the output reset is none of the next nine in order

Equivalent mutants
------------------

Partition 24
   ``newest_high`` is read only while a channel's older set is still live,
   that is while the set count at entry is one ahead of the channel's drained
   set count. Both counts are zero after a reset, so the reset value can only
   be read in the one cycle after the first set end enters, and the next edge
   replaces it with ``start_high``. In that cycle the channel's drain pointer
   is at most the frontier of the set that just ended, which is no deeper than
   the deepest position of that set, and ``newest_high`` already holds that
   position (or 8, if that is larger). The channel is blocked with either
   value, so the credit decision that the flag feeds is the same. Sign-off
   could not prove this within its time.

Top 27
   ``last_parity`` is used only in the forwarding compare, together with
   ``last_wrote`` and equal depths. With the mutant it holds the parity of
   the update that was at the position stage two slots before the channel's
   own. Beats reach a partition at least four cycles apart (the hub's gap
   counter) and every channel pops its head within four cycles of the write,
   so that update comes from the channel's previous beat or its current one.
   Whenever the design forwards, both beats belong to one set and the
   mutant's parity agrees. The design never declines a forward on parity
   alone, because two updates of one channel four cycles apart on one word
   cannot belong to two sets: admission keeps the next set off a word until
   the older set has drained it, which takes far longer than four cycles.

Top 104
   ``start_high`` is read by the free test, which compares it with a drain
   pointer, and copied into ``newest_high`` at a set end. After a reset the
   drain pointers are zero, so the free test is false whatever
   ``start_high`` holds, and no set can end before the first preset load:
   the core reset clears the preset valid flags, data beats are dropped until
   a preset is loaded, and the parser sends a marker only for a set in
   progress. Every load writes all 16 angles of each channel from angle 0,
   and the write of angle 0 replaces ``start_high`` outright. The partition
   reset comes only from the top's core reset, which also resets the parser.

Top 106
   Entry 7's register is also loaded when the write pointer is elsewhere.
   The hub sends beats to a partition at least four cycles apart, and each
   channel pops its head within four cycles of the write, so no staging FIFO
   holds two entries at a pop. When the read pointer reaches entry 7, the
   entry is the only one and the last written, which the mutant also holds.
   With the FIFO empty, entry 7 reaches only the law memory's address pins
   while the memory is not enabled.

The hand copies that put mutants 27, 104 and 106 into every partition and
every FIFO passed all 12 top runs, which agrees with these arguments but does
not prove them.

Proofs at release 2.0
---------------------

The four survivors were written out as patches of ``rtl/`` in
``tests/cases/mutants/`` (one folder each, with a README that says what the
patch changes). The exact edits were read from the mutated netlists of the
function group (``signoff run`` of each level with ``-j 2 --only
lock,design,bench,coverage,mutants``) at ``b39df85``, whose RTL is that of
``9676d46``. The partition's draw was the same as before, 29 of 30 and 20 of
20 caught with survivor 24, and its Yosys netlist shows that mutant 24 sits
in channel 1's reset write alone:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 534 s
           note: survivor 24 (all): bit 3 of a constant inverted in 'memwr_v2', in the logic of u_admission.newest_high (Yosys's $memwr_v2, pin DATA, bit 3 of 9)

The top's run was stopped in its mutants check once its netlist had shown the
three edits, so it gave no new counts.

``make mutant-proofs`` copies ``rtl/``, applies each patch, synthesizes the
copy with the project's synthesis macro and proves it with ``prove_equal``
against the design's RTL, then the design's netlist against the mutated RTL.
Every proof must end equal, and an undecided one fails the target. The top's
mutants sit in copies of the partition, so they are proved on the partition:
mutant 27 is patched into channel 1 through the accumulator's ``CHANNEL``
parameter, mutant 106 into entry 7 of channel 3's FIFO through a new FIFO
parameter, and mutant 104 into the admission block, of which the partition has
one. The patches change the partition's modules, and a proof on the partition
covers the mutant in ``u_part2`` or ``u_part3`` alone as well as in all four
copies. The bare partition accepts inputs that the hub never sends (beats back
to back, beats without a credit, a set end before any law is loaded), and the
arguments above rely on the hub's rules, so these proofs take the partition
inside ``tests/cases/mutants/pse_part_hubbed.sv``. It passes a beat only with
a credit held, four cycles after the last one, and once every channel's angle
0 law entry has been written since the reset. Every sequence that the hub
sends gets through it unchanged.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Proof
     - Result
   * - partition 24
     - bare partition, both ways
     - undecided both ways, after 788 s and 736 s: no relation between the
       registers was found within the budget of 900 s, and no difference
       reached a port in the checker's own runs
   * - top 104
     - behind the hub's rules, mutated netlist against the design's RTL
     - undecided after 678 s, for the same reason
   * - top 106
     - behind the hub's rules, both ways
     - not equal both ways, after 96 s and 91 s: the checker's difference is
       on the address pins of the law memories (``addr_in[2]``, and
       ``addr_in[3]`` the other way), and the mutated clock gate's enable
       is itself a compared point
   * - top 27
     - behind the hub's rules, both ways
     - undecided both ways, after 664 s and 669 s, for the same reason

The equivalence script names no reset, so the checker matches any power-up of
the netlist with one of the reference. For mutants 24 and 104 a copy of the
job with ``rst_n`` named as the reset, held low for two cycles, and both
designs compared after it, was also run by hand. Both were again undecided
(809 s and 860 s), and the checker then pointed at the registers that the
reset leaves unset. Letting those registers take any value after the reset,
which claims less, was not tried. The proofs ran one mutant at a time
(``make mutant-proofs MUTANT_PROOFS=top_106`` and so on), two cores each.
The reverse direction of 104 was stopped once the forward proof had not
decided. The whole target has not run in one call, and as it stands it fails
on all four:

.. code-block:: text

   mutant-proofs: part 24 forward FAIL, not proved equal (build/mutant_proofs/part_24/forward.log)
   mutant-proofs: part 24 reverse FAIL, not proved equal (build/mutant_proofs/part_24/reverse.log)
   mutant-proofs: FAIL part_24/forward part_24/reverse

Mutant 106 cannot pass a proof that compares the law memories at their pins.
When channel 3's FIFO is empty and its read pointer is at entry 7, the slot's
empty head still drives the address that both law memories share, and the
mutant changes it while neither memory is enabled. The checker's difference
lies on exactly those pins. Its trace was not replayed in the simulator, so
that the memories were idle at the difference rests on the reading of
``rtl/pse_delay_unit.sv``. Sign-off's rule sets such a mutant aside only where
its analysis finishes, which it did not at the top.

The bad case ``make mutant-proofs-case`` synthesizes partition mutant 10,
which ``test=set_boundary`` catches, and requires its proof to fail. It
failed as not equal after about two minutes:

.. code-block:: text

   mutant-proofs-case: part 10 forward proving
   equivalence: FAIL (exit 1)
   mutant-proofs-case: PASS, the caught mutant failed its proof

No test was added for partition 24. The argument above shows that no input
sequence reaches a port with the reset value 8, and the proof neither found
such a sequence nor ruled one out. The top's bench was not changed.

Report lines
------------

Partition, ``signoff run signoff/pse_part.toml -j 4 --only
lock,design,bench,coverage,mutants --out build/mutants/part`` at ``48af646``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 40 s
   PASS  bench        15 of 15 items passed, 336 s
   PASS  coverage     3 of 3 items passed, 338 s
           lines 100 % (at least 90), 664 of 664 covered; branches 100 % (at least 90), 429 of 429 covered
   PASS  mutants      2 of 2 items passed, 427 s
           all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
           control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
           note: survivor 24 (all): bit 3 of a constant inverted in 'memwr_v2', in the logic of u_admission.newest_high (Yosys's $memwr_v2, pin DATA, bit 3 of 9)
   figures: bench_set_cycles=32768 bench_sample_latency=14
   SIGNOFF PARTIAL pse_part (not signed off): 5 passed; not run: gatesim, size, equiv, ...

Top, ``signoff run signoff/pse_top.toml -j 4 --only
lock,design,bench,coverage,mutants --out build/mutants/top`` at ``c96efe1``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 33 s
   PASS  bench        16 of 16 items passed, 336 s
   PASS  coverage     3 of 3 items passed, 340 s
           lines 99.836 % (at least 90), 1221 of 1223 covered; not rtl/pse_presets.sv:94, rtl/pse_presets.sv:95
           branches 99.845 % (at least 90), 643 of 644 covered; not rtl/pse_presets.sv:94 (elsif)
   PASS  mutants      2 of 2 items passed, 959 s
           all 96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent, 2 set aside)
           control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
           note: all: set aside by rule, without proof, and redrawn: 13, 19. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 27 (all): rtl/pse_accumulator.sv:174: 'phase == 2'd3' stuck at 1 as the condition of 'if (phase == 2'd3) begin', in the logic of u_part3.g_channel[1].u_accumulator.last_parity
           note: survivor 104 (control): rtl/pse_part_admission.sv:165: u_part2.rst_n_q stuck at 1 in 'start_high[c] <= '0', in the logic of u_part2.u_admission.start_high
           note: survivor 106 (control): rtl/pse_staging_fifo.sv:30: 'write_pointer == POINTER_W'(e)' stuck at 1, in the logic of u_part3.g_channel[3].u_fifo.g_entry[7].u_gate.enable
   figures: bench_set_cycles=32768 bench_set_cycles_one_angle=8192
   SIGNOFF PARTIAL pse_top (not signed off): 5 passed; not run: gatesim, size, equiv, ...

.. list-table::
   :header-rows: 1

   * - Level
     - Before
     - After
   * - partition, all / control
     - 27 of 30 / 19 of 20 (at ``8208061``)
     - 29 of 30 / 20 of 20 (at ``48af646``)
   * - top, all / control
     - 26 of 30 / 18 of 20 (at ``0433235``)
     - 29 of 30 / 18 of 20 (at ``c96efe1``)

No new survivor appeared at either level. The draw is the same as before at
both levels, and the top again set aside mutants 13 and 19 by rule.

Time in CI
----------

The groups ran at ``-j 4`` (``make bench`` uses ``-j 8``), and the times below
are those at which each group ended. The runs were made while other flows
loaded the machine (load average about 3 for the first partition run, 7 to 13
for the others), so their times differ more than the benches do. The simulated
time is the better measure, and it grew only in the two runs that gained
stimulus.

.. list-table::
   :header-rows: 1

   * - Level
     - Before (s)
     - After (s)
     - Simulated time of the runs
   * - partition, bench and coverage / whole group
     - 304 / 436
     - 338 / 427
     - ``reset`` from 24 to 33 us, the others the same
   * - top, bench and coverage / whole group
     - 246 / 913
     - 340 / 959
     - ``reset_handshake`` from 25 to 27 us, the others the same

Not checked
-----------

Only the function group ran, so the new checks have not yet run on the
synthesized and final netlists (``gatesim``). The changed runs were also run
once in the four-state simulator (``reset`` and ``set_boundary`` of the
partition, ``reset_handshake``, ``config_errors`` and ``few_angles`` of the
top), and passed. The equivalence arguments above are written, not proved:
the proofs of release 2.0 (above) did not decide them. The
first top run, at ``42bf26d`` with the bench of ``bb650e5``, already caught
mutants 3, 17 and 29, with the fast clock in a set of its own that made
``reset_handshake`` 17 us longer.

Release 1.1
-----------

The order ECO's configuration (``signoff/pse_top_order.toml``) draws its
mutants from the patched RTL and runs them on the patched bench, whose twelve
runs include the new order tests. In the CI run of ``make bench-order`` at
``ae04d2a`` the mutants check passed with four survivors: 27, 104 and 106 as
in release 1.0 (argued above), and 12, which release 1.0's check had proved
equivalent.

Mutant 12 holds ``send_valid == 4'd0`` at 1 in the hub's ``credits_home``, so
``credits_home`` can rise in the cycle after a send, while the sent beat is
still in the hub register. In release 1.0 that early value could never be
used: every marker went to all four partitions, so ``send_ready`` was low for
all of them in the next cycle and the held first beat could not leave. In
release 1.1 a marker on the last beats of a set leaves out the partitions of
groups 0 to g-1, so a restart beat held behind it may leave one cycle after
the marker, to partition 0, if every staging credit was back when the marker
left. Partition 0 has then already closed the broken set on its own last beat,
so the beat starts its next set exactly as it would a few cycles later, and
the merge still joins the sets in order. The argument is written, not proved,
and no bench case holds the input idle until every credit is back just before
a restart on the last beats, which the mutant needs to act at all.

Release 2.0
-----------

With the order fix in the RTL the mutants are drawn from the fixed parser,
and the top bench's restart test now idles the input until every staging
credit is back before restarts where groups 1, 2 and 3 of the last index are
due. It fails a restart beat that leaves fewer than 5 cycles after the beat
two behind it; with mutant 12 (``credits_home`` raised in the cycle after a
send) the beat leaves after 3, and the mutants check catches it in the run
``preset_switch +then=restart``. ``tests/cases/restart_early`` holds that
edit of the hub. In the runs of record at ``65a554a``, and again at ``9676d46``, the top caught 29 of 30
and 18 of 20 (survivors 27, 104 and 106, as argued above), and the partition
29 of 30 and 20 of 20 (survivor 24, an inverted constant bit written into
``newest_high``). Survivor 24 is channel 1's reset value, which the argument
under "Equivalent mutants" covers, and "Proofs at release 2.0" gives what the
proofs of all four decided.

Release 2.2
-----------

The draw follows the RTL, and the merge's new code moved the top's numbers.
In the run of record at ``bf1edef`` the top caught 28 of 30 and 18 of 20, and
the partition 29 of 30 and 20 of 20 (survivor 24, as before).

* Top 25 is the mutant that earlier releases drew as 27: ``last_parity`` of
  ``u_part3`` channel 1 loads in every cycle. The argument under "Equivalent
  mutants" holds, and its proof case is now ``tests/cases/mutants/top_25``.
* Top 104 and 106 are those of earlier releases, with the same arguments.
* Top 27 is new: ``even_valid`` of partition 3's queue reads as 0 at one
  position of the merge's round-robin pick (``u_merge.pick_even``, Yosys's
  ``$bmux``, pin A, bit 3 of 4). It is not equivalent. In the cycles in which
  the turn starts at partition 3 and only partition 3 offers an even word,
  no even word is picked, so a write cycle is lost, and otherwise the pick is
  the same. Every word still arrives in order, so only the timing of a set
  can show it, and no bench run found a period outside the specification's
  bounds (8,192 within 40 cycles in steady state). It stands as a miss of the
  bench. A test that kills it needs a law and a phase at which partition 3
  is the only one offering even words at those turns often enough to move a
  steady-state period by more than 40 cycles, and none was searched for.

Release 2.3
-----------

In the run of record at ``c0caeaa`` the top caught 29 of 30 and 18 of 20, and
the partition 29 of 30 and 20 of 20 (survivor 24, as before). The draw is
release 2.2's.

* Top 27, release 2.2's lost pick cycle, is caught by ``far_period`` (run
  ``core_power_up`` then ``reset_handshake`` and ``far_period`` at 750 ps on
  law seed 3). After a far-start set closes every depth needs its even words
  at the merge's full rate, and a lost pick cycle lengthens the set period
  beyond the three depths that the test allows.
* Top 25, 104 and 106 stand with the arguments above.
