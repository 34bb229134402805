Reload testbench (release 2.1)
==============================

Release 2.1 arms a reload of the selected preset with every aperture write and
with every accepted entry written into that preset. The RTL of the fix
(``eco/reload/rtl.patch``, fixed by the layout) compares an entry with the
selected preset when the entry is written into the preset memory, two cycles
after the parser takes it, and holds a set start for both of those cycles
(``write_in_flight = write_request | memory_write``). The specification, the
model and the top bench were first written for a hold of one cycle. They now
follow the RTL, as patches in ``eco/reload/`` (``interface.patch``,
``model.patch``, ``bench.patch``).

Changes
-------

The specification gives the entry's path in cycles (taken in t, registered in
t+1, written and compared in t+2, armed from t+3) and the hold of a set start
that reaches the head while an entry of any preset is on its way. A set start
right behind the last accepted entry waits two cycles, and one that arrives a
cycle later waits one.

The model keeps the parser's cycle with the input kept full and records each
set start as ``(loads, hold)``. ``load_wait(hold, drain)`` gives
``max(270 + hold, drain + 261)``. ``make model-test-reload`` passes with 135
checks, five more than before (the one-cycle holds, a rejected entry behind an
accepted one, and a packet from 2047 whose last two entries reach preset 0).

The bench's reference arms as before, since arming depends only on the order
of the beats. Its exact figures are 270 behind an aperture write, 272 behind a
one-entry packet, 271 behind an entry with one beat between it and the set
start, and 273 behind a packet of three entries. The extra cycle of the last
case is the input buffer's: the set start's first beat is taken while the
packet is still at the head. On release 2.0's RTL the same packet gives 4
cycles in place of 2. The guard's limit in front of a set start is now 0 to 2
cycles. A watched load is no longer recorded at a set start that loads nothing
(before the first select).

Cases and runs
--------------

Each set costs about 8,700 cycles from its start to the end of its drain,
cut short or not, because the merge paces every set. The cases were therefore
rearranged by the number of sets that they need, and a case that needs a
loaded preset takes over the one that the run before it left when it fits
(``take_preset``). Three guard cases leave their last set open, which saves
its drain, so they must end their run.

.. list-table::
   :header-rows: 1

   * - Test
     - Run
     - Kind
     - What it checks
   * - ``reload_midset``
     - ``dropped_beat`` (after ``order_tail``)
     - positive
     - a three-entry packet from 2047 with preset 0 selected in front of a
       set start into idle partitions (273 cycles), then an aperture write in
       mid-set, applied from the next set during a run
   * - ``reload_before_select``
     - ``dropped_beat`` (after ``reload_midset``)
     - guard
     - after a core reset, entries of preset 0 and apertures before any select,
       with data beats still dropped with ``in_error``, then a first load of
       exactly 270 cycles
   * - ``reload_last_beat``
     - ``backpressure``
     - positive
     - an aperture write, a one-entry packet and a one-entry packet with one
       beat behind it, each in front of a set start into idle partitions (270,
       272 and 271 cycles)
   * - ``reload_crossing``
     - ``far_starts``
     - positive
     - a three-entry packet from 511 in front of a set start (273 cycles), and
       one from 510 in mid-set, applied from the next set during a run
   * - ``reload_other_preset``
     - ``out_reset``
     - guard
     - an entry of another preset in front of a set start (0 to 2 cycles lost,
       no load) and three in mid-set (exactly 2 cycles lost)
   * - ``reload_bad_slope``
     - ``realign``
     - guard
     - an entry of the selected preset refused for its slope in front of a set
       start (no cycle lost, no load)

``reload_wrap`` became the first part of ``reload_midset``, and the mid-set
entry of the old ``reload_midset`` became the second packet of
``reload_crossing``. ``reload_other_preset`` moved from ``mixed``, whose random
configuration beats leave a reload armed, to ``out_reset``. The expectation
change in ``preset_switch`` (set 61 under the rewritten entries and apertures)
stands.

All twelve runs pass on release 2.1's RTL. Each was run with its own plusargs
line from ``build/eco_reload/design.json``, for example::

   make sim-reload .SHELLFLAGS=-c TEST='dropped_beat +then=order_tail,reload_midset,reload_before_select'

``sim_run`` puts ``TEST`` after ``+test=`` and also names its log from it, so
the log of such a run is ``build/sim/reload/dropped_beat`` and the rest of the
log name reaches the simulator as a second ``+then`` plusarg. The bench reads
the first, so the chain runs as listed. The pass test then also reads a file
that does not exist, which fails under the top Makefile's ``pipefail``, hence
``.SHELLFLAGS=-c``. The cases below were run alone (``TEST=name``), which
``take_preset`` allows by loading a preset of its own.

Run growth
----------

Cycles are the last cycle that the bench printed, on release 2.0's bench and
RTL and on release 2.1's. The set length is that of the run's longest whole
set, and no run grows by more than one of its sets.

.. list-table::
   :header-rows: 1

   * - Run
     - 2.0 cycles
     - 2.1 cycles
     - Growth
     - Set length
   * - ``workload``
     - 66,329
     - 66,329
     - 0
     - 32,768
   * - ``core_reset``
     - 36,065
     - 36,065
     - 0
     - 8,192
   * - ``out_reset``
     - 25,661
     - 25,946
     - 285
     - 8,192
   * - ``reset_handshake``
     - 26,493
     - 26,493
     - 0
     - 8,192
   * - ``backpressure``
     - 83,077
     - 109,550
     - 26,473
     - 32,768
   * - ``few_angles``
     - 67,128
     - 67,128
     - 0
     - 8,192
   * - ``preset_switch``
     - 146,720
     - 147,052
     - 332
     - 8,192
   * - ``config_errors``
     - 52,622
     - 52,622
     - 0
     - 8,192
   * - ``dropped_beat``
     - 176,760
     - 203,306
     - 26,546
     - 32,768
   * - ``far_starts``
     - 106,250
     - 133,075
     - 26,825
     - 32,768
   * - ``mixed``
     - 31,118
     - 31,118
     - 0
     - 8,192
   * - ``realign``
     - 57,181
     - 57,466
     - 285
     - 8,192

The three runs of 32,768 cycles a set each carry three drained sets of one
angle. In ``backpressure`` and ``far_starts`` the first of them loads the
case's own preset of one angle, because the run ends on sixteen angles.
``preset_switch`` grew by the drain that set 61's reload now waits for.

Release 2.0's RTL
-----------------

``make reload-cases-base`` passed, every positive case failing on release
2.0::

   reload-cases-base: ok reload_midset fails on release 2.0: BENCH FAIL cycle 8831 out_cycle 6625: entries from address 2047 into preset 0: third beat 4 cycles after the first, not 273
   reload-cases-base: ok reload_last_beat fails on release 2.0: BENCH FAIL cycle 8829 out_cycle 6624: aperture write in front of the set start: third beat 2 cycles after the first, not 270
   reload-cases-base: ok reload_crossing fails on release 2.0: BENCH FAIL cycle 8831 out_cycle 6625: entries from address 511 into preset 2: third beat 4 cycles after the first, not 273

The check was seen to fail on a bad input: ``make reload-cases-base
RELOAD_POSITIVE=reload_bad_slope`` printed ``FAIL reload_bad_slope passes on
release 2.0`` and stopped with an error. The three guard cases pass there
(``make sim-reload-base TEST=name``).

Mutants
-------

``make reload-mutants`` killed all four edits in ``tests/cases/reload_mutants/``,
which still apply unchanged::

   reload-mutants: ok arm_every_write killed by reload_other_preset: BENCH FAIL cycle 9104 out_cycle 6830: entry of another preset in front of the set start: 270 cycles lost behind the packet, not 0 to 2
   reload-mutants: ok no_slope_check killed by reload_bad_slope: BENCH FAIL cycle 9104 out_cycle 6830: rejected entry of the selected preset in front of the set start: 270 cycles lost behind the packet, not 0 to 0
   reload-mutants: ok first_address_preset killed by reload_crossing: BENCH FAIL cycle 8833 out_cycle 6627: entries from address 511 into preset 2: third beat 6 cycles after the first, not 273
   reload-mutants: ok arm_before_select killed by reload_before_select: BENCH FAIL cycle 539 out_cycle 404: in_error is 0 where 1 is due

``reload_other_preset`` passes on the unedited fix, so the kill of
``arm_every_write`` rests on the verdict.

Sign-off
--------

``make bench-reload JOBS=4`` ran sign-off's function group on the patched
design::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 27 s
   PASS  bench        16 of 16 items passed, 527 s
           note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 529 s
   PASS  mutants      2 of 2 items passed, 1162 s
           note: survivor 27 (all): rtl/pse_accumulator.sv:174: 'phase == 2'd3' stuck at 1 as the condition of 'if (phase == 2'd3) begin', in the logic of u_part3.g_channel[1].u_accumulator.last_parity
           note: survivor 104 (control): rtl/pse_part_admission.sv:165: u_part2.rst_n_q stuck at 1 in 'start_high[c] <= '0', in the logic of u_part2.u_admission.start_high
           note: survivor 106 (control): rtl/pse_staging_fifo.sv:30: 'write_pointer == POINTER_W'(e)' stuck at 1, in the logic of u_part3.g_channel[3].u_fifo.g_entry[7].u_gate.enable

The three survivors lie in the partition's accumulator, admission and staging
FIFO, not in the fix, and were left as they are. The runs' 46 s are still above
sign-off's 40 s. Most of the time is release 2.0's own runs, and sign-off's
bench time for release 2.0 was not measured here.

Not checked
-----------

* The hold is seen only at the ports. That a three-entry packet holds its set
  start for two cycles at the head, with one more cycle spent in the input
  buffer, is inferred from the 273 cycles and release 2.0's 4.
* During a run the bench checks only that the third beat comes after the
  previous set's last beat and at most 261 cycles later, not the exact figure
  from the partitions' ``idle``.
* The open last sets of ``reload_last_beat``, ``reload_other_preset`` and
  ``reload_bad_slope`` are never output, so their data is not checked. The
  new apertures and entry of ``reload_last_beat`` are checked in its second,
  drained set.
* On release 2.0's RTL the patched bench's whole runs fail where they carry a
  positive case (``backpressure``, ``dropped_beat``, ``far_starts``) or the
  changed expectation (``preset_switch``), and the other eight pass. There
  ``reload_before_select`` is not reached in ``dropped_beat``, and it was run
  alone instead.
