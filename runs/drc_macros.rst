DRC markers on the SRAM abstracts
=================================

The top's DRC fails two rules that stock blocks do not break, M4.S.2 and
M4.W.3, and every marker of both lies on a partition SRAM. The own check
``make drc-macros`` stands in for them. It now shows, marker by marker, which
shapes of the SRAM's LEF and which metal of the layout each marker measures.
Before, it only showed that each marker lies inside an SRAM outline, which a
routed wire too close to an SRAM pin would also have passed.

Cause
-----

The SRAM cells are empty in the flow's GDS at both levels. In the partition's
own run, sign-off draws each SRAM from its LEF pins and leaves out the markers
that fall on them. At the top the partitions' SRAMs are not macros of the
top's database, so sign-off draws nothing for them and counts every marker
there. Its note names only the top's own SRAMs as black boxes:

.. code-block:: text

   note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_2048x39

What the deck measures at the top is therefore the partition's own metal on
each SRAM, with the SRAM's rails and pins missing under it:

- Each landing of the partition grid's M4 to M5 vias on a supply rail is
  96 nm tall, the height of the rail, and 136 to 216 nm wide. Both of its
  96 nm ends break M4.W.3. With the rail drawn under it, the landing is part
  of a 16.6 um rail (about 6 um on the law macros) and has no such end.
- Where a grid strap crosses the start of a rail, its landing starts at the
  rail's start. Its end then faces the end of the wire on a signal pin 24 nm
  away, which is exactly the pin and rail gap of the LEF, and both edges break
  M4.S.2. The partition's run leaves out the same gap between the drawn pin
  and rail.

Note that the markers lie on the law macros (fakeram_32x46) as well as on the
banks (fakeram7_128x64).

The check
---------

``scripts/drc_in_macros.py`` maps every M4 rectangle of both LEFs into each
SRAM of the partition DEF, and then into the four partition instances of the
top DEF, in all eight DEF orientations. Sign-off writes each marker of these
rules as one vertical edge, because the deck outputs the edges of each pair
one by one. The check maps every marker back into the frame of the SRAM that
holds it and explains it only when all of the following hold.

.. list-table::
   :header-rows: 1

   * - Rule
     - On the LEF
     - In the top GDS (drawn M4 and its pin datatype)
   * - M4.S.2
     - one of the two facing ends of a signal pin and a supply rectangle less
       than 40 nm apart on one track, over exactly their common height
     - the pin side ends on metal that covers part of the pin and nothing else
       inside the outline; the metal facing it within 40 nm on the rail side
       either starts at the rail's start and fills the rail's height, or is a
       via's landing that lies wholly on the rail (set back from its start);
       the gap holds no metal, and all other metal of the SRAM within 40 nm
       is a pin's, a rail's or a via's landing on a rail
   * - M4.W.3
     - across a supply rectangle over its full height, inside its length
     - the metal with an edge on the marker lies on that rail and fills its
       height
   * - both
     -
     - no shape of the top's own wiring (one not reached through a partition
       instance) lies within 40 nm or in the measured metal

Each marker is therefore at the same place relative to the SRAM's origin and
orientation in every instance that carries it. The check prints every marker
that it does not explain, with its place and the reason, and then fails. It
also fails on a missing or unreadable input, a line that is not a rule and
four numbers, or a rule with no marker at all.

Run
---

The markers came from
``signoff run signoff/pse_top.toml -j 4 --only drc --out build/drc_stand/drc``
(sign-off 1.6d), which ran from 10:39 to 12:07 while HEAD was ``0433235``. It
read the top of 10:37, routed on the partition of 10:32. Both were built from
the RTL and flow of ``0433235`` with changes in the working tree that were not
yet committed.
The deck ran on 270 of the die's 1,350 windows, the default draw. The top was
rebuilt at 11:00 during the run, after the windows had been cut (10:45 to
10:47), so the hashes in the run's ``report.json`` are those of the later
files. The check ran at
``994f890`` on copies of the 10:37 layout taken before the run:

.. code-block:: text

   make drc-macros OWN_TOP_DRC=build/drc_stand/drc/drc/violations.txt \
       OWN_DRC_TOP_DEF=build/drc_stand/layout/pse_top.def \
       OWN_DRC_TOP_GDS=build/drc_stand/layout/pse_top.gds \
       OWN_PART_DEF=build/drc_stand/layout/pse_part.def

Sign-off still reports both rules, with the same counts as before:

.. code-block:: text

   OPEN  drc          3 of 5 items passed, 5327 s
           fail rule/M4.S.2: 102 of 'Min. horizontal spacing between M4 : 40nm' at (17.78, 163.40) in pse_top, ...
           fail rule/M4.W.3: 6812 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (235.96, 137.86) in pse_top, ...
           note: the deck ran on 270 of the die's 1350 windows; --seed draws others
   SIGNOFF PARTIAL pse_top (not signed off): 0 passed; open: drc; ...

The check explained every marker:

.. code-block:: text

   drc-macros: M4.S.2: 102 of 102 markers explained, on 24 pin and rail pairs of the abstracts in 9 of 72 SRAM instances
   drc-macros: M4.S.2: 51 on the pin side, 51 on the rail side; each shape carries markers in 1 to 3 instances
   drc-macros: M4.S.2: cells that hold the measured metal, by markers: pse_part 102, VIA_VIA45_1_3_58_58 88, VIA_VIA45_1_2_58_58 14
   drc-macros: M4.W.3: 6812 of 6812 markers explained, on 85 rails of the abstracts in 50 of 72 SRAM instances
   drc-macros: M4.W.3: fakeram7_128x64: 56 shapes in 42 instances
   drc-macros: M4.W.3: fakeram_32x46: 29 shapes in 8 instances
   drc-macros: M4.W.3: 6731 across the rail, 81 at the rail's end; each shape carries markers in 1 to 25 instances
   drc-macros: M4.W.3: cells that hold the measured metal, by markers: VIA_via4_5_216_96_2_1_250_58 6650, VIA_VIA45_1_3_58_58 142, VIA_VIA45_1_2_58_58 20
   drc-macros: PASS

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
     - Explained
     - LEF shapes
     - SRAM instances
     - Metal measured
   * - M4.S.2
     - 102
     - 102
     - 24 pin and rail pairs of fakeram7_128x64
     - 9 of 72
     - pin wires and the grid's landings at a rail's start
   * - M4.W.3
     - 6,812
     - 6,812
     - 85 rails (all 56 of fakeram7_128x64 and all 29 of fakeram_32x46)
     - 50 of 72 (42 banks, 8 law macros)
     - the grid's via landings

The same markers are also all explained on the layout rebuilt at 11:00, whose
SRAM placement and grid over the SRAMs are unchanged.

Release 1.0 and a second draw
-----------------------------

Sign-off's deck runs on a drawn fifth of the windows. On the layouts of release
1.0 (``6a860fb``, routed DEF equal in the working build and the clean clone),
drc ran once more at each level with ``--seed 2``, each with its own output
folder, and ``make drc-macros`` read both draws of the top.

.. list-table::
   :header-rows: 1

   * - Run
     - Windows
     - Verdict
     - M4.S.2
     - M4.W.3
     - Stock markers
   * - ``pse_part``, run of record
     - 42 of 210
     - pass
     - none
     - none
     - 30,635
   * - ``pse_part``, ``--seed 2`` (``build/drc_seed2_part``)
     - 42 of 210
     - pass
     - none
     - none
     - 32,044
   * - ``pse_top``, run of record
     - 270 of 1,350
     - open
     - 102, all explained
     - 6,963, all explained
     - 461,851
   * - ``pse_top``, ``--seed 2`` (``build/drc_seed2_top``)
     - 270 of 1,350
     - open
     - 124, all explained
     - 7,542, all explained
     - 465,875

.. code-block:: text

   drc-macros: M4.S.2: 124 of 124 markers explained, on 24 pin and rail pairs of the abstracts in 8 of 72 SRAM instances
   drc-macros: M4.W.3: 7542 of 7542 markers explained, on 85 rails of the abstracts in 44 of 72 SRAM instances
   drc-macros: M4.W.3: 7436 across the rail, 106 at the rail's end; each shape carries markers in 1 to 21 instances
   drc-macros: PASS

In the run of record the check explained 102 of 102 M4.S.2 markers on 24 pin
and rail pairs in 9 SRAMs and 6,963 of 6,963 M4.W.3 markers on 85 rails in 49
SRAMs. Both draws give the same two rules and no other beyond a stock block's,
and every marker of either draw sits on the SRAM abstracts' own pin and rail
places, with no top wiring near. The two draws together cover at most two
fifths of the windows, and the rest was not read.

Bad cases
---------

``make drc-macros-case`` writes the small layout of
``tests/cases/drc_macros_layout`` with its generator and runs five marker
files against it. Each must fail with its own count and reason.

.. list-table::
   :header-rows: 1

   * - Case
     - Bad markers
     - Outline test before
     - This check
   * - ``tests/cases/drc_macros``
     - one M4.S.2 marker between the two partitions
     - fail
     - fail: ``M4.S.2 not explained: (35 10) (35 10.024) um, in no partition SRAM``
   * - ``wire_in_gap.txt``
     - a pin's end and a routed wire 20 nm from it, inside the outline
     - pass
     - fail: ``(17.756 2.352) (17.756 2.376) um, in u_part0/u_bank, on no pin
       and rail gap of its abstract``, and the same for the pin's end
   * - ``top_wire.txt``
     - a pin and rail gap of the LEF where a top wire joins the landing
     - pass
     - fail: ``(57.752 27.768) (57.752 27.792) um, in u_part1/u_bank: the
       top's own wiring lies within 0.04 um``, and ``the top's own wiring is
       part of the metal it measures`` for the pin's end
   * - ``landing_outside_rail.txt``
     - a via's landing at rd_out[24] that reaches 12 nm above the rail
     - pass
     - fail: ``(17.743 5.676) (17.743 5.688) um, in u_part0/u_bank: the metal
       on the rail side lies outside the rail``, and the same for the pin's end
   * - ``wire_on_rail.txt``
     - a routed wire, not a via, on the rail at rd_out[13], 12 nm back from
       the rail's start
     - pass
     - fail: ``(17.74 4.08) (17.74 4.104) um, in u_part0/u_bank: the metal on
       the rail side lies on the rail but is not a via's landing``, and the
       same for the pin's end

Every case also holds markers that the check must explain, and it did.

Release 2.0: via landings set back inside a rail
------------------------------------------------

On release 2.0's layouts (run of record at ``65a554a``), the check as it
stood explained 126 of the 132 M4.S.2 markers and failed on six, in pairs
33 nm apart at x = 62.995 and 63.028 um, y = 3.36, 5.664 and 7.968 um, in
``u_part2`` on the bank ``g_channel[2].g_quarter[0]``. Reading the partition
GDS and the LEF at the first pair gave the cause:

.. list-table::
   :header-rows: 1

   * - Shape (partition frame, um)
     - Held by
     - What it is
   * - 63.028 to 64.533, y 3.36 to 3.384
     - pse_part
     - the wire on pin rd_out[8], which the LEF puts at 63.028 to 63.052
       (bank at x 46.332, FN, 16.72 um wide)
   * - 62.949 to 62.995, y 3.348 to 3.372
     - VIA_VIA45
     - the M4 landing of a small grid via from the M5 strap at 62.94 to
       63.156 down to the VDD rail
   * - 46.38 to 63.004, y 3.312 to 3.408
     - the LEF only (not drawn)
     - the VDD rail, which starts 24 nm from the pin

The strap crosses the rail's start by only 64 nm, so the grid fits a small
via there, whose landing lies wholly on the rail, 9 nm back from its start.
With the rail drawn, as in the partition's own run, the landing is part of
the rail and the only gap is the LEF's own 24 nm one; at the top, where the
SRAM is not drawn, the deck measures 33 nm from the landing to the pin wire.
The wider partition of release 2.0 moved the straps; in release 1.1's run
of record every M4.S.2 marker lay on a landing at a rail's start. The other
two pairs are the same at rd_out[24] and rd_out[40] (y 5.664 and 7.968 um),
on the same strap and VDD rails.

The check now also explains a marker pair whose rail-side metal is a via's
landing wholly on the rail, set back from its start, and reports how many
markers it explained so. It still fails where such metal reaches out of the
rail, or is not a via's landing (the two new bad cases above). On release
2.0's markers:

.. code-block:: text

   drc-macros: M4.S.2: 132 of 132 markers explained, on 16 pin and rail pairs of the abstracts in 8 of 72 SRAM instances
   drc-macros: M4.S.2: 66 on the pin side, 66 on the rail side, 6 with a via's landing set back inside the rail; each shape carries markers in 1 to 6 instances
   drc-macros: M4.S.2: cells that hold the measured metal, by markers: pse_part 132, VIA_VIA45_1_3_58_58 126, VIA_VIA45 6
   drc-macros: M4.W.3: 7367 of 7367 markers explained, on 85 rails of the abstracts in 55 of 72 SRAM instances
   drc-macros: PASS

A second draw on the same layouts, ``signoff run signoff/pse_top.toml --only
drc --seed 2 -j 6 --out build/drc_seed2_top20`` (sign-off 1.6d, 270 of the
1,350 windows, working checkout at ``d067d5d``, routed DEFs equal to the run
of record's), still reports the two rules and no other beyond a stock
block's: M4.S.2 with 136 markers and M4.W.3 with 7,888. The check explained
every one of them:

.. code-block:: text

   drc-macros: M4.S.2: 136 of 136 markers explained, on 17 pin and rail pairs of the abstracts in 8 of 72 SRAM instances
   drc-macros: M4.S.2: 68 on the pin side, 68 on the rail side, 16 with a via's landing set back inside the rail; each shape carries markers in 1 to 7 instances
   drc-macros: M4.S.2: cells that hold the measured metal, by markers: pse_part 136, VIA_VIA45_1_3_58_58 120, VIA_VIA45 16
   drc-macros: M4.W.3: 7888 of 7888 markers explained, on 85 rails of the abstracts in 49 of 72 SRAM instances
   drc-macros: M4.W.3: 7700 across the rail, 188 at the rail's end; each shape carries markers in 1 to 27 instances
   drc-macros: PASS

Release 2.1's top
-----------------

Release 2.1's top is release 2.0's with the reload fix rewired on M2 to M5
near the parser, far from the partitions. Its run of record at ``f4d852f``
reports the same two rules with the same counts as release 2.0's, M4.S.2
with 132 markers and M4.W.3 with 7,367, and no other rule beyond a stock
block's. ``make drc-macros`` in the same clone explained every marker:

.. code-block:: text

   drc-macros: M4.S.2: 132 of 132 markers explained, on 16 pin and rail pairs of the abstracts in 8 of 72 SRAM instances
   drc-macros: M4.S.2: 66 on the pin side, 66 on the rail side, 6 with a via's landing set back inside the rail; each shape carries markers in 1 to 6 instances
   drc-macros: M4.W.3: 7367 of 7367 markers explained, on 85 rails of the abstracts in 55 of 72 SRAM instances
   drc-macros: M4.W.3: 7168 across the rail, 199 at the rail's end; each shape carries markers in 1 to 29 instances
   drc-macros: PASS

Release 2.2's top
------------------

Release 2.2's top is a new layout. Its run of record at ``bf1edef`` reports
the same two rules, M4.S.2 with 126 markers and M4.W.3 with 7,051, and no
other rule beyond a stock block's, with the sign-off command's own DRC tried
again in that run. ``make drc-macros`` in the same clone explained every
marker:

.. code-block:: text

   drc-macros: M4.S.2: 126 of 126 markers explained, on 15 pin and rail pairs of the abstracts in 7 of 72 SRAM instances
   drc-macros: M4.S.2: 63 on the pin side, 63 on the rail side; each shape carries markers in 1 to 6 instances
   drc-macros: M4.W.3: 7051 of 7051 markers explained, on 85 rails of the abstracts in 53 of 72 SRAM instances
   drc-macros: M4.W.3: 6852 across the rail, 199 at the rail's end; each shape carries markers in 1 to 28 instances
   drc-macros: PASS

Release 2.3's top
-----------------

Release 2.3's top is again a new layout. Its run of record at ``c0caeaa``
reports the same two rules, M4.S.2 with 132 markers and M4.W.3 with 7,031,
and no other rule beyond a stock block's. ``make drc-macros`` in the same
clone explained every marker:

.. code-block:: text

   drc-macros: M4.S.2: 132 of 132 markers explained, on 16 pin and rail pairs of the abstracts in 8 of 72 SRAM instances
   drc-macros: M4.S.2: 66 on the pin side, 66 on the rail side, 6 with a via's landing set back inside the rail; each shape carries markers in 1 to 6 instances
   drc-macros: M4.W.3: 7031 of 7031 markers explained, on 85 rails of the abstracts in 55 of 72 SRAM instances
   drc-macros: M4.W.3: 6832 across the rail, 199 at the rail's end; each shape carries markers in 1 to 28 instances
   drc-macros: PASS

Not checked
-----------

- The GDS carries no nets, so the check does not show that a landing is on
  the net of the rail under it, nor that a pin wire is on the pin's net. That
  is left to the partition's lvs, which traces the metal to the SRAMs' LEF
  pins.
- The deck ran on a fifth of the die, and markers in the other windows were
  not read.
- The real SRAM layout is not available, so it is not known whether the LEF's
  own 24 nm pin and rail gap is a fault of the SRAM itself.
- Only the partitions' SRAMs were mapped. A marker on the top's own SRAMs
  would fail the check, since sign-off leaves those out.
