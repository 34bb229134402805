Top with scan, from RTL to GDS
==============================

``make route-top`` took the top from its RTL to GDS in 2 minutes 16 seconds at
4 threads: synthesis with the four partitions kept as hardened cells (14,152
cells), the floorplan, the scan swap, placement with the chains stitched by
location, the clock trunk and tree, routing and the final views. The partitions
are the abstract and slow and fast views that the partition's flow writes from
its placed database, so every figure here is an estimate.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - ``scan_in[32]`` to ``scan_out[32]``, up to 35
     - ``clk``
     - 973 each
   * - ``scan_in[36]`` to ``scan_out[36]``
     - ``out_clk``
     - 145

Cause and fix
-------------

The scan swap first stopped on the reset synchronizers, whose flops have an
asynchronous clear and no scan twin. The flow now names every synchronizer as
excluded from scan. This also keeps each synchronizer's first stage feeding
only its second, which the crossings check asks for.

The stitch then stopped on unplaced flops, because the flow skips its first
global placement when the floorplan has placed every pin:

.. code-block:: text

   [ERROR FLW-0211] u_hub.beat_angle\[0\]$_DFF_P_ is not placed, so it can't be
   stitched by location

The chains are now stitched after the timing-driven global placement.

Synthesis reported every partition's ``scan_en`` pin 142 ps late, since the
flow leaves ``scan_en`` free at the core period and the partition's view asks
for it early. ``scan_en`` only changes between shift and capture, so the flow
now bounds its paths by the 10 ns shift cycle less the 2 ns port budget.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS clk (ps)
     - WNS out_clk (ps)
     - TNS (ps)
     - Hold (ps)
   * - placement
     - 124.2
     - 181.1
     - 0
     - 37.6
   * - clock tree
     - 99.5
     - 261.5
     - 0
     - -51.1
   * - routed, extracted
     - 22.1
     - 158.8
     - 0
     - 27.7

All figures are at SS in func mode. The outline check passed on the placed
DEF, and ``signoff run signoff/pse_top.toml --early`` on it gave SIGNOFF
PARTIAL with lock, placement, sdc, constrained and exceptions passed.

Partition clock
---------------

The partition's views come from a database without a clock tree, so its
``clk`` pin carries the load of every register inside. The tree builder
balanced the top against that pin, which left the top's registers 624 to 678
ps after the clock port, and hold repair added 8,492 buffers (4,547 after the
tree, 3,945 after global routing). A trial sign-off run, with the slow view
standing in for the typical one that the partition does not have yet, showed
the same cause:

.. code-block:: text

   fail slew/func/SS: 8 pins over; worst u_part3/clk 1.46 ns (at most 0.32)
   fail capacitance/func/SS: 4 pins over; worst
        clkbuf_leaf_0_clk_tap_hub_output/Y 1711 fF (at most 1475)
   fail hold/func/FF: -0.10945 ns (at least 0),
        u_hub.beat_sample[100]$_DFF_P_/QN to u_part3/in_sample[100]

Setup passed there in both modes at every corner. The same run found the trunk
nets without parasitics, because each net had its buffer's name. The nets now
have names of their own, and the parasitics check passed.

Not checked
-----------

- The crossings check fails on ``rst_n``, which reaches the partitions' and
  1,869 registers' reset inputs. Synthesis turned the synchronizer's test mux
  into an OA222 whose redundant term keeps the raw pin. The scan inputs are
  listed as static in func mode, and every other crossing passed.
- Timing, DRC, LVS, antennas and drop from sign-off, which need the
  partition's views with a clock tree and a typical corner.
- A shift simulation through the five chains.
