RTL freeze
==========

The RTL is frozen at commit ``e80255e``. From this commit on, an RTL change
needs a reason from a sign-off report, a review or a failing test, and is
recorded here with that reason.

The last changes before the freeze came from the first full pass at both
levels.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - ``6029de3``
     - The reset synchronizer's test bypass is built from kept kit cells.
     - The top's ``crossings`` check found the raw ``rst_n`` at 1,869
       registers through an OA222 that synthesis had made of the bypass mux.
   * - ``0985fd5``
     - The input skid buffer pushes on its ready register alone.
     - The top's ``crossings`` check found the raw ``rst_n`` at the skid's
       count, ready register and entry clock gates through the gated
       ``in_ready``.
   * - ``e80255e``
     - The partition's assertions stay off until its registered reset has
       acted.
     - The top's ``gatesim`` check failed every run from three of four start
       states at the first clock edge, on an assertion that the partition's
       random reset register had not yet disabled. No logic changed.

Changes after the freeze
------------------------

A second review of the plan gave five cases (findings 16 to 20 in the design
review). Three changed the RTL, each shown first by a test or check that
failed on the frozen RTL.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - ``7da52ef``, ``a83a534``
     - Each foreign reset passes two plain flops of the receiving domain after
       its synchronizer. Each output FIFO side stays in reset until the other
       side's copy of the reset has risen and fallen. ``out_valid`` is gated
       by ``out_rst_n`` alone. The new output ``out_first`` marks beat 0 of
       depth 0.
     - Review findings 18 and 20. The own check ``reset-retiming`` found the
       output domain's reset reaching 1,613 running core registers, and the
       core reset 153 output-side registers, straight from their
       synchronizers.
   * - ``01df5ef``
     - The partition takes each channel's highest start from its law as it
       is loaded, instead of from the index-0 updates that passed.
     - Review finding 16. ``pse_part_tb +test=marker_reach`` and
       ``+test=law_switch`` failed on the frozen RTL: the position-stage
       assertion fired at cycles 20133 and 29033, and the next set wrote
       depths 300 to 347 before the closed set drained them.

The partition passed a whole sign-off on the frozen RTL
(:doc:`pse_part_signoff`), and again after ``01df5ef``.

Release 2.0 rebuilds every layer, so the order fix that release 1.1 made as
an ECO on the routed top goes into the sources, and the partition gets spare
ports. Both changes are in one commit.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - ``60a6076``
     - The parser sends the end-of-set marker only to the partitions that
       have not closed the set and waits for their readiness alone. A
       restart beat (index 0, angle 0, group 0) in mid-set closes the broken
       set and stays at the head of the input. The lines are those of release
       1.1's RTL patch, and the top bench and the model take the same rules.
       The ECO's patches, scripts and sign-off configuration leave the head.
     - The order fault of release 1.1's record (:doc:`eco_order`, review
       findings 21 and 22). On release 1.0's RTL an order error on the last
       beat of group 1, 2 or 3 hung the input (``order_tail`` case 2 made its
       last transfer at cycle 8,777), and a restart beat was dropped with the
       whole next set. Release 1.1 carried the fix as 31 cells added to the
       routed top, which an all-layer release no longer needs.
   * - ``60a6076``
     - ``pse_part`` gets ``spare_in[3:0]``, which is unread, and
       ``spare_out[3:0]``, which is driven low. The top ties each partition's
       ``spare_in`` low and leaves its ``spare_out`` open.
     - Row S4 of the release 2.0 review (``doc/design_review.rst``). Without
       spare ports no metal-only fix can cross the partition boundary. No
       function of the partition changes, so no test shows the change.
