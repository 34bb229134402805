Top clock trunk
===============

``clk`` enters at the left edge in the centre channel and runs through five
``BUFx16f`` repeaters along the channel to the hub at the top region's left
edge. One tap buffer at the channels' crossing drives ``u_part0`` and
``u_part2``, one at the hub drives ``u_part1`` and ``u_part3``, and a third at
the hub is the root of the top region's tree. The layout is the placement of
:doc:`pse_top_place`, with the same placeholder partitions and no scan, so the
figures are estimates.

Cause and fix
-------------

The first tree was built with the tree builder given only the region tap, the
output clock and the three clock gates' outputs as nets. The builder then
leaves the trunk alone, but it builds each gated net as a tree of its own and
does not balance it against the rest. The gated input skid entries came out
about 130 ps later than the other registers, and at the ports, where input
delays count from the mean clock arrival, 432 endpoints missed hold:

.. code-block:: text

   Found 432 endpoints with hold violations.
   0 | ... | -141.604 | -43985.795 | u_skid.entry1\[10\]$_DFF_P_/D
   Inserted 1661 hold buffers.

The hook now places the trunk and the taps and leaves the tree builder to work
from the clock's source. It keeps the trunk and the tap buffers, balances the
gated branches against the rest of the region's tree, and added a delay buffer
ahead of the middle tap to balance the partitions.

.. list-table::
   :header-rows: 1

   * - Tree
     - Hold endpoints before repair
     - Worst hold before repair (ps)
     - Hold buffers
     - ``clk`` latency (ps)
     - WNS clk / out_clk (ps)
     - Hold WNS (ps)
   * - nets named, gated trees apart
     - 432
     - -141.6
     - 1,661
     - 94 to 136 below the region tap
     - 136.8 / 208.2
     - 17.7
   * - trunk kept, tree from the source
     - 290
     - -42.7
     - 613
     - 242 to 383 at every sink
     - 116.5 / 217.0
     - 17.2

Timing is at SS in func mode with propagated clocks and placement parasitics,
after the flow's repair. Both trees meet setup and hold once repaired, and the
second does it with 1,048 fewer hold buffers.
The second run was repeated from a clean build with ``make cts-top TOP_SCAN=0``
and gave the same figures.

Not checked
-----------

- The 141 ps spread of ``clk`` latency includes the partitions' clock pins,
  which the placeholder gives no insertion delay. The balance between the top's
  port registers and the partitions must be redone on the partition's views.
- Sign-off's clock checks (slew, port register spread) were not run.
- The output clock's tree (157 sinks, 2 ps of skew) was not reviewed further.
