Partition sign-off
==================

The partition was signed off with ``signoff run signoff/pse_part.toml -j 8
--record``, on the files of ``build/pse_part/final`` (the DEF and GDS after the
timing ECO of :doc:`pse_part_eco`, and the synthesized netlist that the layout
was made from). Every group ran, in both modes (``func`` and ``shift``) at the
slow, typical and fast corners, with power from the bench's workload run, the
bench and the gate simulations on both netlists, and the equivalence and RTL
proofs. The SRAM views are typical only, so every path that touches a macro,
and the power and drop, are estimates.

The run ended ``SIGNOFF PASS pse_part: 28 passed`` (frozen, antenna, rebuilt,
levels, faults and record do not apply). The partition's assertions were then
kept off until its registered reset has acted (commit ``e80255e``, no logic
change), and the whole run was made again on that RTL and the same layout. It
ended ``SIGNOFF PASS pse_part: 28 passed`` with the same recorded figures. The same layout without the ECO had
passed too, with less hold slack at FF. A run before that had failed only
``structure``, on the unread ``test_mode`` port, which is now listed with its
reason.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without the ECO
     - Signed off
   * - Setup slack, SS (ps)
     - 10.0
     - 6.1
   * - Hold slack, FF (ps)
     - 0.6
     - 3.3
   * - Placed cells
     - 21,348
     - 21,653
   * - Utilization
     - 52.9%
     - 52.9%
   * - Power, workload at TT (mW)
     - 96.6
     - 98.5
   * - Static drop, worst rail
     - 0.22%
     - 0.22%
   * - Clock skew (ps)
     - 43.4
     - 43.7

The mean clock arrival at the registers is 228 ps at SS and 138 ps at FF. The
worst setup and hold ends are port paths (``law_data[20]`` and
``in_sample[96]``), because the port registers sit up to 13 ps from the mean
arrival that the budgets count from.

Rebuilding
----------

You rebuild the signed-off files with ``make gds-part views-part``, which runs
synthesis, the layout, the ECO, the GDS merge and the three timing views in
``build/pse_part``. A rebuild in an empty build folder gave the same DEF,
netlists, abstract and views byte for byte, and a GDS whose layout is the same
and whose header holds another date.

Report lines
------------

.. code-block:: text

   PASS  lock
         files: 0 of 2 locked files are missing or changed
         limits: 0 locked limits files of this name are not included
   PASS  design
         keys: 0 keys missing from the design's JSON
         files: 0 named files do not exist
   PASS  bench
         run/test=workload: BENCH PASS
         run/test=forwarding: BENCH PASS
   PASS  coverage
         pragmas: 0 places switch coverage off, where [[coverage.exclude]] would give the reason
         lines: 99.849 % (at least 90), 661 of 662 covered; not rtl/pse_part_admission.sv:198; see build/signoff/pse_part/covera
         note: 1 points in constant functions, or in code that constants switch off, are not counted
   PASS  mutants
         all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent); see build/signoff/pse_part/mutants/mutants.c
         control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent); see build/signoff/pse_part/mutants/mutants.c
         note: survivor 10 (all): rtl/pse_part_admission.sv:110: u_admission.left_angles[3] stuck at 0 (Yosys's $dff, pin Q, bit 3 of 5)
   PASS  gatesim
         synth/test=workload: passes from seed1, seed2, seed3, ones
         synth/test=forwarding: passes from seed1, seed2, seed3, ones
   PASS  size
         mapped: 0 cell types with no Liberty and no [[macro]] entry
         cells: 17362 cells (at most 78000), buffers and ties aside; 52000 planned
         note: the design has 17362 of the 52000 cells planned
   PASS  equiv
         ports: the same port bits as the synthesised netlist
         outputs: 78 of 78 outputs proved equal to the synthesised netlist
         note: compared only with scan_en = 0
   PASS  rtl
         ports: the same port bits as the RTL
         outputs: 78 of 78 outputs proved equal to the RTL
         note: compared only with scan_en = 0
   PASS  structure
         latch: 0 unlisted latches
         loop: 0 unlisted combinational loops
         note: unread inputs that are listed: 1
   PASS  crossings
         clocked/func: 0 registers whose clock pin can switch and takes no clock of the SDC
         unlisted/func: 0 crossings with no [[crossing]] entry
         note: mode shift only shifts scan chains, and was not searched
   N/A   frozen
         note: the configuration freezes nothing
   PASS  placement
         placed: 0 instances are not placed
         inside: 0 cells lie outside the die
   PASS  macros
         inside: 0 macros are not placed inside the die
         on_grid: 0 macros lie off the manufacturing grid of 0.001 um
   PASS  grid
         nets: 0 kinds of supply net are missing
         pins: 0 supply pins are on no net of their kind (global_connect ties cells that were added late)
   PASS  routing
         inside: 0 signal nets have a wire or pin wholly outside the die
         opens: 0 of 23741 signal nets open
         note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   N/A   antenna
         note: the kit has no antenna rules
   PASS  power
         annotated: 100 % (at least 95), of 92673 pins
         total: 98.45 mW on the run test=workload, mode func, corner TT
         note: activity comes from a run without cell delays, so glitch power is left out
   PASS  ir
         drop/VDD: 0.19571 % (at most 0.5), 1.37 mV at clk_sram_buf_7 (27.972, 12.69)
         drop/VSS: 0.21771 % (at most 0.5), 1.52 mV at clk_sram_buf_7 (27.972, 12.96)
         note: static, with ideal supplies: VDD over its 186 pin shapes on M5; VSS over its 186 pin shapes on M5
   PASS  drc
         gds/wires: 0 wires, vias or pins of the database are missing from the GDS
         gds/cells: 0 cells differ between the GDS and the database
         note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram_32x46
   PASS  lvs
         gds/wires: 0 wires, vias or pins of the database are missing from the GDS
         gds/cells: 0 cells differ between the GDS and the database
         note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram_32x46
   PASS  corners
         typical: a typical corner is needed for power and clock slew
         used: 0 corners are in no mode
         note: one set of RC rules serves the slow and the fast corner
   PASS  parasitics
         SS: 0 of 23717 loaded nets have no or partial parasitics (unrouted or open?)
         TT: 0 of 23717 loaded nets have no or partial parasitics (unrouted or open?)
   PASS  slack
         setup/func/SS: 0.006056 ns (at least 0), law_data[20] to law_data_q[20]$_DFF_P_/D
         hold/func/FF: 0.003272 ns (at least 0), in_sample[96] to in_sample_q[96]$_DFF_P_/D
         setup/shift/SS: 7.8061 ns (at least 0), law_data[20] to law_data_q[20]$_DFF_P_/D
         hold/shift/FF: 0.003272 ns (at least 0), in_sample[96] to in_sample_q[96]$_DFF_P_/D
         note: paths that touch fakeram7_128x64, fakeram_32x46 are estimates: the timing views are typical only
   PASS  clocks
         tree/func: 6434 clock pins
         port_skew/func/SS/clk: 0.013021 ns (at most 0.05), in_sample_q[2]$_DFF_P_/CLK at 0.2415, mean 0.2284; 0 of 303 port registers over
   PASS  electrical
         slew/func/SS: 0 pins over; worst _20281_/Y 0.2435 ns (at most 0.32)
         capacitance/func/SS: 0 pins over; worst _19357_/Y 36.86 fF (at most 46.08)
         note: neither Liberty nor the SDC limits fanout
   PASS  sdc
         read/func: holds at 3 corners
         no_help/func: holds at 3 corners
   PASS  constrained
         views: 0 cells or macros on signal nets have no Liberty view
         input_delay/func: 0 inputs have no set_input_delay
   PASS  exceptions
         reasons: 0 of 2 exceptions have no reason (a comment of three words or more right above or after it, or -comment)
         paths: 0 of 2 exceptions match no path in any mode
   N/A   rebuilt
         note: no [[rebuilt]] view is listed
   N/A   levels
         note: no macro is a hardened block with a gds and no netlist
   PASS  goals
         bench_sample_latency: 13 (at most 14)
         bench_set_cycles: 32768 (at most 32768)
   N/A   faults
         note: no [[fault]] is listed for this run
   N/A   record
         note: 14 figures were written to runs/signoff.csv, not compared

Not checked
-----------

- The deck ran on 42 of the die's 210 windows, as it does on every ASAP7
  block. The markers in rules that stock blocks break too are not judged.
- No SRAM has a layout, so both SRAM types are black boxes in DRC and LVS.
- The partition was not timed flat inside the top.
