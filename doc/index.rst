Pegmatite-PSE
=============

Pegmatite-PSE is the plane-wave compounding pre-sum engine of a 128-channel
ultrafast ultrasound receive chip, built in ASAP7 at 1.0 GHz as a top level
with four copies of one hardened partition.

.. toctree::
   :maxdepth: 2

   interface
   plan
   design_review
   integration
   bank_map
