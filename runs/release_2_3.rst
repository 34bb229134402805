Release 2.3
===========

Release 2.3 lays the top out again with one change in the drain merge, and
keeps release 2.0's partition.

Drain after a far-start set closes
----------------------------------

With 16 angles, angle 0 of channel 0 at -500 words and angle 1 at +400 (both
at slope 1.0), the next set waits at admission until the older set's drain
has passed depth 400 + 72 = 472. That set closes with its drain at depth 11,
the lowest depth that channel 0 reaches at index 511, and every word is then
in the banks, so the rule gives 32,768 + 16 x 461 = 40,144 cycles a set.
Release 2.2 took 40,193 to 40,781 cycles at twelve ``out_clk`` phases.

Each depth needs eight read cycles and eight write cycles of the two merge
buffers, and the 16 cycles hold only if every write cycle takes an even and
an odd word. Release 2.2 read a complete depth in eight cycles in a row. No
word was picked during those cycles, so no drain credit went back, and the
partitions' next words arrived in a burst after the reads, one or two a
cycle and often of one parity. With the merge's signals traced at 270 ps,
depths took 17 to 17.6 cycles, with about 2.2 write cycles a depth taking a
word alone. At some phases the reads also stopped for room in the output
FIFO, and picks in those cycles split more pairs.

``rtl/pse_merge.sv`` now alternates reads with paired writes. While a depth
is read out and an even and an odd word both wait in the queues, the cycle
after a read takes the pair. A word is written alone only in a cycle with
nothing to read. The drain window stays four depths ahead of the oldest
depth not yet read out, and the partition is unchanged. The change adds one
flop (``read_last``) and a few gates in front of the read decision.

The change could not be made as a metal-only ECO. The read decision gates
both picks, so it lies in the fan-in of the buffer port registers, the
queues, the present bits and the issue counters, and synthesis keeps no net
of its own for it (only register names survive in the netlist). The new
flop would also have to join a ``clk`` scan chain.

Runs
----

The bench test ``far_period`` (``tb/pse_top_tb.sv``) runs the example on the
paced laws of ``set_period``, or with every other entry drawn as a realistic
law from ``+law_seed``, and checks the period of the middle of three sets
against the rule, computed from the laws and ``STAGING_DEPTH``, within three
depths (48 cycles). ``make sim-top-phases`` runs it at twelve phases from 30
to 910 ps, on the paced laws and four seeds, at ``STAGING_DEPTH`` 16 and at
4 (120 runs). The sign-off bench runs it at 270 ps and, on seed 3, at 750 ps.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``make sim-top-phases``, set period (cycles)
     - Verdict
   * - release 2.2 (``e9a4661``)
     - 40,193 to 40,781; 39,425 to 39,925 at ``STAGING_DEPTH`` 4
     - 0 of 120 runs pass
   * - release 2.3
     - 40,137 to 40,145; 39,369 to 39,377 at ``STAGING_DEPTH`` 4
     - 120 of 120 pass

Every law seed gave the period of the paced laws at the same phase, since
channel 0's two far angles set the wait. ``make bench-kills`` puts release
2.2's merge back and requires ``far_period`` to fail (40,741 cycles at
350 ps).

A scratch copy of the bench (not committed) measured the other rules on both
RTLs in the simulator, counting periods one cycle later than ``far_period``.

.. list-table::
   :header-rows: 1

   * - Case
     - Release 2.2
     - Release 2.3
   * - ``set_period``, paced laws, 7 phases from 50 to 950 ps
     - passes
     - passes
   * - ``set_period`` on 9 drawn realistic laws at 5 phases (45 runs)
     - 43 pass; two single steady periods of 8,140 and 8,244 cycles (two
       angles, one law)
     - 45 pass; steady periods 8,156 to 8,208, third periods 7,638 to 8,224
   * - steady period, one to four angles, ``out_clk`` 1.5 to 1.9 ns, 3 phases
     - 8,520 to 9,113 with one to three angles
     - 8,176 to 8,203, except at 1.6 ns: 8,859 to 8,880 in four of twelve
       angle counts and phases
   * - ``set_period`` at ``STAGING_DEPTH`` 4, 7 phases
     - not run
     - third period with three angles 7,343 to 7,363, every steady period
       8,192
   * - far example, alternation with the window 16 depths ahead
     -
     - 40,082 to 40,478, so the window stays four depths ahead

All twelve sign-off bench runs pass on release 2.3 in the simulator and in
the sign-off bench, and ``make sim-top-starts`` (``core_power_up`` from 48
random start states) passed 48 of 48. A set of 16 angles with a realistic law takes 32,768
cycles, and the sample latency is 14 cycles (``FIGURE`` lines of the run of
record).

Bench timing
------------

With the new merge timing, the second one-edge output reset of
``reset_handshake`` fell exactly on an ``out_clk`` edge in the sign-off
bench's simulator. The port checker ran there ahead of the bench's reset
bookkeeping, with the previous pulse's edge count, and judged ``out_data``
before the reset could act (``BENCH FAIL cycle 21465 out_cycle 16176: out_data,
out_first or out_last not cleared by the output reset``). That pulse now
steps off an ``out_clk`` edge, and the edge count restarts where the bench
drives the reset low. The check itself is unchanged.

Layout
------

The partition's sources are release 2.0's, and its rebuilt routed DEF has
release 2.0's SHA-256 (``adfc61c4b7a7``). The top was laid out again with the
flow and floorplan of release 2.2. The working checkout and the clone of
record gave the same routed top DEF (``729fec0b9e18``).

.. list-table::
   :header-rows: 1

   * - Top layout
     - Flow, setup clk / out_clk / hold (ps)
     - Sign-off timing, setup / hold (ps)
   * - release 2.2 (``bf1edef``)
     - +90.6 / +119.5 / +22.2
     - +102.7 / +6.6
   * - release 2.3 (``c0caeaa``)
     - +46.1 / +177.9 / +25.3
     - +59.4 / +8.7

The worst setup path runs from a merge queue's ``full`` flag through the
pair test and the read decision to a queue entry (+59.0 ps at SS in the own
check ``eco-margin``), where release 2.2's merge kept +102.3 ps.

Sign-off
--------

A fresh clone of ``c0caeaa`` beside the working checkout ran ``make signoff
JOBS=8 SIGNOFF_RUN_ARGS=--record`` from an empty build folder (63 minutes,
status 0), and then ``make handoff``.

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
     - +59.4 (SS) / +8.7 (FF)
     - M4.S.2 (132) and M4.W.3 (7,031), tool items

.. code-block:: text

   PASS  bench        16 of 16 items passed, 596 s
   PASS  coverage     3 of 3 items passed, 583 s
   PASS  gatesim      24 of 24 items passed, 1022 s
   PASS  mutants      2 of 2 items passed, 1832 s
   OPEN  drc          3 of 5 items passed, 2108 s
           fail rule/M4.S.2: 132 of 'Min. horizontal spacing between M4 : 40nm' ...
           fail rule/M4.W.3: 7031 of 'M4 vertical width may not be an even integer multiple ...
   SIGNOFF OPEN pse_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

The top's twelve bench runs took 38.4 s of RTL simulation (27.5 s in
release 2.2, with the two ``far_period`` runs added), coverage is 100% of
1,232 lines and 650 branches, and the mutants are 29 of 30 and 18 of 20
caught, with survivors 25, 104 and 106 (``mutants.rst``: release 2.2's
survivor 27 is now caught by ``far_period``). The drop is 1.34% on VDD and
1.61% on VSS, and the block's power on the workload is 418.4 mW at TT
(estimates, on the SRAMs' typical views).

``make own-checks`` passed 29 targets. Among them:

.. code-block:: text

   scan: PASS 37 of 37 chains shift, 154 to 1010 flops
   off-chain: PASS 32 flops off the chains, all synchronizer stages (clk 16, out_clk 16)
   flat: PASS worst flat setup 0.0239 ns, hold 0.0087 ns over 6 mode and corner pairs
   tree: PASS worst flop spread 49.9 ps (pse_top SS clk, bound 50.0 ps)
   slvt: PASS block 6.2% SLVT of 109609 cells (pse_part 7.1%, pse_top 3.0%, limit 25%)
   bench-kills: ok merge_release_2_2 killed by far_period: BENCH FAIL cycle 122767 out_cycle 92098: far starts on the paced laws, phase 350 ps: set period 40741 cycles, more than 48 from the 40144 that the rule gives
   drc-macros: PASS

The ECO margin of the top's control endpoints is +229.0 ps (parser),
+168.6 ps (hub) and +59.0 ps (merge) at SS, and +21.5, +17.6 and +25.4 ps at
FF. The clock spread over the block's flops is 49.9 ps at SS, just inside the
own bound of 50 ps: the top's own flops now arrive about 13.5 ps ahead of the
partitions' on average.

``--record`` wrote the new figures of the top to ``runs/signoff.csv``, so the
clone's tree had that file changed, and the hand-off manifest names
``c0caeaa`` with one path changed for all 32 files. Release 2.3 is the commit
that adds that file and the records and documents of this run to
``c0caeaa``. No second run was made at that commit. ``.ci/run`` in a clean
clone of ``c0caeaa`` with an empty HOME passed in 10.1 minutes beside the
run of record.

Not checked
-----------

* The slow ``out_clk`` figures, the drawn-law ``set_period`` runs and the
  window comparison come from a scratch copy of the bench, not from the
  committed tests.
* At 1.6 ns ``out_clk`` some one-to-four-angle runs still settle near 8,870
  cycles; the specification states 8,192 only at 1.333 ns.
* The first set after a reset takes 33,036 cycles in the far example,
  because it has no older set to wait for; the rule applies from the second
  set on, which the specification does not say.
* ``set_period`` still checks the third and fourth periods from 7,500
  cycles, a bound that holds at ``STAGING_DEPTH`` 16 only. The specification
  now gives only the upper bound.
