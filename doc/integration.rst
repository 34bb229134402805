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

The block is an L-shaped ASAP7 hard macro in a 3:2 bounding box. Its top-right
corner is notched for the beamformer, and the notch holds no shape of the
block on any layer.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - bounding box
     - about 441 x 294 um
   * - notch (top-right corner)
     - 35% of the width by 40% of the height, about 154.4 x 117.6 um
   * - routing layers used by the block
     - M1 to M7 for signals, M8 and M9 for the supply mesh

The figures are first estimates. The routed partition fixes the outline,
which then joins the specification's limits at RTL freeze.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Count
   * - left
     - ``clk`` (at the height of the horizontal centre channel), ``rst_n``,
       ``test_mode``, ``scan_en``, ``scan_in[36:0]``, ``scan_out[36:0]``
     - 78
   * - bottom, under the top region (x from 0.65 W to W)
     - ``in_valid``, ``in_ready``, ``in_data[143:0]``, ``in_error``
     - 147
   * - the notch's two inner edges, near their corner
     - ``out_clk``, ``out_rst_n``, ``out_valid``, ``out_ready``,
       ``out_data[127:0]``, ``out_last``
     - 133

The output pins face the beamformer across the notch. Place the
beamformer's input registers close to that corner.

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
pins in each clock domain and releases after two edges of that domain's
clock. What a reset of one domain alone does is specified in
:doc:`interface`.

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
   * - ``out_valid``, ``out_data``, ``out_last``
     - ``out_clk``
     - 600 ps of output delay
   * - scan ports
     - ``clk`` or ``out_clk`` in shift mode
     - 2 ns of 10 ns

The budgets assume that each input is driven by ``BUFx2_ASAP7_75t_L`` or a
stronger cell and that each output sees at most 10 fF. ``in_ready`` and
``out_valid`` fall as soon as their reset is asserted, before any clock edge,
so that no handshake completes while a reset is low.

Supply
------

The block has one supply pair (``VDD`` and ``VSS``). Its mesh runs on M8 and
M9 over the whole outline and drops through M7 and M6 to the partitions and
the top's rails. The block expects the chip's bump array to feed the mesh
with bumps at a 50 um pitch on each rail. Each bump is taken as source points
along the M9 strap under its 16 um pad, so the pad must connect along that
strap and not at a single point. The IR budget of 2.5% per rail assumes this
feed and is split into 2.0% in the top and 0.5% in each partition.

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
   * - logic
     - from the workload run's activity, estimated at about 0.6 W/mm2 over
       the partitions

The macro figures are the specification's. The partitions draw about
2.4 W/mm2 in all, which is the density the mesh is sized for.

Scan
----

The block has 37 scan chains, each with a separate input and output port. Use
``scan_en`` = 1 and ``test_mode`` = 1 to shift at 100 MHz on both clock
pins. ``scan_en`` is also the test enable of all clock gates.

.. list-table::
   :header-rows: 1

   * - Ports
     - Chains
     - Clock
   * - ``scan_in[8p+k]``, ``scan_out[8p+k]``
     - chain k (0 to 7) of partition ``u_partp`` (p from 0 to 3)
     - ``clk``
   * - ``scan_in[35:32]``, ``scan_out[35:32]``
     - the top's four chains
     - ``clk``
   * - ``scan_in[36]``, ``scan_out[36]``
     - the top's output-domain chain
     - ``out_clk``

ASAP7 scan flops have only an inverted output, and the data inverts at each
flop along a chain. The stitched netlist gives each chain's length and thus
its parity. The eight reset synchronizer flops are not on any chain.

Hand-off views
--------------

The Makefile builds these views from a clean checkout, for the top and for
the partition that it holds four times.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - merged layout of ``pse_top`` with the four partitions and all macros
   * - LEF
     - abstract with pins, supply pins and obstructions, leaving the notch
       free
   * - Liberty
     - one view per corner (SS 0.63 V 100 C, TT 0.7 V 25 C, FF 0.77 V 0 C),
       each written in a separate session
   * - netlist
     - routed Verilog of ``pse_top`` and ``pse_part``
   * - SPEF
     - extracted parasitics of each level from the kit's single set of RC
       rules
   * - SDC
     - constraints of each level for the ``func`` and ``shift`` modes

The depth-bank map that memory test needs is given in :doc:`plan`.

Sign-off state
--------------

Each figure on this page that is not a specification limit comes from the
runs listed in ``runs/``. The sign-off state of each level, and any miss that
still stands, is given in the README. Figures that rest on the SRAMs'
typical-only views, or on a partition abstract in place of the routed
partition, are estimates until the final sign-off run.
