Order ECO (release 1.1)
=======================

The order ECO changes the parser of the routed top of release 1.0 and leaves
the partition as released. The patch (``eco/order/rtl.patch``) sends the
end-of-set marker only to the partitions that have not closed the set, waits
for their readiness alone, and keeps a restart beat at the head of the input.
The bench and model patches (``eco/order/bench.patch``,
``eco/order/model.patch``) follow the same rules, and ``make order-src``
applies all three to a copy under ``build/eco_order/src``.

The fault on release 1.0
------------------------

The patched bench (``eco/order/bench.patch``) was run on release 1.0's RTL
(``make sim-order-base``) before the RTL patch was judged, each case alone
with ``+case=N`` because a hang ends the run. The simulation confirms the
fault that a reading of the parser found. Every order error on the last beat
of group 1, 2 or 3 hangs release 1.0: the input stops taking beats and no
port moves for the bench's 40,000-cycle stall limit. A copy of the bench that
watched the hub's staging credits (not committed, since the bench may not
reach inside the design) showed that in every hang only partitions 0 to g-1,
the ones that had closed the set on their own last beat, stayed short of
their 16 credits.

.. list-table::
   :header-rows: 1

   * - Case
     - Break
     - Release 1.0
     - Credits left (of 16)
     - Patched
   * - ``order_tail`` 1
     - missing beat, group 0, one angle
     - pass
     - all back
     - pass
   * - ``order_tail`` 2
     - repeated beat, group 1, one angle
     - hang, last transfer at cycle 8,777
     - ``u_part0`` 7 from cycle 8,703
     - pass
   * - ``order_tail`` 3
     - missing beat, group 2, one angle
     - hang, last transfer at cycle 9,329
     - ``u_part0`` 15, ``u_part1`` 14
     - pass
   * - ``order_tail`` 4
     - missing beat, group 3 (the next set's first beat breaks the set)
     - stall, the whole next set dropped
     - ``u_part0`` to ``u_part2`` 15, 15, 14
     - pass
   * - ``order_tail`` 5
     - repeated beat, group 3, one angle
     - hang, last transfer at cycle 9,335
     - ``u_part0`` to ``u_part2`` 15, 15, 7
     - pass
   * - ``order_tail`` 6
     - repeated beat, group 2, 16 angles
     - hang, last transfer at cycle 33,528
     - ``u_part0`` 15, ``u_part1`` 5
     - pass
   * - ``random_break`` 1
     - repeated beat at (511, 1, 1), two angles
     - hang, last transfer at cycle 8,998
     - not read
     - pass
   * - ``random_break`` 2 to 4
     - positions drawn over the whole set
     - pass
     - not read
     - pass
   * - ``restart`` 1 to 3
     - restart after the first beat, in mid-set, where group 0 of the last
       index is due (with gaps on ``in_valid``)
     - the restart beat and the whole next set dropped
     - all back
     - pass
   * - ``restart`` 4 to 6
     - restart where group 1, 2 or 3 of the last index is due, with a
       ``SELECT_PRESET`` pending and the output held, with a ``SET_ANGLES``
       pending
     - next set dropped, and the credits of partitions 0 to g-1 stuck
     - short in partitions 0 to g-1
     - pass
   * - ``restart`` 7
     - two restarts in a row
     - ``BENCH FAIL cycle 8987 ... set 1 beat 0``
     - not stalled
     - pass

A whole ``order_tail`` run on release 1.0 passes case 1 and then hangs:

.. code-block:: text

   BENCH FAIL cycle 65583 out_cycle 49199: no transfer at either port for 40000
   cycles since cycle 25582, the last beat taken at cycle 25425 (6185 beats
   taken, 12288 received): in_valid 1 in_ready 0 out_valid 0, 2049 beats
   queued, 1 sets due, next beat 0

Every existing run of the top bench passes with the patched bench on both
RTLs, so none of them sends a set start inside a set. The patched model's
self-test (57 checks) adds breaks on the last beat of groups 1, 2 and 3 and
a restart in mid-set, and counts the sets that each partition closes.

Sign-off allows twelve bench runs, and it neither judges the runs of an extra
bench nor runs them on netlists, so each new test runs behind an existing run
(``+then``), which the patched design JSON asks for:
``+test=dropped_beat +then=order_tail``,
``+test=config_errors +then=random_break`` and
``+test=preset_switch +then=restart``. The bench settles and clears
``in_error``, drains the output and checks that no set is open before the
second test starts. ``order_tail`` also breaks on a repeated beat where
group 0 is due (one angle), which release 1.0 handles, and on a missing beat
where group 1 is due with 16 angles, which hangs it (cycle 73,509 run alone).
``random_break`` draws its first break among groups 1 to 3 of the last index,
so that the chained run always meets the fault.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.0
     - Patched, simulator and Verilator
     - Verilator time
   * - ``dropped_beat`` then ``order_tail``
     - hang in ``order_tail`` case 2, ``BENCH FAIL cycle 116001 ... since
       cycle 76000``
     - pass
     - 10.9 s
   * - ``config_errors`` then ``random_break``
     - hang in case 1, ``BENCH FAIL cycle 58322 ... since cycle 18321``
     - pass
     - 3.5 s
   * - ``preset_switch`` then ``restart``
     - ``BENCH FAIL cycle 53595 ... set 6 beat 0``, the set after the first
       restart lost
     - pass
     - 8.0 s

The twelve runs took 50 to 54 s in the bench check on a loaded machine,
against 24 s for release 1.0's, and sign-off notes that over 40 s slows its
gate-level and mutant checks. The bench check and coverage passed, and the
mutants check passed with the survivors that :doc:`mutants` gives.

The ECO
-------

``make order-eco`` synthesizes the patched RTL afresh
(``build/eco_order/synth/pse_top.v``, the netlist that ``equiv`` proves the
layout against), copies the release's scan chains onto it
(``eco/order/scan_copy.py``: 4,048 scan flops and the five chain ends at the
top's ports), and runs ``eco/order/eco.tcl`` on the release's routed top. The
router's netlist step keeps every cell and wire that still serves.
Of the top's 17,540 register, macro and output-port inputs, 2 took another
signal. 27 gates of the new netlist came in, the equivalence of 779 nets was
proved with none left undecided, and of 127,182 cells 8 went and 31 came; 93
nets changed their pins. The step's own log lines are kept in
``tools/logs/order_eco.txt``.

Without the scan chains on the new netlist the same step swapped all 4,048
scan flops back to plain ones and dropped 917 cells, so the copy of the
chains is what keeps the change to the parser. Two of the 31 new cells are
tie-high cells on two inputs of a gate of ``send_valid[3]``, whose mask input
is constant in the patched logic.

The new gates landed between the parser's order compare and the hub's
``beat_valid`` and ``beat_end_set`` registers and the input buffer's clock
gate, at minimum size. On the flow's extraction the first route missed setup
by 116 ps at SS on ``u_parser.expect_angle[1]`` to ``u_hub.beat_valid[1]``,
with slews of 110 to 176 ps on the new gates. The script then sizes the new
gates with every cell of the release held (``repair_timing`` without buffers
or moves: 6 up, 1 to SLVT), places only the new cells in sites cleared of fill
next to their loads, and routes the 93 changed nets. Eight cells of the
release that still lay on a path under 20 ps at SS took their SLVT twin,
which has the same footprint, so no cell moved and no wire changed.

.. list-table::
   :header-rows: 1

   * - Step (flow's extraction)
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
   * - release 1.0, before the ECO
     - 35.6
     - 26.4
     - 8.1
   * - new gates at minimum size, routed
     - -116.1
     - 26.5
     - 8.2
   * - new gates sized, routed
     - 9.2
     - 26.5
     - 8.2
   * - eight SLVT swaps, filled
     - 35.8
     - 26.4
     - 8.2

Sign-off
--------

``signoff/pse_top_order.toml`` includes the top's locked limits unchanged,
reads the patched design and bench, and starts ``[frozen]`` from the rebuilt
routed top of release 1.0, keeping placement, clock tree, pins, ports and
outline. Its run of record in the clean clone of ``ab64932``
(:doc:`release_1_1`):

.. code-block:: text

   PASS  frozen   placement, clock_tree, pins, ports, outline: 0 changes
   PASS  equiv    4084 of 4084 registers' next states proved equal to the synthesised netlist
   PASS  rtl      4084 of 4084 registers' next states proved equal to the RTL
   PASS  goals    cells_moved 0 (at most 0), cells_added 31 (at most 60),
                  nets_rerouted 103 (at most 150)
   FAIL  drc      rule/M4.S.2: 102, rule/M4.W.3: 6963 (both in signoff/pending)
   SIGNOFF OPEN pse_top_order (not signed off): 29 passed; open: drc

The eight removed gates stand under ``frozen.except`` with their reason, and
sign-off counts eight cells resized, the SLVT swaps. The DRC markers are the
same 102 and 6,963 as release 1.0's top in the same run, on the partitions'
SRAM abstracts, and ``make drc-macros`` explains each of them on the ECO'd
top. The worst slack through the changed logic, on sign-off's netlists and
parasitics (``make order-slack``):

.. list-table::
   :header-rows: 1

   * - Logic
     - Setup SS (ps)
     - Hold FF (ps)
   * - the 8 gates that the ECO removed, release 1.0's top
     - +125.8
     - +74.5
   * - the 31 gates that it added, release 1.1's top
     - +63.0
     - +65.4

The new paths lost 63 ps of setup margin and remain 10 ps above the top's
worst path (+52.6 ps at SS, which the ECO left as it was). Every other figure
of release 1.0 held: hold +8.6 ps at FF, die 130,396 um2, drop 1.33% and
1.63%, power 416.9 mW, flat timing +31.1 / +8.2 ps.

Not checked
-----------

The bench's view of the fix is the words and ``out_last`` at the port and
the stall limit; the credits and markers were read only in a probe copy of
the bench. ``order_tail`` covers 8 of the 16 combinations of group, break
kind and angle count. No case holds the input idle until every credit is back
just before a restart on the last beats, the one condition under which
survivor 12 of :doc:`mutants` acts.

