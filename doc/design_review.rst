Design review
=============

Before design work the plan was reviewed against the requirements,
independently of its writing. Each fault was shown with a failing case and
fixed in the plan as :doc:`plan` and :doc:`interface` now state. Findings 13 to
15 came from the first bench and layout runs and changed the architecture, so
they were reviewed in the same way. The table gives the test or run that
covers each fix. Bench runs are named by bench and
plusarg (``pse_part_tb +test=reset``, for example).

.. list-table::
   :header-rows: 1
   :widths: 4, 30, 8, 30, 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The output FIFO was reset on one side only. With write pointer 5 and
       read pointer 3, ``rst_n`` alone cleared the write pointer, the read
       side then saw 13 entries in an eight-entry FIFO and sent stale beats.
       ``out_rst_n`` alone sent entries 0 to 4 again.
     - serious
     - Each domain synchronizes both resets. The write side is reset by the
       core reset or the synchronized output reset, the read side by the
       output reset or the synchronized core reset.
     - ``pse_top_tb +test=core_reset`` and ``+test=out_reset``, and the
       sign-off ``crossings`` check of the reset crossings
   * - 2
     - A port accepted a transfer at the first edge of its reset. A beat
       offered in the cycle in which ``rst_n`` fell was counted by the source
       and lost, and ``out_valid`` stayed high after ``out_rst_n`` fell.
     - serious
     - ``in_ready`` and ``out_valid`` are gated by the asynchronously asserted
       reset, with a bounded reset-to-port delay.
     - ``pse_top_tb +test=reset_handshake``
   * - 3
     - Forwarding added the previous set's total into the next set when the
       last write of one set and the first update of the next hit the same
       word after a wait.
     - serious
     - The select forwards only when the previous update of the channel was
       read four cycles earlier, in the same set, wrote, and wrote the same
       word. Each update carries its set parity.
     - ``pse_part_tb +test=set_boundary`` and ``+test=set_boundary_wait``
   * - 4
     - A missing or out-of-order beat hung the block. No partition saw the
       set's last sample, the tail was not drained, the merge window
       stopped and credits ran out until a reset.
     - serious
     - The parser sets ``in_error`` and sends ``in_end_set`` behind the beats
       already sent, to every partition that has not closed the set (all
       four in release 1.0, see row 21). The broken set drains in full with
       partial sums and ends with ``out_last``.
     - ``pse_top_tb +test=dropped_beat`` and ``pse_part_tb +test=end_marker``
   * - 5
     - Under output backpressure a stall at the position stage held samples
       that were already in the staging FIFO for 17 cycles or more, beyond
       the 14-cycle bound.
     - serious
     - Flow control moved to admission. Credits are returned only while the
       newest set stays 4 x (``STAGING_DEPTH`` + 2) words below the older
       set's drain pointer and no third set would go live. Nothing waits after
       entry, and the old stall is now an assertion.
     - ``pse_part_tb +test=drain_stall`` with ``FIGURE sample_latency`` in
       each partition run, and ``pse_top_tb +test=backpressure``
   * - 6
     - The partition drained without knowing the merge window. With channel
       starts 0 and 20 it sent depths 16 to 19 before depth 0 of a slower
       channel, and these words had no slot and blocked the output. A word of
       the next set could also take an older set's slot.
     - serious
     - The top broadcasts ``drain_base`` and ``drain_set``. A channel drains
       only words inside that window of that set, lowest depth first.
     - ``pse_part_tb +test=far_starts`` and ``pse_top_tb +test=far_starts``
   * - 7
     - The right-hand bank column ran into the pin corner. Six banks
       (129.6 um) and the 20 um corner did not fit a 136.5 um side, and the
       corner had no room for the FIFOs, law macros and port registers.
     - serious
     - The banks form a U with one on the top edge, six on the left, four
       along the bottom and five on the right ending at least 8 um below the
       pin corner. Each channel's four banks are consecutive.
     - partition floorplan run through placement, and
       ``make check-floorplan-part`` in CI (keep-outs, pin sides, macro
       orientation)
   * - 8
     - The top's IR share could not hold. About 2.4 W/mm2 over the partitions
       with one source point per 50 um bump gave an estimated 3 to 4% in the
       top against a share of 1.75%.
     - serious
     - The budget is split into 0.5% in the partition and 2.0% in the top.
       Each bump is taken as source points along the M9 strap under its
       16 um pad, and the M8 and M9 mesh is sized for the density.
     - sign-off ``ir`` check of ``pse_part`` and of ``pse_top``, and the
       supply section of :doc:`integration`
   * - 9
     - The outline had about 1% of area margin. Scan, repair and the clock
       tree put the partition 6% over its slot.
     - minor
     - The partition is sized from about 4,300 um2 of routed cells, giving
       about 137 x 141 um and an outline of about 441 x 294 um.
     - first synthesis and placement of the partition, recorded in
       ``runs/``. The outline joins the limits at RTL freeze.
   * - 10
     - A slope below 1.0 overflowed the 32-bit sum. At slope 0.5 one word
       took 32 additions of up to 2^27.
     - minor
     - A preset entry with a slope below 1.0 is not written and sets
       ``in_error``.
     - ``pse_top_tb +test=config_errors``
   * - 11
     - With three angles or fewer the merge (one depth per 16 cycles) is
       slower than the input, and credits are withheld after all.
     - minor
     - The set period is stated as 8,192 cycles for four angles or fewer,
       set by the merge, with admission holding the input.
     - ``pse_top_tb +test=few_angles`` and ``pse_part_tb +test=few_angles``
   * - 12
     - The reset sweep was given as 256 cycles, but the banks are 128 deep.
     - minor
     - The sweep takes 128 cycles, and ``in_ready`` rises when it ends.
     - ``pse_top_tb +test=core_reset`` and ``pse_part_tb +test=reset``, each
       with a beat in the first cycle after
   * - 13
     - Admission let a new set in behind the drain. Credits that the top
       already held before a set end, an end-of-set marker or a preset load
       were spent on the next set's first beats, which landed on undrained
       words of the closed set (the position-stage assertion fired at cycles
       1417 and 4373 of the partition runs, and one run deadlocked).
     - serious
     - Near a set end the partition returns a credit only for a beat that must
       still belong to the set. After a marker the top holds the next set
       until every credit is back, and ``idle`` waits until no closed set is
       still draining, so a load never moves the law under one.
     - ``pse_part_tb +test=set_boundary``, ``+test=marker_reach`` and
       ``+test=law_switch``, and ``pse_top_tb +test=dropped_beat`` and
       ``+test=preset_switch``
   * - 14
     - The merge idled at every set end, because a partition drained no word
       of the next set until ``drain_set`` flipped. With one and three angles
       the set period was 8,294 and 8,451 cycles against 8,192.
     - minor
     - The window runs across the set boundary: a word of the next set counts
       as depth d + 512.
     - ``pse_top_tb +test=few_angles``
   * - 15
     - Synthesis built the reset synchronizer's test bypass as an OA222 whose
       redundant term passed the raw ``rst_n`` to 1,869 registers in
       functional mode, which the crossings check failed.
     - serious
     - The bypass is built from kept kit cells in the synchronizer wrapper.
     - sign-off ``crossings`` check of ``pse_top``

These points were also checked and found sound: the count of
75 macros and 37 scan ports, the bank port schedule, one forwarding
comparison within a set, the frontier taken at the write stage, the
unstalled latency of 13 cycles from the FIFO write (14 from the port, see
finding 19), 32,768 cycles per 16-angle set, drain credits
of four or more against the round trip, the output bandwidth, the preset copy
behind ``idle``, the top's pin counts against its edges, and the port timing
of ``in_ready`` and the output registers.

A later change to the architecture gets the same review before it is built.

Second review
-------------

A second reading of the plan against the requirements gave five more cases,
each written as a failing scenario before anything was run. Each got a
directed test or check, which was run on the design as it stood. The table
gives what the test showed and what changed.

.. list-table::
   :header-rows: 1
   :widths: 4, 30, 12, 28, 26

   * - No.
     - Case
     - Outcome
     - Fix
     - Shown by
   * - 16
     - Credits returned before a set boundary let the next set add into
       words of the old set that had not been drained, and a later angle
       whose start lies far above angle 0 escaped the margin. The normal set
       end held: a credit near the end is returned only for a beat of the
       same set. The tests found two ways round it. A set closed by a marker
       after angle 0 of index 0, and an empty set closed by a marker as the
       first under new laws, handed the next set a reach that knew only the
       starts that had passed the position stage, and the next set wrote
       depths 300 to 347 before the closed set drained them.
     - fixed
     - Each channel's highest start is taken from its law as the law is
       loaded, over all 16 entries, and the newest set's reach starts from
       it at every set end.
     - ``pse_part_tb +test=drain_stall``, ``+test=marker_reach`` and
       ``+test=law_switch`` (the last two failing before the fix), and
       ``pse_top_tb +test=backpressure`` and ``+test=far_starts`` (an 8,000
       cycle hold of ``out_ready`` across a 16-angle set boundary, with all
       starts at 30 and with some at 300)
   * - 17
     - An order error right after a set's first beat, which only ``u_part0``
       had taken, could leave the other partitions one set behind, so that
       the merge joined words of two sets from then on.
     - already handled
     - None in the design. Every partition closes one set at each marker it
       gets, an empty one where it has taken no beat, and drains it as zeros.
       The specification now says so, and that no marker is sent when no
       beat of the set was taken. A partition that has closed the set on its
       own last beat gets no marker from release 1.1 on (row 21).
     - ``pse_part_tb +test=end_marker`` and ``pse_top_tb +test=dropped_beat``,
       passing before and after the other changes
   * - 18
     - The other domain's reset reached running logic (the merge's stall,
       the FIFO side not being reset) straight from its synchronizer, so it
       asserted between clock edges, inside the setup window of registers
       that were not being reset. The core reset also gated ``out_valid``
       at its pin, between ``out_clk`` edges.
     - fixed
     - After its synchronizer, each foreign reset passes two plain flops of
       the receiving domain. Each FIFO side stays in reset until the other
       side's copy of the reset has risen and fallen, so a pulse across one
       edge empties both. ``out_valid`` is gated by ``out_rst_n`` alone.
     - own check ``reset-retiming`` on the top's netlists, and
       ``pse_top_tb +test=realign`` with the edge monitor of every run, which
       allows a port output to change only just after its own clock's edge
       or its own reset's fall (both failing before the fix: ``out_valid``
       fell 0.888 ns after an ``out_clk`` edge, and a one-edge ``rst_n``
       pulse gave it a 360 ps glitch)
   * - 19
     - The 14-cycle latency was counted from the staging FIFO write, one
       cycle after the port register takes the sample, and the plan kept a
       spare cycle for a third rotator stage that the bound no longer had.
     - fixed
     - Latency is counted and measured from the edge at which the port
       register takes the beat. It is 14 as designed, and no cycle is
       spare. The design did not change.
     - ``FIGURE sample_latency`` of every ``pse_part_tb`` run (14)
   * - 20
     - After a reset of one domain alone the receiver could not find the
       start of a set, since the stream carried no depth or start mark and an
       output reset could lose the ``out_last`` beat.
     - fixed
     - A new output ``out_first`` marks beat 0 of depth 0. After either reset
       the receiver discards a partial set and realigns on it.
     - ``pse_top_tb +test=realign``, ``+test=core_reset`` and
       ``+test=out_reset``, whose receiver drops a partial set and checks the
       next whole one, and the check of ``out_first`` on every beat of every
       run
   * - 21
     - An order error on the last beat of group 1, 2 or 3 of a set (index
       511 at the last angle). The partitions of the earlier groups had
       closed the set on their own last beat, and the marker to all four made
       them close a second, empty set. The partitions then counted different
       sets, the merge waited for a set that the others never closed, the
       staging credits never all returned, and the next set's first beat was
       held until a core reset.
     - serious
     - Release 1.1 (order ECO), and the RTL from release 2.0: the marker goes
       only to the partitions that have not closed the set, and the parser
       waits for their readiness alone. See runs/eco_order.rst for the runs
       on release 1.0.
     - ``pse_top_tb +test=order_tail`` and ``+test=random_break``
   * - 22
     - A restart beat (index 0, angle 0, group 0) in mid-set, as the chip
       sends when a transmit event is cut short, was dropped as an order
       error with every beat after it up to the next set start, so the whole
       next set was lost.
     - serious
     - Release 1.1 (order ECO), and the RTL from release 2.0: the restart
       beat closes the broken set and stays at the head of the input, where
       it starts the next set once every staging credit is back and any
       pending load is done.
     - ``pse_top_tb +test=restart``

Release 2.0 review
------------------

The plan for release 2.0 (spare cells, spare ports and the partition's port
budget) was reviewed in the same way before it was built, and gave findings
S1 to S5. S6 is a later finding in the plan's island table.

.. list-table::
   :header-rows: 1
   :widths: 4, 30, 8, 30, 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The spare islands can take the partition over the specification's 53%
       utilization. An earlier build came to 9,981.5 of 18,793.2 um2 of core
       with its islands (53.1%).
     - serious
     - The partition may widen by up to 12 sites (0.648 um, to 137.700 x
       141.48 um) if it is over 53% with its islands. The outline stays
       442.26 x 294.84 um, with channels of at most 12 um and ``u_part1``
       clear of the notch edge.
     - own check ``part-utilization`` on the routed partition with its
       islands, sign-off's ``die_area_um2`` goal, and ``make check-outline``
       (outline and channels)
   * - S2
     - Spare flops left off the scan chains fail the scan check, and a fix
       that uses one as a state bit loses full scan.
     - serious
     - The spare flops are stitched into their clock's chains with D tied
       low. A fix rewires D only.
     - own check ``scan-shift`` through every chain with the spare flops in
       it, the chains of a clock differing in length by two at most
   * - S3
     - Spare gates of x1 LVT cells up to 25 um away cannot meet timing in a
       metal-only fix. Release 1.1's fix first missed setup by 116 ps at SS
       with its new gates at minimum size.
     - serious
     - Each island also holds SLVT ``NAND2x2``, ``NOR2x2`` and ``INVx4``
       and a ``BUFx8``. Islands stand closer over control logic, and the
       slack of the control endpoints is reported as the margin of a fix.
     - own check ``spares`` (mix of each island and distance to the
       farthest logic cell), and the ECO margin table of :doc:`plan`
   * - S4
     - No metal-only fix can cross the partition boundary, since the
       partition has no port to spare. A partition cannot tell the hub that
       it has closed a set, for example.
     - serious
     - Each partition has four spare inputs (``spare_in``, unread) and four
       spare outputs (``spare_out``, driven low) in its pin corner, under the
       same port budgets as its other ports. The top ties the inputs low and
       leaves the outputs open.
     - the partition's views with the spare pins, ``make check-views``, the
       items that sign-off's ``structure`` check lists for the spare ports,
       and ``make integration-trial``
   * - S5
     - The partition's pin corner lay 31 to 34 um from the nearest island.
     - minor
     - The pin corner has an island of its own.
     - the distance figure of own check ``spares``
   * - S6
     - The plan's island table listed 19 cells, 9.18 um of row and
       2.48 um2, against the 20 cells and 9.56 um that it stated.
     - minor
     - An LVT ``AO21x2`` (0.378 um) is the 20th cell, which gives 9.56 um of
       row and 2.58 um2.
     - the mix of each island in own check ``spares``

Release 2.1 review
------------------

The plan for release 2.1, the metal-only ECO ``reload`` on release 2.0's
routed top, was reviewed in the same way before the fix was drawn, and gave
findings E1 to E5. The ECO's files (``eco/reload/``) and their runs are those
of release 2.1's commit ``f4d852f``.

.. list-table::
   :header-rows: 1
   :widths: 4, 30, 8, 30, 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A goal of 40 rerouted nets is below the fix's own count. Comparing the
       entry's preset in the parser's cycle taps the 11 address bits, the
       step, ``next_preset``, ``preset_write`` and ``aperture_write``, cuts
       the D net of ``pending`` and adds about 20 gates over two or more
       islands, each with its tie net: 44 nets or more.
     - serious
     - The gate list is drawn first and the goal is its count and a tenth,
       set before routing. The fix compares the preset memory's own
       registered address, and a set start waits while an entry is on its
       way, which takes 12 gates and 30 nets.
     - ``eco/reload/gates.txt`` and its count, sign-off's ``goals`` and
       ``frozen`` on release 2.1's top (``runs/eco_reload.rst``)
   * - E2
     - Holding M6 to M9 conflicts with rerouting the tapped nets, which may
       run 100 um or more on M6 from the parser to the hub and the presets
       memory. V5 was in neither list.
     - serious
     - Tapped nets keep their wiring and only the new branches are routed, on
       M2 to M5. ``[frozen]`` holds V5 to V9 and M6 to M9.
     - ``frozen`` with its layers, and the mask list read from the two GDS
       files
   * - E3
     - The own spare check and the hand-off spare list treat every spare as
       free, so the check fails every island that the fix touches and a
       later fix could take a reload gate.
     - serious
     - ``eco/reload/spares.csv`` lists the used spares. The check accepts
       exactly those, and the spare list names the fix of each.
     - own check ``spares`` on release 2.1's top, and its bad case of a used
       spare left out of the list
   * - E4
     - Three planned cases (a write into another preset, a rejected entry,
       writes before the first select) pass on release 2.0 and cannot show
       the fault, and the preset-switch run expects the old law after a
       rewrite of the active preset with no select.
     - minor
     - Positive cases fail on release 2.0's RTL. Guard cases pass on both
       and each kills a named edit of the fix. The preset-switch run's
       expectation changes in the bench patch.
     - the patched top bench on both RTLs and on the ECO's netlist, and the
       edits in ``tests/cases/bench_kills`` (``make bench-kills``)
   * - E5
     - The 270 cycles of a preset load hold only for idle partitions. During
       a run, the armed reload waits for the previous set to drain.
     - minor
     - The specification gives the wait as the drain and the load.
     - bench cases that time the reload against the model

Release 2.2 faults
------------------

Three faults of release 2.1, found after its release, were worked through the
same way before the mends were drawn. Each mend went into the RTL or the flow
of a new layout of the top.

.. list-table::
   :header-rows: 1
   :widths: 4, 30, 8, 30, 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - With one to four angles the merge could settle at 18 cycles a depth
       (9,216 a set): 8 reads, 8 writes and 2 idle cycles while the depth's
       registered ``complete`` bit caught up. With that latency removed
       alone, a partition's leading channels could spend its four shared
       drain credits on deep words while the merge waited for a lagging
       channel's word of the oldest depth.
     - serious
     - A word is marked present when it is picked, so a depth is read in the
       cycle after its last pick. The partitions' window base is 12 depths
       below the oldest depth not yet read out, so each channel drains at
       most four depths ahead.
     - bench test ``set_period`` at every ``out_clk`` phase from 50 to 950 ps,
       and ``make bench-kills`` with release 2.1's merge
   * - F2
     - After a power-up with ``rst_n`` alone, the FIFO's ``read_hold`` kept
       its start value, or was set by the output reset synchronizer powering
       up low, and no acknowledge came to clear it, so no beat ever left.
     - serious
     - Each side's hold is cleared while the other domain's copy of a reset
       holds that side in reset.
     - bench test ``core_power_up`` from random start states (``make
       sim-top-starts``), and the own check ``reset-x`` with its case
       ``rst_n`` alone and the bad case with release 2.1's handshake
   * - F3
     - The scan exclusion ``u_*reset_sync.*`` also matched
       ``u_fifo_reset_sync``, so the handshake's four state flops were left
       off the chains.
     - minor
     - The exclusion names the synchronizer stages alone.
     - the own check ``scan-shift``, which fails on any flop off the chains
       that is not a synchronizer stage, and its bad case
