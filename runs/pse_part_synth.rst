Partition first synthesis and staging depth
===========================================

The partition was synthesized at the real clock (1.0 ns) at the slow corner,
LVT with SLVT allowed, with registers and clock gates kept as written. The
first run used the RTL as it stood in the checkout before its first commit,
at the planned ``STAGING_DEPTH`` of 8. Two copies with the depth set to 4 and
16 were synthesized beside it to size the staging FIFOs.

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - ``STAGING_DEPTH``
     - Cells
     - Registers
     - Area (um2)
     - Standard cells (um2)
   * - 4
     - 12,651
     - 3,756
     - 7,699
     - 1,785
   * - 8 (first synthesis)
     - 13,923
     - 4,553
     - 8,001
     - 2,087
   * - 16
     - 16,347
     - 6,134
     - 8,604
     - 2,690

Cells include the 18 macros, and area includes their 5,915 um2. Each staging
entry costs about 300 cells, so even the deepest accepted FIFO leaves the
partition well short of the planned 26,000 cells. The depth was therefore set
to 16, the nearest to the estimate. At that depth the committed RTL gives
17,248 cells (6,382 registers, 2,785 um2 of standard cells) and 18,785 placed
cells.

The first run placed 8.2% of its cells in SLVT, and the run at depth 16 7.6%,
against the limit of 25% (``scripts/slvt_share.tcl``).

.. code-block:: text

   cells 17248
   registers 6382
   area 8699.123
   slvt: 1318 of 17230 cells are SLVT (7.6%, limit 25%)

Not checked
-----------

Synthesis times its netlist with ideal clocks and wire loads by fan-out. Its
worst slack (-314 ps, a fan-out of 67 on the admission check) is repaired in
the layout. It is no measure of the placed timing.
