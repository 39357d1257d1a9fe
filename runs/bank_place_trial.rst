First placed bank
=================

The first end-to-end run of the bank flow (synthesis, floorplan with the scan
swap, macros, pins, grid, global placement, chain stitching, repair and
detailed placement) was made at four ways on the 135 x 100 um outline of the
plan, before the way count was settled. The flow scripts are those of commit
51f38f8. The bank RTL was the working copy before its first commit, so this
run cannot be repeated exactly and its figures are a trial, not a result.

============================  ============
Figure                        Value
============================  ============
cells after repair            18,585
utilization                   57.5%
SLVT share                    3.1%
scan chains                   2 x 2,321 flops
worst setup slack (SS)        +57.6 ps, ideal clocks
failing endpoints             0
make bank-place               2 min 9 s, 0.7 GB
============================  ============

The worst path starts at the set register of the slot pipeline and ends at a
way's match register, through the 16-entry forwarding search of every way
queue. Placement repair aims 50 ps past zero to allow for the tree and
routing. Without that margin the path was at +10 ps. The floorplan check
(``scripts/check_floorplan.py``) passed on this database and was seen to fail
on a copy with a turned macro, a cell in a keep-out, a pin off the north
edge and a cut chain, and on settings with M7 routing and a 70% target.

The run decided the floorplan's structure: the grant macro at the west edge
with its pins facing east, the way macros along the south edge in pairs
whose pin edges face one channel, and every signal pin on the north edge.
With five ways the outline is recomputed by the macro stage from the macro
row's width.

.. image:: img/bank_place_5way.png
   :width: 480

The picture shows the five-way bank after placement on its recomputed
outline.
