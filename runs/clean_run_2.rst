Both levels from a clean build folder, second run
=================================================

``make signoff TOP_THREADS=8 SIGNOFF_ARGS=--record`` was started on an empty
build folder at commit 924fed2 (the bank's verdict_probe budget re-derived).
Two commits went in before the stages they change ran, each tried first as
stated below:

- e8c0d50, the configuration controller keeps its answer through a core
  reset (before the top's synthesis; ``make bench-reset-apb`` and the
  sign-off function checks of the top passed on it first);
- cb9eba6, the top's ECO stage routes only the nets it touched (before the
  top's ECO stage; tried on clean_run_1's routed database, below).

The run was not restarted. The recipe of ``make signoff`` was read at
924fed2, so its own list of steps lacks the step ``reset-apb`` that e8c0d50
adds; ``make bench-reset-apb`` was run on its own on e8c0d50 and passed.

The bank passes sign-off. The top fails it on two checks that passed in
clean_run_1, clocks and drc, and misses setup by 3.8 ps on one endpoint.

=================================  ==============  ==============
Figure                             clean_run_1     this run
=================================  ==============  ==============
bank setup WNS at SS, sign-off     +10.4 ps        +10.6 ps
bank hold WNS at FF, sign-off      +2.1 ps         +5.0 ps
bank verdict                       PASS            PASS
top setup WNS at SS, sign-off      -3.7 ps (11)    -3.8 ps (1)
top hold WNS at FF, sign-off       +5.0 ps         +4.9 ps
clock-pin slew at TT, sign-off     54.7 ps         149.1 ps (11)
top drc, sign-off                  pass            2 markers
top port skew, sign-off            19.6 ps         44.5 ps
top IR drop, sign-off              1.56%           1.56%
top verdict                        OPEN            FAIL
cells at the top, sign-off         57,232          57,241
=================================  ==============  ==============

The bank's figures are those of the run's own sign-off of the bank. A
sign-off of the same bank build run beside the top's flow (``--out
build/signoff/gfd_bank.pre``) gave the same verdict and figures.

The project's own checks: scan shift passes (20 chains at the top, in 645 s;
both bank chains), the four-state run passes, and every target script
passes (bank utilization 53.80%, SLVT 5.60% and 7.89%, hold buffers 5.74%
and 1.93% of cell area, widest channel 8.73 um, latency 12 cycles to every
bank). The clock-tree script passes: 554.3 ps of insertion and 95.2 ps of
skew at SS, 391.6 and 73.9 ps at FF (clean_run_1: 557.6 and 86.6 ps at SS).
The run's flat step stops before the clock-tree script when flat timing
fails, so the clock-tree script and then the target scripts were started by
hand beside the run's flat timing, on the same build; the run's own targets
step ran after them and passed. The run's last line::

    signoff: gfd_bank=pass gfd_top=FAIL scan=pass fourstate=pass flat=FAIL targets=pass

It took 342.6 minutes. Flat timing in func at SS::

    setup_inside_top    wns -3.8 ps  (u_inv_arbiter.held_data[95], as sign-off)
    setup_top_to_bank   wns +76.0 ps (clean_run_1: +15.2)
    setup_bank_to_top   wns +111.0 ps
    setup_inside_bank   wns +15.7 ps
    hold at SS +21.3 ps; hold in func at FF +3.8 ps

Flat timing fails on that one endpoint only: func at FF, shift at SS and
shift at FF pass (shift setup +414.4 ps at SS, hold +3.8 ps at FF). The
budget table has one overrun, where clean_run_1's at verdict_probe is gone::

    overrun shift hold u_bank2/evict_credit -0.5 ps against 0.0 ps (0.5 ps over)

The earliest arrival at that pin in shift comes 0.5 ps before the bank's
reference register's clock; its cause is not traced.

Stage times
-----------

Bank: synthesis to global route 5 minutes, detailed route 53, ECO 29 (one
attempt stopped in pin access on net2433 and the stage ran again with it),
final and GDS 2. Top: synthesis 40 s, power grid 112 s, global placement
284 s, placement 71 s, clock tree 582 s, global route 894 s (no overflow),
detailed route 1,582 s (no violation), ECO 1,263 s (third attempt; the first
two stopped in pin access on _07536_ and _08544_), mend 1,176 s, final 265 s.
Sign-off took 13 minutes at the bank and 49 at the top, drc most of it.

ECO stage: touched nets only
----------------------------

On clean_run_1's routed top (commit b886481), the stage with every signal net
routed again had given::

    func_setup_SS   +5.8 -> -30.7 ps      func_hold_FF  -2.8 -> -6.3 ps

The same database with only the touched nets routed again (692 nets, one
attempt, no router violation) gave::

    func_setup_SS   +5.8 ->  +7.8 ps      func_hold_FF  -2.8 -> +9.5 ps

and the mend stage after it changed one net and kept both figures. In this
run, detailed route left the top at -18.4 ps (clean_run_1: +5.8), and the
stage's repair to a 10 ps margin by the placement estimate ended at -3.8 ps
on the extracted wiring (464 nets routed again, 466 cells added), with hold at
FF -9.0 ps. The mend stage repaired hold (+4.9 ps at FF) and left setup:
its resizer times the nets it examines by their placement estimate and saw
+10.5 ps at the one endpoint, so it changed nothing there. Sign-off::

    fail setup/func/SS: -0.003847 ns (at least 0), u_inv_arbiter.order_active$_SDFF_PN0_/QN
      to u_inv_arbiter.held_data[95]$_DFF_P_/D; 1 of 29096 endpoints miss

The path runs from one select register through a buffer tree of 31 and 22
loads into the data mux of the invalidation arbiter's held word, and its
capture clock arrives 65 ps before its launch clock.

Clock-pin slew
--------------

Sign-off::

    fail slew/func/TT: 149.09 ps (at most 60), u_core_reset.stage1$_DFF_P_/CLK; 11 of 13715 pins over

The first stage of the core reset synchronizer stands at the south edge
(317.2, 1.6 um), beside the ``rst_n`` pin. The tree builder hung it on a
branch buffer, and the ECO stage, which moves each register on a branch to
the nearest leaf below that branch, moved it to
``clkbuf_leaf_163_clock_registers_1_regs`` at (302.6, 116.9 um), 115 um away
(ECO log: ``clock pin of u_core_reset.stage1$_DFF_P_ moved from
clkbuf_4_5_0_clock_registers_1_regs to clkbuf_leaf_163_clock_registers_1_regs``).
The leaf's other five registers stand within 12 um of it. The other pins
over the limit were not traced in this run. The move needs a bound on the
distance, or a leaf of the register's own; neither is made yet.

DRC
---

Sign-off::

    fail rule/M7.W.3: 2 of 'M7 horizontal width may not be an even integer multiple of its minimum width'
      at (224.59, 141.42) in gfd_top, (224.59, 141.17) in gfd_top; stock blocks have none

Both markers lie on the spine's middle line, where the clock trunk runs on M7
under its non-default rule of twice the minimum width. The deck ran on 377 of
the die's 1,885 windows, drawn at random, so clean_run_1's pass did not cover
every window of the trunk. The rule's M7 width is to be an odd multiple of the
minimum; not changed yet.

APB transfers across a core reset
---------------------------------

``make bench-reset-apb`` on e8c0d50 (41 core resets swept across INFO reads,
reads of an unlisted address and grant writes)::

    NOTE cycle 28253: core reset 27.3 ns into a read of 0000: slverr 0 rdata 00002085 20.7 ns after rst_n rose
    NOTE cycle 29323: core reset 28.6 ns into a read of 0040: slverr 1 rdata 00000000 19.4 ns after rst_n rose
    BENCH PASS

On the RTL before it the same points ended with read data 00000000 and no
``apb_slverr`` (clean_run_1). The top's sign-off function checks (bench 16 of
16, coverage, mutants) pass on the new RTL; mutants 23 and 96 still survive.
