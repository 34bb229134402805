Depth-bank map from the final layouts
=====================================

``make bank-map-proof`` ran at commit 16252cb on the final layouts rebuilt on
20 December (partition netlist and DEF written at 10:57, top netlist, DEF and
GDS at 11:00, from ``build/part_final1.log`` and ``build/top_final1.log``). The
RTL was last changed at 48da24e. The whole target took 1 minute 36 seconds: the
map with its GDS comparison, one bench run on the layout netlists at two
threads (about 70 seconds), the check and the three bad cases. The layout files
had the same checksums before and after the run.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``bank-map``
     - pass: 64 banks for 16 channels and 11 other macros, 75 rows; every
       macro of the RTL found in the netlists with its master, each of the
       netlists' 75 macros mapped once, and all 75 found in the merged GDS at
       the same corner and orientation
   * - ``bank-map-sim`` on the layout netlists
     - ``BENCH PASS``: 2,146 beats in, 4,096 beats out, 32,960 bank writes
       recorded, 9,190 cycles
   * - ``bank-map-check``
     - pass: 8,192 of 8,192 words at their mapped bank, row and I and Q bits;
       the 4,096 output beats equal the model's
   * - ``bank-map-sim`` and ``bank-map-check`` with ``BANK_MAP_RUN=rtl``
     - pass, with the same counts
   * - ``bank-map-case``, ``bank_map_swapped``
     - fails as expected: 256 of 8,192 words not where the map puts them
   * - ``bank-map-case``, ``bank_map_renamed``
     - fails as expected: 8 map errors, a bank missing in each partition copy
       and its renamed instance unmapped
   * - ``bank-map-case``, ``bank_map_moved``
     - fails as expected: 4 map rows without a macro at their corner in the GDS

The bench loads the same law into every angle of preset 0 (start 0, slope 1.0)
and sends one set of one angle, so sample index s of every channel lands at
depth s with phase 0. Channel c carries I = t and Q = -t at sample index s, with
t = 512c + s + 1. The check runs the reference model on the beats that the bench
sent, requires the 8,192 words to be distinct, non-zero and never equal to
another word with its halves exchanged, and then judges every write of the
record. The simulator names each bank as in the layout netlist:

.. code-block:: text

   2731.500 127 ff00cc000100c400 pse_bank_map_tb.dut.u_part3.g_channel[3].g_quarter[3].u_bank.u_macro
   bank-map-check: 8192 writes of set words, 16576 zero writes, 8192 writes to the other macros
   bank-map-check: PASS 8192 of 8192 words at their mapped bank, row and bits

In the swapped case the map exchanges the banks of channel 6 depths 128 to 255
and 256 to 383:

.. code-block:: text

   bank-map-check: 1198.5 ns: row 0 of u_part1.g_channel[2].g_quarter[1].u_bank.u_macro holds the word of channel 6 depth 128, which the map puts at row 0 of u_part1.g_channel[2].g_quarter[2].u_bank.u_macro; the map gives this row to channel 6 depth 256
   bank-map-check: FAIL 256 of 8192 words not where the map puts them, 512 problems

Cause and fix
-------------

The first bench run on the layout netlists stopped taking beats at sample
index 499, and its last output beat was depth 110. A rerun on the layouts of
10:37 and 10:41 stopped at the same beat. There the partitions' ``in_credit``
became unknown at cycle 2,426, then ``in_ready`` and ``out_valid``, and
following the admission registers back showed that each partition's ``start_high`` went
unknown during the preset load. The bench had written only angle 0 of each
channel, while a load copies all 16 angles, and an unwritten word of the presets
model reads as unknown. In the RTL the comparison with an unknown start skips
the update, so the RTL run passed. In the netlist the register's enable takes
the unknown value. The bench now writes all 16 angles with the same law, and it
stops after 2,000 cycles without a transfer or at the first unknown handshake.
A user must likewise write every angle of a preset before selecting it.

.. list-table::
   :header-rows: 1

   * - Run
     - Beats in
     - Beats out
     - Cycles
     - Time
   * - angle 0 written only (layouts of 10:22 and 10:31)
     - 2,017
     - 888
     - 40,000, watchdog
     - 15 min 20 s
   * - all 16 angles written (layouts of 10:57 and 11:00)
     - 2,146
     - 4,096
     - 9,190
     - 70 s

Not checked
-----------

The bench shows only the depth banks' contents. It never reads the law and
presets macros, and the check skips the 8,192 writes to the merge buffers. The
map of those eleven macros rests on their names, masters and placement alone.
The bench runs one angle, so each word is written once and no partial sum is
judged. It runs with zero delays and no timing checks, so it shows connections,
not timing. The bank log stores the row as an integer, so a write to an
unknown row would be recorded as row 0. The routing of a beat's group to its
partition through the hub is not read from the RTL, only shown by the run.
None of these targets runs in CI.
