Partition grid and static drop
==============================

The partition's grid has M1 and M2 rails and M5 straps that are also its
supply pins. Its share of the drop is 0.5% per rail. The drop was estimated on
the placed partition with ``make ir-part`` (``flow/pse_part/ir.tcl``): typical
corner at 0.7 V, a toggle rate of 0.1 on every input, 2 mW for each bank and
1 mW for each law macro as the specification gives, and the net fed at its M5
pins as the top will feed it. The workload's real activity was not used, so
the figures are estimates.

Cause and fix
-------------

The first grid, with 0.12 um straps every 5.4 um, dropped 1.53% on VDD
(10.7 mV of 62 mW in all) at the rotator's multipliers in the middle of the
core. Halving the pitch only halved the drop, so the via stacks from the rails
to the straps carry most of it, and wider straps with more cuts help as much as
closer ones. The grid now has 0.216 um straps every 2.16 um. The straps take
about a fifth of M5, and the pin placer leaves out 248 of its slots near them,
which still leaves 4,872 for 306 pins.

.. code-block:: text

   Net              : VDD
   Worstcase IR drop: 2.75e-03 V
   Percentage drop  : 0.39 %

.. list-table::
   :header-rows: 1

   * - Straps (width, pitch)
     - VDD drop
   * - 0.12 um, 5.4 um (first grid)
     - 1.53%
   * - 0.312 um, 5.4 um
     - 1.16%
   * - 0.12 um, 2.7 um
     - 0.72%
   * - 0.12 um, 1.8 um
     - 0.49%
   * - 0.216 um, 2.7 um
     - 0.48%
   * - 0.216 um, 2.16 um (kept)
     - 0.39%

The trials re-ran the grid on one placed database and did not place again.
The kept grid was then placed and measured anew (0.39% on VDD, 0.38% on VSS).

Not checked
-----------

- Sign-off's ``ir`` check, which uses the workload's activity and extracted
  parasitics, has not run. The margin to 0.5% is small if the workload toggles
  more than 0.1.
- Routing with the denser straps was not tried. The grid builder reports 140
  places where a strap meets a macro's M4 supply pin at the macro's edge and
  gets no via. The grid holds together (``check_power_grid``) and the macros
  connect through their other straps.
