Clock spread
============

The own check ``clock-tree`` failed at both levels at ``61bc1c5``: the flops'
clock arrivals spread over 59.1 ps across the whole block at SS and 54.8 ps
inside the partition, against its bound of 50 ps. The bound is derived in
``doc/plan.rst`` (Clock spread). Figures below come from the project's
``scripts/clock_tree.tcl`` summary and a per-flop dump of the same arrivals,
read on the flow's routed parasitics unless a row names sign-off's.

Cause
-----

A dump of every flop's arrival with its path up the tree showed that the
tree itself was balanced. Without the 363 registers that drive bank inputs,
the partition's flops spread over 32.5 ps at SS (219.6 to 252.1 ps), and the
gated and ungated branches overlapped within 3 ps of each other's means.

.. code-block:: text

   gated=0 skew=0 depth=6 n=1030 226.2..247.1 mean 234.4
   gated=0 skew=0 depth=7 n=1313 219.6..238.7 mean 232.0
   gated=0 skew=1 depth=8 n=61   250.4..260.6 mean 255.3
   gated=1 skew=0 depth=7 n=3518 228.7..252.1 mean 238.3
   gated=1 skew=1 depth=8 n=146  245.0..275.6 mean 261.5
   gated=1 skew=1 depth=9 n=156  243.7..271.5 mean 260.2
   macros 246.9..265.7

The rest came from the post-tree script. It put one ``BUFx4f`` in front of the
bank input registers on each of their 42 leaf nets, so that the banks were
clocked one stage earlier than those registers. That moved 363 flops about
23 ps later, to as late as 275.6 ps, and the spread was theirs. Each SRAM's
own buffer was fed from the net above its nearest leaf, so the banks
themselves arrived with the late registers (246.9 to 265.7 ps).

Fix
---

The bank's hold margin comes from its clock being earlier than its
registers, and that can be had without moving registers. Each SRAM's own
buffer is now fed from the tree net two levels above its nearest leaf
(``flow/pse_part/post_cts.tcl``), and the registers stay on the balanced
tree. The banks now arrive at 212 to 244 ps, ahead of the registers' 223 to
253 ps, and the tree's hold repair needed 1,434 buffers for 451 failing ends
against 1,608 for 686 before.

At the top the region's tree had been tuned against the old partition. With
the new partition the region's flops came out 19 ps after the partitions' at
SS (mean 441.5 against 422.1 ps). The buffer that the post-tree script added
below the region's root was taken out (``flow/pse_top/post_cts.tcl``), which
brought the region's mean within 2 ps of the partitions'.

The rebuilt partition then missed setup on input ports by 0.6 to 2.0 ps. A
wide-fanout input register sits among its loads, up to 67 um from its pin,
and its path carries that wire and the hold buffers that FF asks for while
hold at FF kept 17 ps. A lower ECO hold margin (5 ps) and a second setup pass
in the ECO were tried and did not close it. The partition's share of each
port path went from 200 to 220 ps, which the top's 50 ps of setup slack
covers (``doc/plan.rst``, Port budgets).

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Partition spread SS / FF
     - Block spread SS / FF
     - Partition setup / hold
   * - before, bank registers one stage late (rebuilt ``9971d9f``)
     - 56.1 / 34.7 ps
     - 59.1 ps SS (``61bc1c5``)
     - +1.0 / +5.5 ps (``c26cfb5``)
   * - SRAMs two levels up, registers on the tree
     - 30.5 / 23.8 ps (sign-off parasitics)
     - 42.9 / 39.2 ps
     - -2.0 / +2.6 ps (sign-off slack only)
   * - and the top region without its post-tree buffer
     - as above
     - 30.8 / 26.9 ps
     - as above
   * - and ECO hold margin 5 ps
     - as above
     - not run
     - -0.6 / +3.2 ps (sign-off slack only)
   * - and partition port budget 220 ps, ECO margin 8 ps again
     - 29.2 / 25.7 ps
     - 32.2 / 28.2 ps
     - not run
   * - the same layouts on sign-off's parasitics (``make clock-tree``)
     - 28.5 / 25.8 ps (24.4 ps TT)
     - 31.4 / 28.1 ps (26.6 ps TT)
     - +19.6 / +7.9 ps

The last row's layouts were built from ``20c2181`` and read by a whole
sign-off run of each level without ``--record``. The top region's flops
arrive at 422.6 to 437.4 ps at SS on the flow's parasitics, against the
partitions' 414.0 to 446.2 ps, and the region's mean is within 1 ps of theirs
at SS and 2 ps at FF. The check passes at both levels and over the whole
block at SS, TT and FF, with the worst figure 31.4 ps against 50 ps.

Not checked
-----------

The SRAM views are typical only, so the banks' hold figures are estimates.
The arrivals of the attempts were read on the flow's parasitics, and only the
last layout was read on sign-off's.
