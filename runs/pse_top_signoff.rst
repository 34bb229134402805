Top sign-off
============

The top's run of record is the one that ``make signoff JOBS=12
SIGNOFF_RUN_ARGS=--record`` made in a fresh clone of ``6a860fb``
(:doc:`make_signoff`), on the partition that the same run rebuilt and signed
off. It ran every check in both modes at SS, TT and FF, with power from the
bench's workload run and the drop fed from the chip's bumps. The bench is that
of ``6a860fb``. The SRAM views are typical only, so paths through the macros,
power and drop are estimates.

The run ended ``SIGNOFF OPEN pse_top (not signed off): 27 passed; open: drc``.
Every check but drc passed, and the lock check had nothing to compare in the
clone (``signoff lock`` passes in the working checkout). The drc check failed
on the same two rules beyond a stock block's as before, both in
``signoff/pending`` as tool items, and ``make drc-macros`` explains every marker
(:doc:`drc_macros`).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``185f10c``
     - ``6a860fb``
   * - Setup slack, SS / hold slack, FF (ps)
     - +63.2 / +9.0
     - +52.5 / +8.6
   * - Flop spread over the whole block at SS, own check (ps)
     - 59.1
     - 31.4
   * - Synthesized cells of the top's own logic
     - 14,104
     - 14,313
   * - Power, workload at TT (mW)
     - 417.9
     - 416.9
   * - Static drop, VDD / VSS
     - 1.33% / 1.63%
     - 1.33% / 1.63%
   * - Coverage, lines / branches
     - 99.84% / 99.69%
     - 99.84% / 99.84%
   * - Mutants caught, all / control
     - 26 of 30 / 18 of 20
     - 29 of 30 / 18 of 20
   * - DRC markers, M4.S.2 / M4.W.3
     - 102 / 6,812
     - 102 / 6,963

.. code-block:: text

   PASS  slack        42 of 42 items passed, 168 s
   PASS  mutants      2 of 2 items passed, 1623 s
           note: survivor 27 (all): rtl/pse_accumulator.sv:174: 'phase == 2'd3' stuck at 1 ...
           note: survivor 104 (control): rtl/pse_part_admission.sv:165: u_part2.rst_n_q stuck at 1 ...
           note: survivor 106 (control): rtl/pse_staging_fifo.sv:30: 'write_pointer == POINTER_W'(e)' stuck at 1 ...
   OPEN  drc          3 of 5 items passed, 2386 s
           fail rule/M4.S.2: 102 of 'Min. horizontal spacing between M4 : 40nm' at (17.78, 163.40) ...
           fail rule/M4.W.3: 6963 of 'M4 vertical width may not be an even integer multiple of its
           minimum width' at (235.96, 137.86) ...
           note: the deck ran on 270 of the die's 1350 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   figures: synth_cells=14313 die_area_um2=1.304e+05 cell_area_um2=3023.5 power_mw=416.88
            setup_slack_ns=0.052544 hold_slack_ns=0.00858 timed_endpoints=18680 exceptions=15
   SIGNOFF OPEN pse_top (not signed off): 27 passed; open: drc; not applicable: lock, frozen,
   antenna, rebuilt, faults, record

The top was signed off a second time in the same clone at ``7f541d6``, after
the step that copies its final files was fixed (:doc:`release_1_0`). That run
ended ``SIGNOFF OPEN pse_top (not signed off): 28 passed; open: drc``, with its
record check passing against the figures above.

The three surviving mutants are argued equivalent in :doc:`mutants`. The M4.W.3
count rose from 6,812 to 6,963 with the rebuilt partition's grid landings on
the SRAM rails. The earlier runs follow.

Run of record at ``185f10c``
----------------------------

The top was rebuilt with ``make route-top views-top`` at commit ``185f10c``
on the partition's views from the RTL of ``01df5ef``, and signed off with
``signoff run signoff/pse_top.toml -j 10 --record`` (every check, both modes,
SS, TT and FF, extracted parasitics, power from the bench's workload run, and
the drop fed from the chip's bumps as ``doc/integration.rst`` describes). The
bench was that of ``48da24e``. The SRAM views are typical only, so paths
through the macros, power and drop are estimates.

The run ended ``SIGNOFF OPEN pse_top (not signed off): 28 passed; open: drc``.
Every check but drc passed. The drc check failed on two rules beyond a stock
block's, and both are listed in ``signoff/pending`` as tool items (below).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - lock, design, bench, coverage, size, equiv, rtl, structure, crossings
     - pass
     - coverage 99.84% of lines, 99.69% of branches
   * - placement, macros, grid, routing, lvs, levels, goals
     - pass
     - 32,768 cycles a 16-angle set, 8,192 with one angle
   * - slack, clocks, electrical, corners, parasitics, sdc, constrained,
       exceptions
     - pass
     - setup +63.2 ps (SS), hold +9.0 ps (FF)
   * - power, ir
     - pass
     - 417.9 mW at TT; drop 1.33% on VDD, 1.63% on VSS (at most 2%)
   * - gatesim
     - pass
     - every run from three random starts and from all ones, on both netlists
   * - mutants
     - pass
     - 26 of 30 and 18 of 20 caught
   * - drc
     - open
     - M4.S.2 (102) and M4.W.3 (6,812), all on the partitions' SRAM abstracts
   * - antenna
     - not applicable
     - the kit has no antenna rules

.. code-block:: text

   OPEN  drc          3 of 5 items passed, 3073 s
           fail rule/M4.S.2: 102 of 'Min. horizontal spacing between M4 : 40nm' at (17.78, 165.71) ...
           fail rule/M4.W.3: 6812 of 'M4 vertical width may not be an even integer multiple of its
           minimum width' at (237.83, 138.24) ...
           note: the deck ran on 270 of the die's 1350 windows; --seed draws others
           note: 461789 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  ir           drop/VDD 1.3277 % (at most 2), 9.29 mV at u_merge.u_odd_buffer.u_macro (360.44, 162)
                      drop/VSS 1.6297 % (at most 2), 11.4 mV at u_part2 (68.16, 70.74)
   figures: synth_cells=14104 cell_area_um2=3050.8 power_mw=417.92 setup_slack_ns=0.063156
            hold_slack_ns=0.008981 timed_endpoints=18680 exceptions=15
   SIGNOFF OPEN pse_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna,
   rebuilt, faults, record

Surviving mutants
-----------------

The mutants check passed at its bars, and these mutants survived. Each is a
weakness of the bench that no test yet tells from the design:

.. code-block:: text

   all: set aside by rule, without proof, and redrawn: 13, 19. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   survivor 3 (all): rtl/pse_presets.sv:109: '!read_returned' inverted, in the logic of u_presets.state
   survivor 17 (all): rtl/pse_fifo_reset.sv:70: the value after 'read_acknowledged <= 1'b1;' stuck at 1, in the logic of u_fifo_reset_sync.read_acknowledged
   survivor 27 (all): rtl/pse_accumulator.sv:174: 'phase == 2'd3' stuck at 1 as the condition of 'if (phase == 2'd3) begin', in the logic of u_part3.g_channel[1].u_accumulator.last_parity
   survivor 29 (all): rtl/pse_merge.sv:99: u_merge.g_queue[3].u_queue.even_valid stuck at 0 in 'want[position]', in the logic of u_merge.pick_even (Yosys's $bmux, pin A, bit 3 of 4)
   survivor 104 (control): rtl/pse_part_admission.sv:165: u_part2.rst_n_q stuck at 1 in 'start_high[c] <= '0', in the logic of u_part2.u_admission.start_high
   survivor 106 (control): rtl/pse_staging_fifo.sv:30: 'write_pointer == POINTER_W'(e)' stuck at 1, in the logic of u_part3.g_channel[3].u_fifo.g_entry[7].u_gate.enable

Survivor 17 holds the read side's reset acknowledgement set, which changes
nothing when the read side waits at most one ``out_clk`` edge for the other
side. The short ``out_rst_n`` pulse of ``+test=realign`` was moved after this
run (``1261b67``) so that the wait happens every time, and the mutants were
not run again.

DRC markers on the SRAM abstracts
---------------------------------

The SRAMs have no layout, so sign-off draws each from its LEF pins. In the
128x64 SRAM's LEF each M4 signal pin ends 24 nm from a supply rail on the
same track, and each rail is 96 nm tall, an even multiple of the 24 nm width.
Both break the deck (M4.S.2 and M4.W.3). In the partition's own run the
markers inside an SRAM are left out, and the partition passes. At the top the
partitions' SRAMs lie inside the hardened partition, and their markers are
counted. The own check ``make drc-macros`` maps every SRAM of the partition's
layout into the four instances and found all 102 and all 6,812 markers inside
an SRAM outline, none elsewhere. It fails on a hand-written marker in the top
region. The top's own SRAMs (the merge buffers and the presets memory) give no
marker that counts.

Review findings in the layout
-----------------------------

The other domain's reset now passes two more flops after its synchronizer
(finding 18), and each FIFO side's reset hold crosses back through a new
synchronizer, which ``signoff/pse_top.toml`` lists with its reason and with
the holds as clears of the pointer synchronizers. The own check
``reset-retiming`` passes on the synthesized, layout and final netlists. The
output stream has one more pin, ``out_first``, on the notch's lower edge.

Clock balance
-------------

The middle tap got one more buffer, so that the four partitions' flops arrive
within 2 ps of each other, and the top region's tree got two buffers ahead of
its root and one after the tree was built, because the tree builder gave
back buffers put only ahead of the root. The own check ``clock-tree`` still
fails (see :doc:`own_checks`).

Power grid history
------------------

The drop is set by the partitions, which draw 98.45 mW each in their own run,
about twice the 2.4 W/mm2 for which the mesh was sized. The first run left out
the six bumps whose pads straddle the notch edge, although the chip places them
and their pads cover the top's M9 straps below the edge. With them as sources
on the part of their straps inside the die, the drop at the merge buffers fell
from 2.40% to 2.12%. The M7 drops and the partitions' M6 straps now stand at
half their pitch (5.4 um), which quadruples the vias from the mesh into each
partition's M5 pins and brings both rails under the limit.

.. list-table::
   :header-rows: 1

   * - Grid and sources
     - VDD drop
     - VSS drop
   * - bumps wholly inside the die, partitions at their Liberty power
     - 2.40%
     - 2.20%
   * - notch-edge bumps added, partitions at their run's power
     - 2.12%
     - 2.52%
   * - and M7 drops and partition M6 straps at 5.4 um
     - 1.69%
     - 1.63%

ECO stage
---------

No timing or electrical check failed, so the signed-off layout has no ECO.
``make eco-top`` was tried once on a trial top built on an earlier partition
release, to prove the stage: it read both corners, added 162 hold buffers,
rerouted the 643 nets that they touched and ended detailed routing with no
marker, and the flow's report and GDS merge then ran on the result.

.. code-block:: text

   eco: before fast setup 246.1 ps, hold 4.5 ps
   eco: 643 nets to reroute
   eco: after fast setup 246.1 ps, hold 10.1 ps

Not checked
-----------

- The layout netlist of this run was simulated by sign-off's gatesim only
  with the bench of ``48da24e``. Later bench changes ran on the RTL.
- The DRC deck ran on a fifth of the die's windows, as sign-off draws them.
