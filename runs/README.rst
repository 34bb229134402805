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
   * - ``pse_part`` clock tree, SRAMs two levels up the tree (:doc:`pse_part_cts`)
     - clock tree
     - -4.7
     - not read
     - -1.8
     - not routed
     - not routed
     - 10,151
   * - ``pse_part`` route, banks abutting (:doc:`pse_part_route`)
     - detailed route
     - +2.8
     - 0
     - -0.6
     - 9 gcell edges
     - 40
     - 10,083
   * - ``pse_part`` route, macros spaced (:doc:`pse_part_route`)
     - detailed route
     - +8.9
     - 0
     - +4.3
     - 24 gcell edges
     - 0
     - 10,126
   * - ``pse_part`` route, scan chains by clock leaf (:doc:`pse_part_route`)
     - GDS
     - +3.2
     - 0
     - +3.0
     - 22 gcell edges
     - 0
     - 9,936
   * - ``pse_part`` law macros flush with the top edge (:doc:`pse_part_route`)
     - global route
     - +4.4
     - 0
     - -3.1
     - 56 gcell edges
     - not routed
     - not read
   * - ``pse_top`` kit-cell reset bypass, pins one pitch below the notch (:doc:`pse_top_checks`)
     - GDS
     - +115.9
     - 0
     - +29.6
     - 0
     - 133 router markers
     - 3,492
   * - ``pse_top`` pins two pitches below the notch (:doc:`pse_top_checks`)
     - GDS
     - +92.8
     - 0
     - +27.7
     - 0
     - 0 router markers
     - 3,352
   * - ``pse_top`` on the routed partition, first views (:doc:`pse_top_final`)
     - GDS
     - +35.1
     - 0
     - +27.9
     - 0
     - 0 router markers
     - not read
   * - ``pse_top`` on the routed partition, V6 pitch and merged GDS (:doc:`pse_top_final`)
     - GDS
     - +124.3
     - 0
     - +27.3
     - 0
     - 0 router markers
     - 2,875
   * - ``pse_top`` on the partition's third views, skid push on its ready register (:doc:`pse_top_final`)
     - GDS
     - +144.1
     - 0
     - +27.6
     - 0
     - 0 router markers
     - 2,978
   * - ``pse_part`` timing ECO on the routed partition (:doc:`pse_part_eco`)
     - GDS
     - +6.4
     - 0
     - +3.1
     - 22 gcell edges
     - 0
     - 9,936
   * - ``pse_part`` sign-off without the ECO (:doc:`pse_part_signoff`)
     - sign-off, pass
     - +10.0
     - 0
     - +0.6
     - 22 gcell edges
     - 0
     - 9,869
   * - ``pse_part`` sign-off on the frozen RTL (:doc:`pse_part_signoff`)
     - sign-off, pass
     - +6.1
     - 0
     - +3.3
     - 22 gcell edges
     - 0
     - 9,869
   * - ``pse_top`` sign-off, all but drc (:doc:`pse_top_signoff`)
     - sign-off
     - +153.7
     - 0
     - +8.6
     - 0
     - not finished
     - 2,978
   * - ``pse_top`` M7 drops and partition M6 straps at 5.4 um (:doc:`pse_top_signoff`)
     - sign-off, no drc
     - +69.6
     - 0
     - +8.3
     - 0
     - not finished
     - 2,952
   * - ``pse_part`` sign-off after the admission fix, of record (:doc:`pse_part_signoff`)
     - sign-off, pass
     - +1.0
     - 0
     - +5.5
     - not read
     - 0
     - 9,941
   * - ``pse_top`` retimed resets, out_first, balanced taps, of record (:doc:`pse_top_signoff`)
     - sign-off, drc open
     - +63.2
     - 0
     - +9.0
     - 0
     - M4.S.2, M4.W.3, all on SRAM abstracts
     - 3,051
   * - ``pse_part`` clock tree with SRAMs two levels up and no delayed registers (:doc:`clock_spread`)
     - sign-off, slack only
     - -2.0
     - -3.7
     - +2.6
     - not read
     - not run
     - 9,923
   * - ``pse_part`` release 1.0, port budget 220 ps, of record (:doc:`pse_part_signoff`)
     - sign-off, pass
     - +19.6
     - 0
     - +7.9
     - not read
     - 0
     - 9,859
   * - ``pse_top`` release 1.0, region balanced on the rebuilt partition, of record (:doc:`pse_top_signoff`)
     - sign-off, drc open
     - +52.5
     - 0
     - +8.6
     - 0
     - M4.S.2 102, M4.W.3 6,963, all on the partitions' SRAMs
     - 3,023
   * - ``pse_top`` order ECO on release 1.0's routed top, new gates at minimum size (:doc:`eco_order`)
     - ECO, routed, flow's extraction
     - -116.1
     - not read
     - +8.2
     - 0
     - 0 router markers
     - 3,026
   * - ``pse_top`` order ECO, new gates sized and eight SLVT swaps (:doc:`eco_order`)
     - ECO, routed, flow's extraction
     - +35.8
     - 0
     - +8.2
     - 0
     - 0 router markers
     - 3,026
   * - ``pse_top_order`` release 1.1, of record (:doc:`eco_order`, :doc:`release_1_1`)
     - sign-off, drc open
     - +52.6
     - 0
     - +8.6
     - 0
     - M4.S.2 102, M4.W.3 6,963, all on the partitions' SRAMs
     - 3,026
   * - ``pse_part`` release 2.0, capture registers at the pins and 30 spare islands, of record (:doc:`release_2_0`)
     - sign-off, pass
     - +8.9
     - 0
     - +0.3
     - 0
     - none
     - 3,970
   * - ``pse_top`` release 2.0, 78 spare islands, of record (:doc:`release_2_0`)
     - sign-off, drc open
     - +146.2
     - 0
     - +6.5
     - 0
     - M4.S.2 132, M4.W.3 7,367, all on the partitions' SRAMs
     - not read
   * - ``pse_top_reload`` release 2.1, first full run on the working checkout, bench patch still holding a set start one cycle (:doc:`eco_reload`)
     - sign-off, fail: bench, coverage, mutants and gatesim on the two hold cases, levels with no partition run yet, record with no row, drc open
     - +146.2
     - 0
     - +6.5
     - 0
     - M4.S.2 132, M4.W.3 7,367, all on the partitions' SRAMs
     - 3,203
   * - ``pse_part`` release 2.1 (release 2.0's partition), of record (:doc:`release_2_1`)
     - sign-off, pass
     - +8.9
     - 0
     - +0.3
     - 0
     - none
     - 3,970
   * - ``pse_top_reload`` release 2.1, of record (:doc:`eco_reload`, :doc:`release_2_1`)
     - sign-off, drc open
     - +146.2
     - 0
     - +6.5
     - 0
     - M4.S.2 132, M4.W.3 7,367, all on the partitions' SRAMs
     - 3,203
   * - ``pse_top`` release 2.2 layout with the merge's read from the cycle after the last pick, the handshake and scan mends, working checkout (:doc:`release_2_2`)
     - sign-off ``--only`` timing, crossings and equivalence
     - +121.5
     - 0
     - +6.9
     - 0
     - not run
     - not read
   * - ``pse_part`` release 2.2 (release 2.0's partition), of record (:doc:`release_2_2`)
     - sign-off, pass
     - +8.9
     - 0
     - +0.3
     - 0
     - none
     - 3,970
   * - ``pse_top`` release 2.2, with the drain window four depths ahead, of record (:doc:`release_2_2`)
     - sign-off, drc open
     - +102.7
     - 0
     - +6.6
     - 0
     - M4.S.2 126, M4.W.3 7,051, all on the partitions' SRAMs
     - 3,378
   * - ``pse_part`` release 2.3 (release 2.0's partition), of record (:doc:`release_2_3`)
     - sign-off, pass
     - +8.9
     - 0
     - +0.3
     - 0
     - none
     - 3,970
   * - ``pse_top`` release 2.3, reads alternating with paired writes, of record (:doc:`release_2_3`)
     - sign-off, drc open
     - +59.4
     - 0
     - +8.7
     - 0
     - M4.S.2 132, M4.W.3 7,031, all on the partitions' SRAMs
     - 3,226

Records of checks and of the releases, which made no layout of their own:
:doc:`own_checks`, :doc:`make_signoff`, :doc:`release_1_0`, :doc:`release_1_1`, :doc:`release_2_0`, :doc:`release_2_1`, :doc:`release_2_2`, :doc:`release_2_3`, :doc:`reload_bench`, :doc:`mutants`
(the surviving mutants and the tests that now catch them), :doc:`drc_macros`
(the top's DRC tool items and a second draw of windows at each level),
:doc:`handoff` (the hand-off set and the top's view check),
:doc:`integration_trial` and :doc:`bank_map`.
