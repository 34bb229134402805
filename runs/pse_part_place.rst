Partition placement
===================

The partition was taken through floorplan, scan swap, global placement, scan
stitch and detailed placement with the stock flow and the partition's own
hooks, on the router's command set at 8 threads. Timing is at SS in the flow
mode of ``constraints/pse_part.sdc`` (1.0 ns, 30 ps setup uncertainty, 5%
derates, 10% on the SRAMs), with scan flops, clock gates, ideal clocks and
placement parasitics, from ``flow/pse_part/report.tcl``. The SRAM views are
typical only, so every figure is an estimate.

Cause and fix
-------------

The first placement missed the clock by 157 ps on ``scan_en``, which gave its
tree to 6,382 scan enables only the 200 ps of a registered port:

.. code-block:: text

   800.0  800.0 v input external delay
    21.7  825.5 v input233/Y (BUFx6f_ASAP7_75t_SL)
    ...
    67.0 1049.6 v g_channel[1].u_accumulator.bank_data[2][29]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
                -157.1   slack (VIOLATED)

``scan_en`` changes only between shift and capture, so the flow mode now times
it from the start of the cycle. Sign-off's modes hold it by case analysis and
are unchanged. The next run missed by 18.5 ps from ``scan_in[0]`` to the first
flop of chain 0, which the stitch had taken from the far corner of the core.
Each chain now begins and ends on the flops nearest the scan ports.

That run missed by 21.9 ps in the rotator. The layout picture showed the pin
channels between the bottom banks empty: the macro placer leaves soft
blockages between fixed macros, which kept the banks' own registers away from
their pins. A hook now drops them after macro placement, and the slack became
+9 ps. A later RTL update moved the worst path into the accumulator.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Utilization
     - Worst endpoint
   * - first placement
     - -157.1
     - -579,460
     - not read
     - 51%
     - ``bank_data[2][29]/SE``
   * - ``scan_en`` from the start of the cycle
     - -18.5
     - -18.5
     - -0.3
     - 51%
     - ``bank_data[2][0]/SI``
   * - chains end at the scan ports
     - -21.9
     - -32.5
     - 3.8
     - 51%
     - ``u_rotator.rotated_q[27]``
   * - soft blockages dropped
     - +9.0
     - 0
     - 9.7
     - 51%
     - ``g_channel[2].u_accumulator.sum[63]``
   * - RTL of the current checkout
     - -8.6
     - -16.1
     - -7.1
     - 51.4%
     - ``g_channel[2].u_accumulator.sum[63]``
   * - M5 straps at 2.16 um (:doc:`pse_part_grid`)
     - +11.0
     - 0
     - 6.2
     - 51%
     - ``drain_word[51]`` (output)

The last run has 18,785 placed cells (7.1% SLVT), 2,308 taps and 18 macros in
a 134.9 x 139.3 um core. Global placement ended at an overflow of 0.0997.

Paths for the RTL
-----------------

The worst path runs from the accumulator's sum register through the forwarding
select into the 32-bit add of the Q half:

.. code-block:: text

   124.0  124.0 v g_channel[2].u_accumulator.sum[46]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   138.8  262.8 ^ _21990_/Y (INVx1_ASAP7_75t_L)
    77.1  339.9 ^ _23127_/Y (AO32x1_ASAP7_75t_L)
    ...
    32.6  946.8 ^ _23227_/Y (XOR2x1_ASAP7_75t_L)
   -31.8  938.2   library setup time
                   -8.6   slack (VIOLATED)

The sum register drives the adder and the write register over 16 fF, so a
third of the cycle is gone before the select. Two changes in
``pse_accumulator`` would give the add its cycle back: register the
forwarding decision one cycle early, since the compare of depth, set and write
is known at the read, so that the select is a single two-input mux, and give
the write-back path its own copy of the sum register. The rotator's final sum
(``rotated_q[27]``, 13 ps of slack) is next. The spare cycle of the 14-cycle
bound can hold a third rotator stage that registers the low halves' sums with
their carry.

Not checked
-----------

- No clock tree, hold repair, routing or extracted timing was run, and hold
  (-7.1 ps with ideal clocks) is left to repair after the tree. The banks'
  50 ps input hold is not yet addressed.
- The port budgets rest on ideal clocks. The worst output path had 21 ps of
  its 200 ps to spare.
- The accumulator path moves with each placement, between -9 and +29 ps. It
  met timing in the last run, where the worst path was a port, but the RTL
  changes above are still advised.
