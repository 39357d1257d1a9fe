Top clock tree and global route
===============================

The placed top of record top_place_3 was taken through the clock tree and
global route with ``make top-cts top-grt`` at commit c029d0d, with the
stage scripts of the working tree (committed with this record), views of the
bank of record bank_route_3, 4 threads. The tree took 597 s and global route
with its repair 1,412 s, most of it in hold repair.

The tree is built by the project's own script. ``clk`` enters at the
southwest corner, and a trunk of the largest SLVT buffer, about 160 um
apart, runs north over the channel west of bank 0 to the spine's middle line
and east to the root. A symmetric H-tree reaches a branch point on the
spine's middle line at each bank column's x. There one buffer drives the
clock pins of the column's two banks and another the column root of the
top's registers, so that the banks, whose own tree takes about 200 ps, are
clocked a stage earlier than the top. Each clock gate is split into copies
that clock at most 20 registers within 30 um and stand among them. Below the
column roots the tree builder builds the register clusters, and delay
buffers then bring every node into a 24 ps window at its latest node, on the
global routes.

=======================================  ====================  ====================
Figure at SS (FF)                        clock tree            global route
=======================================  ====================  ====================
setup WNS                                -99.1 ps              +7.8 ps
setup failing endpoints                  15                    0
hold WNS at FF                           -5.5 ps (1)           -3.7 ps (3)
top registers, least / mean / most       464 / 500 / 524 ps    465 / 510 / 533 ps
port registers from the mean             -20.4 / +18.1 ps      -11.6 / +23.1 ps
bank clock pins                          341 ps                342 to 344 ps
bank registers, first / last             482 / 551 ps          483 / 553 ps
insertion, corner pin to last register   551 ps                553 ps
skew across the domain                   86.4 ps               87.7 ps
cells                                    57,560                58,623
clock buffers                            868                   1,079
hold buffers, share of cell area         2.68%                 3.23%
SLVT share                               7.6%                  8.2%
global route overflow                    --                    0
=======================================  ====================  ====================

The bank registers' figures add the bank view's insertion (141 to 209 ps
from its clock pin) to the arrival at the pin; flat timing on the routed
top measures them directly. Tool lines of the two repairs::

    cts: [INFO RSZ-0046] Found 2375 endpoints with hold violations.
    cts:     final | 0 | 3563 | 0 | +0.2% | 5.007 | 0.000 | g_result[1]...SI
    grt: [INFO RSZ-0094] Found 273 endpoints with setup violations.
    grt:     final | 0 | 414 | 41 | 1 | 39 | +0.0% | 8.256 | ... | g_port[3].u_decode.in_pool/D
    grt: [INFO RSZ-0046] Found 771 endpoints with hold violations.

The worst setup endpoint after the tree was ``scan_out[14]``, from bank 7's
scan output across the die to the south edge, with one 305 ps wire segment.
The flow leaves ``scan_en`` and ``scan_mode`` free so that shift paths get
hold repair, so it times that path in func as well, where sign-off holds
``scan_mode`` low. The other misses after the tree (the result queue, a
decode register, the range table, up to -30 ps) were repaired on the global
routes.

Global route used 41% of M4, 27% of M6 and 32% of M2 over the whole die,
with no overflow on any layer. Detailed routing then ran at 8 threads in
1,799 s and 9.7 GB and ended clean::

    [INFO DRT-0199]   Number of violations = 14.
    [INFO DRT-0199]   Number of violations = 0.
    router_violations 0
    antenna_net_violations 0

The final stage (fill, SPEF, netlist), the GDS, flat timing, the clock
insertion check on the routed top and the top's sign-off run were not run
on this database yet.

.. image:: img/top_groute_2.png
   :width: 720
