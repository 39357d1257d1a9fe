Both levels from a clean build folder, third run
================================================

``make signoff TOP_THREADS=8 SIGNOFF_ARGS=--record`` was started on an empty
build folder at commit 2fba097, which carries the fixes of clean_run_2's
three top misses:

- the clock trunk's non-default rule at three times the M6 and M7 minimum
  width, since the deck forbids even multiples (M7.W.3);
- the ECO stage moves a register off a branch buffer only to the nearest
  leaf of its column's tree within 40 um, and otherwise leaves it;
- setup aims 20 ps past zero in the ECO stage and 15 ps in the mend stage.

The machine of this run ran every stage about twice as slowly as that of
clean_run_2, so a whole run no longer fits in one working session. Once the
bank was at GDS, the run was stopped and started again as ``make signoff
TOP_THREADS=12 SIGNOFF_ARGS=--record`` on the same build folder. No bank
stage ran again, since every stage's inputs were unchanged, and the bank's
sign-off run started over from the beginning.

The top's flow stopped in its ECO stage, after three attempts that each
ended in pin access (below). The run was continued on the same build folder
at commit 73797dc, whose ECO stage routes every net again from the guides of
the first route, and then at b2a7463 for the sign-off runs (section "Top,
continued"). Only the two ECO stages and the stages after them ran again.
The top then passed every sign-off check but the clock-pin slew.

Bank
----

The bank passes sign-off with the figures of clean_run_2, to the last digit,
from a database built again from nothing at the same commit of its flow::

    SIGNOFF PASS gfd_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=23134 ... setup_slack_ns=0.010607 hold_slack_ns=0.005013 timed_endpoints=24142

The release bars pass as well (``signoff run signoff/gfd_bank.toml
--release``, own output folder)::

    SIGNOFF PASS gfd_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Both runs read the worktree of the run, beside which no locked limits stood,
so the lock check had nothing to compare. ``signoff run --only lock`` in the
repository passes for both levels at the same limits.

===========================  ==============  ==============
Figure                       clean_run_2     this run
===========================  ==============  ==============
setup WNS at SS              +10.6 ps        +10.6 ps
hold WNS at FF               +5.0 ps         +5.0 ps
IR drop                      0.30%           0.30%
port skew                    20.1 ps         20.1 ps
clock-pin slew at TT         54.0 ps         54.0 ps
cells at final               27,261          27,261
===========================  ==============  ==============

The ECO stage stopped in pin access on net2433 once, as in clean_run_2, and
passed on its second attempt.

Top, to detailed route
----------------------

=================================  ==============  =============
Figure                             SS              FF
=================================  ==============  =============
setup WNS after global route       +3.6 ps         +183.6 ps
hold WNS after global route        +19.4 ps        -0.1 ps
global-route overflow              0
register clock arrival (ps)        461.8 to 493.7  300.8 to 332.6
latest clock edge, banks included  536.3 ps        361.0 ps
domain skew                        77.3 ps         60.2 ps
cells after global route           56,711
=================================  ==============  =============

Detailed route took 2,713 s and left no router or antenna violation. In the
ECO stage, the core reset synchronizer's first stage, which the tree
builder had hung on a branch buffer as in clean_run_2, stayed there::

    clock pin of u_core_reset.stage1$_DFF_P_ stays on clkbuf_4_5_0_clock_registers_1_regs: nearest leaf 129.9 um away

The stage's setup repair, on the extracted wiring with the changed nets
estimated, found 8 endpoints under its 20 ps aim, the worst at +1.9 ps
(``inv_mask[12]``), and brought all of them past it by swapping the
threshold flavor of 7 cells. It added 31 buffers on 28 nets for slew and 346
for hold, and routes 934 touched nets again.

Detailed route then stopped in pin access, on a pin of an unchanged cell
whose net the change had not touched, in each of the stage's three
attempts, each time on another pin::

    [ERROR DRT-1231] Pin g_result\[1\].u_result.u_queue.entry\[568\]$_DFF_P_/D does not have access point
    [ERROR DRT-1231] Pin g_result\[1\].u_result.u_queue.entry\[473\]$_DFF_P_/D does not have access point
    [ERROR DRT-1231] Pin u_inv_arbiter.entry\[636\]$_DFF_P_/SE does not have access point

Each attempt routes the nets of the earlier stops again, but repeats the
whole repair first (16, 29 and 26 minutes), and the stage allows three. The
top's flow therefore ended at the ECO stage. The run went on to the own
checks and was stopped there, since they had no top to judge. The
stage rule also failed to show the last attempt's log, since that log had
been moved aside; a840c0b shows it.

Commit a840c0b routes again, with the change, the nets of every cell that
abuts a new, moved or resized cell in its row or the rows above and below
(0.5 um of reach). On the routed top, 400 of the hold buffers had 1,573 such
cells with 2,012 nets between them.

The stage of a840c0b was run once by hand on the run's routed top, outside
make and into a folder of its own, with no stuck nets carried over. Its
repair was the same as above, and it routed 4,951 nets again (934 touched,
4,017 beside changed cells). Its detailed route passed the first iteration
without a pin-access stop, where all three attempts above had stopped
between 40 and 50% of it, and had 14,136 markers left after that iteration::

    nets of cells beside changed cells: 4017
    nets touched 4951
        Completing 100% with 14136 violations.
    [INFO DRT-0195] Start 1st optimization iteration.

Its second iteration then stopped in pin access on yet another pin of an
unchanged cell, after 1,915 s in all::

        Completing 100% with 592 violations.
    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin u_inv_arbiter.entry\[969\]$_DFF_P_/D does not have access point

So the cells beside the change are not the whole cause. The stops now come
later in the route, where the router rips up and reroutes wires of nets that
no change touched, which suggests that the incremental route has no access
points for the pins of cells it was not given. That is not traced yet.
Routing every signal net again from its guides, which the tool notes of the
sign-off command give as the other remedy for DRT-1231, is the next attempt;
it had cost 36 ps of setup when the guides came from a new global route
(clean_run_1). The pass over the cells beside the change was taken out again
afterwards, since it did not remove the stops and made the bank's ECO stage
run again; the stage rule's fix stays.

Top, continued
--------------

Commit 73797dc gives the ECO stage a route from the guides
(``route_from_guides``): once the touched nets have new guides from the
global router, every net of the top loses its wire, clock nets too, and
detailed route routes the whole top again from the guides that its first
route saved, with every non-default rule in place, as that route did. The
guides survive: on the routed top, 58,091 of 58,117 signal and clock nets
had a guide before and after a global route of one net without its wire (a
trial on the run's routed top). The bank's and the mend stage's routes are
unchanged. The bank's ECO stage ran again, since its file had changed; it
stopped once on net2433 as before, and its database came out identical
byte for byte (SHA-256 11edc5a8...), so no later bank stage ran again.

``make bank-eco`` and ``make top-eco TOP_THREADS=8`` ran side by side, the
second with the bank's views taken as they were (``make -o``), then ``make
top-gds top-final top-picture top-power-check bank-views TOP_THREADS=12``
and, at b2a7463, ``make signoff TOP_THREADS=12 SIGNOFF_ARGS=--record``,
which found every stage built and ran both sign-off runs and the own
checks.

The ECO stage's repair was that of the first attempts (7 threshold swaps,
31 slew and 346 hold buffers, 934 touched nets), and its route passed
without a stop::

    nets touched 934
    nets routed again from their guides: 58561
        Completing 100% with 0 violations.

========================  ================  ================
ECO stage, both corners   before            after
========================  ================  ================
func setup at SS          +1.9 ps           +16.6 ps
func hold at FF           +1.7 ps           +8.5 ps
shift hold at FF          +2.8 ps           +10.1 ps
detailed route            --                59 min 41 s, 0 violations
wire length               875,297 um        875,370 um
========================  ================  ================

The stage took 4,748 s at 8 threads beside the bank's ECO stage. The mend
stage then added 6 slew buffers, routed 12 nets again without a stop
(1,543 s), and left setup at +16.3 ps and hold at +8.6 ps. The final
report gives, at SS and FF:

=================================  ==============  =============
Figure                             SS              FF
=================================  ==============  =============
setup WNS                          +16.3 ps        +185.7 ps
hold WNS                           +22.1 ps        +8.6 ps
register clock arrival (ps)        456.7 to 503.5  318.9 to 352.6
latest clock edge, banks included  549.8 ps        387.2 ps
domain skew                        93.1 ps         68.3 ps
cells                              57,187
=================================  ==============  =============

.. image:: img/clean_run_3.png
   :alt: The routed top after the mend stage (final database, flow's picture)

Sign-off of the top::

    FAIL  clocks       14 of 16 items passed, 3436 s
            fail slew/func/TT: 100.02 ps (at most 60), u_apb_reset.stage1$_DFF_P_/CLK; 11 of 13715 pins over
            fail slew/shift/TT: 100.02 ps (at most 60), u_apb_reset.stage1$_DFF_P_/CLK; 11 of 13715 pins over
    PASS  drc          3 of 3 items passed, 5173 s
    SIGNOFF FAIL gfd_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Setup passes at +16.3 ps (``g_port[3].u_decode.addr[29]`` to
``offset[12]``) and hold at +8.6 ps; IR drop is 1.56% on VDD and 1.22% on
VSS; port skew 22.9 ps on ``clk`` at SS; the deck finds no violation, so
the trunk's three-times rule is confirmed. The bank's sign-off run beside
it passed again (28 checks, the lock check among them, since the worktree
now had the locked limits beside it).

The 11 clock pins over 60 ps are the ten ``pclk`` registers at the south
edge between banks 0 and 1 (``apb_rdata``, ``apb_ready``, ``prst_n``,
``u_apb_reset.stage1``, 84.6 to 100.0 ps), whose leaf buffer
``clkbuf_3_2__f_pclk`` the tree builder put in the spine at y 85 um, 87.3
um from the farthest of them, and the core reset synchronizer's first
stage (63.4 ps), which the ECO stage leaves on a branch buffer 130 um from
any leaf. Every other leaf of both trees reaches its registers within 59.8
um, and no other register clock pin is over 53.6 ps. Commits e549a78 and
fdf655a give the mend stage a pass at this cause (section "Clock-pin slew
pass").

Own checks of this sign-off: scan shift passes (20 chains), the APB reset
bench, four-state and target scripts pass, and the clock-tree script
passes (flat, latest edge 548.7 ps at SS and 386.4 ps at FF at a bank's
SRAM, skew 92.1 and 67.5 ps). Flat timing passes in both modes at SS and
FF: in func at SS, setup +15.7 ps inside the banks, +16.3 inside the top,
+64.3 from top to bank and +105.1 from bank to top; hold at FF +3.8 ps
inside the banks and +8.6 inside the top. The flat budget table fails on
two pins::

    overrun func setup u_bank4/slot_port[1] 661.6 ps against 660.0 ps (1.6 ps over)
    overrun shift hold u_bank5/verdict_valid 29.3 ps against 30.0 ps (0.7 ps over)

The clock figures are the flow's own report at global route, from the
``clk`` pin to every register and SRAM clock pin of the top and, through
the bank's view, to the first and last bank register.

Stage times
-----------

=====================  =============  ==================
Stage                  clean_run_2    this run
=====================  =============  ==================
bank detailed route    53 min         106 min
bank ECO               29 min         52 min (11 and 41)
top power grid         112 s          243 s
top global placement   284 s          649 s
top clock tree         582 s          1,395 s
top global route       894 s          1,667 s
top detailed route     1,582 s        2,713 s
top ECO                1,263 s        71 min (3 attempts, all stopped);
                                      4,748 s from the guides
top mend               1,176 s        1,543 s
top final              265 s          539 s
top sign-off           --             5,173 s
=====================  =============  ==================

The bank ran at 8 threads, the top in clean_run_2 at 8 and here at 12.

Clock-pin slew pass
-------------------

Commits e549a78 and fdf655a give the mend stage a pass ahead of its
repair. A clock leaf buffer (one that drives registers and none of the
tree's buffers) whose farthest register lies more than 60 um away moves to
the middle of its registers' box, and a register whose clock net also
drives tree buffers gets a BUFx4f of its own beside it. The 60 um stand
between the worst leaf (87.3 um, 100.0 ps) and the next (59.8 um), whose
registers are within the limit. Both nets of a changed buffer lose their
wires, and only the changed cells are legalized.

The mend stage of fdf655a was run on the database of this run's ECO stage,
in a copy of the build folder (``build_c9``, so that the sign-off runs above
kept their inputs), with ``make top-gds top-final top-picture
top-power-check TOP_THREADS=8``::

    clock leaf clkbuf_3_2__f_pclk moved to the middle of its 10 registers, 87.3 um from the farthest before
    clock pin of u_core_reset.stage1$_DFF_P_ on branch clkbuf_4_5_0_clock_registers_1_regs now behind clock_pin_buffer_120701
      clkbuf_3_2__f_pclk at 158.71 16.74
      clock_pin_buffer_120701 at 318.17 1.89

The moved clocks took func hold at FF to +4.8 ps on the extracted wiring,
and the stage's hold repair brought it to +8.5 ps; it routed 14 nets again
without a stop (2,352 s). The final report gives setup +16.3 ps at SS, hold
+8.5 ps at FF, and a domain skew of 86.2 ps at SS (93.1 before), since the
reset synchronizer's first stage, the earliest register, is now clocked
later. Its sign-off runs follow.

Its sign-off, at fdf655a in the copied build folder, with ``make signoff
TOP_THREADS=12 SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record`` (every stage found
built, both sign-off runs and the own checks run again)::

    PASS  clocks       16 of 16 items passed, 3557 s
            slew/func/TT 53.648 ps (at most 60), g_result[3].u_context.g_stage[2].load_valid$_DFF_P_/CLK; 0 of 13715 pins over
    SIGNOFF PASS gfd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS gfd_bank (28 passed)
    signoff: views=pass scan=pass reset-apb=pass fourstate=pass flat=FAIL clock-tree=pass targets=pass gfd_bank=pass gfd_top=pass

The top is signed off: setup +16.3 ps at SS, hold +8.5 ps at FF, port skew
16.4 ps on ``clk`` at SS, clock-pin slew 53.6 ps at TT, IR drop 1.56% on
VDD and 1.22% on VSS, no deck violation. Flat timing passes (setup +15.7
ps inside the banks, +16.3 inside the top; hold +3.8 ps at FF inside the
banks), the clock-tree script passes (548.7 ps insertion at SS, skew 85.2
ps at SS and 67.5 ps at FF), and the flat budget table fails on the same
two pins as above, by 1.6 ps and 0.7 ps. Flat timing is the only own
check that fails.

This database is not from one clean ``make signoff``: the build folder
was continued twice (73797dc, fdf655a), as given above, and 4e040f3 later
moved the tree passes of both ECO stages into one shared file, so a
``make`` at that commit runs the ECO and mend stages again.

Bank port budget pass
---------------------

The flat budget table of the database above failed on two pins. Both were
traced in flat sessions at SS and FF with both netlists and parasitics
loaded, as the flat run loads them.

``u_bank4/slot_port[1]`` arrived 661.6 ps after the clock at the bank's
reference register, against its 660.0 ps budget. The top's part of the worst
path starts at ``g_launch[4].u_launch.chosen_source[2]``, an SDFHx1 whose QN
drives 12 loads at 145 ps of slew, followed by a BUFx3 that drives 32 loads
at 117 ps and an AOI21x1 at 240 ps::

    g_launch[4].u_launch.chosen_source[2]$_DFF_P_/QN (SDFHx1)   12  145.0  128.8   642.0 v
    place15012/Y (BUFx3)                                        32  117.1   72.6   723.4 v
    _73953_/Y (AOI21x1)                                          1  240.5  100.4   992.3 ^
    u_bank4/hold5923/A (BUFx2_ASAP7_75t_R)                                       1202.7 ^

The top's own analysis reads this pin through the bank's view with 143 ps of
slack, so its repair had no reason to touch the path. ``u_bank5/verdict_valid``
had 29.3 ps of its 30.0 ps minimum in shift at FF. The bank's shift
constraints count from another reference register than its func ones, 10 ps
later at FF, so the same pin had 39.5 ps in func. ``u_bank1/verdict_valid``,
on the same net, had 35.6 ps.

Commit d15217b gives the mend stage a pass ahead of its clock-pin pass. Each
cell on the worst setup path into a listed bank pin whose output slew is over
100 ps at SS gets the smallest cell of its family with at least twice its
drive, and each listed hold pin gets a BUFx2 of its own beside it. The pins
are listed in the stage, from the table above. In a trial on the ECO stage's
database with its extracted parasitics, SDFHx2 in place of the launch
register took 23.8 ps off the arrival and BUFx6f in place of its buffer
21.5 ps. The AOI21x1 is the family's strongest cell and stays.

The commit's ``make signoff TOP_THREADS=8`` was run in another copy of the
build folder (``build_c10``). The ECO stage ran again, because 4e040f3 had
changed its inputs, and wrote a database byte-identical to the one above
(91 minutes). The mend stage then logged::

    budget: u_bank1/verdict_valid now behind budget_hold_u_bank1_verdict_valid20702
    budget: u_bank5/verdict_valid now behind budget_hold_u_bank5_verdict_valid20703
    budget: u_bank4/slot_port[1] arrival 1243.6 ps at SS from g_launch[4].u_launch.chosen_source[2]$_DFF_P_/QN
    budget:   g_launch\[4\].u_launch.chosen_source\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L slew 164.7 ps, now SDFHx2_ASAP7_75t_L
    budget:   place15012 BUFx3_ASAP7_75t_L slew 134.4 ps, now BUFx6f_ASAP7_75t_L
    budget:   _73953_ AOI21x1_ASAP7_75t_R slew 228.1 ps, no stronger cell

The clock-pin pass found the same leaf and register as before. The stage
ran for 36 minutes with no router violation, and left setup at +16.3 ps
(SS) and hold at +8.5 ps (FF), as before.

=======================================  ===============  ==============  ========
Flat budget figure                       before, fdf655a  after, d15217b  Budget
=======================================  ===============  ==============  ========
u_bank4/slot_port[1], func setup at SS   661.6 ps         589.1 ps        660.0 ps
u_bank4/slot_port[1], shift setup at SS  648.6 ps         576.1 ps        660.0 ps
u_bank5/verdict_valid, shift hold at FF  29.3 ps          51.0 ps         30.0 ps
u_bank1/verdict_valid, shift hold at FF  35.6 ps          58.0 ps         30.0 ps
u_bank5/verdict_valid, func setup at SS  116.9 ps         169.9 ps        580.0 ps
=======================================  ===============  ==============  ========

The flat budget table now passes (``BUDGETS PASS``). Its smallest margin is
1.8 ps, a shift hold at FF on ``u_bank2/evict_credit`` against a budget of
0 ps, which the pass did not change. The pass names its pins, so a run whose
worst pins differ from this one's is not covered by it. The flat run itself
checks every pin of every copy.

The rest of the same ``make signoff`` (final 664 s, GDS, views, both
sign-off runs and the own checks, without ``--record``) ended::

    SIGNOFF PASS gfd_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS gfd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: views=pass scan=pass reset-apb=pass fourstate=pass flat=pass clock-tree=pass targets=pass gfd_bank=pass gfd_top=pass

Every step of ``make signoff`` passes on this database. The top's sign-off
gives setup +16.3 ps at SS, hold +8.5 ps at FF, clock-pin slew 53.6 ps at
TT, port skew 16.4 ps on ``clk`` at SS, IR drop 1.56% on VDD and 1.22% on
VSS, and no deck violation in the 377 windows that it drew. Its record check
compared 26 figures with those of ``runs/signoff.csv`` from the database
before the pass, and all agreed. Flat timing gives setup +15.7 ps inside
the banks, +16.3 inside the top, +64.2 from top to bank and +105.0 from bank
to top at SS, and hold +3.8 ps inside the banks at FF. The clock-tree
script gives 548.9 ps of insertion and 85.3 ps of skew at SS, and 386.6 and
67.6 ps at FF. The top has 57,191 cells at final, the two new buffers more than the
57,189 of the final report before the pass.

.. image:: img/clean_run_3_budgets.png

This is still not one clean ``make signoff``. The build folder was carried
on from the database of the sections above, whose ECO stage ran at 73797dc
and whose earlier stages ran at 2fba097, and the ECO stage's output came
out byte-identical at d15217b. No run from an empty build folder at
d15217b has finished yet.
