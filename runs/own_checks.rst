Own sign-off checks on the routed partition and top
===================================================

The project's own checks cover the targets that the sign-off command does not
measure. You run them all with ``make own-checks``, which first runs every bad
case in ``tests/cases`` and requires it to fail, then runs each check and lists
the failures at the end. Each check prints its progress and ends on a line
with PASS or FAIL and its figure. The inputs are make variables in
``signoff.mk`` (``OWN_PART_NETLIST``, ``OWN_TOP_NETLIST``, ``OWN_PART_DEF``,
``OWN_PART_SPEF_DIR``, ``OWN_TOP_SPEF_DIR``, ``OWN_PART_REPORT`` and
``OWN_TOP_REPORT``). By default they name the sign-off run's own layout
netlist, parasitics and report of each level. The simulator and router
command lines are in ``tools/``.

Run of release 1.0
------------------

The checks ran under ``make signoff`` in a fresh clone of ``6a860fb``, on that
run's sign-off layouts, parasitics and reports of both levels. Every bad case
failed as it must. Every check passed but ``check-views``, so the target ended
``own-checks: FAIL check-views``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scan-shift``
     - pass: 8 of 8 partition chains (801 to 802 flops) and 37 of 37 block
       chains (146 to 976 flops) shift
   * - ``reset-x``
     - pass: 3 of 3 partition and 4 of 4 top control outputs known after reset
   * - ``slvt-share``
     - pass: block 6.9% SLVT of 104,158 cells (partition 8.2%, top 1.9%)
   * - ``part-utilization``
     - pass: 52.5% (9,859.3 of 18,793.2 um2, limit 53.0%)
   * - ``clock-tree``
     - pass: worst flop spread 31.4 ps (whole block at SS); partition 28.5,
       24.4 and 25.8 ps at SS, TT and FF, whole block 31.4, 26.6 and 28.1 ps
   * - ``no-256x64``
     - pass: named in none of 1,961 build files and none of the 31 files of the
       hand-off set
   * - ``bench-figures``
     - pass on the layout netlists: latency 14, 32,768 cycles a set
   * - ``flat-timing``
     - pass: flat setup +31.1 ps (func SS), hold +8.6 ps (FF); partition alone
       +19.6 and +7.9 ps, top alone +52.5 and +8.6 ps
   * - ``reset-retiming``
     - pass on the top's synthesized, layout and final netlists
   * - ``drc-macros``
     - pass: 102 of 102 M4.S.2 markers on 24 pin and rail pairs of the
       abstracts in 9 SRAMs, 6,963 of 6,963 M4.W.3 markers on 85 rails in 49
       SRAMs, no top wiring near any
   * - ``check-views``
     - fail: every port and pin agrees, and every arc but the hold of a falling
       ``in_valid`` (view 172.11 ps against the layout's 178.86 ps at FF,
       236.37 against 242.21 ps at SS, tolerance about 4 ps)

The timing model took one path for ``in_valid`` where the routed top's worst
hold path, through a full adder of the input skid, is another. The view step
now raises any setup or hold check of a view that asks less than the routed
top's own timing at the same corner beyond the check's tolerance
(``flow/pse_top/liberty_correct.py``, ``5836db5``). It raised that one check
at each corner (by 5.84, 6.75 and 7.04 ps at SS, FF and TT) and no other. In
the same clone, at ``5836db5``, ``make handoff`` wrote the views again and
``make check-views`` passed:

.. code-block:: text

   check-views: PASS ports, pin reach and port timing at SS, FF within 2 ps + 1%

Note that the raised check now equals the layout's figure by construction,
so for that one arc the check shows only that the raise took effect.

Run after the second review
---------------------------

The checks ran a third time on the layouts that were signed off after the
second review (partition from the RTL of ``01df5ef``, top at ``185f10c``),
with the default inputs: each level's sign-off layout netlist, its parasitics
at SS, TT and FF, and its report. Every bad case failed as it must. The two
new checks are ``reset-retiming`` (review finding 18) and ``drc-macros``,
which stands in for the top's DRC items that ``signoff/pending`` lists as tool
items.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``scan-shift``
     - pass: 8 partition chains of 801 to 802 flops, 37 chains at the top of
       146 to 976 flops, 29,704 of 29,704 scan flops on a chain
   * - ``reset-x``
     - pass: 3 partition and 4 top control outputs known after reset
   * - ``slvt-share``
     - pass: partition 5.9%, top 2.0%, block 5.1% of 108,159 cells
   * - ``part-utilization``
     - pass: 52.9% (9,941.0 of 18,793.2 um2)
   * - ``clock-tree``
     - fail: whole block 59.1 ps at SS (bound 50 ps), partition alone 54.8 ps
   * - ``no-256x64``
     - pass: none of 1,329 files
   * - ``bench-figures``
     - pass: ``sample_latency`` 14 from the port, ``set_cycles`` 32,768 at
       both levels on the layout netlists
   * - ``flat-timing``
     - pass: flat setup +15.6 ps (func SS), hold +9.0 ps (FF); partition alone
       +1.0 and +5.5 ps, top alone +63.2 and +9.0 ps
   * - ``reset-retiming``
     - pass on the top's synthesized, layout and final netlists; each foreign
       reset passes two plain flops after its synchronizer
   * - ``drc-macros``
     - pass: all 102 M4.S.2 and 6,812 M4.W.3 markers of the top's DRC lie
       inside a partition SRAM

.. code-block:: text

   flat: mode   corner    setup     hold   part alone (setup, hold)   top alone (setup, hold)
   flat: func   SS       0.0156   0.0279     0.0010    0.0214           0.0632    0.0289
   flat: func   FF       0.2032   0.0090     0.0773    0.0055           0.2442    0.0090
   flat: PASS worst flat setup 0.0156 ns, hold 0.0090 ns over 6 mode and corner pairs
   timing: tree pse_top SS clk own_flops 3920 pins, insertion 447.4 to 465.9 ps, mean 456.1, spread 18.5 ps
   timing: tree pse_top SS clk partition_flops 25656 pins, insertion 406.8 to 464.5 ps, mean 426.3, spread 57.7 ps
   tree: FAIL worst flop spread 59.1 ps (pse_top SS clk, bound 50.0 ps), over at pse_part SS clk 54.8 ps;
   pse_top SS clk 59.1 ps; pse_top TT clk 50.4 ps

The clock spread fails at both levels. Inside the partition, the tree that was
rebuilt with the admission fix spreads 54.8 ps, 9 ps more than before. At the
top, the middle tap's extra buffer brought the four partitions within 2 ps of
each other, and the region's delay buffers, tuned on the flow's own
extraction before the partition was rebuilt, now put the top's own flops
about 30 ps after the partitions' mean, still inside their range. Flat timing
meets with these arrivals, and sign-off's clocks check passes at both levels.

Earlier runs
------------

Inputs
------

The checks ran twice, on two routings of both levels. In each, the partition's
sign-off run had written its layout netlist and its parasitics at SS, TT and
FF but not yet its report, and the top had no sign-off run of its own. The
runs therefore used copies in ``build/own_checks/inputs`` (first routing) and
``build/own_checks/inputs2`` (second routing):

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - Parasitics
     - Layout
   * - ``pse_part``
     - the sign-off run's layout netlist
     - the sign-off run's SS, TT and FF files
     - ``build/pse_part/final/pse_part.def``
   * - ``pse_top``
     - ``build/pse_top/final/pse_top.v``
     - the flow's one extracted file, used at all three corners
     -

The top's timing figures below are therefore estimates until the top's own
sign-off run gives its parasitics at each corner.

Results
-------

.. list-table::
   :header-rows: 1

   * - Target
     - First routing
     - Second routing
   * - ``scan-shift``
     - pass
     - pass: 8 partition chains of 802 flops, not inverting; at the top 32
       partition chains of 802, four ``clk`` chains of 973 and one ``out_clk``
       chain of 145, inverting; 29,701 of 29,701 scan flops on a chain
   * - ``reset-x``
     - pass
     - pass: no unknown sample of ``drain_valid``, ``idle``, ``in_credit``,
       ``in_error``, ``in_ready``, ``out_last`` or ``out_valid`` in 400 cycles
       after reset
   * - ``slvt-share``
     - pass: block 5.5%
     - pass: partition 6.5%, top 3.2%, block 5.9% of 105,274 cells
   * - ``part-utilization``
     - fail: 53.9%
     - pass: 52.9% (9,936.3 of 18,793.2 um2)
   * - ``clock-tree``
     - fail: top flat spread 86.4 ps
     - fail: top flat spread 79.6 ps at SS, partition alone 45.7 ps
   * - ``no-256x64``
     - pass: none of 689 files
     - pass: none of 1,176 files
   * - ``bench-figures``
     - pass: ``sample_latency`` 13, partition and top ``set_cycles`` 32,768
     - pass: ``sample_latency`` 13, partition and top ``set_cycles`` 32,768,
       and all 8,192 output beats of the top as expected
   * - ``flat-timing``
     - fail: no level report; flat setup 25.0 ps, hold 4.7 ps
     - fail: no level report; flat setup 18.2 ps, hold 5.7 ps

Scan shift drives a random pattern into every chain with ``test_mode`` and
``scan_en`` high and compares each scan output one chain length later, with
the chain's length and inversion taken from the netlist. The reset check holds
both resets for 16 cycles and samples every valid, ready, credit, idle, error
and last output on both clocks for 400 cycles after release, from unknown
registers. The SLVT share counts the top with four partition copies. The
bench figures come from each bench's workload on the final netlists, with the
partition's netlist inside the top.

Utilization
-----------

The first routing had 23,755 cells in the partition, 5,215 more than the
placement in ``build/pse_part/place``, nearly all of them buffers (5,905
against 653), and missed the specification's 53%:

.. code-block:: text

   utilization: cells   23755 instances,    4144.1 um2
   utilization: taps     2301 instances,      67.1 um2
   utilization: macros     18 instances,    5914.6 um2
   utilization: core 134.89 x 139.32 um, 18793.2 um2
   utilization: FAIL 53.9% (10125.8 of 18793.2 um2, limit 53.0%)

The second routing has 21,348 cells and passes with 0.1% to spare:

.. code-block:: text

   utilization: cells   21348 instances,    3954.6 um2
   utilization: PASS 52.9% (9936.3 of 18793.2 um2, limit 53.0%)

Filler and decap cells are left out. The core is 2.6% below the plan's
19,300 um2, so 24 um2 more of cells will break the limit again.

Clock tree
----------

Inside the partition the flops are clocked within 45.7 ps of each other at SS
(insertion 231 to 277 ps). Across the whole block the spread is 79.6 ps,
because the top's own flops are clocked about 40 ps before the partitions'
flops:

.. code-block:: text

   tree: tree pse_top SS clk own_flops 3904 pins, insertion 380.2 to 389.7 ps, mean 384.7, spread 9.5 ps
   tree: tree pse_top SS clk partition_flops 25664 pins, insertion 404.0 to 459.8 ps, mean 425.5, spread 55.9 ps
   tree: FAIL worst flop spread 79.6 ps (pse_top SS clk, bound 50.0 ps), over at pse_top SS clk 79.6 ps; pse_top TT clk 58.1 ps

``out_clk`` reaches its 157 flops within 2.8 ps. The plan gives no number for
the whole tree. It asks only that the top's registers that meet a partition
are balanced against the partition's insertion delay, which sign-off's clocks
check covers at the port registers. The script holds the flop spread to 5% of
the period (50 ps on ``clk``, 67 ps on ``out_clk``), the share that sign-off
allows at port registers. If the plan settles on another bound, change it in
``scripts/clock_tree.tcl``.

Flat timing
-----------

The first flat run showed hold misses of up to 291 ps at the input ports. The
constraints count port budgets from the mean clock arrival only when the tree
is marked built, and the script had not marked it. It now marks it before it
reads the constraints, as sign-off does, and the misses are gone. Flat timing
now meets in every mode and corner on both routings:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - First routing, setup and hold (ns)
     - Second routing, setup and hold (ns)
   * - ``func``
     - SS
     - 0.0250, 0.0113
     - 0.0182, 0.0113
   * - ``func``
     - TT
     - 0.2077, 0.0075
     - 0.2069, 0.0078
   * - ``func``
     - FF
     - 0.2482, 0.0047
     - 0.2467, 0.0057
   * - ``shift``
     - SS
     - 0.7892, 0.0113
     - 0.7873, 0.0113
   * - ``shift``
     - TT
     - 0.8544, 0.0075
     - 0.8530, 0.0078
   * - ``shift``
     - FF
     - 0.8898, 0.0047
     - 0.8887, 0.0057

The partition's sign-off run then passed, and the top's sign-off run had
written its parasitics at each corner but not yet its report. With those views
(copies in ``build/own_checks/inputs3``) the flat run reads:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Flat setup and hold (ns)
     - Partition alone, setup and hold (ns)
   * - ``func``
     - SS
     - 0.0156, 0.0266
     - 0.0061, 0.0150
   * - ``func``
     - TT
     - 0.2056, 0.0153
     - 0.0548, 0.0092
   * - ``func``
     - FF
     - 0.2530, 0.0083
     - 0.0792, 0.0033
   * - ``shift``
     - SS
     - 0.7917, 0.0266
     - 7.8061, 0.0150
   * - ``shift``
     - TT
     - 0.8562, 0.0153
     - 7.8548, 0.0092
   * - ``shift``
     - FF
     - 0.8910, 0.0083
     - 7.8792, 0.0033

Flat timing is no worse than the partition alone, because the partition's
worst paths run to its ports, whose budgets are tighter than the top's real
wires. The check still fails, because the top's own report is missing. On
these views the whole-tree spread is 83.6 ps at SS, with the top's own flops at
381 to 392 ps and the partitions' flops at 410 to 465 ps.

Bad cases
---------

Each bad case ran in both passes of ``make own-checks`` and made its check
fail. The second pass ended with ``own-checks: FAIL clock-tree flat-timing``.

.. list-table::
   :header-rows: 1

   * - Target
     - Case
     - Failing line
   * - ``scan-shift-case``
     - ``scan_broken``: the scan enable of the 3000th scan flop tied low
     - 7 of 8 chains shift, 1 mismatched
   * - ``reset-x-case``
     - ``reset_x``: the register behind ``idle`` fed from its own output
     - ``idle`` unknown at 700 of 700 samples
   * - ``slvt-share-case``
     - ``slvt_heavy``: every LVT cell of the partition moved to SLVT
     - block 83.1%
   * - ``part-utilization-case``
     - ``util_short_core``: the rows in the top 12 um removed
     - 66.6%
   * - ``clock-tree-case``
     - ``slow_clock_buffer``: the first leaf clock buffer 300 ps slower
     - spread 307.9 ps
   * - ``no-256x64-case``
     - ``view_256x64``: a kit list that names the withdrawn macro
     - named in 1 place
   * - ``bench-figures-case``
     - ``bench_late``: a bench log with ``sample_latency`` 17
     - over at ``sample_latency``
   * - ``flat-timing-case``
     - ``fast_clock``: ``clk`` defined again at 500 ps
     - worst flat setup -2.1738 ns

Not checked
-----------

The first two passes timed the top from one parasitics file at every corner.
The top's sign-off report was missing in every pass, so flat timing is not yet
compared with the top alone. The scan shift runs with the reset pins inactive and every other
input low, and it does not check capture. The top's bench run takes about
19 minutes, the rest of ``make own-checks`` about 5.
