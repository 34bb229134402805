Sign-off from a clean checkout
==============================

Release 1.1
-----------

``make signoff JOBS=12 SIGNOFF_RUN_ARGS=--record`` ran in a fresh clone of
``ab64932`` beside the working checkout, with an empty build folder, from
17:46 to 20:17, beside a CI run and a DRC run. It rebuilt the kit set-up, the
partition and release 1.0's top from their unchanged sources, ran the order
ECO on the rebuilt top, signed off the three levels with ``--record``, wrote
the ECO'd top's views from its sign-off parasitics, ran the own checks and
``make order-slack``, and ended with exit 0 (:doc:`release_1_1`).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff run signoff/pse_part.toml --record``
     - ``SIGNOFF PASS pse_part: 28 passed``
   * - ``signoff run signoff/pse_top.toml --record``
     - ``SIGNOFF OPEN pse_top (not signed off): 28 passed; open: drc``
   * - ``signoff run signoff/pse_top_order.toml --record``
     - ``SIGNOFF OPEN pse_top_order (not signed off): 29 passed; open: drc``
   * - own checks
     - ``own-checks: PASS 22 targets``

Release 1.0
-----------

``make signoff JOBS=12 SIGNOFF_RUN_ARGS=--record`` ran in a fresh clone of
``6a860fb`` with an empty build folder, from 12:35 to 14:03. It rebuilt the
kit set-up, the partition from its RTL to GDS with its three timing views, the
top to GDS with its abstract and views, and the depth-bank map, ran
``signoff --record`` at each level, wrote the top's timing views again from
its sign-off parasitics, and ran the project's own checks. The two sign-off
runs are the runs of record. A CI run and the second DRC draw of the partition
ran beside it.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff run signoff/pse_part.toml --record``
     - ``SIGNOFF PASS pse_part: 27 passed``
   * - ``signoff run signoff/pse_top.toml --record``
     - ``SIGNOFF OPEN pse_top (not signed off): 27 passed; open: drc``
   * - own checks
     - every bad case failed as it must, and every check passed but
       ``check-views``, so the target ended ``own-checks: FAIL check-views``
       and exit 2

The clone lay outside the folder that holds the locked limits, so the lock
check of each level had nothing to compare (``N/A lock``). ``signoff lock``
passes in the working checkout. The rebuilt layouts equal those of the
working build: the partition's and the top's routed DEF have the same SHA-256
(``76ec31790211`` and ``c6d4b4789370``).

Every figure agrees with the README, which takes its figures from this run.
The open items were the two DRC tool items, in ``signoff/pending`` with their
cause, and the top's view check, which passed in the same clone once the view
step held the views' checks to the routed top (``5836db5``,
:doc:`release_1_0`).

Earlier runs
------------

``make signoff`` was run with ``JOBS=8`` in a fresh clone of ``61bc1c5``, with
an empty build folder. It rebuilt the kit set-up, the partition from its RTL
to GDS with its three timing views, and the top to GDS with its abstract and
three timing views (``make handoff``). It then ran ``signoff`` at each level
and the project's own checks. It took about two hours, most of it the top's DRC
(270 windows at 8 jobs, 64 minutes) and the top's gate-level figures, beside
a CI run.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff run signoff/pse_part.toml``
     - ``SIGNOFF PASS pse_part: 28 passed``
   * - ``signoff run signoff/pse_top.toml``
     - ``SIGNOFF OPEN pse_top (not signed off): 28 passed; open: drc``
   * - own checks
     - every bad case failed as it must, and every check passed but ``clock-tree``, so the target ended with ``own-checks: FAIL clock-tree`` and exit 2

The rebuilt layouts gave the same sign-off figures as the runs of record in
``build/`` (partition setup +1.0 ps and hold +5.5 ps, top setup +63.2 ps and
hold +9.0 ps), and the top's DRC found the same 102 M4.S.2 and 6,812 M4.W.3
markers on the partitions' SRAM abstracts, which ``signoff/pending`` lists as
tool items. The failures are the next work: the two DRC tool items stay open
with sign-off, and the clock spread needs the partition's tree rebalanced.

.. code-block:: text

   SIGNOFF PASS pse_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   OPEN  drc          3 of 5 items passed, 3864 s
           fail rule/M4.S.2: 102 of 'Min. horizontal spacing between M4 : 40nm' at (17.78, 165.71) ...
           fail rule/M4.W.3: 6812 of 'M4 vertical width may not be an even integer multiple of its
           minimum width' at (237.83, 138.24) ...
   SIGNOFF OPEN pse_top (not signed off): 28 passed; open: drc; not applicable: lock, frozen, antenna,
   rebuilt, faults
   flat: PASS worst flat setup 0.0156 ns, hold 0.0090 ns over 6 mode and corner pairs
   reset-retiming: PASS 3 netlists
   drc-macros: PASS
   tree: FAIL worst flop spread 59.1 ps (pse_top SS clk, bound 50.0 ps), over at pse_part SS clk 54.8 ps
   own-checks: FAIL clock-tree
