Reload ECO (release 2.1)
========================

Release 2.1 is release 2.0's routed top with one functional change made in
the metal layers alone: a ``WRITE_APERTURE``, or a ``WRITE_PRESET`` entry
written into the selected preset, arms a reload of that preset at the next set
start. The specification, model and bench changes are in ``eco/reload/`` and
``runs/reload_bench.rst``. This record covers the logic of the fix, its gate
list, the layout stage and the masks.

Logic of the fix
----------------

Comparing the entry's preset in the parser's own cycle would need bits 10 to 8
of ``base + step``, which the netlist does not hold as nets: synthesis merged
the adder into the preset memory's address multiplexer. The fix compares the
memory's registered address instead, in the cycle in which the entry is
written, two cycles after the parser takes it. A set start waits while an
entry is on its way, so that the set start right behind the packet already
reloads (``eco/reload/rtl.patch``):

* ``write_hit`` is ``memory_write`` with ``memory_address[10:8]`` equal to the
  selected preset.
* ``reload_armed`` is an aperture write, or a hit while no reload is armed and
  the presets are idle. It sets ``pending`` as a select does.
* The branch that takes a set start also needs no entry in flight
  (``write_request`` or ``memory_write``).

In gates, the arm goes into the hold term of ``pending``'s next state (the
``AO32`` that computes it takes ``!pending`` on ``A3``, which becomes
``!pending & !armed``), so the flag's reset and its clear by a load stay as
they are. The aperture clock gate's enable stands in for the aperture write,
because its other term is the reset, which clears ``pending`` anyway.
Sign-off's ``equiv`` proves the ECO's netlist equal to the patched RTL
synthesized afresh.

Gate list
---------

``eco/reload/gates.txt`` joins 12 spare gates of three islands: 58 (x 307.0
to 311.7 um, y 102.3 um) beside the parser's ``pending`` and ``next_preset``,
26 (x 322.6 to 327.3 um, y 112.3 um) between the memory address registers,
and 25 (x 297.6 to 302.3 um, y 112.3 um) above the presets' state register.
Only LVT gates are used, and no ``BUFx8``.

.. list-table::
   :header-rows: 1

   * - Spare cell
     - Function
     - Inputs
   * - ``spare_58_XOR2x1``
     - preset bit 0 of the written entry differs
     - ``memory_address[8]``, ``next_preset[0]`` (both ``QN``)
   * - ``spare_26_XOR2x1``
     - preset bit 1 differs
     - ``memory_address[9]``, ``next_preset[1]``
   * - ``spare_25_XOR2x1``
     - preset bit 2 differs
     - ``memory_address[10]``, ``next_preset[2]``
   * - ``spare_58_NOR2x1_0``
     - bits 0 and 1 equal
     - the first two XORs
   * - ``spare_26_NOR2x1_0``
     - entry written with bit 2 equal
     - third XOR, ``memory_write`` (``QN``)
   * - ``spare_58_NAND2x1_0``
     - no entry of the selected preset written
     - the two NORs
   * - ``spare_25_NAND2x1_0``
     - presets busy
     - ``state[0]``, ``state[1]`` (``QN``)
   * - ``spare_58_NOR2x1_1``
     - hit while the presets are idle
     - the NAND, presets busy
   * - ``spare_25_NOR2x1_0``
     - not armed
     - aperture clock gate enable, the hit
   * - ``spare_58_AND2x2``
     - ``pending``'s hold term without an arm
     - ``pending`` (``QN``), not armed
   * - ``spare_58_NAND2x1_1``
     - entry on its way to the memory
     - ``write_request``, ``memory_write`` (``QN``)
   * - ``spare_58_OR2x2``
     - set start blocked
     - the old block term (``_15498_``), entry on its way

Two load pins are cut over to new nets: ``A3`` of the ``AO32`` that computes
``pending``'s next state (``_24319_``), and the two loads of the set start's
block term (``_15499_/B`` and ``_15726_/B2``). The count of the list is 30
nets, and the goal on ``nets_rerouted`` was set to 33 before the fix was
routed (commit ``378f3e3``):

.. list-table::
   :header-rows: 1

   * - Kind
     - Nets
   * - tapped, wiring kept and a branch added
     - 11: ``QN`` of ``memory_address[8:10]``, ``next_preset[0:2]``,
       ``state[0:1]``, ``memory_write`` and ``write_request``, and the
       aperture clock gate's enable
   * - cut, routed again whole
     - 2: ``pending``'s ``QN`` and the set start's old block term
   * - new
     - 12
   * - tie, routed again whole
     - 5: ``spare_25_one``, ``spare_25_zero``, ``spare_26_zero``,
       ``spare_58_one``, ``spare_58_zero``

Layout stage
------------

``make reload-eco`` runs the stage on the rebuilt routed top of release 2.0.
It first checks that the rebuilt routed DEFs have the SHA-256 of release
2.0's record (``eco/reload/release_2_0.sha256``) and stops otherwise. Then:

#. ``rewire.tcl`` reads the routed database and joins the pins of the gate
   list. It refuses a spare input that is not on its own island's tie, a
   spare output that already drives a net and a cut of any other cell's pin,
   and stops if the cell count changes. A net that only gained pins keeps its
   wiring. A net that lost a pin (a cut net or a tie) loses its wiring, and
   is routed whole with the new nets.
#. ``route.tcl`` reads the patched DEF in a scratch session and turns the
   wiring of every other net (22,022 nets, 468,677 shapes) into fixed
   shapes. A tapped net keeps its old wiring as fixed shapes of its own, and
   keeps only the old pin nearest to its new pins, so that the router adds a
   branch from that pin. The 19 whole nets and the 11 branches are routed on
   M2 to M5.
#. ``splice.py`` appends each branch to its net's old wiring and sets the
   whole nets' wiring in the patched DEF. It first requires that every marker
   that the scratch router left lies between a tapped net's held wiring and
   the pins that the scratch session took off that net. There were 53, all of
   that kind (shorts and end-of-line keep-outs against the taken-off pins,
   and minimum area of held landings that lost their pin), and none remains
   in the spliced layout.
#. ``finish.tcl`` writes the flow's database again with the spare gates and
   ties held, and the flow reports and streams it as its ``reload``
   variant.

Four tapped nets reach M6 or M7 in release 2.0 (``memory_address[8]`` and
``[10]`` on M6 to the scan chain, ``next_preset[1]`` and ``[2]`` on M6 and
M7). Their wiring is kept, so no held layer had to be given up, and
``[frozen]`` holds V5 to V9 and M6 to M9.

Sign-off of the ECO
-------------------

The figures here are those of the sign-off run of release 2.1's top and the
own checks in the clone of the release commit (``runs/release_2_1.rst``); a
first full run on the working checkout, before the bench patch reached its
final form, gave the same layout figures. ``frozen`` passes all 15 items
(base layers, placement, clock tree, pins, ports, outline and the nine held
layers V5 to V9 and M6 to M9), and ``goals`` gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Release 2.1
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``
     - 0
     - 0
   * - ``nets_rerouted``
     - at most 33
     - 30, the gate list's count

``equiv`` proves the routed netlist equal to the patched RTL synthesized
afresh (4,137 register next states and 133 outputs), and ``rtl`` and the
gate-level runs of the bench agree with it.

Timing before and after
~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's figures, and the project's control-endpoint report (``make
eco-margin``) and report of the fix's gates (``make reload-slack``), at SS for
setup and FF for hold, func, with sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Top setup / hold (sign-off)
     - +146.2 / +6.5 ps
     - +146.2 / +6.5 ps
   * - Flat setup / hold, top with four partitions
     - +23.9 / +6.6 ps
     - +23.9 / +6.6 ps
   * - Parser's control endpoints, setup / hold
     - +284.3 / +24.4 ps
     - +284.3 / +24.4 ps
   * - Hub's control endpoints, setup / hold
     - +242.7 / +13.8 ps
     - +241.6 / +13.8 ps
   * - Merge's control endpoints, setup / hold
     - +146.1 / +19.7 ps
     - +146.1 / +21.1 ps
   * - Worst path through the fix's gates, setup / hold
     - none
     - +390.4 ps (SS) / +56.8 ps (FF)

The worst setup path through the fix starts at ``memory_write``, whose ``QN``
drives about 80 um of wire to island 58 (170 ps from clock to ``QN`` at SS),
and goes through ``spare_58_NAND2x1_1`` and ``spare_58_OR2x2`` into the set
start's decision and on to ``u_parser.expect_angle[2]``. The parser's worst
endpoints are those of release 2.0, so the fix spends none of the parser's
margin that the control report measures. No path needed an SLVT spare, a
``BUFx8`` or a hold fix.

Spares used and left
~~~~~~~~~~~~~~~~~~~~

``eco/reload/spares.csv`` lists the 12 cells with their functions. The own
spare check accepts exactly those as used and holds the other 1,548 to their
ties, open outputs and chains; without the list it fails on all 12. Of the
18 gates and flops of each island that are not tie cells:

.. list-table::
   :header-rows: 1

   * - Island
     - Used
     - Left
   * - 58
     - 7: ``XOR2x1``, ``NOR2x1_0``, ``NOR2x1_1``, ``NAND2x1_0``,
       ``NAND2x1_1``, ``AND2x2``, ``OR2x2``
     - 11: ``AO21x2``, ``AOI22x1``, ``BUFx8``, two ``INVx2``, ``INVx4``,
       ``NAND2x2``, ``NOR2x2``, ``OAI22x1``, two ``SDFHx1``
   * - 26
     - 2: ``XOR2x1``, ``NOR2x1_0``
     - 16
   * - 25
     - 3: ``XOR2x1``, ``NAND2x1_0``, ``NOR2x1_0``
     - 15

The hand-off spare list names ``reload`` in the ``used_by`` column of these
12 cells.

Masks
~~~~~

``make mask-list`` compares release 2.0's and 2.1's top GDS layer by layer.
Eight layers differ, and these are the masks to be made again: M2, V1, V2,
M3, V3, M4, V4 and M5. M1 gains 42 shapes from the new vias' landings, each
inside a cell pin's metal, so its mask is unchanged. Every layer below M1 and
every layer from V5 up is unchanged.

Not done
~~~~~~~~

* The scratch router's 53 markers were classified by their sources, as
  above, and not drawn. The spliced layout's own checks are sign-off's
  ``routing`` and ``drc``.
* No hold fix was needed, so the rule that a hold fix may only use spare
  buffers and inverter pairs was not exercised.
