Top placement with placeholder partitions
=========================================

The top was taken through floorplan and placement with the stock flow and the
top's own hooks, on the router's command set, at 4 threads. The partitions are
a placeholder made by ``flow/pse_top/placeholder_part.py`` from the size in
the partition's layout settings (137.052 x 141.48 um, pin corner as planned,
M5 supply straps) with a Liberty view of 200 ps setup and clock-to-output at
every port. All figures below rest on that placeholder and on the typical-only
SRAM views, so they are estimates.

The netlist came from a trial synthesis with ``pse_part`` kept as a black box
(13,819 cells, 2,050 um2 of standard cells, 4,109 um2 of macros). The
synthesis script in ``tools/`` has no black-box option yet, and the design
JSON does not list ``pse_presets`` and ``pse_drain_queue``, so ``make
synth-top`` does not run yet. Scan was left out (``TOP_SCAN=0``): the scan
swap stops on the reset synchronizers' flops, which have an asynchronous clear
and no scan twin.

Outline
-------

The die is a true rectilinear polygon (DEF ``DIEAREA`` with six corners). The
floorplan step made rows only inside the L, the pin placer left out the slots
in the notch, the power grid was clipped to the polygon, and sign-off's early
run read the placed DEF and passed its tap and placement checks. The notch
also carries a placement blockage and an obstruction on every routing layer,
because tracks and the placer's bins still span the bounding box.

.. code-block:: text

   outline: 442.26 x 294.84 um, notch from x 287.469 and y 176.904
   outline: channels 11.880, 11.988, 11.988, 11.880 um
   outline: PASS, 0 faults

Cause and fix
-------------

The first placement missed the core clock by 57 ps. Every failing path ran
from a partition's ``scan_out`` to a top ``scan_out`` port at the left edge,
about 290 um away, for example:

.. code-block:: text

   u_part3/scan_out[7] (pse_part)      220.0   220.0 v
   rebuffer820/Y (BUFx6f_ASAP7_75t_SL)  57.4   424.9 v
   scan_out[31] (out)                    2.5   427.4 v
   output external delay              -600.0   370.0
   slack (VIOLATED)                             -57.4

The scan ports carry nothing outside shift, so the constraints now leave their
setup out of the func and flow modes and keep their hold checks. Shift gives
them 2 ns of the 10 ns cycle. With that, the reset bound became the worst path:
``rst_n`` entered next to ``clk`` at the centre channel and reached ``in_ready``
on the bottom edge in 544 ps against 400 ps (-143.9 ps). ``rst_n`` now enters
at the foot of the left edge and the input pins start 8 um from the notch
corner, with ``in_ready`` first.

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (um)
     - WNS clk (ps)
     - WNS out_clk (ps)
     - TNS (ps)
     - ``rst_n`` to ``in_ready`` (ps)
     - Hold WNS (ps)
   * - first placement
     - 441.018 x 294.030
     - -57.4
     - 154.2
     - -747.6
     - not reported
     - 17.1
   * - same layout, scan setup left out
     - 441.018 x 294.030
     - 125.3
     - 154.2
     - -143.9
     - -143.9
     - 17.1
   * - ``rst_n`` moved, partition at its set size
     - 442.260 x 294.840
     - 104.1
     - 90.6
     - 0
     - 7.4
     - 29.6

Timing is at SS in func mode, with ideal clocks and placement parasitics, from
``flow/pse_top/placed_timing.tcl``. Global placement ended at an overflow of
0.099 with 2,218 um2 of placed cells in 28,420 um2 of free rows.

Not checked
-----------

- The input buffer of ``rst_n`` still misses its slew limit after placement,
  and its 7.4 ps of slack must hold through the clock tree and repair.
- No clock tree, routing, scan chain, extracted timing or power grid analysis
  was run. Whether the router, the GDS merge, DRC and LVS accept the polygon
  die is not yet known.
- The hold and port figures rest on the placeholder's views, not on the
  partition's abstract.
