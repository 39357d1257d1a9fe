Both levels from a clean build folder
=====================================

``make signoff TOP_THREADS=8 SIGNOFF_ARGS=--record`` was started on an empty
build folder at commit e1791e6. The bank and the top were built at 8 threads,
and four commits went in before the stages they change ran, each tried first
on the databases of record top_route_3:

- b83445d, the ECO stage keeps non-default rules that widen wires (before the
  bank's ECO stage);
- 825ecec, the top's clock tree moves a leaf buffer to the group it keeps
  (before the top's tree);
- 295fa17, d9cf5ca and b886481, three faults that stopped the run after
  the top's final stage, each fixed and the run started again from there: the top GDS did not
  name the bank's view GDS as a prerequisite, the top's timing view stopped
  on ports whose budgets count from a register, and KLayout's DEF reader took
  the bank's LEF from the DEF's folder and put the north banks on the south
  row (seen by sign-off's lvs). The final stage was run again to rename the
  nets that share a name with an instance (below).

The run's last pass, from the top's GDS on, is the one recorded here:
commit b886481. The bank passes sign-off. The top passes every check but
setup, which misses by 3.7 ps at 11 endpoints. In the run itself the top's
verdict was FAIL, because the pending list still held rows for electrical and
clocks, which now pass. With those rows removed, sign-off was run again on the
same build (``--out build/signoff/gfd_top.repeat``) and gave SIGNOFF OPEN.

=================================  ==============  ==============
Figure                             top_route_3     this run
=================================  ==============  ==============
bank setup WNS at SS, sign-off     +21.1 ps        +10.4 ps
bank hold WNS at FF, sign-off      +5.0 ps         +2.1 ps
bank verdict                       PASS            PASS
top setup WNS at SS, sign-off      +0.5, -1.5 out  -3.7 ps (11)
top hold WNS at FF, sign-off       +5.8 ps         +5.0 ps
slew over the limit, sign-off      4 pins, 457 ps  none
clock-pin slew at TT, sign-off     70.9 ps         54.7 ps
port skew clk / pclk, sign-off     34.5 / 11.6 ps  19.6 / 13.2 ps
IR drop VDD / VSS, sign-off        1.56% / 1.22%   1.56% / 1.22%
top verdict                        FAIL            OPEN (slack)
flat setup top to bank             -45.0 ps        +15.2 ps
flat setup inside the top          -3.7 ps         -3.7 ps
flat hold at FF                    +3.6 ps         +3.4 ps
flat insertion at SS               587.5 ps        557.6 ps
flat skew at SS / FF               114.9 / 98.9    86.6 / 72.3 ps
bank clock pins at SS, final       337.9-372.7     323.5-335.2 ps
flat budget overruns               8 pin groups    1 pin, 2.7 ps
cells at the top, final            57,090          57,232
hold buffers at the top            2,769, 2.08%    2,546, 1.91%
=================================  ==============  ==============

The bank's figures of top_route_3 are those of record bank_route_4. The scan
shift check (20 chains at the top, 2 in the bank), the four-state run, the
clock-tree script and the target scripts pass.

Stage times
-----------

Bank: synthesis to global route 5 minutes, detailed route 52, ECO 18, final
and GDS 2. Top: synthesis 30 s, power grid 87 s, global placement 201 s,
placement 65 s, clock tree 438 s, global route 532 s (no overflow), detailed
route 1,514 s (no violation, no antenna violation), ECO 1,665 s, mend 927 s,
final 233 s. Sign-off took 10 minutes at the bank and 36 minutes at the top,
drc most of it.

Bank clock pins
---------------

In top_route_3 the bank clock pins spread 35 ps at final against 2.4 ps on the
global routes, which took the flat skew to 114.9 ps. The wires of the
clock_root net, traced on the databases of each stage::

    9_route.odb   M6 run 165.3 to 486.2 um at width 64 nm (the trunk rule)
    6_final.odb   the same run with TAPER on every segment, so 32 nm wide

The ECO stage lifts every non-default rule for its route, since the router
otherwise rips the clock tree's roots up again. That served the tree
builder's rules, which only double the spacing, but the top's trunk rule also
doubles the M6 and M7 width, and the router wrote the trunk back at the
default width. Its wire delay from the root to the west half rose from 22 to
52 ps (168 ps of slew). The ECO stage now keeps any rule that widens a wire.
On top_route_3's routed database the ECO stage then gave bank clock pins of
330.0 to 339.3 ps (9.3 ps), func setup +6.1 ps and hold at FF +2.4 ps (were
+0.4 and -4.1), with no router markers. In this run the pins spread 11.7 ps at
final (323.5 to 335.2 ps at SS).

APB clock pins
--------------

The three worst clock pins of top_route_3 (70.9 ps at TT) were APB registers
that stayed on their leaf buffer after its far groups were split off, 56 to
76 um from it. The buffer now moves to the middle of the group it keeps
(7 leaves moved). Sign-off's clocks check passes.

Scan wires
----------

The channel waypoints of commit 6c70892 were routed here for the first time.
The scan outputs of banks 3 and 7 no longer go round through the spine, and
sign-off's electrical check passes.

Nets named as instances
-----------------------

The waypoints' nets share their buffers' names (channel_waypoint_N). SPEF
writes a net's inner nodes as net:index, and a reader took
channel_waypoint_37:42 for a pin of the instance, so 26 drivers had no
parasitics. The final stage now renames such nets.

Setup at the top
----------------

Detailed route left func setup at +5.8 ps at SS. The ECO stage's full reroute
took it to -30.7 ps, on the enables of the clock gates of port 0's decode and
head, and the mend stage brought it to -3.7 ps, where its repair stopped
(RSZ-0062, unable to repair all setup violations). Sign-off reads the same
figure::

    fail setup/func/SS: -0.003733 ns (at least 0), u_arbiter.room_two_q[7]$_SDFF_PN0_/QN
      to u_probe_merge.g_context[1].u_context.u_gate.u_icg_part1/ENA; 11 of 29130 endpoints miss

Ten of the 11 endpoints are clock-gate enables, whose clock comes 35 to 100
ps ahead of the registers by design. A second mend pass with a 15 ps setup
margin was tried on a copy of the mended database and stopped with signal 11
in the resizer's Vt swap (grt::GlobalRouter::addDirtyNet under
dbInst::swapMaster). No further ECO was run, and the miss stays in the
pending list.

Budgets
-------

The flat budget table of top_route_3 found the east banks' retire outputs
using 495 ps of the top's time against 420, and their scan inputs 635 ps
against 560. The bank's own paths to and from those pins had 270 ps or more
to spare, so commit e1791e6 re-derived the budgets (retire outputs 560 ps,
scan inputs 700 ps in func and 4.6 ns in shift) and the bank was closed again
in this run. One overrun remains::

    overrun shift hold u_bank5/verdict_probe[2] 27.3 ps against 30.0 ps (2.7 ps over)

The flat hold path through that pin passes.

APB transfers across a core reset
---------------------------------

A probe of the surviving mutants of the configuration controller found that a
core reset which starts about 20 to 45 ns after ``apb_sel`` rises lets the
transfer complete after the reset without ``apb_slverr`` and with read data of
zero. ``make bench-reset-apb`` sweeps a 12-cycle core reset across 41 points
of INFO reads, reads of an unlisted address and grant writes, in mid-traffic,
and fails on the frozen RTL::

    ERROR cycle 22753: swept read of 0040, core reset 20.8 ns after apb_sel rose,
      completed 17.2 ns after rst_n rose: unlisted address completed without apb_slverr
    BENCH FAIL: 12 errors in test core_reset_apb

The run is not in the sign-off bench list, which holds at most twelve runs.
The twelve listed runs still pass with the bench's changes (sign-off's bench
check, 16 of 16 items). The RTL has not been changed.

Not run or unchecked
--------------------

The figures of the table are from this run only. The clean-checkout CI run
was made at commit 825ecec with three sign-off jobs (green, 1,964 s), before
the last fixes; CI was run again on the landing commit (see the README).
Release 1.0 was not made, since the top is not signed off.
