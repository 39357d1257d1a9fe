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
ended in pin access (below). The top has not been signed off, and the
project's own checks did not run.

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

Top, as far as it ran
---------------------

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
top ECO                1,263 s        71 min (3 attempts, all stopped)
=====================  =============  ==================

The bank ran at 8 threads, the top in clean_run_2 at 8 and here at 12.
