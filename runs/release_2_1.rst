Release 2.1
===========

Release 2.1 is release 2.0's chip with the metal-only ECO ``reload`` on its
routed top: a new aperture, or an entry written into the selected preset,
applies at the next set start. The partition is release 2.0's, and the top
keeps release 2.0's base layers, placement, clock tree, pins, ports, outline
and every shape from V5 up. The function, the bench and the ECO are recorded
in ``runs/reload_bench.rst`` and ``runs/eco_reload.rst``.

Sign-off
--------

Release 2.1 is commit ``f4d852f``. A fresh clone of it beside the working
checkout, so that the lock check had the locked limits to compare, ran ``make
signoff JOBS=8 SIGNOFF_RUN_ARGS=--record`` with an empty build folder from
13:57, and then ``make handoff``. The clone rebuilt release 2.0's routed DEFs
with the SHA-256 of release 2.0's record (partition ``adfc61c4b7a7``, top
``d25a56be5642``), so the ECO stage went on, and its routed top
(``b6a2650f8b00``) equals that of the working build. ``--record`` wrote the
same figures to ``runs/signoff.csv`` as those committed, so the tree stayed
clean.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup / hold (ps)
     - Open
   * - ``pse_part``
     - ``SIGNOFF PASS pse_part: 28 passed``
     - +8.9 (SS) / +0.3 (FF)
     - none
   * - ``pse_top_reload``
     - ``SIGNOFF OPEN pse_top_reload (not signed off): 29 passed; open: drc``
     - +146.2 (SS) / +6.5 (FF)
     - M4.S.2 (132) and M4.W.3 (7,367), tool items

The top's run passes ``frozen`` (15 of 15: base layers, placement, clock
tree, pins, ports, outline, V5 to V9 and M6 to M9 with no change), ``equiv``
against the patched RTL synthesized afresh, ``rtl``, ``levels`` with the
partition's own run, and ``goals`` (no cell added, removed, moved or
resized, 30 nets rerouted of at most 33). Its bench passes 16 of 16 items on
the RTL, and ``gatesim`` 24 of 24 on the layout's netlist, so the positive
cases pass on 2.1's RTL and netlist. Coverage is 100% of 1,224 lines and 646
branches, and the mutants are 29 of 30 and 18 of 20 caught, with survivors
27, 104 and 106 as in release 2.0 (``runs/mutants.rst``). The twelve bench
runs took 47 s in all.

.. code-block:: text

   OPEN  drc          3 of 5 items passed, 4517 s
           fail rule/M4.S.2: 132 of 'Min. horizontal spacing between M4 : 40nm' ...
           fail rule/M4.W.3: 7367 of 'M4 vertical width may not be an even integer multiple ...
   PASS  frozen       15 of 15 items passed, 173 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF OPEN pse_top_reload (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, faults, record

Release 2.0's top is the ECO's start and is not handed over, so this run does
not sign it off again. Its sign-off is that of release 2.0's record at
``9676d46``.

Own checks
----------

The same clone's ``make signoff`` ran the own checks on release 2.1's top
and release 2.0's partition, with ``OWN_SPARES_USED`` set to the fix's list,
and then ``make reload-slack``. Every bad case failed and every check passed:

.. code-block:: text

   flat: PASS worst flat setup 0.0239 ns, hold 0.0066 ns over 6 mode and corner pairs
   spares: PASS pse_top: 78 islands of 20 cells, 156 spare flops on their chains, 12 cells used by listed fixes
   drc-macros: M4.S.2: 132 of 132 markers explained, on 16 pin and rail pairs of the abstracts in 8 of 72 SRAM instances
   drc-macros: M4.W.3: 7367 of 7367 markers explained, on 85 rails of the abstracts in 55 of 72 SRAM instances
   check-views: PASS ports, pin reach and port timing at SS, FF within 2 ps + 1%
   control: pse_top parser SS setup slack 284.3 ps at u_parser.expect_angle[2]$_SDFFE_PP0P_/D, 34 pins
   control: pse_top parser FF hold slack 24.4 ps at u_parser.active_last_angle[1]$_SDFFE_PP0P_/D, 34 pins
   own-checks: PASS 29 targets
   changed: 12 used cells, func SS setup 390.4 hold 120.2 ps
   changed: 12 used cells, func FF setup 660.2 hold 56.8 ps

``make signoff`` took 143.5 minutes and ended with status 0. ``make
handoff`` then took 7.4 minutes. Its set has 33 files with both spare lists
(600 and 1,560 rows, 12 of the top's naming ``reload``) and the top's mask
list, and its manifest names ``f4d852f`` with a clean tree and each view with
its level's verdict (``PASS`` for the partition, ``OPEN`` for the top).

After the release, ``402b057`` added the bad cases of the ECO stage itself
(``make reload-eco-case``: a base with another SHA-256, a scratch marker
between a new net and another net). They failed as they must on the working
build, so the head's own checks count 30 targets.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - top setup / hold (ps)
     - +146.2 / +6.5
     - +146.2 / +6.5
   * - flat setup / hold (ps)
     - +23.9 / +6.6
     - +23.9 / +6.6
   * - parser's control endpoints, setup / hold (ps)
     - +284.3 / +24.4
     - +284.3 / +24.4
   * - worst path through the fix's gates, setup / hold (ps)
     - none
     - +390.4 / +56.8
   * - top cells synthesized (equiv's reference)
     - 14,230
     - 14,404, the patched RTL
   * - spare cells used, top
     - none
     - 12 of 1,560
   * - rerouted nets
     - none
     - 30
   * - masks to make again
     - every mask
     - M2, V1, V2, M3, V3, M4, V4, M5
   * - power, block (estimate)
     - 418.5 mW
     - 418.5 mW
   * - top bench runs, all twelve
     - 47 s
     - 47 s, with the new cases

CI
--

``.ci/run`` in a clean clone of ``f4d852f`` with an empty HOME passed in 15.7
minutes, at a lower priority beside this sign-off run, and in a clean clone of
``275b162`` (the records) in 16.2 minutes on a quiet machine. Release 2.0's
took 14.2 minutes. CI now runs the patched top bench's function group in
place of release 2.0's, and the two minutes were not traced to a step.

Not done
--------

* Release 2.0's top was not signed off again in this clone.
* The scratch router's markers were classified by their sources, not drawn.
* The mutant proofs of ``make mutant-proofs`` are not part of ``make
  signoff``, and none of the four decided equal.
