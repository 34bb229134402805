Integration trial of the top's hand-off views
=============================================

A small chip was built around the block from its hand-off views alone, to see
whether a chip can connect to it. ``make integration-trial`` (scripts at
``fbf0b5b``) read ``build/pse_top/final/pse_top.lef`` and the slow and fast
Liberty views, with these SHA-256 prefixes:

.. list-table::
   :header-rows: 1

   * - View
     - SHA-256
   * - ``pse_top.lef``
     - ``d5f03a69dd02``
   * - ``pse_top_slow.lib``
     - ``46281b50bbb1``
   * - ``pse_top_fast.lib``
     - ``b5c92db83a1d``

The wrapper (``flow/trial/``) is written from the abstract's pin list. Every
stream pin gets a ``DFFHQNx2_ASAP7_75t_L`` beside it, on ``clk`` below the
bottom edge and on ``out_clk`` at the notch, and every clock, reset, test and
scan pin is driven from a wrapper port on the left through one
``BUFx2_ASAP7_75t_L``. That is 279 registers and 78 buffers. The block sits at
(21.6, 17.28) um in a die of 485.46 x 329.40 um, so that its pins lie on the
wrapper's M5 and M6 tracks. Both clock trees were built against the model's
insertion delays, and the router used M2 to M7 at 4 threads. A trial takes
about 35 seconds. ``make integration-trial-reshaped`` runs the same trial on
two copies of the abstract whose obstructions were cut by
``flow/trial/reshape_abstract.py``, to tell the abstract's faults from the
pins' places.

Pins reached
------------

.. list-table::
   :header-rows: 1

   * - Abstract
     - Pins
     - Reached without a marker
     - Not reached
     - No access point
     - Router markers
   * - as handed over
     - 359
     - 78 (left edge)
     - 281 (147 bottom, 134 notch)
     - 281
     - 647
   * - obstructions clipped to the L outline
     - 359
     - 225
     - 134 (notch)
     - 134
     - 134
   * - L outline, M5 cleared above each notch pin
     - 359
     - 358
     - 1 (``in_data[94]``, bottom)
     - 1
     - 1

A pin counts as reached when a routed wire of its net touches its shape and no
router marker lies on the pin or names its net against the block. Every pin
was touched by a wire in all three runs, because the router draws a wire even
where it can only do so through an obstruction.

The abstract as handed over
---------------------------

The abstract's obstruction is one rectangle per layer, the bounding box of all
the block's shapes, repeated on all 20 layers:

.. code-block:: text

   SIZE 442.26 BY 294.84 ;
   OBS
     LAYER M5 ;
      RECT  0 -0.027 442.26 294.867 ;

It covers the notch and reaches 27 nm past the lower and upper edges. The
router's pin access found no access point on 281 pins (``DRT-0073``): all 134
pins on the notch edge and all 147 on the bottom edge. The 78 pins on the
left edge, where the obstruction ends at x = 0, were reached cleanly. The
placer also takes the block as its rectangle, so the stand-in went above the
block, and its wires ran through the block to the notch pins. All 647 markers
name ``u_block`` as one source:

.. code-block:: text

   srcs: net:block_in_data_0 inst:u_block
   bbox = (317.6160, 17.2530) - (317.6400, 17.3640) on Layer M5
   srcs: net:block_out_data_0 inst:u_block
   bbox = (311.2320, 194.0040) - (311.2560, 311.2750) on Layer M5

.. list-table::
   :header-rows: 1

   * - Marker
     - Layer
     - Count
     - Where
   * - Short
     - M5
     - 147
     - bottom pins, across the 27 nm overhang below the die
   * - Short
     - M5, M6, M7
     - 134 each
     - notch pins, wires through the block to the stand-in above it
   * - Short, Metal Spacing
     - M1
     - 54, 44
     - wrapper cells in the rows beside the overhang, 91 below and 7 above
       the block

Of the 647 markers, 572 lie on a block pin or name a pin's net against the
block. The rest are the wrapper cells' M1 markers.

The pins on the notch edge
--------------------------

With the obstructions clipped to the L outline, the bottom and left pins were
reached cleanly, and each of the 134 notch pins kept one M5 short where its
wire crosses the 96 nm of obstruction between the pin's top (y 176.808 um)
and the notch edge (176.904 um):

.. code-block:: text

   srcs: net:block_out_data_0 inst:u_block
   bbox = (311.2320, 194.0040) - (311.2560, 194.1840) on Layer M5

With M5 also cleared above each notch pin up to the notch edge, 72 nm to each
side (the spacing to a wide obstruction), all 134 notch pins were reached
without a marker. The strip is 96 nm high, so no wire of another net fits in
it beside a pin and 72 nm from the notch edge, and the cleared column claims
no metal that the block uses. This was reasoned from the rules and not
checked on the block's DEF.

So the chip does not reach the output pins as they stand with the abstract as
handed over, nor with an abstract clipped to the L outline. It reaches them
only when the abstract leaves the column above each pin free up to the notch
edge. The pins need not move if the abstract is mended so. Pins on the notch
edge left markers in the top's own routing (``pse_top_route.rst``), which is
why they were moved inside, so moving them back is not the easier fix.

In the cleared run, ``in_data[94]`` on the bottom edge had no access point and
kept one M5 spacing marker at its right side. The clipped run reached it
cleanly with the same placement. Its column lies under the widened channel of
``out_data[127]``, 177 um higher, and the cause was not found.

Timing
------

The paths are real register paths from a wrapper register to a block pin, or
from a block pin to a wrapper register, timed through the block's Liberty
views with the wrapper's extracted wires. The wrapper's own ports have no
delay and are untimed, so scan and reset pins are not timed. Slacks are the
worst of each group (ps):

.. list-table::
   :header-rows: 1

   * - Pins
     - Check
     - Handed, SS
     - Handed, FF
     - Cleared, SS
     - Cleared, FF
   * - ``in_valid``, ``in_data``
     - setup
     - 537.0
     - 766.7
     - 538.1
     - 767.3
   * - ``in_valid``, ``in_data``
     - hold
     - 64.8
     - -12.0
     - 63.0
     - -12.7
   * - ``in_ready``, ``in_error``
     - setup
     - 642.7
     - 762.1
     - 641.8
     - 761.5
   * - ``in_ready``, ``in_error``
     - hold
     - 157.1
     - 116.7
     - 158.1
     - 117.2
   * - ``out_ready``
     - setup
     - 445.9
     - 827.8
     - 536.4
     - 881.6
   * - ``out_ready``
     - hold
     - 221.2
     - 108.6
     - 132.3
     - 57.1
   * - ``out_valid``, ``out_first``, ``out_last``, ``out_data``
     - setup
     - 997.2
     - 1134.5
     - 1009.7
     - 1139.8
   * - ``out_valid``, ``out_first``, ``out_last``, ``out_data``
     - hold
     - 78.2
     - 48.4
     - 74.8
     - 47.3

The handed run's ``out_clk`` paths ride on wires that short through the
block, so the cleared run's figures are the ones to use there. Every path
through the block's SRAMs rests on their typical-only views, so all figures
are estimates.

The wrapper's slacks include its own short outside paths (68 to 71 ps from a
register's clock to the pin), not the budgets. Taking the block's mean
register arrival as its clock pin plus the midpoint of the model's shortest
and longest clock-tree paths (386 ps for ``clk``, 94 ps for ``out_clk`` at
SS), the worst paths show how much of each cycle the block itself needs:

.. list-table::
   :header-rows: 1

   * - Worst pin at SS
     - Block's share (ps)
     - Allowed by the budget (ps)
   * - ``in_valid``, before the mean edge
     - 399
     - 600
   * - ``in_error``, after the mean edge
     - 269
     - 400
   * - ``out_ready``, before the mean edge
     - 724
     - 933
   * - ``out_data[66]``, after the mean edge
     - 281
     - 733

The shares include the clock uncertainty. The stream pins fit their budgets
with 130 to 210 ps to spare, and ``out_data`` with about 450 ps.

The one failure is hold at ``in_data[2]`` at FF:

.. code-block:: text

   281.9 ^ r_in_data_2/CLK (DFFHQNx2_ASAP7_75t_L)
   320.7 v u_block/in_data[2] (pse_top)
   109.0 ^ u_block/clk (pse_top)
   220.1  332.7   library hold time
   -12.0   slack (VIOLATED)

The clock tree was built at SS, where the wrapper's registers meet the
block's registers within about 25 ps. At FF the block's tree shrinks less than
the wrapper's, which is up to 15 buffers deep, and the wrapper's registers are clocked
about 74 ps before the block's mean arrival (109.0 + 247 ps). The block's hold
need is 27 ps before its mean edge, which the budget's zero input delay
allows. The wrapper had no hold repair. A chip must balance its tree against
the block at both corners or repair hold at FF.

Release 1.0 views
-----------------

The abstract is now cut by the top's own flow (``flow/pse_top/abstract_outline.py``
at ``94ba145``): obstructions on the L outline only, 72 nm clear around every
signal pin, a channel from each notch pin to the notch edge, strap pins
clipped to the die and nothing on Pad. The timing views are written from the
top's sign-off parasitics. ``make integration-trial`` ran on the
views of release 1.0 as ``make handoff`` wrote them at ``5836db5`` in the clean
clone (SHA-256 prefixes ``1ab54f56bd0d`` for ``pse_top.lef``,
``7f28b7d7922b`` and ``259f3df5b9a2`` for the slow and fast views), with the
same results as on the views that ``make signoff`` wrote before the view step
raised one hold check.

.. code-block:: text

   trial: pin_access found an access point on every pin
   reach: 359 pins of u_block, 359 touched by a routed wire of their net, 0 not
   markers: 359 pins, 359 reached by routed wires without a marker, 0 not
   timing: SS clk inputs hold: worst slack 66.2 ps at u_block/in_data[120]
   timing: FF clk inputs setup: worst slack 739.5 ps at u_block/in_valid
   timing: FF clk inputs hold: worst slack -5.6 ps at u_block/in_data[63]
   timing: FF out_clk outputs hold: worst slack 42.0 ps at r_out_data_55/D
   trial: FAIL in build/trial_release/handed

Every pin is reached without a marker, the output pins 96 nm below the notch
edge among them, so the pins stay where they are. Every setup check and every
hold check at SS meets. The trial fails on one FF hold miss of 5.6 ps at
``in_data[63]``. As in the first trial, the wrapper's tree is balanced at SS
only and its registers are clocked ahead of the block's at FF. The views now
carry sign-off's parasitics, whose input hold at FF is a few ps longer than
the flow's, so the miss grew from 1.8 ps of slack to -5.6 ps. A hold repair at
FF in the wrapper's layout session, tried on placement parasitics, found
nothing to repair (+37 ps there), so it was left out of the trial. A chip must
balance its tree at FF as well, or repair hold at FF on its routed wires.

Not checked
-----------

* The block's supply pins were left open, and the wrapper has no grid, taps
  or fill.
* Only the router's own checks ran, no DRC deck and no LVS.
* The shift mode, the typical corner and the wrapper's ports were not timed.
* The placer checks the stand-in's 133 fixed cells in the notch as overlapping
  ``u_block`` (``DPL-0005``), because the abstract's ``SIZE`` is a rectangle
  and the kit has no ``OVERLAP`` layer to describe the L.
* One placement and one route were tried for each abstract.

The dry run on stand-in views (``make integration-trial-dry``) shows the same
pattern at the notch, and ``make integration-trial-case`` shows the reach and
marker checks failing on a hand-made case.

Hold repair in the wrapper
--------------------------

The wrapper's layout now reads the slow and fast corners together and repairs
hold at FF after the first detailed route, on the extracted wires, then
legalizes the changed cells and routes their nets again. The repair must see
the routed wires, because the placement and global-route estimates make the
long clock branch to the input registers too slow: on release 1.0's views
they read the worst input hold at FF as +37.1 and +24.7 ps, where extraction
gives -5.6 ps. The repair keeps adding buffers until it reaches 50% of the
wrapper's cells; at the default 20% the inputs were left with under 1 ps of
hold slack.

On release 2.0's views (``make integration-trial`` on ``build/pse_top/final``)
the trial passes:

.. code-block:: text

   trial: on the routed wires, fast setup 767.8 ps, hold -3.9 ps
   trial: hold repair added 259 cells, 389 nets to route again
   timing: FF clk inputs hold: worst slack 13.9 ps at u_block/in_data[6], 145 of 145 pins timed
   reach: 359 pins of u_block, 359 touched by a routed wire of their net, 0 not
   markers: 0 router markers, 0 of them at the block's pins or into the block
   trial: PASS in build/trial/handed

.. list-table::
   :header-rows: 1

   * - Views
     - FF ``clk`` input hold before repair (ps)
     - After (ps)
     - SS ``clk`` input setup after (ps)
   * - release 1.0
     - -5.6
     - +13.4 (263 buffers on 141 inputs)
     - +489.4
   * - release 2.0
     - -3.9
     - +13.9 (259 cells)
     - +535.7

The router's own M1 touches against the block's edge, which it does not
count, rose from 39 to 51 on release 1.0's views, since the new buffers sit in
the rows beside the block. The marker check does not see them.
