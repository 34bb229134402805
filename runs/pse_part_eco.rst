Partition timing ECO
====================

The routed partition of :doc:`pse_part_route` met every sign-off timing check,
but its hold slack at FF was thin at the input ports. The top times the
partition through its timing views and, flat, with its own clock tree, where
hold inside a block reads a few ps worse than alone. The ECO
(``flow/pse_part/eco.tcl``, ``make eco-part``) therefore works on the routed
database with its extracted parasitics at both corners, reads the constraints
afresh as sign-off does, repairs hold to an 8 ps margin and setup to a 10 ps
margin, routes again only the nets whose cells were added, resized or moved,
fills the rows again and writes the result as the fill stage of a flow variant
of its own (``eco``). The flow's final report then extracts the edited layout,
and the GDS and the timing views are made from it.

Cause and fix
-------------

The first ECO padded the input ports for hold and broke their setup once the
new wires were extracted. The hold buffers of ``law_data[36]`` ended in a
delay cell that drove a long wire:

.. code-block:: text

   800.0 1054.9 ^ input external delay
    19.6 1077.7 ^ hold2704/Y (BUFx2_ASAP7_75t_L)
    24.9 1102.6 ^ hold2705/Y (BUFx4_ASAP7_75t_L)
    51.4 1154.0 ^ hold2706/Y (HB1xp67_ASAP7_75t_L)
    ...
    -8.9   slack (VIOLATED)

Setup is now repaired to a 10 ps margin after hold, which leaves room for the
gap between the estimated and the extracted wires. The final report of the
first two ECOs also counted the port budgets from the register that the
placed database had chosen, which is no longer the one nearest the mean clock
arrival after the edit. The ECO now writes the constraints as it read them,
and its final report counts from the same register.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Nets routed again
   * - routed partition, budgets read afresh
     - +11.7
     - -0.7
     -
   * - ECO, hold margin 8 ps, setup margin 0
     - -8.9
     - +8.4
     - 1,103
   * - ECO, setup margin 10 ps
     - -1.6
     - +6.7
     - 2,854
   * - ECO, budgets from the ECO's own reading
     - +6.4
     - +3.1
     - 2,854

The ECO adds 264 hold buffers and leaves the area at 9,936 um2 (53%). The
router closed every ECO with no marker.
