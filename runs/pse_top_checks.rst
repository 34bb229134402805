Top layout and logic checks before the routed partition
=======================================================

These runs mended the four faults that the top's first routed layout left open,
while the partition was still being routed: the raw ``rst_n`` in the core
domain, the router markers at the output pins, the V6 spacing of the power
grid, and the partition's empty cell in the top's GDS. The layout was built
with ``make route-top`` at 4 threads. The first three faults were found on the
partition's placed abstract, and the last on its routed views and GDS.

Cause and fix
-------------

Sign-off's crossings check traced the raw ``rst_n`` to every partition's
``rst_n`` pin and to 1,869 registers of the core domain. Synthesis had mapped
the synchronizer's test bypass (``test_mode ? pin_rst_n : stages[1]``) to an
OA222 whose third, redundant term joins ``stages[1]`` and the pin, so the pin
stayed on the synchronized reset even with ``test_mode`` held at 0. The bypass
in ``rtl/pse_reset_sync.sv`` is now an ``INVx1`` and an ``AO22x1`` from the kit,
instantiated with ``dont_touch``, which synthesis and the layout keep as
written. The bench passed on the changed RTL (``signoff run
signoff/pse_top.toml --only design,bench``, 15 of 15).

.. code-block:: text

   before: fail reset/rst_n: rst_n reaches u_part0.rst_n, which is no flip-flop,
           rst_n reaches u_part1.rst_n, which is no flip-flop, ... and 1869 more
   after:  fail reset/rst_n: rst_n reaches u_skid.u_entry0_gate.u_cell.ENA, which
           is no flip-flop, rst_n reaches u_skid.u_entry1_gate.u_cell.ENA, ...,
           rst_n to u_skid.count[0]: stage 1 of 2 (u_skid.count[0]) must feed one
           flip-flop of its own clock and nothing else

What is left is in the input skid buffer. ``in_ready`` is gated by the raw pin,
as the specification asks, and the skid's own push is taken from that gated
``in_ready``, so the pin reaches its count, its ready register and the enables
of both entry clock gates. Taking the push from the ready register alone would
end this, since the synchronized reset clears the same registers at the next
edge. That change is in the skid's RTL and is listed in ``signoff/pending``.

Detailed routing left 266 markers at the 133 output pins on the notch's lower
edge. The router takes the notch as an obstruction, and each pin ended on its
edge:

.. code-block:: text

   [WARNING DRT-9950] 266 violations lie between ports or fixed metal and a notch
   of the die, which counts as an obstruction (first: out_clk).

With the pins one M5 pitch (48 nm) below the edge, 133 spacing markers were
left, because the obstruction counts as a wide shape and needs 72 nm. The pins
now end two pitches (96 nm) below the edge, and routing ends with no marker.
The beamformer's wires reach the pins across that gap.

The layout check's DRC deck found the V6 spacing broken under every M7 drop of
the core grid (3,927 markers on the first 14 windows), where pdngen's via stack
from the M2 rails to M7 put its V6 cuts 34 nm apart against 45 nm. That stack
now has a cut pitch of 78 nm, like the partition and SRAM grids, and every V6
array in the DEF has 46 nm spacing.

LVS on the layout with the routed partition stopped at once:

.. code-block:: text

   fail gds/cells: 1 cells differ between the GDS and the database: pse_part is not
   drawn as in its library

The flow's GDS merge still left ``pse_part`` empty, as for the placeholder. The
partition's GDS is now merged into the top's whenever the top is built on the
partition's routed views.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - crossings ``reset/rst_n``
     - 1,872 places
     - 5 places, all in ``u_skid``
   * - router markers at the notch pins
     - 266
     - 0
   * - drc ``V6.S.1-2-3``
     - 3,927 on 14 windows
     - none on 68 windows
   * - lvs ``gds/cells``
     - ``pse_part`` empty
     - partition merged

Not checked
-----------

- The drc runs here covered 14 and 68 of the die's 270 windows, and none
  finished.
- ``signoff/pending`` lists the skid's crossing until its RTL changes.
