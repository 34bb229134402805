Top power grid
==============

The grid was checked with the router's static drop analysis on the database
after the clock tree (``make ir-top``), at the typical corner (0.70 V). Each
placeholder partition draws 46.5 mW (2.4 W/mm2 over 19,390 um2), each
``fakeram7_128x64`` 2 mW and the ``fakeram7_2048x39`` 3 mW. Other cells draw
what the timer's default activity gives them, 200 mW in all. The chip's bumps
are 16 um pads at a 50 um pitch on each rail, ``VDD`` from (25, 25) um and
``VSS`` from (50, 25) um, and each pad feeds the M9 straps under it. M8 and M9
take the extraction rules' resistance. The figures are estimates: the
partitions are placeholders, their current enters at their M5 pin shapes, and
sign-off's ``ir`` check was not run.

Cause and fix
-------------

With ``VSS`` bumps from (50, 50) um, the first grid dropped 2.42% on ``VDD``
and 3.18% on ``VSS``, against the top's share of 2.0%. The worst points were at
the partitions, whose M5 straps met the top's M6 drops only every 21.6 um:

.. code-block:: text

   u_part0,VDD,M1,66.0600,224.4200,0.683084
   u_part2,VSS,M1,66.2520,70.4200,0.022258

Trials on the floorplan, with the bumps as above, gave:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
   * - first grid, M6 drops every 21.6 um
     - 2.42%
     - 2.67%
   * - M6 drops every 10.8 um
     - 1.31%
     - 2.16%
   * - and M8/M9 straps 2.0 um wide
     - 1.15%
     - 1.89%
   * - and M7 straps 1.0 um wide
     - 1.06%
     - 2.06%
   * - and M8/M9 straps 1.6 um wide every 8.64 um
     - 1.01%
     - 1.48%

The last grid was taken, since M8 and M9 carry nothing else. With the cells
placed and the clock tree built, the M1 rails then dropped 2.10% between M7
drops next to the merge buffers and the presets memory. M2 rails were added
beside the M1 rails, like the platform's own grid:

.. list-table::
   :header-rows: 1

   * - Grid after the clock tree
     - VDD drop
     - VSS drop
   * - M1 rails only
     - 2.10%
     - 1.87%
   * - M1 and M2 rails
     - 1.30%
     - 1.48%

``VSS`` stays higher because its bumps sit farther from the partitions'
centres, and it leaves 0.52% of the top's share. The first run placed the clock trunk's buffers without supply
connections. The trunk hook now connects them.

With the partition's abstract in place of the placeholder, the same estimate
read 35.5% on ``VDD``, all of it at the two buffers that drive the clock pins
of ``u_part1`` and ``u_part3``. Those views come from a database without a
clock tree, so each pin loads its buffer with 1.7 pF at the core rate. The
figure says nothing about the grid until the views carry a built tree.

.. code-block:: text

   clkbuf_leaf_0_clk_tap_hub_output,VDD,M1,288.0360,129.8700,0.451631

Not checked
-----------

- Sign-off's ``ir`` check, which needs the routed layout and the feed points
  that ``flow/pse_top/bumps.py`` writes for it.
- Current density, and the partition's own 0.5% share.
- The drop with the workload's activity instead of the timer's default.
