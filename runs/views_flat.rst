Flat timing against the bank's views, port budgets and clock figures
====================================================================

All figures below come from the final databases of record top_route_2 (the
top of 47,994 synthesized cells, the bank of record bank_route_4), read from a
frozen copy in a build folder of their own. No flow stage was rerun. Timing
through the views was read in sta in sign-off's order (Liberty, netlist,
parasitics, constraints with propagated clocks, parasitics again), and flat
timing with ``make flat-timing clock-tree``.

Why the bank's view was kinder than flat
----------------------------------------

The two paths that only flat timing fails run from
``g_launch[0].u_launch.pick_port[0]`` into ``u_slot.block_0`` of banks 3 and
7. Sign-off's top run does not time them at +3.0 ps, which is the top's
worst path elsewhere (``g_port[1].u_decode.address[27]`` to
``g_result[1]...q[59]``), but at +84.8 and +80.0 ps at the bank pins. The
view was therefore 98 ps kinder than flat on the first path::

    through the view   756.9  249.5 1372.9 v u_bank3/slot_block[11] (gfd_bank)
                              125.9 1457.7   library setup time
                                      84.8   slack (MET)
    flat               757.0  249.6 1372.9 v u_bank3/hold4245/A (BUFx2_ASAP7_75t_SL)
                        45.1   97.0 1469.9 v u_bank3/hold4245/Y (BUFx2_ASAP7_75t_SL)
                                     -13.3   slack (VIOLATED)

Both runs read the same top parasitics and give the same arrival at the
pin, the same clock arrival at the bank's clock pin (1335.6 ps) and the same
clock reconvergence credit (26.2 ps). The view was written at SS in a session
of its own from the same bank parasitics that flat reads, and writing it with
the constraints before or after the parasitics gave the same Liberty. The
whole difference lies in the setup that the view gives the pin, which was
measured in a bank session at each step:

===============================================================  ==========  ======
Setup of ``slot_block[11]`` against ``clk``, falling data (ps)   constraint  change
===============================================================  ==========  ======
view as written: sharp edge at the pin, no derates, ideal clock  -125.9
edge of 757 ps at the pin, as the top's wire delivers it         -37.6       +88.3
the bank's own 5% derates on its clock and data paths            -22.4       +15.2
41 ps edge at ``clk``, as the top's tree delivers it             -27.9       -5.5
flat, from the path above                                        -27.9
===============================================================  ==========  ======

``write_timing_model`` writes each input check for one edge at the pin and
leaves the derates out, and the top derates cell and net delays but never a
check. The same trace on the outputs found two more faults. The model sets
its output loads after the parasitics, and a load set so is timed from the
net's old reduced model until the parasitics are read again (sign-off reads
them a second time for that reason): its clock-to-output tables were 72 ps
late at 92 fF on ``result_port[0]`` and 7 ps early on
``verdict_out_probe[0]``. It also writes the latest clock to output only,
which the top then reads for hold too, although the earliest lies 10 to 25 ps
before it at SS. A second arc from ``clk`` to the same pin is dropped when
the view is read.

``flow/views/timing_model.tcl`` still writes each corner in its own session
from the constraints without ``set_driving_cell``, and uses the model for the
pin list and the clock tree paths only. It measures the arcs itself: the
setup and hold of each input from its required time with the bank's derates
and without uncertainty, as tables of the slew at the pin (12 values, 10 to
1000 ps) and at ``clk`` (4 values), and the clock to output at 7 loads, each
load set before the parasitics are read again. The FF view holds the earliest
clock to output, where hold binds, and the other views the latest. The top
loads the clock pin with its whole capacitance, which gives about the edge
at the bank's nearest clock buffer, while the bank session slows the edge set
at the pin once more through its own clock wire (1 ps, 41 to 45 ps of slew).
Neither edge is exact, so each arc takes the one that makes its check harder.
The inputs now carry the cells' slew limit of 320 ps, which the 757 ps at
``u_bank3/slot_block[11]`` breaks, so the top's electrical check will see it.
A self-check stops the view when the input checks measured without derates
differ from the model's by more than 0.5 ps, and the view must read back in a
session of its own (a truncated view was refused). The clock pin is written
last in the cell, because the flow's ``bank_insertion`` pattern scans from it
to the last pin: it took 67 s on the old view and 14 minutes on the new one
with ``clk`` first, 6 ms with ``clk`` last. A view now takes about 2 minutes a
corner at one thread (25 s before), and the placed bank's view for CI 49 s.

===============================================================  ==============  ==============
Through the view against flat, func (ps)                         old views       new views
===============================================================  ==============  ==============
``pick_port[0]`` to ``u_bank3/u_slot.block_0[11]`` (flat -13.3)  +84.8           -13.6
``pick_port[0]`` to ``u_bank7/u_slot.block_0[15]`` (flat -4.9)   +80.0           -5.0
setup at SS, 656 input pins, view minus flat                     +9.6 to +116.1  -1.4 to +0.6
setup at SS, 928 output pins, view minus flat                    +6.3 to +10.3   -2.8 to +1.1
hold at FF, 656 input pins, view minus flat                      -36.3 to +10.8  -0.6 to +1.3
hold at FF, 928 output pins, view minus flat                     +0.9 to +8.8    -1.5 to +0.4
top's flow report, setup WNS at SS                               +3.0            -13.6 (2 ends)
===============================================================  ==============  ==============

The pin figures are the worst path slack through each bank pin of all eight
copies (at an input through the bank's first cells in flat), positive where
the view is kinder. Up to 1.3 ps of kindness is left at single pins, from the
wires on either side of the bank's edge, which a lumped pin cannot split as
flat does. The scan inputs are left out of the table: flat counts the top's
port budgets from ``u_bank7/u_return.evict_block[180]`` (570.0 ps), the
register nearest the mean arrival of all registers of the flat netlist,
where sign-off counts them from the top's own registers
(``g_result[0]...entry[589]``, 538.9 ps), so the top's port paths in flat
differ from sign-off's by about 31 ps.

Port budgets in all eight copies
--------------------------------

Each flat timing session now writes, for every pin of every bank copy, the
top's figure against the budget that the bank was closed with
(``scripts/flat_budgets.tcl``), counted from the clock at the bank's
reference register of the same copy (``g_way[2].u_way.u_queue.push_word[14]``,
from its hand-off constraints): the latest and earliest arrival at an input,
and at an output the time that the top needs from the pin to its capture.
``scripts/flat_budgets.py`` holds setup at SS to the maximum delays and hold
at FF to the minimum ones in both modes, writes ``flat/final/budgets.txt``
with the worst pin of each group in each copy, and ends on ``BUDGETS PASS``
or ``BUDGETS FAIL``. ``make flat-timing`` gives both verdicts and fails on
either. With a budget of 100 ps on the ``slot_block`` inputs
(``tests/flat/tighten_budget.py``, ``make flat-budgets-negative``) it fails::

    overrun func setup u_bank0/slot_block[19] 742.5 ps against 100.0 ps (642.5 ps over)
    BUDGETS FAIL

On the final databases it fails on two outputs of bank 3::

    overrun func setup u_bank3/ret_eviction 482.4 ps against 420.0 ps (62.4 ps over)
    overrun func setup u_bank3/ret_valid 479.2 ps against 420.0 ps (59.2 ps over)
    (shift: 484.6 and 481.5 ps)

The flat paths through them keep 255 ps of slack, because the bank drives
them long before its budget allows, but the bank was closed on 420 ps and may
use the rest. The tightest groups of all copies:

=================  =======  =====  ======  ======  ======  ==========
Group              Side     Check  Figure  Budget  Margin  Copy
=================  =======  =====  ======  ======  ======  ==========
ret_eviction       output   setup   482.4   420.0   -62.4  u_bank3
ret_valid          output   setup   479.2   420.0   -59.2  u_bank3
fill_way           output   setup   242.1   250.0     7.9  u_bank3
fill_evict         output   setup   230.3   250.0    19.7  u_bank3
scan_in            input    setup   546.7   560.0    13.3  u_bank3
slot_block         input    setup   801.5   840.0    38.5  u_bank7
slot_valid         input    hold      7.3     0.0     7.3  u_bank4 (shift)
evict_credit       input    hold     10.4     0.0    10.4  u_bank2 (shift)
slot_block         input    hold     40.7    30.0    10.7  u_bank1 (shift)
=================  =======  =====  ======  ======  ======  ==========

Setup margins are at SS and hold margins at FF, in func unless marked. The
``result_port`` and ``result_valid`` outputs of every copy drive nothing at
the top and ``scan_out`` is constant in func, so 128 pin figures are listed
as untimed. Note that ``u_bank3/slot_block[11]`` keeps 41 ps of its budget
(799.0 against 840.0 ps) while its path fails by 13.3 ps: the budget counts
the arrival only, and the 757 ps edge costs the bank 64 ps more than the
sharp edge that it was closed with.

Clock figures
-------------

Record top_route_2 gave 599.1 ps from the flow's report and 576.5 ps from the
clock script, and neither measured the insertion delay. The flow added the
late arrival at the bank's clock pin with the 5% derate (389.7 ps) to the
view's insertion delay, which has no derate and was written for an ideal
edge at ``clk`` (209.4 ps). The script took the mean of the early and late
arrival, which cancels the derates but also halves the spread between the
library's slow and fast pin loads, 10 ps at the same register inside a bank
without derates (198.6 against 209.4 ps). Both now read the latest edge
without derates: ``scripts/clock_tree.tcl`` on the flat netlist, and
``flow/gfd_top/stage_report.tcl`` at the top's registers and the banks' clock
pins plus the new view's figures. They agree within 1.1 ps, and the limits
hold (600 ps, 100 ps):

==========================  ===========  ===========  ===========  ===========
Figure (ps)                 flow before  flat before  flow after   flat after
==========================  ===========  ===========  ===========  ===========
insertion at SS             599.1        576.5        586.9        585.8
skew at SS                  86.6         96.4         98.5         97.4
insertion at FF             --           419.1        425.1        424.3
skew at FF                  --           81.5         82.7         81.9
==========================  ===========  ===========  ===========  ===========

The latest sink is ``u_bank5/g_way[3].u_way.u_queue.entry_word[128]`` at SS
and the grant SRAM of bank 5 at FF, the earliest
``g_result[1].u_context.g_stage[5].u_data.q[82]`` at SS. Note that the skew at
SS is within 2.6 ps of the limit. The figures include the constraints'
driving cell ahead of the ``clk`` pin.

Reading order of the flow's reports
-----------------------------------

``flow/gfd_top/stage_report.tcl`` and ``flow/gfd_bank/report.tcl`` now read
the parasitics, the constraints and the parasitics again at routed stages, as
sign-off's own scripts do. The port budgets count from the register nearest
the mean clock arrival, which needs the wires, and the constraints' output
loads are timed wrongly until the parasitics are read again. Stages on
estimated or global-route parasitics still read the constraints first,
because the estimate and the router take clock nets as clocks only after
them. ``flow/gfd_top/report.tcl`` runs inside the placement stage, which
estimates after reading the constraints with ideal clocks, and needed no
change. On the final databases:

====================================================  ===============  ===============
Against sign-off's figures (ps)                        old order        new order
====================================================  ===============  ===============
top, 543 output ports at SS, largest difference        1.3 (all 543)    0.005
top, 431 input ports at SS, within 0.05 ps             0                427
bank, setup / hold at SS (sign-off 21.1 / 9.9)         28.7 / 14.3      21.1 / 9.9
bank, setup / hold at FF (sign-off 79.9 / 5.0)         79.0 / 5.0       79.9 / 5.0
====================================================  ===============  ===============

The four input ports that differ are those whose worst path is not the worst
at its endpoint, which is all that sign-off's endpoint list gives.

What failed or was not checked
------------------------------

Flat timing still fails setup at SS on the two paths above (-13.3 and
-4.9 ps) and hold at FF on 5 scan inputs inside the top (-3.4 ps), and the
budget check fails on the two outputs of bank 3. The flat run's reading of
the top's port budgets from all registers is unchanged. The views at TT and
the shift mode were not compared with flat. Since a pin keeps one clock
arc, the SS and TT views hold the latest clock to output, so hold at SS at the
bank's outputs reads 10 to 25 ps kinder through them than flat. Sign-off
was not run with
the new views, so whether its Liberty and views checks accept the tables is
unchecked. The reports of the tree and global-route stages were not rerun.
The top of record top_route_3, rebuilt in the meantime on the old views, gave -45.2 ps of setup and 115.8 ps of skew
through the new views in the flow's report; it was not examined.
