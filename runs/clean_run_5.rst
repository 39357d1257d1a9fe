Both levels from an empty build folder, fifth run
=================================================

This run lays out the top's RTL as changed at 0350f0c, whose APB interface
keeps a request raised across an APB reset until the core has seen it and
whose configuration controller no longer answers a grant-table read whose
request has fallen. The bank's RTL and flow are unchanged since release 1.0.

The build folder was empty. ``make bank-final bank-gds bank-views
FLOW_THREADS=12`` built the bank at 95b2419. ``make signoff FLOW_THREADS=12
TOP_THREADS=10 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` was then started at
a50b514, on the same folder. Between the two commits no input of a bank
stage changed, so it found the bank built, started the bank's sign-off run
and built the top from synthesis on (the top's synthesis had been run at
0350f0c, whose top inputs are those of a50b514).

Bank
----

Every bank stage ran from nothing, at 12 threads. Detailed route ran beside
the CI rehearsal of the same commits.

===========================  ==============  ==============
Figure                       clean_run_4     this run
===========================  ==============  ==============
setup WNS at SS              +10.5 ps        +10.5 ps
hold WNS at FF               +5.0 ps         +5.0 ps
cells at final               27,274          27,274
cell area                    4,332.5 um2     4,332.5 um2
utilization at final         56.5%           56.5%
hold buffers                 5.77%           5.77%
SLVT cells                   5.6%            5.6%
detailed route               151 minutes     109 minutes
ECO stage                    53 minutes      29 minutes
===========================  ==============  ==============

Synthesis to global route took 14 minutes. The ECO stage did not stop in
pin access, added 170 cells and left no router violation::

    slack_ps             wns_before tns_before  wns_after  tns_after
    shift_hold_FF             -12.0      -12.0        5.3        0.0
    func_setup_SS               3.9        0.0       10.2        0.0
    func_hold_FF               -8.6      -17.1        5.0        0.0

Top
---

The bank's sign-off run, started by ``make signoff`` beside the top's
flow::

    SIGNOFF PASS gfd_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_requests_per_kcycle=3871 ... cell_area_um2=4332.5 wire_length_um=1.8331e+05 power_mw=25.089 period_ns=1 setup_slack_ns=0.010505 hold_slack_ns=0.005004

The bank's limits hold no throughput goal, so its bench figure is only
recorded there. The wire length is clean_run_4's to the last digit given.

Top
---

The top's synthesis gave 48,101 cells (clean_run_4: 48,201). Placement
took 506 s (global) and 125 s, and left one setup endpoint at -1.5 ps. The
clock tree took 677 s, with a domain skew of 78.3 ps at SS (473.1 to 551.4
ps, banks included through their views).

=================================  ==============  =============
Figure                             SS              FF
=================================  ==============  =============
setup WNS after global route       +2.7 ps         +173.5 ps
hold WNS after global route        +21.5 ps        +2.6 ps
global-route overflow              0
latest clock edge, banks included  538.7 ps        362.7 ps
domain skew                        78.2 ps         51.7 ps
cells after global route           56,321
=================================  ==============  =============

Global route took 838 s and detailed route 2,550 s, with no router or
antenna violation.

The ECO stage took 2,952 s, did not stop in pin access, added 622 cells,
routed 58,321 nets again and left no router violation::

    slack_ps             wns_before tns_before  wns_after  tns_after
    shift_setup_SS            426.5        0.0      424.8        0.0
    shift_hold_FF               5.6        0.0        9.7        0.0
    func_setup_SS               6.7        0.0        8.6        0.0
    func_hold_FF                1.1        0.0        8.3        0.0

The mend stage's budget pass, on the ECO stage's extracted wiring, chose 12
bank inputs within 20 ps of their maximum and 2 within 15 ps of their
minimum::

    budget: u_bank0/slot_port[0] setup 7.9 ps to its maximum of 660
    budget: u_bank3/verdict_grant setup 7.4 ps to its maximum of 580
    budget: u_bank0/slot_valid hold 13.1 ps past its minimum of 0
    budget: u_bank4/inject_valid hold 7.9 ps past its minimum of 0
    budget: 12 setup and 2 hold pins of 656

It upsized the slow cells on the setup pins' paths and buffered the two hold
pins. The stage took 1,896 s, routed 7 nets again with no router violation,
and left::

    slack_ps             wns_before tns_before  wns_after  tns_after
    shift_hold_FF               9.8        0.0        9.7        0.0
    func_setup_SS               8.3        0.0       20.0        0.0
    func_hold_FF                6.0        0.0        8.2        0.0

The final stage took 455 s, and the GDS and the power feed-point check
followed. ``make top-final``, run by hand afterwards since ``make signoff``
does not call it, gives setup +20.0 ps at SS and hold +8.0 ps at FF, 56,951
cells, 8.1% of them SLVT, and hold buffers 1.82% of the cell area.

The own checks of ``make signoff``::

    SCAN PASS gfd_bank: 2 chains shift their length with the traced polarity (0:2863, 1:2863) in 495 s
    SCAN PASS gfd_top: 20 chains ... (16:4543, 17:4543, 18:4543, 19:91) in 1046 s
    bench-reset-apb-alone: all 10 runs passed
    FOURSTATE PASS: 2297 clk cycles checked, 23 requests, 4 probe messages, 26 APB transfers
    FLAT PASS
    build/flat/final/budgets.txt: BUDGETS PASS
    CLOCK PASS

The top's chains 16 to 19 are one, one, none and three flops longer than in
clean_run_4, from the new ``core_seen``, ``owned`` and synchronizer
registers of the APB handshake and synthesis.

Flat timing, both netlists with their parasitics, every bank copy:

==========================  =========  =========  =========  =========
Figure (ps)                 func SS    shift SS   func FF    shift FF
==========================  =========  =========  =========  =========
setup inside the top        +20.0      +408.8     +167.6     +590.2
setup inside the banks      +19.1      +9,019.1   +420.4     +9,420.4
setup top to bank           +20.9      +5,278.4   +413.2     +5,505.4
setup bank to top           +78.3      +5,334.2   +411.7     +5,555.5
hold inside the top         +25.7      +25.7      +8.6       +8.1
hold inside the banks       +24.8      +24.8      +3.6       +3.6
hold top to bank            +65.6      +80.6      +24.7      +24.7
hold bank to top            +47.9      +47.9      +22.8      +22.8
==========================  =========  =========  =========  =========

The flat budget table passes. Its smallest margins are 16.8 ps
(``u_bank1/slot_block[20]``, shift hold against 30 ps), 18.0 ps
(``u_bank2/ret_probe[0]``, func hold) and 18.9 ps (``u_bank4/inject_valid``,
shift hold, one of the two pins the budget pass buffered). The clock-tree
script gives 549.8 ps of insertion at SS and 387.5 ps at FF, with a skew of
80.5 ps and 66.6 ps (limits 600 and 100). The target scripts pass: bank
utilization 53.80% placed, widest channel 8.730 um, SLVT 5.60% and 8.14%,
hold buffers 5.77% and 1.82%, latency 12 cycles in every bank.

.. image:: img/clean_run_5_top.png

The picture is the routed top (``make top-picture``), scaled to 1,200
pixels wide.

The top's sign-off run, beside the own checks::

    PASS  clocks       16 of 16 items passed, 2569 s
    PASS  drc          3 of 3 items passed, 5696 s
            note: the deck ran on 377 of the die's 1885 windows; --seed draws others
    OPEN  goals        2 of 3 items passed, 0 s
            fail bench_requests_per_kcycle: 3871 (at least 4000) [open: ...]
    figures: ... synth_cells=48101 die_area_um2=1.8053e+05 cell_area_um2=9651.6 wire_length_um=8.6738e+05 power_mw=220.05 period_ns=1 setup_slack_ns=0.019976 hold_slack_ns=0.008006 timed_endpoints=59320
    SIGNOFF OPEN gfd_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

Every check of the top passes but the throughput goal, which stands on the
pending list (plan, Throughput); the crossings check passes with the new
synchronizer bit. The last line of ``make signoff``::

    signoff: views=pass scan=pass reset-apb=pass reset-apb-alone=pass fourstate=pass flat=pass clock-tree=pass targets=pass gfd_bank=pass gfd_top=open

The sign-off runs wrote their figures to ``runs/signoff.csv``. No release
run was made, since the release bars allow nothing open.

What this run does not show
---------------------------

- It is not one command from an empty folder: the bank was built by its
  own command at 95b2419 and ``make signoff`` found it built, as given at
  the top.
- The bank ran at 12 threads and the top at 10, against 8 in clean_run_4.
  The bank's figures equal clean_run_4's, but its databases were not
  compared byte by byte, since clean_run_4's are gone with its machine.
- The integration notes were not measured again on these databases, except
  their scan chain table.
