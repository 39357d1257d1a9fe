Aronia-GFD
==========

Aronia-GFD is the target decoder of a CXL 3 fabric-attached memory device,
built in ASAP7 for a core clock of 1.0 GHz as one top level with eight copies
of a hardened bank partition.

.. toctree::
   :maxdepth: 2

   plan
   interface
   integration
   design_review
   release
   models
