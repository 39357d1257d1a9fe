First routed bank and its sign-off run
======================================

The bank was taken from synthesis to GDS at five ways with the bank RTL of
commit e400650 and the flow scripts of commit abd558c, less the port buffering
and the 20% slew margin, which were added to the placement stage after this
run. The last stage (fill, DEF, SPEF and GDS) was run by hand on the routed
database after the fill fix below. The sign-off command then ran in full:
``signoff run signoff/gfd_bank.toml -j 8`` (16 min 18 s).

=================================  ==============  ============  ==============  ==================
Figure                             place           clock tree    global route    final, extracted
=================================  ==============  ============  ==============  ==================
setup WNS / TNS at SS (ps)         +51.3 (ideal)   +20.7 / 0     +0.9 / 0        -9.5 / -27.7
hold WNS at SS (ps)                --              +10.0         +20.1           +7.3
hold WNS / TNS at FF (ps)          --              -6.8 / -8.3   +2.3 / 0        -6.8 / -20.5
cells                              22,813          27,766        28,101          28,101
utilization                        54.0%           57.0%         57.2%           57.2%
SLVT share                         2.7%            2.2%          2.2%            2.2%
hold buffers, share of cell area   0               6.94%         7.45%           7.45%
skew at SS / FF (ps)               --              84 / 51       88 / 56         88 / 54
=================================  ==============  ============  ==============  ==================

Global route had no overflow. Detailed route ended with no violation
(11,220, 1,758, 1,320 ... 8, 2, 0) after 74 minutes at 8 threads and
14 GB. ASAP7 has no antenna rules, and check_antennas found nothing.

The sign-off verdict::

    SIGNOFF FAIL gfd_bank (not signed off): 24 passed; failed: gatesim, slack,
    electrical, record; not applicable: frozen, antenna, rebuilt, levels,
    goals, faults

    setup/func/SS: -0.009504 ns ... g_way[1].u_way.push_6 to
      g_way[1].u_way.drain_code[35]; 5 of 11951 endpoints miss
    hold/func/FF: -0.006849 ns ... u_grant.row[117] to table_rdata[21];
      7 of 11951 endpoints miss
    slew/func/SS: 8 pins over; worst place1564/A 0.3502 ns (at most 0.32)
    port_buffers: 5 ports meet logic with no buffer or pad between
    gatesim: gfd_probe_merge.sv:163: Assertion failed ... probe answer from
      bank 5 for no outstanding probe (random and all-ones starts)

Figures of the passing checks: lines and branches covered 100% and 100%,
mutants 96.7% of all and 90% of control, DRC clean (13,438 stock markers
aside), LVS clean, IR drop 0.29% (limit 1%), power 24.6 mW on the workload,
clock latency 242 ps, skew 83 ps, port skew 18 ps (bar 30), clock slew
58.2 ps (bar 60).

Causes. The setup miss is clock skew: the launch register is clocked at
274.9 ps and the capture register at 186.3 ps. The tree builder puts the
111 clock gates on a tree of their own and pads the ungated registers with
delay buffers to match, which costs insertion (261 ps mean at SS against
the plan's 200 ps) and skew. Resizing the gates by fanout took a trial from
84 to 53 ps of skew but did not hold in the routed run. The hold miss is
left because repair aimed only 5 ps past zero: at 10 ps it hit its buffer
cap. The five unbuffered ports and the slew misses have fixes in the
placement stage that have not been routed yet. The gatesim failure is not a
layout fault: the top's RTL assertions fire in the first cycles from an
all-ones or random start, before the reset synchronizer has brought the
reset in.

Two faults were found and fixed on the way. The first detailed route
stopped with DRT-0206 on a macro pin, because every macro pin sat half an
M4 pitch off the track grid; the macro row is now placed on the M4 grid.
Fill found no LVT filler (DPL-0050); fillers of all three flavours are now
offered.

.. image:: img/bank_final.png
   :width: 480

.. image:: img/bank_congestion.png
   :width: 480
