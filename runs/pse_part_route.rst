Partition routing
=================

The partition is routed by the flow on M2 to M5, with pin access on M1, from
the database after the clock tree (:doc:`pse_part_cts`). Global routing is
followed by the flow's repair at both corners, detailed routing, filler cells
in every row, and extraction. Timing below is from the extracted parasitics,
read for each corner (``flow/pse_part/final_report.tcl``). The SRAM views are
typical only, so these figures are estimates.

Cause and fix
-------------

The first route left 40 spacing markers on M4, all at macro edges. The bottom
banks stood back to back 0.02 um apart after snapping to the site grid, as did
the two law macros, and their M4 obstructions count as wide metal, which needs
0.072 um. In the left column the lowest pins of each bank lie 0.048 um above
its edge, so their access wires came too close to the bank below:

.. code-block:: text

   violation type: Metal Spacing
           srcs: inst:g_channel\[2\].g_quarter\[1\].u_bank.u_macro inst:g_channel\[2\].g_quarter\[2\].u_bank.u_macro
           bbox = (91.0240, 2.1600) - (91.0440, 23.7600) on Layer M4
   violation type: Metal Spacing
           srcs: net:_06993_ inst:g_channel\[1\].g_quarter\[2\].u_bank.u_macro
           bbox = (17.7760, 23.7600) - (17.8000, 23.8080) on Layer M4

The macro script now keeps back-to-back macros 0.072 um apart and stacks the
banks of each column with ten M4 tracks (0.48 um) between them, which keeps
every bank on the M4 track grid. The next route closed with no marker. The scan
reorder of :doc:`pse_part_cts` then took 2,258 hold buffers out of the routed
netlist.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - Hold WNS (ps)
     - Router markers
     - Cells
     - Area (um2)
     - Utilization
   * - banks abutting
     - +2.8
     - -0.6
     - 40
     - not counted
     - 10,083
     - 54%
   * - macros spaced
     - +8.9
     - +4.3
     - 0
     - 23,755
     - 10,126
     - 54%
   * - scan chains by clock leaf
     - +3.2
     - +3.0
     - 0
     - 21,348
     - 9,936
     - 53%

Setup is at SS and hold the worse of SS and FF. The last run has 6.5% SLVT
cells.

Global route
------------

Global routing ends with 22 gcell edges one track over the derated capacity
that the global router plans with, and none over the real track count. They
lie beside the law macros and the pin corner, where the macros block M2 and M4
and every port's wire turns. Moving the law macros flush with the top edge and
4 um further from the pin corner doubled these edges (56), so the placement
was kept. Detailed routing closes there without a marker.

Not checked
-----------

- The wire of each SRAM clock buffer and of the bank skew buffers was not
  compared with the estimate that set their delay.
