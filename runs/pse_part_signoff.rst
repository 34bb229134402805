Partition sign-off
==================

The partition's run of record is the one that ``make signoff JOBS=12
SIGNOFF_RUN_ARGS=--record`` made in a fresh clone of ``6a860fb`` with an
empty build folder (:doc:`make_signoff`). It rebuilt the partition from its
RTL with the rebuilt clock tree (SRAMs fed two levels above their leaves, no
delayed registers) and the port budget of 220 ps, and ran every group in both
modes at SS, TT and FF, with the benches of ``6a860fb``. The SRAM views are
typical only, so every path that touches a macro, and the power and drop, are
estimates.

The run ended ``SIGNOFF PASS pse_part: 27 passed``. The lock check had nothing
to compare in the clone, which lay outside the folder that holds the locked
copies. ``signoff lock`` passes in the working checkout at the same commit.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``c26cfb5``
     - ``6a860fb``
   * - Setup slack, SS (ps)
     - +1.0
     - +19.6
   * - Hold slack, FF (ps)
     - +5.5
     - +7.9
   * - Register skew / port registers from the mean (ps)
     - not read
     - 26.4 / 13.0
   * - Flop spread at SS, own check (ps)
     - 54.8
     - 28.5
   * - Synthesized cells
     - 17,387
     - 17,368
   * - Die area (goal 19,500 um2)
     - 19,390 um2
     - 19,390 um2
   * - Utilization
     - 53%
     - 52.5%
   * - Power, workload at TT (mW)
     - 98.3
     - 98.1
   * - Static drop
     - 0.18% / 0.21%
     - 0.24% at most
   * - Mutants caught, all / control
     - 27 of 30 / 19 of 20
     - 29 of 30 / 20 of 20

.. code-block:: text

   PASS  slack        36 of 36 items passed, 182 s
   PASS  rtl          7 of 7 items passed, 665 s
           note: not a full proof: 245 of 20612 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 832 s
           note: the deck ran on 42 of the die's 210 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 855 s
           note: survivor 24 (all): bit 3 of a constant inverted in 'memwr_v2', in the logic of
           u_admission.newest_high
   figures: bench_set_cycles=32768 bench_sample_latency=14 synth_cells=17368 die_area_um2=19390
            cell_area_um2=3877.5 power_mw=98.119 setup_slack_ns=0.019614 hold_slack_ns=0.007934
   SIGNOFF PASS pse_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The one survivor, 24, is argued equivalent in :doc:`mutants`. A second DRC
draw (``--seed 2``, :doc:`drc_macros`) ran on 42 other windows of the same
layout and passed. The earlier runs follow.

Run of record at ``c26cfb5``
----------------------------

The partition was signed off with ``signoff run signoff/pse_part.toml -j 4
--record`` at commit ``c26cfb5``, on the files of ``build/pse_part/final``
rebuilt by ``make views-part gds-part`` from the RTL of ``01df5ef`` (the
admission fix of review finding 16). Every group ran, in both modes (``func``
and ``shift``) at the slow, typical and fast corners, with power from the
bench's workload run, the bench and the gate simulations on both netlists, and
the equivalence and RTL proofs. The SRAM views are typical only, so every path
that touches a macro, and the power and drop, are estimates.

The run ended ``SIGNOFF PASS pse_part: 28 passed`` (frozen, antenna, rebuilt,
levels, faults and record do not apply). The earlier layout of the frozen RTL
``e80255e`` had passed the same way twice.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen RTL ``e80255e``
     - After ``01df5ef``
   * - Setup slack, SS (ps)
     - 6.1
     - 1.0
   * - Hold slack, FF (ps)
     - 3.3
     - 5.5
   * - Synthesized cells
     - 17,371
     - 17,387
   * - Utilization
     - 52.9%
     - 53%
   * - Power, workload at TT (mW)
     - 98.5
     - 98.3
   * - Sample latency, port to bank write (cycles)
     - 13 (counted from the FIFO write)
     - 14
   * - Mutants caught, all / control
     - 26 of 30 / 19 of 20
     - 27 of 30 / 19 of 20
   * - Coverage, lines / branches
     - 99.85% / 99.77%
     - 100% / 100%

The setup slack of 1.0 ps is thin. Flat timing across the hierarchy is the
own check ``flat-timing``, which the record of the top names.

Four mutants survive, each written down here as a weakness of the bench:

.. code-block:: text

   survivor 10 (all): rtl/pse_part_admission.sv:112: u_admission.left_angles[3] stuck at 0
   survivor 18 (all): rtl/pse_accumulator.sv:279: '!sweep_active' stuck at 1, in the logic of g_channel[3].u_accumulator.eligible
   survivor 24 (all): bit 3 of a constant inverted in 'memwr_v2', in the logic of u_admission.newest_high
   survivor 106 (control): rtl/pse_part_admission.sv:97: u_admission.count_last_angle stuck at 1

Survivors 10 and 106 only withhold credits early near a set end, which costs
no cycle in these runs. Survivor 18 lets a drain start during the reset sweep,
when no word is below the frontier. Survivor 24 changes the reset value of
``newest_high``, which no channel reads before its first set end. No test yet
tells any of them from the design.

Report lines
------------

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  coverage     lines 100 % (at least 90), 664 of 664; branches 100 %, 429 of 429
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 42 of the die's 210 windows; --seed draws others
         note: 29711 markers lie in 8 rules that stock blocks break too, and are not judged
   PASS  mutants      all 90 % (at least 85), 27 of 30 caught; control 95 % (at least 70), 19 of 20
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 244 of 20612 compare points rest on 20000 random cycles
   PASS  ir           VDD and VSS over their 186 pin shapes on M5
   figures: bench_set_cycles=32768 bench_sample_latency=14 synth_cells=17387 cell_area_um2=3959.3
            power_mw=98.305 setup_slack_ns=0.001027 hold_slack_ns=0.005466 timed_endpoints=28530
   SIGNOFF PASS pse_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Rebuilding
----------

You rebuild the signed-off files with ``make gds-part views-part``, which runs
synthesis, the layout, the ECO, the GDS merge and the three timing views in
``build/pse_part``. For the frozen RTL, a rebuild in an empty build folder
gave the same DEF, netlists, abstract and views byte for byte, and a GDS whose
layout is the same and whose header holds another date. That comparison was
not repeated after ``01df5ef``.

