Integration notes
=================

Pegmatite-PSE (``pse_top``) is one hard block of the receive chip, and the
chip holds eight copies. Each copy takes the demodulated I/Q stream of 16
channels on its core clock and sends the compounded depth sums to the
channel-sum beamformer on the beamformer's clock. Its behaviour at the ports
is specified in :doc:`interface`, and the reasons for the sizes below are
derived in :doc:`plan`.

Outline and pins
----------------

The block is an L-shaped ASAP7 hard macro whose die is a rectilinear polygon
of six corners. Its top-right corner is notched for the beamformer, and the
notch holds no shape or obstruction of the block on any layer.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - bounding box
     - 442.260 x 294.840 um
   * - notch (top-right corner)
     - x from 287.469 um and y from 176.904 um, 154.791 x 117.936 um
   * - signal layers
     - M1 to M7
   * - supply layers
     - mesh on M8 and M9, fed on M9

Pins are placed at the least size that their layer allows, with their centres
half a length inside the edge (M5 pins 0.024 x 0.084 um, M6 pins 0.070 x
0.032 um). Each group starts at the coordinate given and steps along its edge
in the order listed.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Place (um)
     - Count
   * - left
     - M6
     - ``clk``
     - y 147.408, the middle of the horizontal centre channel
     - 1
   * - left
     - M6
     - ``test_mode``, ``scan_en``, ``scan_in[36:0]``, ``scan_out[36:0]``
     - in pairs below and above ``clk``, 0.256 apart, y 137.680 to 157.136
     - 76
   * - left
     - M6
     - ``rst_n``
     - y 2.0, at the foot of the edge
     - 1
   * - bottom
     - M5
     - ``in_ready``, ``in_valid``, ``in_error``, ``in_data[0]`` to
       ``in_data[143]``
     - x 295.452 to 323.484, 0.192 apart
     - 147
   * - notch's lower edge
     - M5
     - ``out_clk``, ``out_rst_n``, ``out_valid``, ``out_ready``,
       ``out_first``, ``out_last``, ``out_data[0]`` to ``out_data[127]``
     - x 288.492 to 314.028, 0.192 apart
     - 134

The output pins end two M5 pitches (96 nm) below the notch edge, because the
notch counts as a wide obstruction that needs 72 nm of M5 spacing. They stay
there, and the abstract (``pse_top.lef``) leaves your router the way to them.
Its obstructions cover the L outline only, never the notch or the strip
outside the die, and leave each signal pin clear by 72 nm on its layer, with
a channel of that width from each notch pin up to the notch edge. Supply pins
are clipped to the die, and nothing of the block lies on Pad above the M9
straps. In the integration trial (``runs/integration_trial.rst``) a router
reached all 359 signal pins of this abstract without a marker. The notch's
upright edge carries no pins, since it lies only 1.4 um from ``u_part1``.
Place the beamformer's input registers close to the notch's inner corner.

Note that the abstract's ``SIZE`` is the bounding box, which a placer takes
as the block's own, notch included. Place the cells that go into the notch
yourself and fix them there, as the trial does.

``rst_n`` enters at the foot of the left edge, as near as that edge allows to
``in_ready``, because its assertion gates ``in_ready`` within the core cycle.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Kind
     - Function mode
     - Shift mode
   * - ``clk``
     - core clock
     - 1.000 GHz, 16 times the ADC clock
     - 100 MHz
   * - ``out_clk``
     - beamformer clock, asynchronous to ``clk``
     - 750 MHz
     - 100 MHz
   * - ``rst_n``
     - core reset, asynchronous, active low
     - synchronized inside the block
     - driven directly while ``test_mode`` is 1
   * - ``out_rst_n``
     - output reset, asynchronous, active low
     - synchronized inside the block
     - driven directly while ``test_mode`` is 1

You can assert either reset alone at any time. The block synchronizes both
pins in each clock domain, asserting at once and releasing after two edges of
that domain's clock. What a reset of one domain alone does is specified in
:doc:`interface`. After a core reset ``in_ready`` stays low until the
partitions have swept their banks to zero, which takes 128 cycles.

The reset rules as built are these:

* ``in_ready`` is its ready register gated by the ``rst_n`` pin, and
  ``out_valid`` is its valid register gated by the ``out_rst_n`` pin. Both
  fall as soon as their own reset is asserted, before any clock edge, so no
  handshake completes while a reset is low.
* A reset of the other domain reaches a port's logic only through two more
  flops of that port's clock, so ``out_valid`` and the output data change
  only at ``out_clk`` edges when ``rst_n`` alone is asserted, two to four
  edges after it falls, and ``in_ready`` never follows ``out_rst_n``.
* After either reset your receiver must discard any partial set and wait for
  a beat with ``out_first``, which marks depth 0, beat 0 of every set.
* The delay from ``rst_n`` to ``in_ready`` is held to 400 ps inside the
  block, and from ``out_rst_n`` to ``out_valid`` to 733 ps, which leaves each
  port its output budget below.
* A reset must stay low across at least one rising edge of its own domain's
  clock (``clk`` for ``rst_n``, ``out_clk`` for ``out_rst_n``).

The block's Liberty views give the insertion delay from each clock pin to its
registers, and your clock tree must balance against it. Port timing counts
from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Time allowed outside the block
   * - ``in_valid``, ``in_data``
     - ``clk``
     - 400 ps of input delay
   * - ``in_ready``, ``in_error``
     - ``clk``
     - 600 ps of output delay
   * - ``out_ready``
     - ``out_clk``
     - 400 ps of input delay
   * - ``out_valid``, ``out_data``, ``out_first``, ``out_last``
     - ``out_clk``
     - 600 ps of output delay
   * - scan ports
     - ``clk`` or ``out_clk`` in shift mode
     - 2 ns of 10 ns

The budgets assume that each input is driven by ``BUFx2_ASAP7_75t_L`` or a
stronger cell and that each output sees at most 10 fF.

Every setup and hold check of the timing views is held to the routed block's
own timing at the view's corner. The timing model asked too little hold for a
falling ``in_valid`` (172.11 ps at FF where the block needs 178.86 ps), and
the views carry the block's figure for that check. In the integration trial a
wrapper clocked ahead of the block at FF missed input hold by a few ps, so
repair hold at FF on your routed wires (``runs/integration_trial.rst``).

Supply
------

The block has one supply pair (``VDD`` and ``VSS``). Its mesh runs on M8 and
M9 over the whole L, as straps 1.6 um wide with one pair every 8.64 um, and
drops through M7 and M6 to the partitions and the top's rails. The abstract
shows supply pin shapes on M1, M2, M6, M8 and M9, but the block is meant to be
fed only through its M9 straps.

The block expects the chip's bump array to feed the mesh as sign-off models
it in ``signoff/pse_top.toml`` (``[power.sources]``):

* Bumps have 16 um pads and stand 50 um apart on each rail, in x and in y.
  ``VDD`` bumps start at (25, 25) um and ``VSS`` bumps at (50, 25) um in the
  block's coordinates.
* Each bump feeds the M9 straps under its pad, taken as source points 3 um
  apart along each strap, so the pad must connect along those straps and not
  at a single point.
* The bumps whose pads straddle the notch edge feed the part of their straps
  that lies inside the die.

If your bump array differs from this, the block's drop must be checked again
with your feed points. The IR budget of 2.5% per rail is split into 2.0% in
the top and 0.5% in each partition.

.. list-table::
   :header-rows: 1

   * - Load
     - Power
   * - 66 ``fakeram7_128x64``
     - 132 mW (2 mW each)
   * - 8 ``fakeram_32x46``
     - 8 mW (1 mW each)
   * - 1 ``fakeram7_2048x39``
     - 3 mW
   * - each partition, workload at TT
     - 98.45 mW with its macros (estimate)

The macro figures are the specification's. The partition's power comes from
the bench's workload and the typical SRAM views, so it is an estimate. It is
about 5.1 W/mm2 over the partition, twice the density for which the top's
grid was first sized. The drop in the top from this feed is derived in
:doc:`plan`.

Scan
----

The block has 37 scan chains, each with a separate input and output port. Use
``scan_en`` = 1 and ``test_mode`` = 1 to shift at 100 MHz on both clock
pins. ``scan_en`` is also the test enable of all clock gates.

.. list-table::
   :header-rows: 1

   * - Ports
     - Chains
     - Flops a chain
     - Clock
   * - ``scan_in[8p+k]``, ``scan_out[8p+k]``
     - chain k (0 to 7) of partition ``u_partp`` (p from 0 to 3)
     - 809 or 810
     - ``clk``
   * - ``scan_in[35:32]``, ``scan_out[35:32]``
     - the top's four chains
     - 1,009 or 1,010
     - ``clk``
   * - ``scan_in[36]``, ``scan_out[36]``
     - the top's output-domain chain
     - 154
     - ``out_clk``

Every chain also holds the spare flops of its clock (`Spare cells and spare
ports`_). ASAP7 scan flops have only an inverted output, and the data inverts
at each flop along a chain, so a chain of odd length inverts its data and one
of even length passes it through upright. Only synchronizer stages are on no
chain: the reset synchronizers, the two acknowledge synchronizers of the
output FIFO's reset handshake and the FIFO's pointer synchronizers.

Spare cells and spare ports
---------------------------

Both levels hold islands of spare cells, and each partition has four spare
inputs and four spare outputs, so that a logic fix can be made in the metal
layers alone. In release 2.2 no spare cell and no spare port has a function.

Each island is 20 cells in two adjacent rows:

.. list-table::
   :header-rows: 1

   * - Cells
     - Threshold
     - Use
   * - two ``INVx2``, two ``NAND2x1``, two ``NOR2x1``, ``AND2x2``,
       ``OR2x2``, ``AOI22x1``, ``OAI22x1``, ``XOR2x1``, ``AO21x2``
     - LVT
     - small logic
   * - ``BUFx8``
     - LVT
     - a strong driver for a long wire
   * - ``NAND2x2``, ``NOR2x2``, ``INVx4``
     - SLVT
     - logic on a path with little slack
   * - two ``SDFHx1``
     - LVT
     - state bits
   * - ``TIEHIx1``, ``TIELOx1``
     - LVT
     - ties of every spare input

The islands stand on a grid of about 25 um over each level's standard-cell
area, closer over control logic (the partition's admission, FIFO and drain
control, and the top's parser, hub and merge), and one stands in the
partition's pin corner. No logic cell is farther than about 25 um (Manhattan)
from an island. The islands are placed after global placement and before the
clock tree, and are fixed. Their counts per level are in :doc:`plan`.

As built, every island is in this state, apart from the cells that a fix
uses:

* Every spare input is tied to one of the island's two tie cells, never to a
  rail. Gate outputs are open.
* The spare gates are ``dont_touch`` and named ``spare_<island>_<cell>``.
* The two spare flops are sinks of the local clock (``clk``, or ``out_clk``
  in the top's output region) on an ungated branch. They are stitched into
  that clock's scan chains, and their D is tied low.

Each partition's ``spare_in[3:0]`` is unread inside the partition and driven
low by the top. Its ``spare_out[3:0]`` is driven low inside the partition and
left open in the top. These pins stand in the partition's pin corner with
its other ports and have the same port budgets (:doc:`interface`).

The hand-off set has a spare list for each level. It gives every spare cell's
instance, master, island and location, the clock of each spare flop, and in
``used_by`` the fix that uses the cell, empty in release 2.2. Take no cell
that a fix uses.

Making a metal-only fix
~~~~~~~~~~~~~~~~~~~~~~~

Take the spare cells from the island nearest to the logic you change:

#. Cut the tie connection of each spare input that your logic needs, and wire
   the input to its signal. Inputs that you do not need stay on their tie.
#. Wire the spare gate's output to its load.
#. For a state bit, use a spare flop and rewire its D only. Its clock, scan
   input and scan enable stay as they are, so the level keeps full scan.
#. To pass a signal into a partition, cut the top's tie on the partition's
   ``spare_in`` bit and drive it from your logic, and wire that pin to the
   spare cells inside the partition. To pass one out, cut the low driver of a
   ``spare_out`` bit inside the partition, drive the pin from your logic, and
   wire its open end in the top to the load.

A signal that crosses the boundary must meet the partition's port budget on
both sides. Capture or launch it in a spare flop of the pin corner's island,
which lies near the pins. The four partitions share one layout, so a change
inside the partition changes every copy. A copy whose ``spare_in`` the top
leaves tied low sees a constant.

Check the fix against the margin that :doc:`plan` gives for the control
endpoints (ECO margin), setup at SS and hold at FF.

A metal-only fix must not:

* add a cell, or move or resize one,
* change the clock tree or the scan chains,
* change the base layers, pins, ports or outline.

Release 1.1
-----------

Release 1.1 is release 1.0's top after a functional ECO on its routed
database, with the partition unchanged. No pin, port, outline, clock or
constraint changes, and every timing view keeps its arcs. Two behaviours of
the input change, as :doc:`interface` (Order errors) states:

* An order error on the last beat of group 1, 2 or 3 of a set no longer
  stalls the block. In release 1.0 the input then stopped taking beats until
  a core reset.
* A beat with index 0, angle 0 and group 0 that arrives in mid-set closes
  the broken set and starts the next one. Release 1.0 dropped it with the
  whole next set.

Every broken set still ends with ``out_last`` and raises ``in_error``, so a
receiver that handles broken sets under release 1.0 needs no change.

Release 2.0
-----------

Release 2.0 is the next revision in all layers. The order fix of release 1.1
is now in the RTL, so both levels are built from their sources without an ECO,
and the behaviour at the ports is that of release 1.1. The partition's input
capture registers stand at its pins, the partition gains spare ports, and both
levels hold spare cells (`Spare cells and spare ports`_). The block's outline,
pins, clocks and port budgets stay as this guide gives them. Releases 1.0
(``6a860fb``) and 1.1 (``ab64932``) are built from their own commits.

Release 2.1
-----------

Release 2.1 (``f4d852f``) is release 2.0's top after a metal-only ECO on its
routed database, with the partition unchanged. A chip that holds release
2.0's base layers takes it with new masks for M2 to M5 and V1 to V4 only. No
pin, port, outline, clock, constraint or timing arc changes. One behaviour at
the ports changes, as :doc:`interface` states:

* A ``WRITE_APERTURE``, or a ``WRITE_PRESET`` entry written into the
  selected preset, is applied at the next set start, with a reload of that
  preset as a ``SELECT_PRESET`` gives. Release 2.0 applied them only after a
  select of that preset.
* A set start that directly follows an accepted preset entry waits up to two
  cycles for that entry to reach the preset memory.

A host that selects a preset again after rewriting it gets the same sets as
under release 2.0, with no second reload when the select follows the write
before the next set start.

Release 2.2
-----------

Release 2.2 is a new layout of the top in all layers, built from release
2.1's function with three faults mended, and release 2.0's partition. A chip
takes every mask of the top again. The pins, ports, outline, clocks,
constraints and port budgets stay as this guide gives them, and the top's
spare cells are all free again. What changes for you:

* With one to four angles the set period settles at 8,192 cycles at every
  ``out_clk`` phase. Release 2.1 could fall into a state of 9,216 cycles a set
  (18 cycles a depth) and stay there, with every output word right.
* A power-up with ``rst_n`` alone, and ``out_rst_n`` high throughout, brings
  the block up working. In release 2.1 the output FIFO's read side could stay
  in reset for good after such a power-up, so no beat left.
* The four state flops of the FIFO's reset handshake are on the scan chains,
  so the top's ``clk`` chains and its ``out_clk`` chain each hold more flops
  than in release 2.1. Test patterns must be generated again from release
  2.2's netlist and its chain order.

Release 2.3
-----------

Release 2.3 is again a new layout of the top in all layers, with one change
in the drain merge, and release 2.0's partition. A chip takes every mask of
the top again. The pins, ports, outline, clocks, constraints and port budgets
stay as this guide gives them. What changes for you:

* With 16 angles and laws whose next set waits at admission, such as the far
  start of :doc:`interface` under Throughput, the set period is the one that
  the admission rule gives at every ``out_clk`` phase. Release 2.2's drain
  could take up to 17.6 cycles a depth once such a set had closed, and a set
  of that example took up to 640 cycles more.
* One flop joins the top's ``clk`` scan chains, and the chains are stitched
  again from the new placement (`Scan`_ gives their lengths). Test patterns
  must be generated again from release 2.3's netlist and its chain order.

Hand-off set
------------

``make handoff`` builds both levels from the committed sources (synthesis,
layout, the partition's timing ECO, the GDS merge and the timing views) and
then collects what you need into one folder, ``build/handoff/``. Set
``HANDOFF_DIR`` to collect it elsewhere. The parasitics and the sign-off
verdicts in the set are taken from the sign-off run of each level, so the set
can be collected only after both levels have been signed off.
``make signoff`` does this in the right order and collects the set after both
sign-off runs. The set is not collected when a level's parasitics or the
depth-bank map (``make bank-map``) are missing, or when the report of the
sign-off run that extracted a level's parasitics does not list that level's
final DEF as it is now.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``pse_top/pse_top.gds``, ``pse_part/pse_part.gds``
     - layouts; the top's contains the four partitions
   * - ``LEVEL.v``
     - layout netlist for timing, without fill, taps and decaps
   * - ``LEVEL_lvs.v``
     - layout netlist for LVS, with every physical cell and the supply
       connections, written from the final database
   * - ``LEVEL.lef``
     - abstract
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing views at SS 0.63 V 100 C, TT 0.7 V 25 C and FF 0.77 V 0 C
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - parasitics at SS, TT and FF from the level's sign-off run
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of the two modes
   * - ``pse_bank_map.csv``
     - depth-bank map for memory test
   * - ``LEVEL_spares.csv``
     - spare list: instance, master, island and location of every spare cell,
       and the clock of each spare flop
   * - ``integration.rst``
     - this guide
   * - ``manifest.csv``
     - every file of the set and every kit view it needs
   * - ``logs/``
     - runs that wrote the constraints and the LVS netlists

The kit has one set of RC rules, so the three parasitics files of a level
hold the same extraction, and their SHA-256 in the manifest are equal. They
are the parasitics on which sign-off timed the level. The layout flow's own
extraction, from which the timing views are written, is made by another
extractor and does not agree with them.

The committed constraints (``constraints/pse_top.sdc`` and
``constraints/pse_part.sdc``) pick their mode from ``SIGNOFF_MODE`` and count
the port budgets with the sign-off command's ``at_mean_arrival`` procedure. The
set's constraints are written by the timer after it has read them on the routed
level, so your tool reads them without it. Each port budget counts from the
clock pin of the register that ``-reference_pin`` names, which is the register
nearest the mean clock arrival. The loads and drivers of the level's own ports
are left out, since your design sets them.

The manifest has one row for each file, with these columns:

.. list-table::
   :header-rows: 1

   * - Column
     - Contents
   * - ``file``, ``level``, ``view``
     - path in the set, ``pse_top``, ``pse_part`` or ``kit``, and kind of view
   * - ``corner``, ``mode``
     - SS, TT or FF for timing views and parasitics, ``func`` or ``shift``
       for constraints
   * - ``bytes``, ``sha256``
     - size and SHA-256 of the file
   * - ``in_set``, ``source``
     - whether the file is in the folder, and where it was taken from
   * - ``commit``, ``tree``
     - the commit from which the set was collected, and whether the work tree
       held changes
   * - ``signoff``, ``signoff_report``
     - the level's verdict and the report it was read from

The verdict is read from the level's sign-off report
(``build/signoff/LEVEL/report.json``). It is given as it stands only when that
report lists the level's GDS, and every other file of the set that the run read
(such as the partition's views at the top), with the set's SHA-256. A verdict
for another version of any of them is written as ``stale``, one from a run that
does not list the GDS (a run of some checks only) as ``unconfirmed``, and a
report without a verdict as ``missing``. The runs table (``runs/signoff.csv``)
holds figures but no verdicts, so it is not read.

The rows of level ``kit`` name the ASAP7 views that the netlists need, which
the set does not copy: the technology LEF, the LVT and SLVT cell LEF and GDS,
the cells' Liberty at each corner, and the LEF and Liberty of the three
SRAMs. Each is named by its path in the ASAP7 platform of
OpenROAD-flow-scripts, with the SHA-256 of the copy that the build read.

Note these gaps in the hand-off:

* The SRAMs have no layout in the kit, so their cells are empty in both GDS
  files. The memory release's layouts must be merged in their place.
* The SRAM Liberty views are typical only, so every timing figure through
  them is an estimate.

View check
----------

``make check-views`` holds the top's own views to the RTL and to the routed
top, because no sign-off run reads them. (The top's sign-off reads the
partition's LEF and Liberty.) It checks three things:

* The ports have the same names, directions and widths in ``rtl/pse_top.sv``,
  the layout netlist, the LEF and each Liberty view.
* Every signal pin can be reached from outside the outline. A straight wire on
  the pin's layer, along that layer's routing direction, must run from the pin
  across the edge and past the last shape of the abstract without coming
  within the layer's spacing of any obstruction or other pin on that layer.
  Each supply pin must have a shape that no obstruction on a higher layer
  covers, and no shape of the abstract may lie outside the outline.
* The setup and hold constraint of every input and the clock-to-output of
  every output agree at SS and FF with the router's timing of the routed top,
  which uses the sign-off parasitics of that corner.

The timing is compared as a timing view states it. Each input arrives at the
edge of each clock with no slew. Its setup constraint is the data delay to a
register less that register's clock latency plus its setup time, and its hold
constraint is the latency less the data delay plus the hold time, taking the
largest over all registers. Recovery and removal count as setup and hold. Path
delay exceptions do not change these figures, but a false path removes its
check. Each output drives 10 fF, and its clock-to-output is timed without the
on-chip derate, because your timing tool applies its own derate to the
block's arcs as to any cell's. The combinational arcs from the resets to
``in_ready`` and ``out_valid`` are not compared.

A figure passes when the view and the layout agree within 2 ps plus 1% of the
layout's figure, and an arc that only one of them has fails. The view and the
check read the same database and constraints, so they can differ only by the
parasitics (the views are written from the flow's extraction), by the view's
tables between their load points and by the printed precision, which is 0.01
ps. An error in the view moves your slack at the port by the same amount. The
smallest margin at these ports is the 8 ps of hold uncertainty, and 2 ps is a
quarter of it. For long paths, 1% is the agreement that sign-off asks of a
rebuilt Liberty view.

Sign-off state
--------------

The state of each level of the current release is kept in the README
(``README.rst``), and each run is recorded in ``runs/``. Items that sign-off
leaves open stand in ``signoff/pending`` with their reason. In release 1.1
the partition passed a full sign-off, and the top was open only on two DRC
items that the sign-off command raises on the partitions' SRAM abstracts.
Figures on this page that rest on the SRAMs' typical-only views are
estimates.
