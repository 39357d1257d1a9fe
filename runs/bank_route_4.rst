Bank after the ECO stage: sign-off passes
=========================================

The bank of record bank_route_3 was taken through the ECO stage
(``make bank-eco``, summary in that record), then fill, the final stage,
GDS and the hand-off views, with ``make bank-final bank-gds bank-views`` at
8 threads. Nothing before the ECO stage was run again. The assertions of the
top's RTL changed in the same step (design review P2), which leaves the
bank's RTL and netlist as they were.

Final stage, extracted, from the flow's own report:

==================================  ================  ================
Figure                              SS                FF
==================================  ================  ================
setup WNS (ps)                      +28.7             +79.0
hold WNS (ps)                       +14.3             +5.0
cells                               27,165            27,165
utilization                         56.5%             56.5%
SLVT share                          6.1%              6.1%
hold buffers, share of cell area    5.67%             5.67%
register clock (ps)                 183 / 217 / 246   117 / 140 / 157
register skew (ps)                  62.8              40.6
==================================  ================  ================

Sign-off then ran twice with ``signoff run signoff/gfd_bank.toml --record``.
The first run (4 cores, beside other runs) failed only on the four pending
rows of the bank, since nothing failed under them any more::

    fail pending/*: nothing fails under the pending row gfd_bank:slack: remove the row
    fail pending/*: nothing fails under the pending row gfd_bank:electrical: remove the row
    fail pending/*: nothing fails under the pending row gfd_bank:gatesim: remove the row
    fail pending/*: nothing fails under the pending row gfd_bank:record: remove the row

With the rows removed the second run (3 cores, 29 minutes) passed::

    SIGNOFF PASS gfd_bank: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

==================================  ==============  ==============
Sign-off figure                     bank_route_3    this run
==================================  ==============  ==============
setup slack, func SS (ps)           +21.9           +21.1
hold slack, func FF (ps)            -3.9            +5.0
hold slack, shift FF (ps)           -5.0            +5.0
slew over the limit at FF           27 pins         none
gate-level runs                     seed 2 fails    24 of 24 pass
clock latency / skew (ps)           201 / 59        201 / 59
port skew (ps)                      12.5            12.4
IR drop                             0.28%           0.28%
power on the workload (mW)          25.2            25.2
cells placed                        26,938          27,165
DRC violations                      0               0
==================================  ==============  ==============

The slew miss of record bank_route_3, one select net driven by a placement
repair buffer, was mended by the ECO stage's design repair. The gate-level
failure from seed 2 was an assertion of the top's RTL that armed on a single
random low cycle of the reset pipeline. The assertions now arm on the fourth
cycle in a row in reset. Before sign-off, the twelve bench runs were built
on this netlist with Verilator as the sign-off command builds them and run
from all ones and seeds 1 to 3, and all 48 passed. The top's bench,
coverage and mutant checks on the changed RTL also passed, with the two
known survivors (23 and 96).

.. image:: img/bank_route_4.png
   :width: 480
