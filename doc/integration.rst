Integration
===========

``gfd_top`` is delivered as one hardened block for ASAP7. It holds the spine
of decode, arbitration and crossbars, and eight placed copies of the hardened
bank ``gfd_bank``, so the integrator places a single rectangle with its pins
on three edges, feeds it at a bump grid and clocks it from its southwest
corner. The core clock ``clk`` runs at 1.0 GHz and the APB clock ``pclk`` at
100 MHz, asynchronous to it. The ports and their rules are given in the
interface specification, which this document does not repeat.

Every measured figure names the run it came from. Every figure below was
measured on the final databases of run record ``clean_run_3`` at commit
fdf655a, their sign-off runs and own checks, or the hand-off views that
``make views`` wrote from those databases. On those databases the flat
budget table missed two bank pins, by 1.6 and 0.7 ps; the mend stage's
bank port budget pass closes such pins, and the run record gives the
figures after it. Release 1.0 comes from a later run, ``clean_run_4``, whose
main figures are in the release notes; the notes here were not measured
again on its databases. The scan chain table alone comes from
``clean_run_5``, since the top's RTL of 0350f0c changed the lengths of the
top's chains.

Outline
-------

The block is a wide rectangle. Two rows of four banks face a central
east-west spine, and the north row is mirrored about the x axis, so every bank
turns its pins toward the spine. Coordinates are in um from the die's lower
left corner.

=====================================  =====================================  ============
Item                                   Value                                  Run
=====================================  =====================================  ============
die                                    640.44 x 281.88 (180,527 um2)          clean_run_3
core                                   1.08 inside the die edge, 1.35 at the  clean_run_3
                                       north edge
bank outline                           152.55 x 111.78                        clean_run_3
south row, ``u_bank0`` to ``u_bank3``  R0, y 2.16 to 113.94                   clean_run_3
north row, ``u_bank4`` to ``u_bank7``  MX, y 167.94 to 279.72                 clean_run_3
bank columns, west edge x              2.16, 163.44, 324.576, 485.712         clean_run_3
spine                                  y 113.94 to 167.94 (54.0 um)           clean_run_3
channels between bank columns          8.73, 8.59 and 8.59 um wide            clean_run_3
utilization, banks counted as macros   82.0%                                  clean_run_3
cells placed in the top                57,189                                 clean_run_3
cells of all levels                    214,902                                clean_run_3
=====================================  =====================================  ============

Banks 0 and 4 stand at the west end and banks 3 and 7 at the east end. The
margin between the bank rows and the die edge (2.16 um) holds no rows.

Pins
----

Every signal pin is 0.4 um long and lies on the die edge. The west and east
pins stay within the spine's height, since no east-west wire of the top can
cross a bank. They alternate between M4 and M6. The south pins stand in two
channels and alternate between M5 and M7. The north edge has no pins.

=====  ==================================================  ======  ===============  ========  ============
Edge   Pins                                                Count   Position (um)    Layers    Run
=====  ==================================================  ======  ===============  ========  ============
west   fabric port 0                                       90      y 115.02-124.18  M4, M6    clean_run_3
west   fabric port 1                                       90      y 125.29-134.42  M4, M6    clean_run_3
west   invalidation port                                   106     y 135.52-146.32  M4, M6    clean_run_3
west   fabric port 2                                       90      y 147.47-156.62  M4, M6    clean_run_3
west   fabric port 3                                       90      y 157.69-166.86  M4, M6    clean_run_3
east   result port 0                                       98      y 115.02-127.12  M4, M6    clean_run_3
east   result port 1                                       98      y 128.27-140.37  M4, M6    clean_run_3
east   result port 2                                       98      y 141.52-153.62  M4, M6    clean_run_3
east   result port 3                                       98      y 154.76-166.86  M4, M6    clean_run_3
south  ``clk``                                             1       x 1.10           M7        clean_run_3
south  APB with ``pclk`` and ``presetn``                   87      x 155.77-162.35  M5, M7    clean_run_3
south  ``rst_n``, ``scan_en``, ``scan_mode``, scan chains  43      x 317.05-323.48  M5, M7    clean_run_3
=====  ==================================================  ======  ===============  ========  ============

The APB pins stand in the channel between banks 0 and 1, and the reset and
test pins in the channel between banks 1 and 2. The LEF abstract gives the
exact shape of every pin.

Layers and keep-outs
--------------------

The banks route on M1 to M6 over their whole outline. The top routes its
signals on M2 to M7 and carries its supply grid on M1, M2 and M5 to M9, so
every layer up to M9 is in use somewhere over the die. The abstract therefore
closes M1 to M9 over the whole outline, and only the layers above M9 (``V9``
and ``Pad``) are left to the integrator, for the bump connections.

======  =============================================================  ============
Layer   Use in the block                                               Run
======  =============================================================  ============
M1      cell pins and supply rails                                     clean_run_3
M2, M3  routing (222 and 199 mm of wire), supply rails on M2           clean_run_3
M4, M6  spine buses (315 and 115 mm of wire), west and east pins       clean_run_3
M5      routing, south pins, supply straps in the spine and channels   clean_run_3
M7      clock trunk, south pins, supply straps over the whole die      clean_run_3
M8, M9  supply mesh, supply pins of the abstract on M9                 clean_run_3
======  =============================================================  ============

Inside the block, rows stop 1.08 um from every bank, so no cell stands at a
bank edge, and the six channels between bank columns carry soft placement
blockages that keep the placer out and let repair buffers in. The integrator
has no keep-out to keep inside the outline, since the abstract is fully
closed. Nothing of the integrator's may be routed across the block below
``V9``.

Clock
-----

``clk`` enters at the southwest corner, on M7 at the south edge. A trunk runs
north to the spine and east to its middle, and from there a balanced tree
serves the eight bank clock pins and the top's own leaf clusters. The port
registers at the west and east edges hang on matched branches from the
spine's middle, so they arrive close to the mean of the domain. ``pclk`` has
a small tree of its own in the channel of the APB pins and the west end of
the spine.

The figures below are measured from the ``clk`` pin, flat across the top and
all eight banks on their extracted wiring (``make clock-tree``), except the
mean arrivals and the port-register offsets, which are sign-off's over the
top's own registers.

=============================================================  ===============  ===============  =====  ============
Figure (ps)                                                    SS               FF               Limit  Run
=============================================================  ===============  ===============  =====  ============
insertion to the latest flop or SRAM clock pin                 548.7            386.4            600    clean_run_3
earliest flop                                                  463.5            318.9                   clean_run_3
skew across the domain                                         85.2             67.5             100    clean_run_3
top flops, least / mean / most                                 463.5 / 482.5    318.9 / 332.2           clean_run_3
                                                               / 503.5          / 352.6
bank flops, least / mean / most                                473.2 / 513.2    337.0 / 364.3           clean_run_3
                                                               / 547.1          / 385.1
SRAM clock pins, least / mean / most                           532.6 / 540.9    376.9 / 382.1           clean_run_3
                                                               / 548.7          / 386.4
mean arrival at the top's registers, ``clk``                   474.2            327.1                   clean_run_3
mean arrival at the top's registers, ``pclk``                  114.3            76.2                    clean_run_3
port registers on ``clk``, farthest from the mean (1,280)      16.4             16.3             50     clean_run_3
port registers on ``pclk``, farthest from the mean (83)        12.8             12.6             500    clean_run_3
=============================================================  ===============  ===============  =====  ============

At TT the mean arrival is 377.9 ps on ``clk`` and 88.8 ps on ``pclk``.

Every port budget below counts from the mean arrival of the block's own
registers, not from the ``clk`` pin. The integrator must therefore clock the
neighbours that exchange data with the fabric, result and invalidation ports
about 474.2 ps (SS) to 327.1 ps (FF) later than the edge at the ``clk`` pin,
or take the difference out of the budgets. The block's insertion changes by
147 ps between SS and FF, so a neighbour's tree that tracks it less closely
loses the difference at one of the corners. The Liberty views carry the
block's insertion in their arcs, so chip-level timing with them accounts for
it without these numbers.

The skew lies within the block and needs nothing from the integrator. At
SS it is 85.2 ps, within the limit of 100 ps. The insertion limit of 600 ps
is met by 51.3 ps at SS.

Port budgets
------------

The constraints (``constraints/gfd_top.sdc``) assume that every input is
driven by a ``BUFx4_ASAP7_75t_R`` and every output loaded with 10 fF. An
input's budget is the time after the mean clock arrival by which the
neighbour's data has arrived. An output's budget is the part of the cycle
that the neighbour keeps for itself before its capture edge. Each minimum is
0 ps. The setup figures include 5% OCV and 30 ps of uncertainty, and the hold
figures 10 ps.

The table gives what the block makes of each budget. For an input, the
latest arrival it accepts is the budget plus its setup slack. For an output,
the time left to the neighbour is the budget plus its setup slack. A positive
hold slack at FF is how early an input may change before the mean arrival,
or how much the neighbour may add to its own hold requirement at an output.

========================  =======================================================  ===  ======  ==========  ============  ===========  ============
Group                     Ports                                                    Dir  Budget  Slack, SS   Given back    Hold, FF     Run
                                                                                        (ps)    (ps)        (ps)          (ps)
========================  =======================================================  ===  ======  ==========  ============  ===========  ============
fabric requests           ``fab<p>_valid``, ``_addr``, ``_spid``, ``_opcode``,     in   450     +50.9       501           +7.5         clean_run_3
                          ``_tag``
fabric ready              ``fab<p>_ready``                                         out  450     +179.3      629           +114.2       clean_run_3
results                   ``res<p>_valid``, ``_dpa``, ``_partition``, ``_tag``,    out  500     +174.0      674           +43.9        clean_run_3
                          ``_status``
result ready              ``res<p>_ready``                                         in   500     +50.8       551           +9.3         clean_run_3
invalidations             ``inv_valid``, ``inv_block`` and the other fields        out  400     +258.6      659           +62.3        clean_run_3
invalidation ready        ``inv_ready``                                            in   400     +41.5       442           +22.3        clean_run_3
APB inputs (``pclk``)     ``apb_addr``, ``apb_sel``, ``apb_enable``,               in   5,000   +4,453.6    9,454         +45.5        clean_run_3
                          ``apb_write``, ``apb_wdata``
APB outputs (``pclk``)    ``apb_rdata``, ``apb_ready``, ``apb_slverr``             out  5,000   +4,580.2    9,580         +65.2        clean_run_3
========================  =======================================================  ===  ======  ==========  ============  ===========  ============

The table's figures were read from the hand-off views, whose parasitics
are the flow's own. The smallest hold figure, +7.5 ps at FF on the fabric
requests, is from ``fab3_addr[55]`` into its port stage. Sign-off's own
extraction gives the same path +10.1 ps.

The scan ports carry a nominal 100 ps budget in ``func``, where the chains
stand still, and 4 ns in ``shift``. ``rst_n`` and ``presetn`` are bounded to
1 ns from the pin to their synchronizer, which they meet by 445.7 ps at SS
(clean_run_3).

Resets and synchronizers
------------------------

Each reset pin enters a two-flop synchronizer of its own clock domain.
Every flop has a synchronous reset or none, because no ASAP7 scan flop has an
asynchronous one.

=============  ======  ================================================  ===============================================
Reset          Clock   Synchronizer                                      Reaches
=============  ======  ================================================  ===============================================
``rst_n``      clk     ``u_core_reset`` (``gfd_reset_sync``), then one   every ``clk`` register of the top and, through
                       register for the top and one for each bank        ``bank_rst_n[b]``, of each bank
``presetn``    pclk    ``u_apb_reset`` (``gfd_reset_sync``)              the APB interface (``u_apb``)
=============  ======  ================================================  ===============================================

Both resets are sampled as data, so their clock must run while they are low.
``pclk`` may stop between transfers once ``apb_ready`` has completed one. It
must run during a transfer and while ``presetn`` is low.
``rst_n`` reaches the registers on the fourth rising edge of ``clk`` after it
falls, and releases them on the fourth edge after it rises. It must stay low
across at least two rising edges to be seen for certain. The same holds for
``presetn`` on ``pclk``, one edge sooner, since it has no register after its
synchronizer.

The four-phase APB handshake crosses the clocks through two more
synchronizers: ``u_config.u_request_sync`` carries the request into ``clk``,
and ``u_apb.u_sync`` carries the acknowledge, the core's registered copy of
the synchronized request and its out-of-reset flag into ``pclk``. The APB
side raises a request only while it sees that copy and the acknowledge low,
and an APB reset withdraws a raised request only once the copy shows that
the core has seen it.

What each reset does at the ports, when it is asserted alone:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Ports
     - ``rst_n`` low, ``presetn`` high
     - ``presetn`` low, ``rst_n`` high
   * - fabric
     - Every ``fab<p>_ready`` is low, and requests in flight are lost.
     - Traffic runs on.
   * - result and invalidation
     - Every ``res<p>_valid`` and ``inv_valid`` is low, and results in
       flight are lost.
     - Traffic runs on.
   * - APB
     - Transfers complete with ``apb_slverr`` and read data of zero, and
       change nothing. One that the core answered before the reset reached
       its registers may still complete, up to three ``pclk`` edges later,
       with that answer.
     - ``apb_ready`` and ``apb_slverr`` are low and no transfer is accepted.
       A transfer in progress is applied whole or not at all, and the fabric
       ports do not stay stopped.
   * - after the release
     - A sweep of 256 cycles zeroes every grant row and directory word, with
       the fabric ports not ready and APB held. The first request is
       accepted in the cycle after the sweep.
     - A transfer can be presented in the first ``pclk`` cycle. It reaches
       the core once the core has seen the dropped transfer's request fall
       and withdrawn any acknowledge of it.

A core reset forgets every grant and every tracked block, so the hosts must
drop their copies before it. The section Resets of the interface
specification gives the full rules.

Scan
----

The block has 20 scan chains. None mixes ``clk`` and ``pclk``, so no chain
holds a lockup latch. Every scan flop (``SDFHx*``) has only an inverted
output, so each flop inverts, and a chain of odd length shifts out the
complement of what was shifted in.

==========  ==============================  =====  ============  ============  ============
Chains      Through                         Clock  Flops each    Shifted out   Run
==========  ==============================  =====  ============  ============  ============
0 to 15     bank *b* holds chains 2\ *b*    clk    2,863         inverted      clean_run_5
            and 2\ *b*\ +1
16 to 18    the top's ``clk`` registers     clk    4,543         inverted      clean_run_5
19          the top's ``pclk`` registers    pclk   91            inverted      clean_run_5
==========  ==============================  =====  ============  ============  ============

In ``shift`` the tester drives ``clk`` and ``pclk`` at 100 MHz and holds
``scan_mode`` and ``scan_en`` high. ``scan_en`` selects every flop's scan
input and is also the test enable of every clock gate (``ICGx1_ASAP7_75t_R``),
so gated registers shift too. ``scan_mode`` gates the scan outputs, which are
low whenever it is low. Both must be low in functional operation. The scan
ports have 4 ns budgets in ``shift``, where sign-off finds them with at
least 5,305.6 ps of setup slack at SS and 20.1 ps of hold slack at FF. Every
hold path of the mode passes at FF, the worst by 8.5 ps into the scan input
of a top register (clean_run_3). The shift through every chain is simulated
on the final netlist (``make scan-check-top``). No test patterns are
delivered.

Power
-----

The block has one supply pair, VDD and VSS, at 0.7 V typical. It is fed at a
bump grid of 16 um pads on a 50 um pitch. VDD bumps stand at
(25 + 50\ *i*, 25 + 50\ *j*) um and VSS bumps are offset by half a pitch in
both directions, at (50 + 50\ *i*, 50 + 50\ *j*) um. Each pad connects to
the M9 straps of its own net that lie under it. The sign-off configuration
feeds the grid at three points on each such strap, 6 um apart
(``signoff/gfd_top.power.toml``).

======================================  ==================================================  ============
Item                                    Value                                               Run
======================================  ==================================================  ============
bumps                                   65 VDD (13 x 5), 60 VSS (12 x 5)                    clean_run_3
feed points                             255 VDD, 240 VSS                                    clean_run_3
M9 straps (supply pins of the LEF)      1.6 um wide, 53 VDD and 54 VSS, one pair every      clean_run_3
                                        12 um, vertical
M8 mesh                                 1.6 um straps, one pair every 6 um, horizontal      clean_run_3
M7 straps                               0.544 um, one pair every 10.8 um, over the whole    clean_run_3
                                        die, with vias onto the banks' M6 pins
M5, M6 straps                           spine and channels, one pair every 10.8 um          clean_run_3
bank supply pins                        M6 straps, 21 VDD and 21 VSS                        clean_run_3
======================================  ==================================================  ============

The static drop allowed on each rail is 3% of the supply, shared as 1% inside
a bank and 2% at the top, because the drops of the two levels add. The sum
below adds each level's worst point, which lie in different places, so it
bounds the drop from above.

====  ===============  ==================================  =====  =====  =========================
Rail  Bank             Top                                 Sum    Limit  Run
====  ===============  ==================================  =====  =====  =========================
VDD   0.26% (1.80 mV)  1.56% (10.9 mV, in ``u_bank7``)     1.82%  3%     clean_run_3
VSS   0.30% (2.07 mV)  1.22% (8.55 mV, in ``u_bank0``)     1.52%  3%     clean_run_3
====  ===============  ==================================  =====  =====  =========================

Both rails of the top are within their 2% share. The drop maps of the top
stand in its run record.

Power on the bench's sustained workload, at TT, with activity from a run
without cell delays (so glitch power is left out):

====================================  ==========  ============
Part                                  mW          Run
====================================  ==========  ============
whole block                           221.5       clean_run_3
eight banks, 25.2 each                201.6       clean_run_3
of a bank, its six SRAMs              20.2        clean_run_3
of a bank, its clock                  2.7         clean_run_3
the top's own cells                   20.0        clean_run_3
of the top, its clock                 10.4        clean_run_3
of the top, leakage                   0.16        clean_run_3
====================================  ==========  ============

The SRAMs' power comes from their typical view and the planned 3 mW for each
256x64 and 5 mW for each 256x128 at one access a cycle, so the bank's power
and every drop are estimates.

Views
-----

``make views`` writes both levels' views from their final databases into
``build/gfd_top/views`` and ``build/gfd_bank/views``. Each folder holds a
``MANIFEST`` that lists every view with the file it was made from, that
file's sha256, and the commit and state of the work tree. Each stage runs
again only when the content of its inputs changes.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``NAME.gds``
     - The layout. The top's holds the banks' layout as instances.
   * - ``NAME.lef``
     - Abstract with every signal pin, the supply pins (the top's M9 straps,
       the bank's M6 straps) and one obstruction over the outline on every
       layer in use (M1 to M9 for the top, M1 to M6 for the bank).
   * - ``NAME_ss.lib``, ``NAME_tt.lib``, ``NAME_ff.lib``
     - Timing model at one corner, each written in an OpenROAD session with
       only that corner loaded. The top's model is written over the bank's
       model of the same corner.
   * - ``NAME.v``
     - Netlist without fill and tap cells. The top's instantiates
       ``gfd_bank`` eight times.
   * - ``NAME.spef``
     - Extracted parasitics. The kit has one set of extraction rules, so this
       one file serves every RC corner. The top's treats the banks as black
       boxes.
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - The constraints of each mode as sign-off reads them, with propagated
       clocks. The port delays name the register nearest the mean clock
       arrival as their reference pin, so each file goes with its own level's
       netlist.

The views were read back to check them (clean_run_3). Both LEF abstracts
read into OpenROAD, and their signal pins match their netlist's ports (989
bits for the top, 208 for the bank). All six Liberty files read into sta.
Each netlist with its SPEF and its SDC timed in sta as sign-off times it:

=========  =====  ==========  ===========  ===========  ============
Level      Mode   Setup, SS   Hold, SS     Hold, FF     Run
                  (ps)        (ps)         (ps)
=========  =====  ==========  ===========  ===========  ============
gfd_top    func   +16.3       +22.1        +7.5         clean_run_3
gfd_top    shift  +440.9      +28.8        +9.7         clean_run_3
gfd_bank   func   +10.6       +24.5        +5.0         clean_run_3
gfd_bank   shift  +5,199.4    +20.3        +5.3         clean_run_3
=========  =====  ==========  ===========  ===========  ============

The views leave out the following, and figures that rest on them are
estimates:

- The SRAMs (``fakeram_256x64``, ``fakeram_256x128``) have a typical timing
  view only, used at every corner with a 10% derate. Every SS and FF figure
  of either level, and both levels' Liberty, rest on it.
- The Liberty models describe the boundary only. Paths between the block's
  own registers are closed inside it, and the models carry no power.
- The models are written without drivers on the inputs, since the
  integrator's cells drive the pins.
- The bank's model is a set of measured tables: setup and hold at each
  input against the slews at the pin and at ``clk``, with the bank's derates
  in force, and an input slew limit of 320 ps. The top's model is the tool's
  own, for a sharp edge at every pin, since its ports run on two clocks with
  budgets counted from a register. The project's flat run over both levels'
  netlists and SPEF reads +64.3 ps at SS from the top into the banks and
  +16.3 ps inside the top (clean_run_3).
- The top's models at SS give the ``clk`` clock-tree path for a rising edge
  as 414.3 ps for the minimum and 291.9 ps for the maximum (clean_run_3),
  the minimum above the maximum. The cause is not traced. The insertion
  figures of the section Clock are the measured ones.
- OpenSTA passes no clock through a clock gate whose test enable is held
  high, so in ``shift`` it leaves the gated registers untimed (18,714
  endpoints of the top, 4,599 of the bank, with these SDC files). Sign-off
  times them.
- The abstracts carry no antenna data.

Latency
-------

Without contention a result is valid on ``res<p>_valid`` in cycle 10 after
the port register, and a back-invalidation on ``inv_valid`` by cycle 12. The
limit for both is 12 cycles at the farthest bank. The bench's latency run
measures each bank where it stands.

=====  ===================  =========================  ================================
Bank   Result (cycles)      Invalidation (cycles)      Run
=====  ===================  =========================  ================================
0-7    10                   12                         clean_run_3
=====  ===================  =========================  ================================
