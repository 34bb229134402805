Release 2.2
===========

Release 2.2 lays the top out again from release 2.1's function with three
faults mended, and keeps release 2.0's partition. Release 2.1's reload
patches are folded into the RTL, the bench, the model and the specification,
so the top is built from its sources without an ECO.

Set period with one to four angles
----------------------------------

With one to four angles the drain merge sets the pace, and each depth needs
eight cycles of buffer reads and eight of writes (two words a cycle), so the
period is 8,192 cycles only if no buffer cycle is lost. Release 2.1 marked a
word present from the buffer port registers and registered the depth's
``complete`` bit from that, so a depth could be read three cycles after its
last pick. When the merge had caught up with the arriving words, every depth
cost 8 reads, 8 writes and 2 idle cycles, and the drain credits, which go
back only as words are picked, brought the next depth's words during the next
read burst. That state holds itself: 18 cycles a depth, 9,216 a set.

The mend in ``rtl/pse_merge.sv`` has two parts.

* Each word is marked present in the cycle it is picked, and a depth is read
  from the cycle after its last pick. The write reaches the buffer one edge
  ahead of the read's address, so the data read is current.
* The partitions get a window base 12 depths below the oldest depth not yet
  read out, so each channel drains at most four depths ahead of it. With the
  first part alone, a partition's leading channels could spend its four
  shared drain credits on deep words while the merge waited, with empty
  queues, for a lagging channel's word of the oldest depth (seen with the
  merge's signals traced). The partition is unchanged: every channel's
  pointer is at or above the oldest depth, so the window's lower bound never
  binds.

A scratch copy of the bench (not committed) ran ten sets with the law of the
fault's report and nine random realistic laws (starts of 0 to 40 words,
slopes of 1.0 to 2.0), one to four angles, and five ``out_clk`` start
offsets, 200 runs on each RTL in the simulator. The committed test
``set_period`` was run at ``+phase_ps`` 50 to 950 in steps of 50.

.. list-table::
   :header-rows: 1

   * - RTL
     - Scratch runs, periods from the fifth on
     - ``set_period``, 19 phases
   * - release 2.1 (``977a820``)
     - 8,153 to 8,244, and 3 runs held at 9,216 to the end (four angles,
       one law, three offsets)
     - fails: steady periods of 9,216 (one and two angles) and 9,192 (three)
   * - first part alone
     - 8,153 to 8,224, and 2 runs at 8,612 to 8,833 for two or three sets
       (two angles) before 8,192
     - fails at 50, 750 and 900 ps (steady periods 8,752, 8,833 and 8,579)
   * - release 2.2 (both parts)
     - 8,169 to 8,224
     - passes at every phase

With both parts the third period lies between 7,562 and 8,933 cycles and
the fourth between 8,169 and 8,260 in the scratch runs, and with four angles
every period after the first is 8,192. The specification gives these as the
settling periods. A set of 16 angles with one far start (-500 and +400 words
in channel 0) took 40,154 cycles against 40,126 on release 2.1's RTL.

Three other orders were tried on the scratch copy with the first part and
dropped. Giving the picks priority over the reads left the write port half
used whenever only one parity was waiting, and every run settled near 9,728
cycles. Holding the reads back only while an even and an odd word were both
waiting settled near 8,880. Seven drain credits a partition settled mostly between
8,250 and 8,350, because the leading channels then ran further ahead.

Output side after a power-up with the core reset alone
------------------------------------------------------

``read_hold`` and ``read_acknowledged`` (``rtl/pse_fifo_reset.sv``) were set
by the output domain's own reset and cleared only by the acknowledge of an
output reset. A power-up in which only ``rst_n`` is pulsed left them at their
start values, or set by the output reset synchronizer powering up low, and
the read side of the output FIFO stayed in reset for good. The write side had
the same form. Each side's hold is now cleared while the other domain's copy
of a reset holds that side in reset. The two sides are then reset over
overlapping intervals, each side's reset ends only after the other's has
begun, and neither is reset again after it moves, so both pointers are zero
together before either side moves. In a reset of one domain alone the new
branch finds the other side's hold already clear, and the handshake runs as
before.

The bench test ``core_power_up`` (run with ``+power_up=core``, in front of
``reset_handshake``) pulses ``rst_n`` alone for 6 to 9 ``clk`` edges at
power-up, with ``out_rst_n`` high from time 0, sends one set of one angle and
requires all 4,096 beats to leave. From the bench's start values it passes on
either RTL, so the sign-off bench does not show the fault. ``make
sim-top-starts`` runs it from random start states of ``pse_top``:

.. code-block:: text

   release 2.1's RTL, 48 starts: sim-top-starts: 44 passed, 4 failed
     (starts 19, 34, 39 and 45: 0 of 4096 beats of the first set left in
     16384 cycles after a power-up with rst_n alone (in_ready 1, out_valid 0))
   mended RTL, 48 starts:       sim-top-starts: 48 passed, 0 failed

The own check ``reset-x`` now runs the top from the four-state simulator's
unknown start with both resets and with ``rst_n`` alone, each followed by one
set, and its bad case synthesizes the top with release 2.1's handshake
(``tests/cases/reset_core_alone``).

.. list-table::
   :header-rows: 1

   * - Check
     - Release 2.1's handshake
     - Mended
   * - own check ``reset-x``, case ``core`` with one set sent
     - ``FAIL 2 of 4 control outputs unknown after reset: out_valid
       out_last``, 0 of 4,096 beats left
     - 4,096 beats left, 4 of 4 control outputs known

Handshake flops and full scan
-----------------------------

The top's scan exclusion ``u_*reset_sync.*`` also matched
``u_fifo_reset_sync``, so the handshake's four state flops were left off the
chains, with their fan-out (the FIFO's resets, ``fifo_ready`` and the merge's
reads) held or unknown in capture. The exclusion now names the synchronizer
stages alone (``flow/pse_top/config.mk``). The own check ``scan-shift`` lists
every flop off the chains and fails unless each is a synchronizer stage,
judged from what drives its D input.

.. list-table::
   :header-rows: 1

   * - Top netlist
     - Off the chains
     - Check
   * - routed, with the four flops taken off (``tests/cases/scan_hold_unchained``)
     - 36 (18 on ``clk``, 18 on ``out_clk``)
     - ``FAIL 4 of 36 flops off the chains are not synchronizer stages``
   * - routed, release 2.2
     - 32 (16 on ``clk``, 16 on ``out_clk``)
     - ``PASS 32 flops off the chains, all synchronizer stages``

In the run of record the top's chains hold 1,009 to 1,011 flops on ``clk``
and 151 on ``out_clk``, and all 37 chains of the block shift.

Layout
------

The partition's sources are release 2.0's, and its rebuilt routed DEF has
release 2.0's SHA-256 (``adfc61c4b7a7``). The top was laid out again with the
flow and floorplan of release 2.0. Two top layouts were made on the working
checkout, and the second is the release's:

.. list-table::
   :header-rows: 1

   * - Top layout
     - Flow, setup clk / out_clk / hold (ps)
     - Sign-off timing, setup / hold (ps)
   * - merge with the first part of the mend, handshake and scan mends
     - +113.1 / +210.0 / +24.3
     - +121.5 / +6.9 (``--only`` timing, crossings, equivalence)
   * - release 2.2, both parts of the merge's mend
     - +90.6 / +119.5 / +22.2
     - +102.7 / +6.6 (run of record)

Release 2.1's top had +146.2 / +6.5 ps. The worst setup path of release 2.2
ends at a merge queue entry (+102.3 ps at SS in the own check
``eco-margin``), where release 2.1's merge kept +146.1 ps.

Sign-off
--------

A fresh clone of ``bf1edef`` beside the working checkout ran ``make signoff
JOBS=8 SIGNOFF_RUN_ARGS=--record`` from an empty build folder (65 minutes,
status 0), and then ``make handoff`` (6 minutes). The clone's routed top DEF
(``89839e603292``) equals that of the working build, and its partition DEF is
release 2.0's.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup / hold (ps)
     - Open
   * - ``pse_part``
     - ``SIGNOFF PASS pse_part: 28 passed``
     - +8.9 (SS) / +0.3 (FF)
     - none
   * - ``pse_top``
     - ``SIGNOFF OPEN pse_top (not signed off): 28 passed; open: drc``
     - +102.7 (SS) / +6.6 (FF)
     - M4.S.2 (126) and M4.W.3 (7,051), tool items

.. code-block:: text

   PASS  bench        16 of 16 items passed, 482 s
   PASS  coverage     3 of 3 items passed, 670 s
   PASS  gatesim      24 of 24 items passed, 937 s
   PASS  mutants      2 of 2 items passed, 1813 s
   OPEN  drc          3 of 5 items passed, 1996 s
           fail rule/M4.S.2: 126 of 'Min. horizontal spacing between M4 : 40nm' ...
           fail rule/M4.W.3: 7051 of 'M4 vertical width may not be an even integer multiple ...
   PASS  levels       1 of 1 items passed, 0 s
   figures: bench_set_cycles=32768 bench_set_cycles_one_angle=8192 synth_cells=14469 die_area_um2=1.304e+05 ... power_mw=418.87 period_ns=1 setup_slack_ns=0.10269 hold_slack_ns=0.006581
   SIGNOFF OPEN pse_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

The top's twelve bench runs took 27.5 s of RTL simulation, coverage is 100%
of 1,227 lines and 648 branches, and the mutants are 28 of 30 and 18 of 20
caught, with survivors 25, 27, 104 and 106 (``mutants.rst``: 27 is new, a
lost pick cycle that no bench run can see). ``gatesim`` ran every bench run,
``core_power_up`` with ``rst_n`` alone among them, on the synthesized and the
final netlists from three random starts and from all ones. The drop is
1.33% on VDD and 1.61% on VSS, and the block's power on the workload is
418.9 mW at TT (estimates, on the SRAMs' typical views).

``make own-checks`` passed 29 targets. Among them:

.. code-block:: text

   scan: PASS 37 of 37 chains shift, 151 to 1011 flops
   off-chain: PASS 32 flops off the chains, all synchronizer stages (clk 16, out_clk 16)
   reset: PASS 4 of 4 control outputs known after reset, cases both core
   reset-x-case rst_n alone: PASS the bad case failed
   scan-shift-case handshake off the chains: PASS the bad case failed
   flat: PASS worst flat setup 0.0239 ns, hold 0.0066 ns over 6 mode and corner pairs
   tree: PASS worst flop spread 36.2 ps (pse_top SS clk, bound 50.0 ps)
   slvt: PASS block 6.4% SLVT of 111023 cells (pse_part 7.1%, pse_top 3.9%, limit 25%)
   bench-kills: ok merge_release_2_1 killed by set_period: BENCH FAIL cycle 38531 out_cycle 28906: 1 angles: period 3 of 9217 cycles, outside 7500 to 9000
   drc-macros: PASS

The ECO margin of the top's control endpoints (``eco-margin``) is +262.8 ps
(parser), +184.9 ps (hub) and +102.3 ps (merge) at SS, and +28.7, +17.4 and
+23.6 ps at FF.

``--record`` wrote the new figures of both levels to ``runs/signoff.csv``, so
the clone's tree had that file changed, and the hand-off manifest named
``bf1edef`` with one path changed.

Release 2.2 is commit ``e9a4661``, which adds that file and the records and
documents of this run to ``bf1edef``. A second fresh clone, of ``e9a4661``,
ran the same two commands (69 minutes for ``make signoff``, status 0). Both
levels gave the same verdicts and figures, the same routed DEFs
(``89839e603292`` and ``adfc61c4b7a7``) and ``own-checks: PASS 29 targets``.
``--record`` wrote what was committed, so the tree stayed clean, and the
hand-off manifest names ``e9a4661`` with a clean tree for all 32 files.
``.ci/run`` in a clean clone of ``e9a4661`` with an empty HOME passed in 11.1
minutes beside it.

Not checked
-----------

* The 16-angle period with a far start was measured on a scratch copy of the
  bench only (40,154 cycles), and no bench run checks the specification's
  example.
* ``make sim-top-starts`` is run by hand, not in CI or ``make signoff``.
* A power-up with ``out_rst_n`` alone was not tried, since it leaves the core
  unreset.
