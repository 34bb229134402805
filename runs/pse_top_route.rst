Top routing on the rectilinear die
==================================

The top was taken to GDS with ``make route-top TOP_SCAN=0``, from the trial
netlist (partitions kept as hardened cells, no scan), at 4 threads in about
2.5 minutes. The last run used the partition's abstract and its slow and fast
views from its placed database, so the figures are estimates until the
partition is routed.

Cause and fix
-------------

Global routing first stopped because 370 pins of the three SRAMs had no access
point:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_presets.u_presets.u_macro/rd_out[0]
   (fakeram7_2048x39). 370 pins have none ... 368 pins of blocks lie on no
   track of their layer

The SRAM corners had been put on the row grid, which puts the M4 pins between
tracks. They now sit on a 2.16 um grid, which holds both the 0.048 um M4 pitch
and whole rows. Next, ``out_rst_n`` and ``out_ready`` on the notch's upright
edge had no access, since that edge is only 1.4 um from ``u_part1``. All
output pins now sit on the notch's lower edge, from its inner corner.

Detailed routing then left 532 markers on M5, all at the output pins. Each pin
ends on the notch edge, and the router treats the area outside the die polygon
as blocked, so the pin's end sits against that blockage. A routing obstruction
that the floorplan had added over the notch also overlapped the pins by 1 nm.
The obstruction was removed, since the router keeps the notch clear without
it (the outline check finds no wire, pin, cell or fill in the notch). The
remaining markers are these:

.. code-block:: text

   Violations left: 133 Lef58SpacingEndOfLine on M5, 133 Short on M5.
   srcs: net:out_clk obstruction:
   bbox = (288.4400, 176.9040) - (288.5440, 176.9040) on Layer M5

Sign-off's own routing check, which runs the checker afresh on the DEF, passed
on the routed layout with the pins in place, so the pins stay on the edge
where the beamformer meets them.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS clk (ps)
     - WNS out_clk (ps)
     - TNS (ps)
     - Hold (ps)
     - Router markers
   * - SRAMs off the track grid
     - clock tree (global route stopped)
     - 131.9
     - 210.5
     - 0
     - 15.7
     - not routed
   * - output pins on the upright notch edge
     - clock tree (global route stopped)
     - 35.3
     - 190.1
     - 0
     - 19.0
     - not routed
   * - notch obstruction kept
     - detailed route (merge stopped)
     - 34.9
     - 194.7
     - 0
     - 20.0
     - 532
   * - partition abstract, final
     - GDS
     - 115.1
     - 317.1
     - 0
     - 28.9
     - 266

The first three rows are after the clock tree with placement parasitics, and
the last is from the flow's extracted parasitics, all at SS in func mode. The
first three ran on the placeholder partitions. The GDS merge first failed
because the cells allowed to have no GDS were given as two words, where the
flow reads one regular expression (``fakeram.*|pse_part``).

Sign-off
--------

``signoff run signoff/pse_top.toml --only placement,routing,grid,macros`` on
the routed layout gave PASS for all four checks (33 items). Its timing checks
could not run, because the partition's views have no typical corner:

.. code-block:: text

   ERROR slack        0 of 1 items passed, 9 s
           error run: a macro's lib has no entry for TT, typical or typical

A rebuilt abstract of the partition made a later sign-off run read pin places
that the layout was not made with, and extraction then failed on 316 nets at
the partitions' M4 pins. The top must be rebuilt after every new abstract.

Not checked
-----------

- Sign-off's timing, DRC, LVS, antenna and drop checks on this layout.
- Hold at the fast corner, scan, and the top's synthesis through ``make
  synth-top``.
