Runs
====

Each row is a run that decided something. Its record beside this file gives
the paths or report lines, the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - ``pse_part`` first synthesis (:doc:`pse_part_synth`)
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 8,001
   * - ``pse_part`` first placement (:doc:`pse_part_place`)
     - detailed placement
     - -157.1
     - -579,460
     - not read
     - not read
     - not routed
     - 9,664
   * - ``pse_part`` placement, current RTL (:doc:`pse_part_place`)
     - detailed placement
     - -8.6
     - -16.1
     - -7.1
     - 0.0997
     - not routed
     - 9,661
   * - ``pse_part`` grid at 2.16 um (:doc:`pse_part_grid`)
     - detailed placement
     - 11.0
     - 0
     - 6.2
     - not read
     - not routed
     - 9,655
