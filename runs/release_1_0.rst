Release 1.0
===========

Release 1.0 is the block built from commit ``6a860fb``. A fresh clone of that
commit, with an empty build folder, ran ``make signoff JOBS=12
SIGNOFF_RUN_ARGS=--record`` and then ``make handoff`` (:doc:`make_signoff`).
The commits after ``6a860fb`` change documents, run records,
``runs/signoff.csv``, ``signoff/pending``, the step that copies the top's
final files and the step that writes the top's timing views, none of which
changes a layout.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup / hold (ps)
     - Open
   * - ``pse_part``
     - ``SIGNOFF PASS pse_part: 27 passed``
     - +19.6 (SS) / +7.9 (FF)
     - none
   * - ``pse_top``
     - ``SIGNOFF OPEN pse_top (not signed off): 27 passed; open: drc``
     - +52.5 (SS) / +8.6 (FF)
     - M4.S.2 (102) and M4.W.3 (6,963), tool items on the partitions' SRAMs

Every own check passed but ``check-views`` (:doc:`own_checks`), which found the
top's timing views 6.75 ps short on the hold of a falling ``in_valid`` at FF.
After the view step was fixed (``5836db5``), ``make handoff`` wrote the views
again in the same clone and ``make check-views`` passed there.
The lock check had nothing to compare in the clone, which lay outside the
folder with the locked limits, and ``signoff lock`` passes in the working
checkout. CI (``.ci/run``, ``make test``) passed in a clean clone of the same
commit with an empty HOME in 27 minutes, beside the sign-off run.

Hand-off set
------------

``make signoff`` collected the set once, under the own check ``no-256x64``,
with both verdicts as the runs gave them (``pse_part`` PASS, ``pse_top``
OPEN). ``make handoff`` then collected it again in the same clone:

.. code-block:: text

   handoff: pse_part sign-off: PASS (build/signoff/pse_part/report.json)
   handoff: pse_top sign-off: stale (OPEN for another build/pse_top/final/pse_top.gds)
   handoff: wrote build/handoff/manifest.csv: 30 files, 394.8 MB, 41 kit views named
   no256: PASS fakeram_256x64 named in none of 31 files

The top's verdict was marked stale because ``make handoff`` ran the flow's
``finish`` step again, which merges the top's GDS anew with a new date in its
header, and copied it over the GDS that sign-off had read. The layout was the
same, but the set rightly refused to carry a verdict for other bytes. The
step that copies the top's final files now keeps them while the routed DEF and
the partition's GDS are unchanged (``flow/pse_top/top.mk``, ``final_views``).
With that step (``7f541d6``) pulled into the clone, the top was built again
(the flow merged its GDS once more, and the step copied it with the input
hashes), signed off again in the clone (``SIGNOFF OPEN pse_top (not signed
off): 28 passed; open: drc``, its record check passing against the release's
figures), and ``make handoff`` ran a second time:

.. code-block:: text

   final: routed DEF and partition GDS unchanged, build/pse_top/final kept
   handoff: pse_part sign-off: PASS (build/signoff/pse_part/report.json)
   handoff: pse_top sign-off: OPEN (build/signoff/pse_top/report.json)
   handoff: wrote build/handoff/manifest.csv: 30 files, 394.8 MB, 41 kit views named
   no256: PASS fakeram_256x64 named in none of 31 files

With the view step fixed (``5836db5``), ``make handoff`` ran a third time in
the clone, kept the top's final files, wrote the three timing views again with
the one raised hold check, and collected the set with the same verdicts
(``pse_part`` PASS, ``pse_top`` OPEN). This is the set of release 1.0, and its
manifest reads commit ``5836db5`` with a clean tree.

.. list-table::
   :header-rows: 1

   * - Level
     - Files
     - Views
   * - ``pse_part``
     - 12
     - GDS, timing and LVS netlists, LEF, Liberty and parasitics at SS, TT and
       FF, constraints of ``func`` and ``shift``
   * - ``pse_top``
     - 12
     - the same
   * - block
     - 6
     - depth-bank map (75 macros), integration guide, four logs of the
       constraint writer

The manifest names 41 kit views (standard-cell LEF, GDS and Liberty at each
corner, and the SRAM LEF and Liberty) without copying them, and every file's
size, SHA-256, corner or mode, commit and its level's verdict. The kit has one
set of RC rules, so each level's three parasitics files hold one extraction.
The first set's tree state read ``dirty (1 paths changed)``, which was
``runs/signoff.csv`` as ``--record`` rewrote it.

Exit criteria
-------------

.. list-table::
   :header-rows: 1

   * - Criterion
     - Run
   * - No level's build can reach a 256x64 view
     - ``make check-no256`` in CI; ``no-256x64`` found the name in none of
       1,961 build files and none of the 31 files of the set
   * - The bench on the rebanked netlists measures the 14-cycle bound and
       32,768 cycles a 16-angle set
     - ``bench-figures`` on the layout netlists: latency 14, 32,768 cycles;
       sign-off's gatesim at both levels passed
   * - The hand-off set
     - ``make handoff`` above, and :doc:`handoff`

The depth-bank map's bench run on the layout netlists found all 8,192 tagged
words where the map puts them (:doc:`bank_map`). The integration trial on the
release's views reached all 359 pins without a router marker, met every setup
check and the hold checks at SS, and missed one hold check at FF by 5.6 ps in
the wrapper's own clocking (:doc:`integration_trial`).

Not signed off
--------------

The block is not signed off, because the top is open on the two DRC tool
items. ``make drc-macros`` explains every marker by the SRAMs' LEF and the
layout's own metal, and a second draw of windows (``--seed 2``) at each level
is in :doc:`drc_macros`.
