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

The run is in progress at this commit: the top's final stage, GDS and
sign-off follow.
