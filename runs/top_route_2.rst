Top to GDS on the bank after its ECO
====================================

The whole top was built again from synthesis on the views of the bank of
record bank_route_4, with the assertion change of the top's RTL (commit
9de78c9), at 8 threads: ``make top-place top-cts top-grt top-droute``, then
``make top-eco top-final top-gds top-picture``. The netlist is 47,994 cells
against 48,193 before, with the same 13,715 flops. Synthesis does not keep the
assertions' registers, but the changed source text moved its mapping.

================================  ==========  ==========  ==========  ==========
Figure at SS (hold at FF)         clock tree  global rte  ECO         final
================================  ==========  ==========  ==========  ==========
setup WNS (ps)                    -83.9       +1.0        +3.0        +3.0
hold WNS at FF (ps)               -1.3        +0.1        -3.4        -3.4
hold misses at FF                 1           0           5           5
top registers, least / most (ps)  451 / 524   451 / 530   --          513 / 572
insertion to last register (ps)   552.6       551.7       --          599.1
skew across the domain (ps)       101.7       101.2       --          86.6
cells                             57,466      58,463      --          62,858
hold buffers, share of cell area  2.63%       3.20%       --          6.23%
run time (s)                      693         1,388       1,815       234
================================  ==========  ==========  ==========  ==========

Figures of the tree and global route are read on global routes, those of the
ECO and final stages on the extracted routes, each from the flow's own report
(one session a corner). Global route had no overflow, and detailed route
(1,666 s, 8.2 GB) ended with no violation and no antenna violation.

Skew
----

Skew across the domain stood at 101.2 ps after global route, over the
100 ps limit, and detailed route now starts with up to 10 ps over the limit
and a warning. One register set the figure::

    NODE 450.6 ... 1 register, 8 children  clkbuf_4_8__f_clock_registers_1_regs
    NODE 489.9 ... 8 registers             clkbuf_leaf_59_clock_registers_1_regs

The tree builder had hung ``g_return[0].u_return.logged_set[3]`` straight on
a branch buffer whose other loads are the next level's buffers, so it was
clocked a stage ahead, 40 ps before any other top register. The balancing
step of global route delays whole nodes and could not move it without
delaying the branch. The ECO stage now moves every such register to the
nearest leaf below its branch (one here). The domain's skew at SS fell to
86.6 ps on the extracted routes.

ECO stage
---------

The bank's ECO stage became flow/common/eco.tcl, which the top reads with
its own limits (hold margin 10 ps). Trials on the top routed before this run
decided its route:

- Incremental route of the touched nets stopped in pin access on a pin that
  the change had not touched (``DRT-1231 Pin u_inv_arbiter.entry[1346]/SE
  does not have access point``). With that net rerouted as well it stopped on
  ``g_launch[4].u_launch.chosen_source[3]/D``, and on the same pin again when
  the nets of every cell beside a changed one were rerouted too.
- Rerouting every net, clock nets included, routed clean in 52 minutes at
  4 threads, but hold at FF went from -11.7 to -31.8 ps (TNS -6.3 ns).

The stage therefore reroutes every signal net and keeps the clock wires. Its
first run here left the moved register's clock pin unrouted (the flat timing
and sign-off parasitics checks both found the net without parasitics), since
the nets' wires were kept. The stage now removes the wires of both nets of a
moved pin, and its second run is the one in the table::

    slack_ps             wns_before tns_before  wns_after  tns_after
    func_setup_SS              -7.1      -38.6        3.0        0.0
    func_hold_FF               -0.9       -1.0       -3.4       -8.4
    shift_hold_FF               3.6        0.0       -1.5       -2.0
    router_violations 0

Hold repair reported ``Inserted 619 hold buffers``, but the database gained
4,354 hold buffers (BUFx2, named hold*) and 41 other cells; the difference
between the two counts is not explained. After both ECO runs a few scan-input
endpoints miss hold at FF by up to 3.4 ps (10.1 ps in the first run). On the
worst path of the first run the capture clock came 84 ps after the launch
clock (312 against 396 ps), across two clock clusters.

GDS
---

The first GDS of the top held the bank almost empty: gds.py copied the bank
with Cell.copy_tree_shapes, which creates no instances. Sign-off's lvs
reported ``gfd_bank is not drawn as in its library``. The bank's own cells are
now copied with their instances, and nine via cells whose names the top also
uses are renamed. An XOR of the top's bank cell against the bank's GDS is
empty on every layer, and the stream now stops when the instance counts
differ, which it did on the old copy.

Flat timing, clock check and scripts
------------------------------------

``make flat-timing clock-tree FLAT_TOP_STAGE=final`` read both final
netlists and SPEF, each bank copy with its instance path, in one sta session
per mode and corner (3 to 5 minutes each). The clock check passes and the
timing check fails::

    insertion_max_ps 576.5 limit 600.0 at u_bank5/g_way[3].u_way.u_queue.entry_word[128]/CLK
    skew_ps 96.4 limit 100.0                              (SS; FF 419.1 and 81.5)
    setup_top_to_bank wns_ps -13.3 tns_ps -18.3 violations 2          (func, SS)
          -13.3  g_launch[0].u_launch.pick_port[0]/QN -> u_bank3/u_slot.block_0[11]/D
    hold_inside_top wns_ps -3.4 tns_ps -8.4 violations 5              (func and shift, FF)

The two setup misses end inside banks 3 and 7, which the top's own analysis
times by the bank's view at +3.0 ps. Scan shift passes on the final top (20
chains, 482 s in Icarus), and the target scripts pass: channels 8.7 um, SLVT
7.9% of cells, hold buffers 6.2% of cell area.

Sign-off
--------

``signoff run signoff/gfd_top.toml -j 8 --record`` on the final database.
The checks that fail, each listed in the pending file::

    fail hold/func/FF: -0.003363 ns, g_result[0].u_context.g_stage[1].u_data.q[20]/QN
      to g_launch[2].u_launch.chosen_source[6]/SI; 5 of 29123 endpoints miss
    fail slew/func/SS: 8 pins over; worst wire16641/A 0.4479 ns (at most 0.32)
    fail slew/func/TT: 144.22 ps (at most 60), request/CLK; 15 of 13715 pins over   (clocks)
    fail drop/VDD: 2.0796 % (at most 2), 14.6 mV at u_bank7
    fail drop/VSS: 5.8503 % (at most 2), 41 mV at hold17471 (1.323, 166.86)

Passing, among others: setup in both modes at every corner, lvs (metal and
vias traced to every pin, the banks as black boxes), equivalence with scan
held off, crossings, gate-level runs (24 of 24), bench, coverage and mutants,
placement, grid, routing and parasitics. DRC ran on 377 of the die's 1,885
windows, a draw of the command, with no violation beyond the 16 rules that
stock blocks break too (198,172 markers). The run took 39 minutes at 8 cores
and ended::

    SIGNOFF FAIL gfd_top (not signed off): 25 passed; failed: ir, slack,
    clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

With the pending rows in place, ``signoff run signoff/gfd_top.toml --only
ir,slack,clocks,electrical`` (20 minutes) read the four checks as open::

    SIGNOFF PARTIAL gfd_top (not signed off): 0 passed; open: ir, slack, clocks, electrical

The full run's figures: power 221.5 mW on the workload, clock latency 506 ps and skew
56 ps over the top's own registers, port skew 30.8 ps, utilization 82.3%,
214,705 cells over all levels.

A first sign-off run on the first ECO's database was stopped after 20
minutes. It had found the empty bank in the GDS, the open clock pin, two
structure items and a reset crossing entry for shift mode that matched
nothing. The configuration now allows the result code's constant top bit and
the unread APB address bits 1:0 (interface specification, Result status and
APB ports), and the shift-mode entry is gone.

.. image:: img/top_route_2.png
   :width: 720
