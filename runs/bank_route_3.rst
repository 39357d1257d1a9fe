Bank with SLVT clock buffers and gates
======================================

Record bank_route_2 left the bank's registers at 249 ps mean insertion at
SS, against the bank's 200 ps share of the 600 ps limit in the plan. With
the top's trunk reaching the bank clock pins at about 350 ps, the last bank
registers would arrive past 600 ps. The clock buffers (BUFx12, BUFx12f at
the root) and the clock gates (ICGx4, ICGx8DC) of the bank's tree are now
SLVT; nothing else changed. The bank was built from synthesis to GDS with
``make bank-final bank-gds`` in a fresh build folder, 8 threads, with the
working tree of commit 49d8ea6 and that one settings change, in 71 minutes
under the load of other runs (detailed routing 60 minutes).

=================================  ================  ================  ================  ==================
Figure                             place             clock tree        global route      final, extracted
=================================  ================  ================  ================  ==================
setup WNS at SS (ps)               +13.2 (ideal)     +19.1             +19.1             +28.9
hold WNS at SS / FF (ps)           --                +16.3 / +2.1      +17.0 / -1.2      +14.5 / -3.9
cells                              23,050            26,743            26,938            26,938
utilization                        53.8%             56.3%             56.4%             56.4%
SLVT share                         2.6%              5.4%              6.1%              6.1%
hold buffers, share of cell area   0                 5.00%             5.32%             5.32%
register clock at SS (ps)          --                198 / 231 / 258   206 / 238 / 268   183 / 217 / 246
skew at SS / FF (ps)               --                60.3 / 39.5       62.6 / 39.9       62.8 / 40.6
=================================  ================  ================  ================  ==================

Against bank_route_2 the final register insertion at SS fell from
216 / 249 / 272 ps to 183 / 217 / 246 ps (least, mean, most), setup at SS
rose from +0.4 to +28.9 ps, and the hold buffers fell from 6.24% to 5.32% of
cell area. The SLVT share rose from 2.7% to 6.1% of cells, far below the 25%
limit. Global route had no overflow, and detailed routing ended with no
violation and no antenna violation.

Hold at FF is 3.9 ps short on 10 endpoints, the SRAM write data of the grant
macro and scan inputs of the way queues::

    u_grant.u_sram.u_macro/wd_in[12]                    219.75  215.86  -3.89
    g_way[3].u_way.u_queue.entry_set[86]/SI             156.70  153.65  -3.05
    u_grant.u_sram.u_macro/wd_in[64]                    219.75  217.18  -2.57

These, and the slew net of record bank_route_2 if it is still there, are left
to the ECO stage on the routed database. The sign-off command was not run on
this build.

.. image:: img/bank_route_3.png
   :width: 480
