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
notch holds no shape of the block on any layer.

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
notch counts as a wide obstruction that needs 72 nm of M5 spacing. Your wires
from the beamformer must reach down across that gap to the pin shapes. The
notch's upright edge carries no pins, since it lies only 1.4 um from
``u_part1``. Place the beamformer's input registers close to the notch's inner
corner.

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
     - 802
     - ``clk``
   * - ``scan_in[35:32]``, ``scan_out[35:32]``
     - the top's four chains
     - 973
     - ``clk``
   * - ``scan_in[36]``, ``scan_out[36]``
     - the top's output-domain chain
     - 145
     - ``out_clk``

ASAP7 scan flops have only an inverted output, and the data inverts at each
flop along a chain. The partition chains therefore pass their data through
upright, and the top's five chains invert it. The reset synchronizers and the
output FIFO's pointer synchronizers are not on any chain.

Hand-off views
--------------

``make handoff`` builds the views of both levels from a clean checkout. It
runs synthesis, the layout, the partition's timing ECO, the GDS merge and the
timing views of the partition, then builds the top on those views.

.. list-table::
   :header-rows: 1

   * - Folder
     - File
     - Contents
   * - ``build/pse_part/final/``
     - ``pse_part.gds``
     - partition layout, with its pin shapes copied onto drawn metal
   * -
     - ``pse_part.def``
     - routed partition after the ECO
   * -
     - ``pse_part.v``, ``pse_part_synth.v``
     - routed netlist, and the synthesized netlist it was made from
   * - ``build/pse_part/views/``
     - ``pse_part.lef``
     - abstract with pins, supply pins and obstructions
   * -
     - ``pse_part_slow.lib``, ``pse_part_typical.lib``, ``pse_part_fast.lib``
     - timing views at SS 0.63 V 100 C, TT 0.7 V 25 C and FF 0.77 V 0 C, each
       written in a separate session from the extracted partition
   * - ``build/pse_top/final/``
     - ``pse_top.gds``
     - merged layout of the top with the four partitions
   * -
     - ``pse_top.lef``
     - abstract of the block, leaving the notch free
   * -
     - ``pse_top.v``, ``pse_top.def``
     - routed netlist and layout of the top
   * -
     - ``pse_top.spef``
     - extracted parasitics of the top, from the kit's single set of RC rules
   * -
     - ``pse_top.sdc``
     - constraints as the layout flow wrote them
   * -
     - ``pse_top_slow.lib``, ``pse_top_fast.lib``, ``pse_top_typical.lib``
     - timing views of the block, one a corner, each written in a session of
       its own from the constraints without port drivers; paths through the
       SRAMs rest on their typical-only views and are estimates

The constraints by mode are ``constraints/pse_top.sdc`` and
``constraints/pse_part.sdc``. Each reads its mode (``func`` or ``shift``) from
the variable ``SIGNOFF_MODE`` and counts its port budgets with the sign-off
command's ``at_mean_arrival`` helper, which your timing tool must load.

Note these gaps in the hand-off:

* The SRAMs have no layout in the kit, so their cells are empty in both GDS
  files. The memory release's layouts must be merged in their place.
* The partition's parasitics stay in the layout flow's results and are not
  copied to its final folder.

The depth-bank map that memory test needs is given in :doc:`plan`.

Sign-off state
--------------

The partition passed a full sign-off. The top's sign-off run passed its timing,
LVS, placement and routing checks, and its remaining misses (gate-level runs
from some start states and an unfinished DRC) stand in ``signoff/pending``. The
state of each level is kept in the README (``README.rst``), and each run is
recorded in ``runs/``. Figures on this page that rest on the SRAMs'
typical-only views are estimates.
