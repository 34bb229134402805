Release 2.0
===========

Release 2.0 is the all-layer revision that follows release 1.1. Its RTL has
release 1.1's order fix in the parser, and the partition has four spare
inputs and four spare outputs. Both levels carry spare-cell islands, and the
partition's input capture registers stand at their pins. Every pin, clock,
mode, macro and limit of release 1.1 is kept. The partition die is 12 sites
wider, as the plan allows when the islands take it over 53%.

Partition closure
-----------------

With the capture registers fixed at their pins the routed partition first
measured 53.5% (own check), against 52.5% in release 1.1, although the
islands took only 0.5 points of it. The runs below found the causes. Each
row is one build of the partition from placement or from the clock tree,
with the ECO's report for setup and hold and ``make part-utilization`` for
the area. The die was 137.052 um wide until the last three rows.

.. list-table::
   :header-rows: 1

   * - Change
     - Utilization
     - Setup / hold (ps)
     - What it showed
   * - capture registers at the pins, 42 islands
     - 53.5%
     - +2.1 / +8.0
     - 547 new HB1 hold cells on chains 0 and 1, which the scan reorder had
       not walked: repair hangs a chain's next SI deep in a capture
       register's fanout tree
   * - reorder walks 16 levels of buffers
     - 53.3%
     - -0.1 / +8.0
     - the capture registers' leaves come 24 ps after the mean arrival, and
       each input takes four hold cells against the ports' zero minimum delay
   * - capture registers on a buffer of their own, one stage early
     - 53.3%
     - +0.4 / +8.0
     - 300 more SI hold cells than release 1.1: spare flops joined the
       shortest chain, often in another band
   * - spares join the nearest chain flop of the chains within one flop of
       the shortest; chains cut from one leaf-by-leaf order of all eight
     - 53.4%
     - +11.5 / +8.1
     - leaf crossings fall from 891 to 422 (release 1.1: 622), and SI hold
       cells from 974 to 436, but the area stays: hold cells on the SRAM
       inputs double
   * - capture registers two and three stages early, 26 islands
     - 52.9 to 53.1%
     - -21.2 to -3.0 / +6.6 to +8.7
     - three stages miss setup at SS near the clock pin; registers that
       write the delay unit's law memories miss its 50 ps input hold by up
       to 77 ps, or, left on their leaf, setup through their own hold cells
   * - hold repair may use the delay cells (HB1 to HB4), which the platform
       bars with every ``xp`` cell
     - 52.7%
     - -17.0 / +7.6
     - the hold cells take 60 um2 less
   * - every capture register two stages early, with the delay cells, die
       137.700 um
     - 52.7%
     - +1.7 / +8.3
     - 31 port registers more than 50 ps before the mean arrival at SS in
       sign-off's ``clocks`` check, and 0.5 ps of setup missed on
       ``in_sample[49]``
   * - one stage early, the chains' first flops with them, the ECO's hold
       margin 5 ps, the islands reaching every macro pin (30 islands)
     - 52.7%
     - +6.1 / +3.8
     - the release's partition

The same build at 137.052 um measured 53.1%, so the die is 137.700 um. The
top's grid then stopped on an M2 channel under the notch, because
``u_part1``'s halo passes the notch's upright edge; the top no longer makes
the one row that ends 0.054 um under the notch.

Top
---

The top takes its islands after global placement like the partition. The
free-site search first took longer than 13 minutes at the top, and now takes
seconds with the same islands in the partition. Repairs after the islands
put a presets hold cell 71 um and a channel repeater 115 um from the nearest
island, so the islands now also reach every macro pin and every row of the
top, sampled 5 um apart.

Sign-off
--------

Release 2.0 is commit ``9676d46``. A fresh clone of it beside the working
checkout, so that the lock check had the locked limits to compare, ran ``make
signoff JOBS=8 SIGNOFF_RUN_ARGS=--record`` with an empty build folder from
07:27, and then ``make handoff``. Its routed DEFs have the same SHA-256 as
those of the two earlier record runs and of the working build (partition
``adfc61c4b7a7``, top ``d25a56be5642``), and ``--record`` wrote the same
figures to ``runs/signoff.csv``, so the tree stayed clean. The two earlier
record runs, at ``65a554a`` and ``d067d5d``, are described under "Earlier
record runs" below.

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
   * - ``pse_top``
     - ``SIGNOFF OPEN pse_top (not signed off): 28 passed; open: drc``
     - +146.2 (SS) / +6.5 (FF)
     - M4.S.2 (132) and M4.W.3 (7,367), tool items

The partition's worst hold path runs from ``scan_in[6]`` to the scan input of
``spare_00_SDFHx1_1``. The spare flop of the pin corner's island went ahead
of chain 6's first flop, so it captures ``scan_in[6]``, and spare flops stay
on their leaf where the chains' first flops are clocked a stage early. It
holds by 0.3 ps at FF, in func and shift.

The lock check passed at both levels. The top's run took about an hour,
most of it the DRC deck on 270 of the top's 1,350 windows and the mutants.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 2.0
   * - partition setup / hold (ps)
     - +19.6 / +7.9
     - +8.9 / +0.3
   * - top setup / hold (ps)
     - +52.6 / +8.6
     - +146.2 / +6.5
   * - flat setup / hold (ps)
     - +31.1 / +8.2
     - +23.9 / +6.6
   * - partition port budget inside (ps)
     - 220
     - 200
   * - partition utilization
     - 52.5%
     - 52.7% with 30 islands
   * - partition die (um)
     - 137.052 x 141.48
     - 137.700 x 141.48
   * - spare cells, partition / top
     - none
     - 600 / 1,560
   * - synthesized cells, partition / top
     - 17,368 / 14,335
     - 17,418 / 14,230
   * - block cells (own check), SLVT share
     - 104,181, 6.9%
     - 104,999 and 3,960 spare, 6.4%
   * - power, partition / block (estimate)
     - 98.1 / 416.9 mW
     - 98.4 / 418.5 mW
   * - IR drop, partition / top VDD, VSS (estimate)
     - 0.24% / 1.33%, 1.63%
     - 0.19% / 1.34%, 1.61%
   * - mutants, partition / top (all, control)
     - 29, 20 / 28, 18
     - 29, 20 / 29, 18
   * - top bench runs, all twelve (s)
     - 50 to 54
     - 47 (35.5 and 44 in the earlier record runs)
   * - DRC markers at the top, M4.S.2 / M4.W.3
     - 102 / 6,963
     - 132 / 7,367

The top's M4.S.2 markers rose with the partitions' SRAMs moving on the wider
die. Every marker lies on the partitions' SRAM abstracts, which the own check
``drc-macros`` tests.

Own checks and the set
----------------------

The clone's ``make signoff`` went on into the own checks and ended with
``own-checks: PASS 27 targets``: every bad case failed as it must, and every
check passed on the clone's layouts:

.. code-block:: text

   scan: PASS 37 of 37 chains shift, 147 to 1015 flops
   reset: PASS 3 of 3 control outputs known after reset
   reset: PASS 4 of 4 control outputs known after reset
   slvt: PASS block 6.4% SLVT of 108959 cells (pse_part 7.1%, pse_top 3.7%, limit 25%)
   utilization: PASS 52.7% (9956.2 of 18883.4 um2, limit 53.0%)
   tree: PASS worst flop spread 42.4 ps (pse_top SS clk, bound 50.0 ps)
   no256: PASS fakeram_256x64 named in none of 1962 files
   figures: PASS sample_latency 14 (limit 14), set_cycles 32768 (limit 32768)
   figures: PASS set_cycles 32768 (limit 32768)
   flat: PASS worst flat setup 0.0239 ns, hold 0.0066 ns over 6 mode and corner pairs
   reset-retiming: PASS 3 netlists
   drc-macros: PASS
   check-views: PASS ports, pin reach and port timing at SS, FF within 2 ps + 1%
   spares: PASS pse_part: 30 islands of 20 cells, 60 spare flops on their chains
   spares: PASS pse_top: 78 islands of 20 cells, 156 spare flops on their chains

``drc-macros`` explained all 132 M4.S.2 markers of the run, six of them on a
small grid via's landing set back 9 nm inside an SRAM's VDD rail
(``runs/drc_macros.rst``), and all 7,367 M4.W.3 markers. ``eco-margin`` gave
the table of ``doc/plan.rst`` unchanged. The twelve top bench runs took 47 s
together in this run (sign-off notes that over 40 s slows its gate-level and
mutant checks), against 35.5 s in the run at ``65a554a`` and 44 s in the run
at ``d067d5d``: each run's CPU time equals its wall time, so the spread is the
speed of a core shared with sign-off's other checks, not waiting.

``make handoff`` in the clone then collected the set of 33 files with a spare
list of each level (600 and 1,560 cells); its manifest names ``9676d46`` with
a clean tree, and every view carries its level's verdict.

Earlier record runs
-------------------

The same layouts had two record runs before, each in a fresh clone with an
empty build folder and ``JOBS=8``; their verdicts, figures and routed DEFs
equal those above.

``65a554a``, from 02:44
   The own checks did not finish. ``clock-tree``
   failed at 64.0 ps of flop spread, counting the capture registers that this
   release clocks a stage early; the check of ``fe49e82`` holds them to the
   other flops' mean instead. ``drc-macros`` explained 126 of the 132 M4.S.2
   markers and failed on six, the set-back landings that it explains from
   ``54a3351``. The set that ``no-256x64`` collected named ``65a554a`` with a
   dirty tree: ``runs/signoff.csv``, which ``--record`` rewrote, and
   ``doc/bank_map.rst``, which the commit still held in release 1.1's form
   (the new map is committed in ``2dee4f1``). ``make test`` at ``65a554a``
   also raced its flow checks beside the benches (fixed in ``3c8132e``).

``d067d5d``, from 04:54
   Both verdicts and every own check passed, and ``make handoff`` named
   ``d067d5d`` with a clean tree, but ``make signoff`` failed on the bad case
   of ``eco-margin``: the case failed as it must, and the recipe's own
   ``exit`` then left the case wrapper's shell before it could say so.
   ``9676d46`` ends that recipe on a test of its status instead.

Not done
--------

* The top's two DRC rules stay open as tool items (``signoff/pending``); they
  were tried again with sign-off 1.6d in this run and in a second draw
  (``runs/drc_macros.rst``), and are still reported.
* The twelve top bench runs are over 40 s in two of the three record runs.
* The partition's worst hold is +0.3 ps, on ``scan_in[6]`` into the pin
  corner's spare flop.
