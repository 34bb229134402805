ECOs of earlier releases
========================

Each folder holds the patches and scripts of a functional ECO that an earlier
release made on its routed top. Later releases carry the same change in the
RTL and lay the top out again, so nothing here is built, run or checked by the
head's ``make`` targets or by CI. The files stay so that the release can be
rebuilt exactly. To run an ECO, check out the release's commit, where the
Makefile includes the ECO and ``make signoff`` and ``make handoff`` run it.

.. list-table::
   :header-rows: 1

   * - ECO
     - Release and commit
     - Files
     - Record
   * - ``order``
     - 1.1, ``ab64932``, on release 1.0's routed top
     - ``eco/order/``, ``signoff/pse_top_order.toml``
     - ``runs/eco_order.rst``
   * - ``reload``
     - 2.1, ``f4d852f``, on release 2.0's routed top
     - ``eco/reload/``, ``scripts/patched_design.py``,
       ``signoff/pse_top_reload.toml``, ``tests/cases/reload_eco/``
     - ``runs/eco_reload.rst``

Their pending rows (the two DRC tool items of ``pse_top_order`` and of
``pse_top_reload``) stand in ``signoff/pending`` at those commits only.
