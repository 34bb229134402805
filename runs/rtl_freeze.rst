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

The partition passed a whole sign-off on the frozen RTL
(:doc:`pse_part_signoff`).
