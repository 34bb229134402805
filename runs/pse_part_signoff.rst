Partition sign-off
==================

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

