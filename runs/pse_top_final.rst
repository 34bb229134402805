Top on the routed partition
===========================

The top was rebuilt from its RTL to GDS with ``make route-top`` at 4 threads
(about 3 minutes) on the partition's routed abstract and its slow, typical and
fast views, each written from the routed partition with its extracted
parasitics. The partition's GDS is merged into the top's. The SRAM views are
typical only, so every path through them is an estimate.

Clock balance
-------------

The routed views give the partition's ``clk`` pin 2.5 fF and an insertion delay
of 198 to 252 ps at the slow corner (121 to 159 ps at the fast one), where the
placed abstract had 1.7 pF and no tree. The tree builder reads that delay from
the views and clocks the partitions' pins earlier by it, so the top's registers
that meet a partition sit level with the partition's own:

.. code-block:: text

   [INFO CTS-0901]  Latency 188.8 - 388.1 ps, skew 199.4 ps, largest slew at a
   register 38.7 ps, wire 5454 um
   latency: u_part1/clk 704.7                       (slow corner, extracted)
   latency: u_hub.beat_sample[100]$_DFF_P_/CLK 907.5

The 200 ps spread that the builder reports is that offset, not skew among
registers. Sign-off reads 15 ps of skew among the top's registers and 10 ps
among those on port paths. Hold repair then added 492 buffers after the tree
and 876 after global routing, against 8,492 on the placed abstract.

.. list-table::
   :header-rows: 1

   * - Partition views
     - ``clk`` pin
     - Hold buffers
     - WNS clk / out_clk (ps)
     - Hold (ps)
     - Router markers
   * - placed abstract, no tree
     - 1.7 pF
     - 8,492
     - 22.1 / 158.8
     - 27.7
     - 266
   * - routed views, first release
     - 2.5 fF
     - 1,519
     - 35.1 / 149.0
     - 27.9
     - 0
   * - routed views, second release
     - 2.5 fF
     - 1,368
     - 124.3 / 138.7
     - 27.3
     - 0
   * - routed views, third release, skid push on its ready register
     - 2.5 fF
     - 2,080
     - 144.1 / 203.6
     - 27.6
     - 0

The figures are from the flow's own timing at SS in func mode with extracted
parasitics. The area in the table of runs counts the top's own standard cells,
without macros, taps and fill. On the first release, sign-off's timing checks gave setup slack of
75 ps (SS) and hold slack of 8.3 ps (FF), with clock slew, port skew, slew and
capacitance all within their limits.

The partition's views and GDS changed twice more while the top was being
checked, with the same abstract, and the input skid's RTL changed once. The top
was built again each time, since sign-off holds the top's GDS to the
partition's own and its netlist to the RTL.

Not checked
-----------

- Flat timing across both levels, which sign-off does not judge.
