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

A fresh clone of ``65a554a`` beside the working checkout, so that the lock
check had the locked limits to compare, ran ``make signoff JOBS=8
SIGNOFF_RUN_ARGS=--record`` with an empty build folder from 02:44. Its
routed DEFs have the same SHA-256 as the working build's (partition
``adfc61c4b7a7``, top ``d25a56be5642``).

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
   * - top bench check (s)
     - 50 to 54
     - 50.3
   * - DRC markers at the top, M4.S.2 / M4.W.3
     - 102 / 6,963
     - 132 / 7,367

The top's M4.S.2 markers rose with the partitions' SRAMs moving on the wider
die. Every marker lies on the partitions' SRAM abstracts, which the own check
``drc-macros`` tests.

Own checks and the set
----------------------

The clone's ``make signoff`` went on into the own checks. Every bad case
failed as it must, ``no-256x64`` passed (none of 1,962 build files and none
of the 33 files of the set that it collects first), ``bench-figures`` passed
on the partition's layout netlist (latency 14, 32,768 cycles a set), and
``clock-tree`` failed at 64.0 ps of flop spread, counting the capture
registers that this release clocks a stage early. The check of ``fe49e82``
holds them to the other flops' mean instead, and passes on the same layouts
in the working checkout (42.4 ps, capture registers within 29.2 ps). The
other own checks had not finished when the record was written, and ``make
handoff`` had not run.

The set that ``no-256x64`` collected holds 33 files with a spare list of
each level (600 and 1,560 cells). Its manifest names ``65a554a`` with a
dirty tree: ``runs/signoff.csv``, which ``--record`` rewrites, and
``doc/bank_map.rst``, which ``make bank-map`` wrote again because the
release commit still held release 1.1's map. The new map is committed in
``2dee4f1``, so a record run of a later commit can find a clean tree.

In the working checkout, on layouts whose routed DEFs equal the clone's:

.. code-block:: text

   spares: PASS pse_part: 30 islands of 20 cells, 60 spare flops on their chains
   spares: PASS pse_top: 78 islands of 20 cells, 156 spare flops on their chains
   utilization: PASS 52.7% (9956.2 of 18883.4 um2, limit 53.0%)
   flat: PASS worst flat setup 0.0239 ns, hold 0.0066 ns over 6 mode and corner pairs
   tree: PASS worst flop spread 42.4 ps (pse_top SS clk, bound 50.0 ps)
   slvt: PASS block 6.4% SLVT of 108959 cells (pse_part 7.1%, pse_top 3.7%, limit 25%)
   scan: PASS 37 of 37 chains shift, 147 to 1015 flops

``reset-retiming`` passed on the synthesized, sign-off and final netlists.
``drc-macros`` explained all 7,367 M4.W.3 markers and 126 of 132 M4.S.2
markers, and failed on six:

.. code-block:: text

   drc-macros: M4.S.2 not explained: (62.995 3.36) (62.995 3.372) um, in u_part2/g_channel[2].g_quarter[0].u_bank.u_macro, on no pin and rail gap of its abstract
   drc-macros: M4.S.2: 126 of 132 markers explained, on 15 pin and rail pairs of the abstracts in 7 of 72 SRAM instances
   drc-macros: FAIL 6 markers are not explained by the SRAM abstracts

The six lie in pairs 33 nm apart at x = 63.0 um and y = 3.4, 5.7 and 8.0 um,
in metal of the partition grid's M4 to M5 vias over that bank. Read later in
the partition's GDS and the LEF, each pair is a pin's wire and a small grid
via's landing that lies wholly on the facing VDD rail, 9 nm back from the
rail's start, so that with the rail drawn only the LEF's own 24 nm gap
remains. From ``54a3351`` the check explains such a landing, and on these
markers it passes (132 of 132 M4.S.2, 7,367 of 7,367 M4.W.3); it still fails
on a landing that reaches out of the rail and on a routed wire on the rail
(``runs/drc_macros.rst``). ``reset-x`` passed on both levels
(every control output known after reset), and ``check-views`` on the clone's
views of the top (ports, pin reach and port timing at SS and FF within
2 ps + 1%).

Not done
--------

* The commits after ``65a554a`` change documents, records, the pending
  rows' reasons, the depth-bank map's document, the clock-tree own check
  (which now holds the partition's capture registers apart) and the test
  target, whose flow checks raced at ``65a554a`` when run beside the benches
  (``3c8132e`` runs them one after another; CI passed there in 15.4
  minutes). ``make test`` at ``65a554a`` fails for that reason.

