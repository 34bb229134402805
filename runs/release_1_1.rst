Release 1.1
===========

Release 1.1 is the block built from commit ``ab64932``: release 1.0's
partition and top, rebuilt from release 1.0's unchanged RTL and scripts, and
the order ECO on the rebuilt routed top (:doc:`eco_order`). A fresh clone of
that commit beside the working checkout, so that the lock check had the
locked limits to compare, ran ``make signoff JOBS=12
SIGNOFF_RUN_ARGS=--record`` with an empty build folder and then ``make
handoff``. The commits after ``ab64932`` change documents, run records and
``runs/signoff.csv``.

Sign-off
--------

``make signoff`` ran from 17:46 to 20:17 beside a CI run and a DRC run of the
working checkout, and ended with exit 0.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup / hold (ps)
     - Open
   * - ``pse_part``
     - ``SIGNOFF PASS pse_part: 28 passed``
     - +19.6 (SS) / +7.9 (FF)
     - none
   * - ``pse_top``, release 1.0 rebuilt
     - ``SIGNOFF OPEN pse_top (not signed off): 28 passed; open: drc``
     - +52.5 (SS) / +8.6 (FF)
     - M4.S.2 (102) and M4.W.3 (6,963), tool items
   * - ``pse_top_order``, release 1.1
     - ``SIGNOFF OPEN pse_top_order (not signed off): 29 passed; open: drc``
     - +52.6 (SS) / +8.6 (FF)
     - the same two tool items, with the same counts

The lock check passed at every level, since the clone lay beside the folder
with the locked limits. ``levels`` of the ECO'd top read the partition's run
of the same build. The three runs were run with ``--record``, which rewrote
``runs/signoff.csv`` with a new block for ``pse_top_order`` and the partition
and release 1.0 top figures unchanged. That file was copied to the working
checkout and committed after the release, and restored in the clone before
the set was collected. The rebuilt layouts equal the working build's. The routed DEF of the
partition, of release 1.0's top and of the ECO'd top have the same SHA-256
in the clone and in the working build (``76ec31790211``, ``c6d4b4789370``,
the same as release 1.0's, and ``4c3745c32383``), the ECO's removed gates
carry the names that ``frozen.except`` lists, and the DRC counts of both tops
agree with release 1.0's.

The own checks all passed (``own-checks: PASS 22 targets``): scan shift on
37 chains, control outputs after reset, SLVT share 6.9% of 104,181 cells,
partition utilization 52.5%, clock spread 31.4 ps, no 256x64 view in 2,990
build files or the 31 files of the set, bench figures on the layout netlists
(latency 14, 32,768 cycles a set), flat timing +31.1 / +8.2 ps, foreign reset
retiming on three netlists, the DRC markers on the SRAM abstracts, and the
ECO'd top's views against the RTL and the routed top. ``make order-slack``
then gave the slack through the changed logic (:doc:`eco_order`).

CI (``.ci/run``, ``make test``) passed at ``ab64932`` in a clean clone with an
empty HOME in 37.5 minutes, beside this run, including the patched model's
self-test (57 checks) and ``make bench-order`` (lock, design, bench,
coverage, mutants of the ECO'd top).

Hand-off set
------------

``make signoff`` collected the set once, under the own check ``no-256x64``.
With ``runs/signoff.csv`` restored, ``make handoff`` then ran in the same
clone. It kept every layout (no stage ran again), wrote the ECO'd top's views
again from its sign-off parasitics, and collected the set:

.. code-block:: text

   handoff: commit ab64932ecc64235be78a89d7f97d1bc2e8985aac, tree clean
   handoff: pse_part sign-off: PASS (build/signoff/pse_part/report.json)
   handoff: pse_top sign-off: OPEN (build/signoff/pse_top_order/report.json)
   handoff: wrote build/handoff/manifest.csv: 30 files, 395.5 MB, 41 kit views named
   no256: PASS fakeram_256x64 named in none of 31 files

The set holds the partition as released and the ECO'd top under the name
``pse_top``, with the same files as release 1.0's set. Every file of it names
commit ``ab64932`` with a clean tree.
