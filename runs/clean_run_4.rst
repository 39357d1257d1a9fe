Both levels from an empty build folder, fourth run
==================================================

``make signoff TOP_THREADS=8 SIGNOFF_ARGS=--record`` was started on an
empty build folder at commit d15217b. The bank went to GDS and passed
sign-off, and the top had reached detailed route when the working session
ended and stopped the run. The same command was started again on the same
build folder at e72bd97, and the worktree was moved to e3f0ef3 during the
top's ECO stage. The mend stage failed at e3f0ef3 (below); the run was
stopped and started once more at 2c7e012, which corrects it. Between
d15217b and 2c7e012 only the mend stage's script changed among the flow's
files (the documents and run records changed as well), so every stage that
had finished kept its output, the stopped detailed route ran again from its
start, and the mend stage ran again at 2c7e012. No stage ran at a commit
whose files differ from 2c7e012's for that stage.

Bank
----

Every bank stage ran from nothing. The database is not byte-identical to
clean_run_3's bank. Synthesis and placement are; the clock-tree stage,
whose inputs had not changed since clean_run_3, mirrored one cell more
while it legalized (``DPL-0020 Mirrored 10180 instances``, against 10179),
and every later stage follows from that. The ECO stage ran the common ECO
script, changed since clean_run_3 (73797dc), and did not stop in pin access.

===========================  ==============  ==============
Figure                       clean_run_3     this run
===========================  ==============  ==============
setup WNS at SS              +10.6 ps        +10.5 ps
hold WNS at FF               +5.0 ps         +5.0 ps
cells at final               27,261          27,274
cell area                    --              4,332.5 um2
utilization at final         56.5%           56.5%
detailed route               --              151 minutes
ECO stage                    --              53 minutes
===========================  ==============  ==============

Sign-off, beside the top's flow::

    SIGNOFF PASS gfd_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=23134 die_area_um2=17052 core_area_um2=16486 cell_area_um2=4332.5 wire_length_um=1.8331e+05 power_mw=25.195 period_ns=1 setup_slack_ns=0.010505 hold_slack_ns=0.005004 timed_endpoints=24142 exceptions=2 excepted_endpoints=0

The release bars, in a run of their own (``signoff run
signoff/gfd_bank.toml --release --out build/signoff/release_gfd_bank``),
after the run above had written its figures to ``runs/signoff.csv``::

    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS gfd_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top, to the ECO stage
---------------------

=================================  ==============  =============
Figure                             SS              FF
=================================  ==============  =============
setup WNS after global route       +8.1 ps         +192.3 ps
hold WNS after global route        +14.4 ps        +3.6 ps
global-route overflow              0
latest clock edge, banks included  535.1 ps        359.8 ps
domain skew                        77.4 ps         59.5 ps
cells after global route           56,663
=================================  ==============  =============

The clock tree took 1,376 s, global route 1,740 s and detailed route
4,019 s (the last beside the bank's two sign-off runs), with no router or
antenna violation. The ECO stage took 4,860 s and did not stop in pin
access. It left the core reset synchronizer's first stage on its branch
buffer, 126.1 um from the nearest leaf, and routed 58,564 nets again::

    slack_ps             wns_before tns_before  wns_after  tns_after
    shift_setup_SS            446.0        0.0      446.5        0.0
    shift_hold_FF               5.0        0.0        9.2        0.0
    func_setup_SS              -7.7       -7.7       14.9        0.0
    func_hold_FF               -5.6       -5.9        9.2        0.0
    cells_added 521
    router_violations 0

Mend stage
----------

The bank port budget pass of e3f0ef3 chooses its pins from the top's own
analysis on the ECO stage's extracted parasitics (its script gives the
figure and how it compared with the flat table of clean_run_3). It found
no input within 20 ps of its maximum, and seven within 15 ps of their
minimum, none of them among the pins that clean_run_3 had missed::

    budget: bank mean insertion 185.7 ps at SS, 123.9 ps at FF
    budget: u_bank0/evict_credit hold -1.5 ps past its minimum of 0
    budget: u_bank0/slot_valid hold 4.0 ps past its minimum of 0
    budget: u_bank2/evict_credit hold 11.6 ps past its minimum of 0
    budget: u_bank4/evict_credit hold 14.0 ps past its minimum of 0
    budget: u_bank4/slot_valid hold 14.6 ps past its minimum of 0
    budget: u_bank5/inject_valid hold 14.4 ps past its minimum of 0
    budget: u_bank6/evict_credit hold 8.6 ps past its minimum of 0
    budget: 0 setup and 7 hold pins of 656

Each of the seven got a BUFx2 at the pin. The fixed list of d15217b would
have buffered ``u_bank1/verdict_valid`` and ``u_bank5/verdict_valid`` and
left ``u_bank0/evict_credit`` alone.

At e3f0ef3 the stage then failed in its own repair::

    [INFO RSZ-0094] Found 1262 endpoints with setup violations.
    [INFO RSZ-0046] Found 29438 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1305 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The pass had kept each pin's figures in ``setup_margin`` and
``hold_margin``, the names of the stage's own repair aims (15 ps and 5 ps),
so the repair aimed at the last pin's figures, hundreds of ps. The head of
the stage that had been tried on clean_run_3's database before the commit
stops ahead of the repair, and did not show it. 2c7e012 gives the pass's
figures names of their own, and the stage ran again from its start.

At 2c7e012 the pass chose the same seven pins. The clock-pin pass moved the
``pclk`` leaf ``clkbuf_3_2__f_pclk`` to the middle of its 10 registers
(86.3 um from the farthest before) and gave ``u_core_reset.stage1`` a clock
buffer of its own; the nine changed cells legalized with 1.5 um of
movement at most. The stage took 2,571 s (39 minutes of its own count),
routed the touched nets with no router violation, and its repair, on the
extracted wiring, found one setup endpoint under its 15 ps aim and no hold
endpoint under 5 ps::

    slack_ps             wns_before tns_before  wns_after  tns_after
    shift_setup_SS            439.1        0.0      440.2        0.0
    shift_hold_FF               9.2        0.0        9.2        0.0
    func_setup_SS              14.9        0.0       21.1        0.0
    func_hold_FF                7.2        0.0        9.2        0.0
    router_violations 0

After the mend stage
--------------------

The final stage took 566 s, and the GDS and the power feed-point check
followed. The own checks of ``make signoff`` so far::

    SCAN PASS gfd_bank: 2 chains shift their length with the traced polarity (0:2863, 1:2863) in 1197 s
    SCAN PASS gfd_top: 20 chains shift their length with the traced polarity (...) in 1582 s
    BENCH PASS
    FOURSTATE PASS: 2297 clk cycles checked, 23 requests, 4 probe messages, 26 APB transfers; build 1.6 s, run 27.3 s

The final report gives setup +21.1 ps at SS and hold +9.2 ps at FF, 57,198
cells, 8.0% of them SLVT, and hold buffers 1.92% of the cell area (``make
top-final``, run by hand afterwards, since ``make signoff`` does not call
it; it found the final database built and wrote only the reports).

The top's sign-off run, beside the own checks::

    PASS  clocks       16 of 16 items passed, 4101 s
    PASS  drc          3 of 3 items passed, 5707 s
            note: the deck ran on 377 of the die's 1885 windows; --seed draws others
    figures: ... synth_cells=48201 die_area_um2=1.8053e+05 core_area_um2=1.7837e+05 cell_area_um2=9668.6 wire_length_um=8.7411e+05 power_mw=221.45 period_ns=1 setup_slack_ns=0.021061 hold_slack_ns=0.009205 timed_endpoints=59284 exceptions=8 excepted_endpoints=360 max_delays_ns=1
    SIGNOFF PASS gfd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its items: clock-pin slew 49.0 ps at TT (``u_probe_merge.g_context[4]``),
port skew 24.1 ps on ``clk`` at SS (limit 50) and 9.0 ps on ``pclk``, IR
drop 1.561% on VDD (at ``u_bank7``) and 1.221% on VSS (at ``u_bank0``),
against 2%. The bank's sign-off run was started once more by the last
``make signoff`` and gave the figures above again (``SIGNOFF PASS
gfd_bank: 28 passed``); its items: port skew 20.0 ps, clock-pin slew 51.5
ps, IR drop 0.258% on VDD and 0.296% on VSS.

The top's release run (``signoff run signoff/gfd_top.toml --release -j 6
--out build/signoff/release_gfd_top``), started beside the run above once
the GDS was written::

    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS gfd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The last line of ``make signoff``::

    signoff: views=pass scan=pass reset-apb=pass fourstate=pass flat=pass clock-tree=pass targets=pass gfd_bank=pass gfd_top=pass

Flat timing, both netlists with their parasitics, every bank copy:

==========================  =========  =========  =========  =========
Figure (ps)                 func SS    shift SS   func FF    shift FF
==========================  =========  =========  =========  =========
setup inside the top        +18.9      +410.5     +172.2     +591.7
setup inside the banks      +19.1      +9,019.1   +420.4     +9,420.4
setup top to bank           +40.5      +5,336.7   +461.8     +5,575.8
setup bank to top           +121.4     +5,344.2   +428.1     +5,555.2
hold inside the top         +26.6      +26.6      +9.2       +9.2
hold inside the banks       +24.8      +24.8      +3.6       +3.6
hold top to bank            +88.4      +102.6     +22.8      +22.8
hold bank to top            +59.8      +59.8      +33.3      +33.3
==========================  =========  =========  =========  =========

The flat budget table passes (``BUDGETS PASS``). Its smallest margins are
shift holds at FF against budgets of 0 ps: ``u_bank0/evict_credit`` 10.6 ps
(the pin that the pass had found at -1.5 ps), ``u_bank5/evict_credit`` 15.7,
``u_bank0/inject_valid`` 16.1 and ``u_bank0/slot_valid`` 16.3. The smallest
setup margin is 24.8 ps, ``u_bank7/fill_way`` in shift, an output; the
``slot_port`` inputs keep 39.1 ps at least (``u_bank4``, func).

The clock-tree script gives 547.6 ps of insertion at SS, to
``u_bank5/g_way[2].u_way.u_sram.u_macro/clk``, and 385.0 ps at FF, with a
skew of 85.5 ps at SS and 65.5 ps at FF (limits 600 and 100). The target
scripts pass: hold buffers 5.77% of the bank's cell area and 1.92% of the
top's, SLVT 5.6% and 8.0% of the cells, bank utilization 53.80% placed,
widest channel 8.730 um, latency 12 cycles at most in every bank.

.. image:: img/clean_run_4_top.png

The picture is the routed top (``make top-picture``), scaled to 1,200
pixels wide.

What this run does not show
---------------------------

- It is not one uninterrupted ``make signoff``: it was started three times
  on one build folder, as given at the top. Each later start found the
  finished stages' inputs unchanged by content.
- The bank's database differs from clean_run_3's from the clock-tree stage
  on, with the same inputs (one more mirrored cell in legalization), so the
  flow does not repeat to the byte at that stage.
- The budget pass's figure was compared with the flat table on one
  database (clean_run_3's). In this run its seven buffered pins came out
  at 10.6 ps or more in the flat table, and no pin it left alone came out
  under 15.7 ps.
- The top's release run read ``runs/signoff.csv`` as the run with
  ``--record`` had left it; which of the two writes of the top's rows it
  compared with was not recorded.
- The views' manifests name commit 2c7e012 and a dirty work tree: the
  bank's run with ``--record`` had rewritten ``runs/signoff.csv`` by then.
