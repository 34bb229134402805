Hand-off set and the top's view check
=====================================

This record covers the first set, built before release 1.0. The set of the
release, with both levels' verdicts and the view check passing, is in
:doc:`release_1_0`.

The set was collected with ``make handoff-set`` at ``21b42cd`` from the
layouts that were rebuilt from the sources of ``20c2181`` (partition routed
first, then the top on its views, with the abstract cut to the L outline).
Those sources did not change up to ``21b42cd``. The manifest records the tree
as dirty with five paths, all of them uncommitted bench, plan and run-record
work outside ``rtl/``, ``flow/``, ``constraints/`` and ``tools/``.

No full sign-off run existed for these layouts. Each level's parasitics were
therefore extracted by sign-off alone, with ``signoff run
signoff/LEVEL.toml --only parasitics -j 4 --out
build/views_check/signoff/LEVEL`` (``SIGNOFF PARTIAL``, parasitics 3 of 3
items passed), and the set was collected with
``HANDOFF_SIGNOFF=build/views_check/signoff``. Those reports list each
level's DEF, which matched, but not its GDS, so the manifest gives both
verdicts as ``unconfirmed (PARTIAL ...)``.

The set
-------

The folder holds 30 files of 394.7 MB, and the manifest names 41 kit views
that are not copied (6 LEF, 2 cell GDS and 33 Liberty files: LVT and SLVT
cells at SS, TT and FF and the three SRAMs).

.. list-table::
   :header-rows: 1

   * - Files
     - Size
     - Note
   * - ``pse_part/``: GDS, netlist, LVS netlist, LEF
     - 37.9, 2.8, 6.5, 0.06 MB
     - LVS netlist of 67,107 instances, 46,424 of them physical only
   * - ``pse_part/``: Liberty at SS, TT, FF
     - 0.8 MB each
     -
   * - ``pse_part/``: parasitics at SS, TT, FF
     - 42.5 MB each
     - one SHA-256 for all three
   * - ``pse_part/``: ``func`` and ``shift`` constraints
     - 0.1 MB each
     - 86 port load and driver commands left out of each
   * - ``pse_top/``: GDS, netlist, LVS netlist, LEF
     - 84.9, 2.6, 10.3, 0.08 MB
     - LVS netlist of 127,182 instances, 105,677 of them physical only
   * - ``pse_top/``: Liberty at SS, TT, FF
     - 1.0 MB each
     -
   * - ``pse_top/``: parasitics at SS, TT, FF
     - 38.7 MB each
     - one SHA-256 for all three
   * - ``pse_top/``: ``func`` and ``shift`` constraints
     - 0.3 MB each
     - 170 port load and driver commands left out of each
   * - ``pse_bank_map.csv``, ``integration.rst``, ``logs/``
     - 0.03 MB
     - map written by ``make bank-map`` from the same layouts

As a test of the constraints as a chip would read them, each level's netlist,
SS Liberty, SS parasitics and each mode's constraints from the set were read
into OpenSTA 3.1.0 (``sta``) without the sign-off command's procedures. Every
file read with no warning beyond those of the kit's own Liberty files. The
no-256x64 check read the set's 31 files and found the withdrawn SRAM in none.

View check
----------

``make check-views`` at ``21b42cd``, with
``VIEWS_SPEF_DIR=build/views_check/signoff/pse_top/parasitics``, ended in
``FAIL 49 faults``. The ports agree: 17 ports of 359 bits are the same in the
RTL, the layout netlist, the LEF and the three Liberty views.

.. code-block:: text

   check-views: reach: 147 pins on M5 leave down, 0 um inside the edge
   check-views: reach: 134 pins on M5 leave up, 0.096 um inside the edge
   check-views: reach: 78 pins on M6 leave left, 0 um inside the edge
   check-views: reach: 359 of 359 signal pins reachable from outside the outline
   check-views: fault: build/pse_top/final/pse_top.lef: 51 shapes of pin VDD on M9
     reach outside the outline, such as (433.9 -0.009) (435.5 175.904)
   check-views: fault: build/pse_top/final/pse_top.lef: supply pin VDD is covered
     from above on every shape

Every signal pin can now be reached, the notch pins through the cleared
channel above them. The first top of this series had an abstract of one
obstruction over the bounding box on every layer, and the check's count of
reachable pins then agreed with the integration trial's.

.. list-table::
   :header-rows: 1

   * - Top abstract
     - Signal pins reachable
     - Shapes outside the outline
     - Supply pins open from above
   * - bounding box on every layer, first rebuild
     - 78 of 359
     - 124
     - 0 of 2
   * - cut to the L with the notch channel cleared (``20c2181``)
     - 359 of 359
     - 104
     - 0 of 2

Two faults of the abstract are left. Every M9 supply strap's pin shape (51 of
``VDD``, 51 of ``VSS``) and one M1 and one M2 ``VSS`` shape start 9 nm below the
die's lower edge, and the 66 straps that run the full height also end 9 nm
above its upper edge. The obstruction on ``Pad``, the layer above M9, covers
the whole L, so the abstract leaves no place for a bump's connection on any
strap, although the guide feeds the block through them.

The timing fails at both corners. The same check against the layout flow's
own parasitics, from which the views were written, agrees within 1.2 ps on
every arc but one:

.. list-table::
   :header-rows: 1

   * - Corner
     - Arcs
     - Worst view - layout, sign-off parasitics (ps)
     - Outside the tolerance
     - Worst view - layout, flow parasitics (ps)
   * - SS setup
     - 300
     - +43.0 (``scan_en``), +10.2 (``in_data``)
     - 299
     - 0.0
   * - SS hold
     - 370
     - -30.0 (``scan_in``), -10.3 (``in_data``)
     - 369
     - -5.9 (``in_valid`` fall)
   * - SS clock-to-output, late and early
     - 340 each
     - +22.9 (``scan_out[36]``), +10.4 (``out_data``)
     - 21 and 17
     - +1.2
   * - FF setup
     - 300
     - +20.2 (``scan_en``), +8.2 (``in_data``)
     - 297
     - 0.0
   * - FF hold
     - 370
     - -17.6 (``scan_en``), -8.6 (``in_data``)
     - 365
     - -6.8 (``in_valid`` fall)
   * - FF clock-to-output, late and early
     - 340 each
     - +9.7 (``scan_out[36]``), +4.5 (``out_data``)
     - 6 and 9
     - +0.7

The views are true to the extraction they were written from, and that
extraction is not the one sign-off times. The flow's parasitics of the top
(``pse_top.spef`` in the final folder) are the router's, and sign-off extracts
afresh with OpenROAD. Over the top's 22,187 nets the sign-off file gives 14%
less capacitance and 2% more resistance at the median, so the clock and data
wires at the ports come out different. At ``in_data`` the views understate the
hold requirement by 8.6 to 10.3 ps, more than the 8 ps of hold uncertainty.
``views-top`` writes the views from the flow's file, and it must take
sign-off's parasitics of each corner instead.

The one arc off on the flow's parasitics is the hold of a falling
``in_valid``. It reaches ``u_skid.count[0]`` both rising and falling, and the
view takes the rising path, which needs 6 ps less hold than the falling one
(233.3 ps at SS against the view's 227.4 ps).

Bad cases
---------

.. list-table::
   :header-rows: 1

   * - Target
     - Input
     - Result
   * - ``check-views-case``
     - ``views_pin_renamed``: ``in_data[1]`` renamed ``in_date[1]``
     - port in_date is not in the RTL
   * - ``check-views-case``
     - ``views_pin_buried``: ``out_data[0]`` 96 nm below the notch edge
       behind an M5 obstruction
     - 1 pin cannot be reached from outside (out_data[0])
   * - ``check-views-case``
     - ``views_arc_shifted``: setup of ``in_data[0]`` raised by 20 ps
     - off by +20.00 ps, allowed 2.80
   * - ``handoff-case``
     - ``handoff_no_parasitics``: no parasitics at FF
     - FAIL missing pse_top spef FF
   * - ``handoff-case``
     - ``handoff_other_layout``: report lists another DEF
     - the parasitics come from a sign-off run on another version
   * - ``handoff-case``
     - ``handoff_stale``: PASS for another GDS
     - verdict written as stale
   * - ``handoff-case``
     - ``handoff_no_parasitics``: report without a verdict
     - verdict written as missing
   * - ``no-256x64-case``
     - ``handoff_256x64``: manifest naming the withdrawn SRAM
     - FAIL fakeram_256x64 named in 1 places of 2 files

The good case of ``check-views-case`` (``views_base``) passed.

Not checked
-----------

- No full sign-off ran on these layouts, so neither verdict is confirmed.
- The LVS netlists were not run through LVS, and the GDS files were not read.
- The view check compares no TT timing, no combinational arc (``rst_n`` to
  ``in_ready``, ``out_rst_n`` to ``out_valid``) and no slew other than zero at
  the inputs. Outputs are timed at 10 fF only.
- ``make own-checks`` was not run as a whole, so ``no-256x64`` collected the
  set only in a run of its own.
- Figures through the SRAMs rest on their typical-only views and are
  estimates.
