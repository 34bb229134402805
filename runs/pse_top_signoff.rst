Top sign-off on the routed partition
====================================

This is the top as built on the partition's third routed views, with the
input skid pushing on its ready register (:doc:`pse_top_final`). The run was
``signoff run signoff/pse_top.toml -j 4 --record`` with every check but drc,
which ran beside it as ``--only drc -j 4``, because its 270 windows take about
two hours at 4 jobs. Both modes (func and shift) were timed at SS, TT and FF
with the extracted parasitics, and power came from the top bench's workload.
The drop check fed each rail from the chip's bumps, 50 um apart, at points
3 um apart along the M9 straps under each 16 um pad.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - lock, design, bench, coverage, size, equiv, rtl, structure
     - pass
     -
   * - placement, macros, grid, routing, lvs
     - pass
     -
   * - slack, clocks, electrical, corners, parasitics
     - pass
     - setup +153.7 ps (SS), hold +8.6 ps (FF)
   * - sdc, constrained, exceptions
     - pass
     -
   * - power
     - pass
     - each partition counted with the 98.45 mW of its own run
   * - crossings
     - fail, on a stale pending row only
     - the reset crossing is clean
   * - gatesim
     - fail
     - 22 of 22 runs fail from some start
   * - ir
     - fail
     - 2.12% on VDD, 2.52% on VSS (at most 2.0%)
   * - mutants
     - fail, on a stale pending row only
     - the benches now catch enough mutants
   * - levels, goals
     - pass
     - 32,768 cycles a set
   * - drc
     - not finished
     - see below
   * - antenna
     - not applicable
     - the kit has no antenna rules

.. code-block:: text

   PASS  slack        42 of 42 items passed, 831 s
   PASS  clocks       16 of 16 items passed, 1655 s
   FAIL  crossings    7 of 8 items passed, 478 s
           fail pending/reset/rst_n: nothing fails under the pending row
           pse_top:crossings:reset/rst_n: remove the row
   FAIL  ir           0 of 2 items passed, 1290 s
           fail drop/VDD: 2.1177 % (at most 2), 14.8 mV at
           u_merge.u_odd_buffer.u_macro (360.44, 162)
           fail drop/VSS: 2.5156 % (at most 2), 17.6 mV at u_part2 (68.16, 70.74)
   FAIL  gatesim      0 of 22 items passed, 1224 s
           fail synth/test=core_reset: fails from seed1, seed3, ones:
           %Error: pse_part.sv:457: Assertion failed in pse_top_tb.dut.u_u_part1

Cause and fix
-------------

The crossings check is clean since the skid takes its push from the ready
register, and the mutants check now finds enough mutants caught. Both failed
only because their pending rows were still listed, and the rows have been
removed.

The gate-level runs fail at the first clock edge, before any reset has reached
the partitions. The partitions run as RTL inside the top's netlist, and the
assertion at ``pse_part.sv:457`` is disabled only by the partition's own
``reset`` register, which holds its random start value at that edge. Every run
passes from the second seed. The assertion must also stay off until the first
reset has been seen, which is a change in the partition's RTL.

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

Layout with the closer grid
---------------------------

The top was rebuilt with the M7 drops and the partitions' M6 straps at 5.4 um and
the SRAM M5 straps at 0.216 um, and the checks that the layout can move ran
again (``--only`` with every check but the function group and drc, then
``--only power,ir,levels`` once the partition's own run had finished):

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 628 s
   PASS  slack        42 of 42 items passed, 625 s
   PASS  lvs          7 of 7 items passed, 980 s
   PASS  ir           2 of 2 items passed, 821 s
           drop/VDD 1.3253 % (at most 2), 9.28 mV at u_merge.u_odd_buffer.u_macro
           drop/VSS 1.632 % (at most 2), 11.4 mV at u_part2 (68.16, 70.74)
   PASS  levels       1 of 1 items passed, 0 s

The first of these two runs found no run of the partition on its GDS, because
the partition's own sign-off was being run again at the time. It then counted
the partitions without their power (24.34 mW for the whole top), so its drop
and power figures were not taken. Setup slack on this layout is +69.6 ps (SS)
and hold slack +8.3 ps (FF).

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup (ps)
     - Hold (ps)
     - VDD drop
     - VSS drop
     - Crossings
   * - M7 at 10.8 um
     - +153.7
     - +8.6
     - 2.12%
     - 2.52%
     - clean, stale row
   * - M7 and partition M6 at 5.4 um, SRAM M5 at 0.216 um
     - +69.6
     - +8.3
     - 1.33%
     - 1.63%
     - pass

The drop on the second row is from the second run, with each partition at its
own 98.45 mW (418.15 mW for the top in all). The same grid with the narrower
SRAM straps had read 1.69% on VDD.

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

- DRC did not finish. On the first 68 windows of the earlier grid, the deck's
  own reports showed markers beyond a stock block's only at the merge buffers
  (``M5.AUX.3``, M5 may not bend, and ``M4.S.2`` where the buffers' M4 pins
  meet the router's wires) and six ``M5.W.5``. On the first 20 windows of the
  closer grid only eight ``M5.W.5`` were seen, and the windows over the merge
  buffers were not reached. None of this is a verdict of sign-off.
- The function group (bench, coverage, mutants, gatesim) ran on the earlier
  grid only. Synthesis is the same for both, but the final netlist of the
  closer grid has other repair buffers and was not simulated.
- Flat timing across both levels.

Gate-level runs on the frozen RTL
---------------------------------

With the partition's checks held off until its reset has acted (commit
``e80255e``), ``signoff run signoff/pse_top.toml -j 6 --only gatesim`` ran
every bench run on the top's synthesized and final netlists of the last layout,
from three random starts and from all ones. All 22 runs passed, so the
gate-level miss is closed.

.. code-block:: text

   FAIL  gatesim      22 of 23 items passed, 371 s
           fail pending/*: nothing fails under the pending row pse_top:gatesim: remove the row
