Bank routed with the measured port budgets
==========================================

The bank was built from synthesis to GDS with ``make bank-final bank-gds`` at
commit 363e271 (bank RTL as of 12f18fc, port budgets of f854d0c), 8 threads,
in 56 minutes: 46 of them in detailed routing. The sign-off command then ran
in full, ``signoff run signoff/gfd_bank.toml -j 4`` (22 min). What changed
since record bank_route_1: the port delays are the budgets measured on the
placed top (record top_place_2, section Bank port budgets) in place of a
flat 500 ps, ports are buffered in placement, and placement repair has a 20%
slew margin.

=================================  ================  ================  ================  ==================
Figure                             place             clock tree        global route      final, extracted
=================================  ================  ================  ================  ==================
setup WNS at SS (ps)               +13.2 (ideal)     +7.9              -3.7              +0.4
hold WNS at SS / FF (ps)           --                +1.8 / -3.4       +19.0 / +0.9      +13.0 / -2.1
cells                              23,050            27,204            27,541            27,541
utilization                        53.8%             56.5%             56.6%             56.6%
SLVT share                         2.6%              2.2%              2.7%              2.7%
hold buffers, share of cell area   0                 5.74%             6.24%             6.24%
register clock at SS (ps)          --                230 / 265 / 287   238 / 274 / 297   216 / 249 / 272
skew at SS / FF (ps)               --                57.1 / 32.9       59.5 / 39.5       55.8 / 35.0
=================================  ================  ================  ================  ==================

The clock figures are least, mean and most arrival at the registers. Global
route had no overflow, and detailed routing ended with no violation and no
antenna violation.

The sign-off verdict::

    SIGNOFF FAIL gfd_bank (not signed off): 25 passed; failed: slack,
    electrical, record; not applicable: frozen, antenna, rebuilt, levels,
    goals, faults

    setup/func/SS: -0.003859 ns, slot_block[6] to u_slot.block_0[6]/D;
      3 of 11951 endpoints miss
    hold/func/FF: -0.0021 ns, u_grant.row[108]/QN to table_rdata[12]/D;
      2 of 11951 endpoints miss
    hold/shift/TT: -0.000699 ns, scan_in[1] to u_slot.block_0[31]/SI
    slew/func/SS: 104 pins over; worst _33581_/A1 0.4081 ns (at most 0.32)

Figures of the passing checks: lines and branches covered 100%, mutants 100%
of all and of control, gate-level bench from random and all-ones starts
passes (the cause of the earlier failure, assertions before the reset, is
design review item P2), DRC clean apart from 13,195 stock markers, LVS clean,
IR drop 0.44% (limit 1%), power 24.7 mW on the workload, clock latency
230 ps, skew 52 ps, port skew 12.5 ps (bar 30), clock slew 42.6 ps.

Causes. The setup misses are the slot's block bits, which now have 840 ps of
budget outside the bank and so 130 ps inside it, to a register near the
ports. The hold misses are a grant row register feeding the table read data
register through one gate, and one scan input in shift. All are within 4 ps
and are left to the ECO stage on the routed database. The slew misses are
one net: a BUFx24 placed by the placement repair drives 136 loads, and the
routed wire brought its slew from the estimate's 0.32 ns to 0.41 ns. The ECO
stage must split it.

The bank's register insertion, 249 ps mean at SS, is over the plan's 200 ps
share of the 600 ps limit. The top's tree is balanced against it.

.. image:: img/bank_route_2.png
   :width: 480
