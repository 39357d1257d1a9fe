Top with the closure fixes of hold, slew, clock slew and IR
===========================================================

The top was built again from its bank placement (``banks`` stage) on the
bank of record bank_route_4 and its views, at 8 threads, with the changes of
commits 80ca73e, c8b6886 and 96f4e52:

- the spine's edge rails reach the strap grid, with a check on every row
  rail, and M8 runs at half the M9 pitch;
- the margins between the bank rows and the die edge are closed to
  east-west wires;
- far sinks of a clock leaf get a buffer of their own, and the top's four
  scan chains are ordered again by clock leaf once the tree is built;
- a mend stage follows the ECO stage's full reroute. It repairs slew and hold
  on the extracted wiring and routes only what it touched.

The bank was not rebuilt in this folder. It was rebuilt in a second folder
with the common ECO stage (``make bank-final bank-gds``): its ECO and final
databases are byte-identical to those of record bank_route_4, so the bank's
sign-off stands. The top's ECO database was kept (make's ``-o``) when the
mend stage's delay-cell pass was made a setting, since that pass never runs
in the ECO stage.

=================================  ==============  ==============
Figure                             top_route_2     this run
=================================  ==============  ==============
setup WNS at SS, sign-off (ps)     +3.0            +0.5, -1.5 out
hold WNS at FF, sign-off (ps)      -3.4 (5 miss)   +5.8
slew over the limit, sign-off      8 pins, 448 ps  4 pins, 457 ps
clock-pin slew at TT, sign-off     144 ps, 15      70.9 ps, 3
IR drop VDD / VSS, sign-off        2.08% / 5.85%   1.56% / 1.22%
hold buffers (cells, share)        8,646, 6.23%    2,769, 2.08%
cells                              62,858          57,090
flat setup top to bank (ps)        -13.3           -45.0
flat setup inside the top (ps)     --              -3.7
flat hold at FF (ps)               -3.4            +3.6
flat clock skew at SS (ps)         96.4            113.8
flat insertion at SS (ps)          576.5           578.3
run time, tree to final (s)        5,796           6,616
=================================  ==============  ==============

Stage times: clock tree 709 s, global route 1,343 s (no overflow), detailed
route 1,573 s (no violation, no antenna violation), ECO 1,757 s, mend 981 s,
final 251 s.

Hold at FF
----------

On top_route_2's worst hold path the capture clock came 84 ps after the
launch clock, across two clock leaves, on a scan path. The chains had been
stitched by location before the tree existed. They are now ordered again
after the tree, leaf by leaf::

    scan chain 16: 4542 registers on 459 leaves, 458 leaf changes
    scan chain 19: 88 registers on 11 leaves, 10 leaf changes
    scan registers reordered: 13715, repair buffers removed: 9

The repair's count is explained by the databases. ``RSZ-0032 Inserted N hold
buffers`` counts the places where buffers went in, and a place can take a
string of BUFx2 cells. In top_route_2 the ECO stage's 616 places held 4,353
cells (8,646 in all), since the scan paths needed up to 84 ps each. Here the
count of cells named hold* equals the sum of the messages at every stage:

=====================  ===========  =============
Stage                  Message      Cells after
=====================  ===========  =============
clock tree             2,043        2,043
global route           128          2,171
ECO                    486          2,657
mend                   112          2,769
=====================  ===========  =============

The ECO stage's full reroute left func hold at -4.1 ps at FF on its own
figures, and the mend stage, which repairs on the extracted wiring and routes
only the 272 nets it touched, brought it to +4.9 ps. Sign-off reads +5.8 ps at
FF in both modes, and flat timing +3.6 ps.

The mend stage's delay-cell pass was tried first. Its one delay cell left
every cell of the top unlocked for legalization (57,091 cells), and 58,495
nets, the clock nets among them, were to be routed again. The run was
stopped, and the pass is off at the top. Why the lock failed is not traced.

Slew at SS
----------

The two worst pins of top_route_2 (``wire16641/A``, ``wire16664/A``) are the
scan outputs of banks 7 and 3. Their repair buffers stood at the foot of the
channel east of bank 2, and the wire then ran 156 um west along the margin
under bank 2 to the test pins, where no row exists and so no buffer can
stand. This run closes the margins to east-west wires (M2, M4, M6). The
placement estimate still took the short way, so repair put the buffers in
the same place, and the routed wire now goes back up the channel, through the
spine and down the test channel unbuffered: 457 ps on the same two pins, and
-1.5 ps of output setup at ``scan_out[6]``. The mend stage found 40 slew
misses on the extracted wiring and repaired the others.

Placement now gives every south-edge pin whose logic lies in the spine or in
a bank a buffer at its channel's spine end (commit 6c70892, 85 buffers), so
that repair buffers the real path. It was tried at placement only.

Clock-pin slew at TT
--------------------

The 15 pins of top_route_2 were the APB registers beside the south-edge
pins, on two ``pclk`` leaves that also clocked registers in the spine, 77 um
and 47 um away. Every leaf whose sinks spread over more than 40 um is now
split into groups of at most 20 sinks within 30 um, each group but the
nearest with a buffer of its own fed from the leaf's input::

    leaf clknet_3_3__leaf_pclk: sinks over 3.3 by 77.2 um, split in 3
    leaf clknet_leaf_65_clock_registers_2: sinks over 118.2 by 5.4 um, split in 3
    leaf buffers added for far sinks: 24

Three pins remain over the bar: 70.9 ps at ``apb_rdata[13]`` (TT).

IR drop at the top
------------------

The VSS drop of top_route_2 (41 mV at x 1.3 um, y 166.86 um) lay on the
spine's last row. The core grid stopped its straps at the banks' placement
halo, which is exactly where the spine's first and last rows end, so the
outer rail of each got no via stack and drew its current along the M1 and M2
rails from the channels, up to 160 um away (every cell over 14 mV lay on
those two rows). The grid now stops one row short of the halo, and the pdn
stage checks that every row rail meets a via stack at least every two strap
pitches::

    old grid:  rail at y 166.860 um in row ROW_613: 160.4 um without a via stack
               ERROR: 2 row rails go over 21.6 um without a via stack to the straps
    new grid:  rail taps: longest gap 10.8 um, 0 rails over 21.6 um

The VDD drop of 2.08% sat at bank 7. The solver feeds a bank near the middle
of its M6 pins, and in top_route_2 one M7 strap there carried 4.3 mA to the
nearest M8 strap up to 6 um away. M8 now runs at 6 um instead of 12.

Sign-off's ir check now passes on both rails, against the top's share of 2%::

    VDD.log: Worstcase IR drop: 1.09e-02 V   Percentage drop  : 1.56 %   (at u_bank7)
    VSS.log: Worstcase IR drop: 8.56e-03 V   Percentage drop  : 1.22 %   (at u_bank0)

With the bank's own 0.28% (record bank_route_4) the sum is 1.84% on VDD, under
the 3% of the requirements. The drop maps below were drawn from the run's node
voltages by ``scripts/drop_map.py`` (``make top-drop-maps``), which stops on a
file without a node table (tried on one). The banks appear as single points,
because the solver gives each bank one node.

.. image:: img/top_route_3_drop_VDD.png

.. image:: img/top_route_3_drop_VSS.png

Flat timing and the clock
-------------------------

``make flat-timing clock-tree`` on the final netlists and SPEF. Hold passes
at FF in both modes. Setup fails on one path into bank 3::

    -45.0  g_launch[0].u_launch.pick_port[0]/QN -> u_bank3/u_slot.block_0[11]/D
           place11359/Y (BUFx3) to u_bank3/hold4245/A: 251 ps of wire, 761 ps of slew
    -3.7   res1_ready -> g_result[1].u_result.u_queue.stored[2]/D

The top's own analysis does not see the 761 ps at the bank's pin, because the
bank's view gives its inputs no slew limit, so no repair buffers that wire.
The views that give the inputs a limit and the derates are under way and not
in this run. The clock check fails on skew: 113.8 ps at SS (98.5 at FF)
against 100, from 464.5 ps at the earliest top register to 578.3 ps in bank 5.
The top's registers spread 73.8 ps at final on the flow's report, against
59.5 in top_route_2, and the bank clock pins 35 ps (337.9 to 372.7 ps), against
2.4 ps on the global routes; the cause is not traced.

Sign-off
--------

``signoff run signoff/gfd_top.toml -j 8 --record`` (42 minutes) gives
SIGNOFF FAIL with 24 checks passed. Setup between registers is +0.5 ps at SS
and hold +5.8 ps at FF in both modes. The port registers lie within 34.5 ps
of the mean on ``clk`` (bar 50) and 11.6 ps on ``pclk`` (bar 500). drc ran
its 258 rules clean, and lvs, gatesim, equiv, mutants, coverage and the
goals (die area 180,527 um2 against 183,400) pass. ir fails only because its
pending row has nothing left under it, and the row is removed. The checks
that do not pass::

    fail output_setup/func/SS: -0.00146 ns, u_bank3/scan_out[0] to scan_out[6]
    fail slew/func/SS: 4 pins over; worst wire16664/A 0.4573 ns (at most 0.32)
    fail slew/func/TT: 70.901 ps (at most 60), apb_rdata[13]/CLK; 3 of 13715 pins over

Scan shift passes on the final top (20 chains, 644 s), and the target
scripts pass: channels 8.73 um, SLVT 8.39% of cells, hold buffers 2.08% of
the cell area, latency 12 cycles in every bank.

.. image:: img/top_route_3.png

Flat run with the new scripts
-----------------------------

After the views' record (views_flat), ``make flat-timing clock-tree`` ran
again on this run's final databases with the budget table and the clock
script that reads the latest edge without derates (commit 41d0820). Timing
gives the same figures as above. The budget table fails on 8 of the bank
pins' groups, all at SS::

    overrun func setup u_bank3/ret_eviction 493.1 ps against 420.0 ps (73.1 ps over)
    overrun func setup u_bank3/ret_valid 484.6 ps against 420.0 ps (64.6 ps over)
    overrun func setup u_bank3/scan_in[1] 634.8 ps against 560.0 ps (74.8 ps over)
    overrun func setup u_bank7/scan_in[0] 599.1 ps against 560.0 ps (39.1 ps over)

and the same four in shift. The scan inputs of banks 3 and 7 come from the
test pins the same way round as the scan outputs above. The clock script now
gives 587.5 ps of insertion and 114.9 ps of skew at SS, and 425.9 and 98.9 ps
at FF (against 578.3 and 113.8 at SS with the earlier script, which averaged
early and late arrivals).
