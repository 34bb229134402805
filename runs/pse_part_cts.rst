Partition clock tree
====================

The partition's tree is built by the flow's tree builder on the placed
database. The SRAM clock pins are taken off the clock net before the tree is
built (``flow/pse_part/clock.tcl``) and put back afterwards
(``flow/pse_part/post_cts.tcl``), the constraints are read again with the tree
built, and setup and hold are repaired at the slow and fast corners with a
hold margin of 5 ps. Figures are from placement estimates with propagated
clocks. The SRAM views are typical only, so every path that touches a macro is
an estimate. The router's own log lines are in ``tools/logs/pse_part_route.txt``.

Cause and fix
-------------

The first run hung each SRAM clock pin on the tree net two levels above the
leaf nearest to it, to clock the banks early against their registers. The
wire to the macros loaded those nets, and one tree buffer slowed from 20 ps to
123 ps at FF, which put its whole branch late:

.. code-block:: text

    25.1  103.7 ^ clkbuf_leaf_0_clk/Y (BUFx12f_ASAP7_75t_L)
   122.9  226.6 ^ clkbuf_4_0__f_clk/Y (BUFx12f_ASAP7_75t_L)
    23.4  250.0 ^ clkbuf_leaf_46_clk/Y (BUFx10_ASAP7_75t_L)
    ...
   -83.8   slack (VIOLATED)

Hanging the SRAMs on the leaf nets instead overloaded small leaf buffers (a
BUFx2 took 77 ps). Each SRAM now has a BUFx4f of its own beside its clock pin,
fed from the net above its nearest leaf, so it sees about the leaf's latency.
The 363 registers that drive bank inputs, port registers excepted, get one
BUFx4f in front of their clock pins on each of their 43 leaf nets
(``insert_buffer -load_pins``), so every bank is clocked one stage early
against them. The worst SRAM input hold before repair went from -66 ps to
-21 ps, and that one is on a law macro, whose inputs come from port
registers.

Hold repair then stopped at its default share of new buffers with -32 ps left.
Most failing ends were scan inputs: a QN to SI hop between two leaves fails by
the skew between them. With a 5 ps margin and room for more buffers, the repair
met hold with 3,313 buffers. Reordering each chain by clock leaf after the tree
(``flow/common/scan_reorder.tcl``) cut the hops between leaves to 662 in 6,409
flops and the failing ends from 1,781 to 552. Every chain keeps its flops and
its end flops next to the scan ports.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold buffers
     - Utilization
   * - SRAMs two levels up the tree, margin 10 ps
     - -4.7
     - -1.8
     - 4,358 (limit)
     - 54.0%
   * - SRAMs on own buffers, bank registers one stage later
     - +5.4
     - -32.2
     - 4,285 (limit)
     - 53.8%
   * - margin 5 ps, more buffers allowed
     - +4.5
     - +4.8
     - 3,313
     - 53.3%
   * - scan chains by clock leaf
     - +5.3
     - +5.1
     - 1,661
     - 52.8%

The tree has 240 to 255 ps of latency and 14.5 ps of skew at the slow corner.

Not checked
-----------

- The input ports still need hold buffers, because some of their registers
  are clocked about 23 ps after the mean arrival that the budgets count from
  (``drain_set_q`` at FF).
- The useful skew of the banks rests on the typical SRAM view.
