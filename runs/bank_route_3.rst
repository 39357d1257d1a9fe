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

These are left to the ECO stage on the routed database. The sign-off command
then ran in full, ``signoff run signoff/gfd_bank.toml -j 4`` (22 min, beside
other runs)::

    SIGNOFF FAIL gfd_bank (not signed off): 24 passed; failed: gatesim;
    open: slack, electrical, record

    slew/func/FF: 27 pins over; worst _22977_/A1 0.3307 ns (at most 0.32)
    hold/func/FF: -0.003893 ns, u_grant.row[12]/QN to
      u_grant.u_sram.u_macro/wd_in[12]; 10 of 11951 endpoints miss
    hold/shift/FF: -0.004959 ns, scan_in[1] to u_slot.block_0[31]/SI;
      11 of 11951 endpoints miss
    final/test=latency: fails from seed2: gfd_probe_merge.sv:212:
      Assertion failed ... probe answer from bank 3 for no outstanding probe

Setup passes at +21.9 ps. The slew net of record bank_route_2 is now over
the limit only at FF, by 11 ps. The gate-level failure is new: every run
from the random start of seed 2 stops at 3000 ps on an assertion of the
top's RTL, while the bench still holds the reset; all-ones and the other
seeds pass. The top's RTL changed between the two runs (commit c029d0d), and
with it the random values that Verilator gives each register. The cause is
not traced yet; the pending list gives the likely one.

Figures of the passing checks: DRC clean apart from stock markers, LVS clean,
IR drop 0.28% (limit 1%), power 25.2 mW on the workload, clock latency
201 ps, skew 59 ps, port skew 12.5 ps (bar 30), clock slew 49 ps, lines and
branches covered 100%, mutants 100% of all and of control.

ECO stage
---------

The ECO stage (``make bank-eco``) then ran on this bank's routed database,
4 threads, 37 minutes. Its summary::

    slack_ps             wns_before tns_before  wns_after  tns_after
    shift_hold_SS               4.1        0.0       12.2        0.0
    shift_hold_FF              -3.7       -3.7        5.1        0.0
    func_setup_SS              22.5        0.0       22.1        0.0
    func_hold_SS               10.1        0.0       10.0        0.0
    func_hold_FF               -3.9      -17.7        5.0        0.0
    cells_added 227
    hold_delay_cells 10
    nets_rerouted 225
    router_violations 0

Hold at FF now holds the 5 ps margin that flat timing needs in func and
shift. The final stage, the GDS, new views and the sign-off run were not
run on the changed database yet, so the top of record top_route_1 still
reads views of the bank before the ECO.

.. image:: img/bank_route_3.png
   :width: 480
