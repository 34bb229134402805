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

Inputs of this run
------------------

The partition had just been routed, and its sign-off run had written the
layout netlist and the parasitics at the three corners but not yet its report.
The routed top had no sign-off run of its own yet. The run therefore used
copies in ``build/own_checks/inputs``:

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
     - What it checks
     - Figure
     - Result
   * - ``scan-shift``
     - a random pattern through every chain, 8 in the partition and 37 at the
       top, compared at the scan output one chain length later
     - 8 chains of 802 flops, not inverting; at the top 32 partition chains of
       802, four ``clk`` chains of 973 and one ``out_clk`` chain of 145, the
       top's own chains inverting; 29,701 of 29,701 scan flops on a chain
     - pass
   * - ``reset-x``
     - 16 cycles of reset, then 400 cycles from unknown registers, with every
       valid, ready, credit, idle, error and last output sampled on both clocks
     - 0 unknown samples of 700 for each of ``drain_valid``, ``idle``,
       ``in_credit``, ``in_error``, ``in_ready``, ``out_last`` and
       ``out_valid``
     - pass
   * - ``slvt-share``
     - SLVT cells over all cells, per level and for the top with four
       partition copies, at most 25%
     - partition 6.2%, top 1.9%, block 5.5% of 114,812 cells
     - pass
   * - ``part-utilization``
     - cells, taps and macros over the core box of the partition's rows, at
       most 53%
     - 53.9% (10,125.8 of 18,793.2 um2)
     - fail
   * - ``clock-tree``
     - insertion delay and flop clock spread in ``func``, the partition alone
       and the top flat, spread at most 5% of the period
     - partition 48.1 ps (SS) with insertion 232 to 280 ps; top flat 86.4 ps
       (SS) with insertion 376 to 462 ps
     - fail
   * - ``no-256x64``
     - ``fakeram_256x64`` in any log, netlist, layout, view or view list of
       the kit and both levels' build and sign-off folders
     - named in none of 689 files
     - pass
   * - ``bench-figures``
     - the workload of each bench on the final netlists, with the partition's
       netlist inside the top
     - partition: ``sample_latency`` 13, ``set_cycles`` 32,768; top:
       ``set_cycles`` 32,768, all 8,192 output beats as expected
     - pass
   * - ``flat-timing``
     - the top with the four partition netlists, each copy annotated from the
       partition's parasitics, in ``func`` and ``shift`` at SS, TT and FF
     - worst setup 25.0 ps (``func``, SS), worst hold 4.7 ps (FF); the
       levels' own reports were missing
     - fail

Utilization
-----------

The routed partition has 5,215 more cells than the placed one in
``build/pse_part/place`` (23,755 against 18,540), nearly all of them buffers
(5,905 against 653), and utilization rose from 51.4% at placement to 53.9%:

.. code-block:: text

   utilization: cells   23755 instances,    4144.1 um2
   utilization: taps     2301 instances,      67.1 um2
   utilization: macros     18 instances,    5914.6 um2
   utilization: core 134.89 x 139.32 um, 18793.2 um2
   utilization: FAIL 53.9% (10125.8 of 18793.2 um2, limit 53.0%)

Filler and decap cells are left out. The plan allowed 700 um2 for scan,
repair and the tree over 3,600 um2 of synthesized cells. The synthesized
partition came to 2,801 um2 of cells and the core was cut to 18,793 um2 from
it, but the routed cells ended 1,343 um2 above the synthesized ones. To reach
53%, the core must grow by about 312 um2 (2.3 um of height at the present
width), or repair must add fewer cells.

Clock tree
----------

The partition's flops are clocked within 48.1 ps of each other at SS. Across
the whole block the spread is 86.4 ps, because the partitions' flops (232 to
280 ps inside the partition, plus the trunk) arrive later than most of the
top's own flops:

.. code-block:: text

   tree: tree pse_top SS clk flops 29568 pins, insertion 375.9 to 462.3 ps, mean 420.0, spread 86.4 ps
   tree: tree pse_top SS out_clk flops 157 pins, insertion 100.1 to 102.2 ps, mean 101.0, spread 2.1 ps
   tree: FAIL worst flop spread 86.4 ps (pse_top SS clk, bound 50.0 ps), over at pse_top SS clk 86.4 ps; pse_top TT clk 63.0 ps

The plan gives no number for the whole tree. It asks only that the top's
registers that meet a partition are balanced against the partition's
insertion delay, which sign-off's clocks check covers at the port registers.
The script holds the flop spread to 5% of the period (50 ps on ``clk``, 67 ps
on ``out_clk``), the share that sign-off allows at port registers. If the
plan settles on another bound, you change it in ``scripts/clock_tree.tcl``.

Flat timing
-----------

Flat timing meets in every mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
   * - ``func``
     - SS
     - 0.0250
     - 0.0113
   * - ``func``
     - TT
     - 0.2077
     - 0.0075
   * - ``func``
     - FF
     - 0.2482
     - 0.0047
   * - ``shift``
     - SS
     - 0.7892
     - 0.0113
   * - ``shift``
     - TT
     - 0.8544
     - 0.0075
   * - ``shift``
     - FF
     - 0.8898
     - 0.0047

The check still fails, because neither level's sign-off report existed, so
the flat slack could not be set against each level alone. The first flat run
showed hold misses of up to 291 ps at the input ports. The constraints count
port budgets from the mean clock arrival only when the tree is marked built,
and the script had not marked it. It now does so before it reads the
constraints, as sign-off does, and the misses are gone.

The worst hold, 4.7 ps at FF, is a thin margin. Compare it with each level's
own hold once their reports exist.

Bad cases
---------

Each bad case ran in ``make own-checks`` and made its check fail:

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
     - 67.8%
   * - ``clock-tree-case``
     - ``slow_clock_buffer``: the first leaf clock buffer 300 ps slower
     - spread 308.2 ps
   * - ``no-256x64-case``
     - ``view_256x64``: a kit list that names the withdrawn macro
     - named in 1 place
   * - ``bench-figures-case``
     - ``bench_late``: a bench log with ``sample_latency`` 17
     - over at ``sample_latency``
   * - ``flat-timing-case``
     - ``fast_clock``: ``clk`` defined again at 500 ps
     - worst flat setup -2.1197 ns

Not checked
-----------

The top's timing used one parasitics file at every corner, and the levels'
sign-off reports were missing, so flat timing is not yet compared with each
level alone. The scan shift runs with the reset pins inactive and every other
input low, and it does not check capture. The top's bench run takes about
19 minutes, the rest of ``make own-checks`` about 5.
