Top placement, second pass
==========================

After the first pass of the top RTL (record top_place_trial) the worst paths
were inside the arbitration cone, and the top placed at about -100 ps. Four
placements were made with the changes below, with views of the placed bank
and ideal clocks, and a fifth with views of the routed bank. The databases and
reports of the first four were not kept, and their figures are the ones the
runs printed. The fifth is the record run: ``make top-place top-budgets`` at
commit 363e271, views written from the routed bank of record bank_route_2
with its SPEF, one corner a session. Synthesis took 39 s and gave 48,000
cells, global placement 305 s and placement with repair 303 s, at 4 threads.

==============  =======================  ===========================================  =========  ===========  =========
Run             Commit                   Change                                       WNS (ps)   TNS (ns)     Endpoints
==============  =======================  ===========================================  =========  ===========  =========
top-place-2r1   1c997da                  top synthesized for 700 ps                   -99.7      --           3
top-place-2r2   12f18fc                  configuration write applied a cycle later    -108.9     --           2
top-place-2r3   575d8fd less the weight  directory room registered in the arbiter     -67.3      -0.578       22
top-place-2r4   575d8fd                  critical nets weighted in placement          -39.0      -0.323       19
top-place-2     363e271                  views of the routed bank                     -57.3      -0.619       22
==============  =======================  ===========================================  =========  ===========  =========

Causes and fixes
----------------

In runs 1 and 2 the worst paths ended at the directory_ok register, which sat
beside every user of the flag. Its cone started at the configuration request
synchronizer (run 1) and at the host decode (run 2), and ran 122 ps of wire
into the register. The arbiter now registers the room for one and two more
directory slots, and directory_ok is the OR of those registers with this
cycle's slot read from the hold window. The last gates then sit next to the
registers and the flag's users are driven from the arbiter.

Run 3 moved the worst paths to the grant back to the ports: from the hold
window through the arbiter to the port stages' skid register, ready register
and clock-gate enables at the west edge, with 142 ps of wire. The placer had
spread the arbitration cone over 250 um. Timing-driven placement now weights
critical nets up to four times (``timing_driven_net_weight_max``), which took
run 4 to -39 ps.

The record run has the same RTL and scripts as run 4, except that the bank's
views come from the routed bank. Its worst paths are the same family, all
inside the top::

    g_port[2].u_port.skid_valid/D               933.18  990.47  -57.28
    g_port[0].u_port.skid_valid/D               933.00  979.93  -46.93
    g_port[0].u_port.u_skid.u_gate.u_icg/ENA    907.75  954.48  -46.73
    fab2_ready/D                                945.94  982.70  -36.76
    g_launch[4].u_launch.chosen_valid/D         933.39  962.67  -29.28
    g_port[3].u_decode.head_valid/D             933.25  942.89   -9.64

The worst path has 25 cells. The arbitration takes 600 ps to the grant, and
two wire hops toward the west edge take 115 ps and 65 ps. Since the cone does
not touch the bank's views, the 18 ps between runs 4 and 5 is placement
variation. What remains is left to the repair after the clock tree and global
route, and if that is not enough the grant's path to the port stages must be
cut in the RTL.

Bank port budgets
-----------------

``make top-budgets`` reads the top's share of the cycle at every bank pin,
over the eight copies, with ideal clocks: the latest arrival at an input at
SS, the time from an output to the top's capture at SS, and the earliest
arrival at an input at FF. The bank's constraints take, for each group of
pins, the worst of four placements (the placement before this pass and runs
1, 2 and 4) plus 30 ps for the skew between the top's registers and the
bank's mean arrival, rounded up to 10 ps. A minimum is the earliest FF arrival
less 30 ps, rounded down to 10 ps and not below 0. The record run against
those budgets:

==================================================  ===========  ==========  ========  ========  ======
Pins                                                late, SS     early, FF   budget    budget    spare
                                                    (ps)         (ps)        max       min       (ps)
==================================================  ===========  ==========  ========  ========  ======
slot_valid, slot_kind, slot_probe                   360.6        35.8        400       0         39.4
slot_port, slot_opcode, slot_shared                 581.5        63.4        660       30        78.5
slot_host, slot_region, slot_block, slot_partition  723.2        68.4        840       30        116.8
verdict_valid, verdict_probe, verdict_grant         523.3        64.7        580       30        56.7
evict_credit                                        399.2        35.6        440       0         40.8
inject_*                                            507.7        37.6        550       0         42.3
rst_n                                               568.5        147.2       560       40        -8.5
scan_in (func)                                      517.3        62.5        560       30        42.7
result_*                                            727.8        --          790       0         62.2
verdict_out_*                                       561.3        --          650       0         88.7
table_rdata*                                        602.3        --          690       0         87.7
ret_*                                               371.8        --          420       0         48.2
error_*, corrected_valid, inject_done               358.8        --          440       0         81.2
fill_*                                              213.9        --          250       0         36.1
scan_out (func)                                     582.4        --          630       0         47.6
==================================================  ===========  ==========  ========  ========  ======

``rst_n`` arrives 8.5 ps after its budget in this placement, inside the 30 ps
allowed for skew but not outside it; the budget is kept until the clock tree
shows the real skew, and flat timing judges the path. The bank's
``result_valid`` and ``result_port`` outputs are untimed at the top, because
the result ports take the order from their context lines and read those pins
only in an assertion.

.. image:: img/top_place_2.png
   :width: 720
