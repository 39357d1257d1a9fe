Integration
===========

``gfd_top`` is delivered as one hardened block for ASAP7. It holds the spine
of decode, arbitration and crossbars, and eight placed copies of the hardened
bank ``gfd_bank``, so the integrator places a single rectangle with its pins
on three edges, feeds it at a bump grid and clocks it from its southwest
corner. The core clock ``clk`` runs at 1.0 GHz and the APB clock ``pclk`` at
100 MHz, asynchronous to it. The ports and their rules are given in the
interface specification, which this document does not repeat.

Every measured figure names the run it came from. ``clean_run_1`` is the run
record of the latest build of both levels, from an empty build folder.
``top_route_3`` and ``top_route_2`` are earlier tops with the same outline,
pins and banks, and ``bank_route_4`` the bank before it. Figures marked
``views`` were read from the hand-off views that ``make views`` wrote from
the final databases of top_route_2 and bank_route_4. The bank is signed off.
The top is not, and its open items stand in the sign-off pending list with
their figures.

Outline
-------

The block is a wide rectangle. Two rows of four banks face a central
east-west spine, and the north row is mirrored about the x axis, so every bank
turns its pins toward the spine. Coordinates are in um from the die's lower
left corner.

=====================================  =====================================  ============
Item                                   Value                                  Run
=====================================  =====================================  ============
die                                    640.44 x 281.88 (180,527 um2)          top_route_2
core                                   1.08 inside the die edge               top_route_2
bank outline                           152.55 x 111.78                        bank_route_4
south row, ``u_bank0`` to ``u_bank3``  R0, y 2.16 to 113.94                   top_route_2
north row, ``u_bank4`` to ``u_bank7``  MX, y 167.94 to 279.72                 top_route_2
bank columns, west edge x              2.16, 163.44, 324.576, 485.712         top_route_2
spine                                  y 113.94 to 167.94 (54.0 um)           top_route_2
channels between bank columns          8.73, 8.59 and 8.59 um wide            top_route_2
utilization, banks counted as macros   82.3%                                  top_route_2
cells placed in the top                57,090                                 top_route_3
cells of all levels                    214,705                                top_route_2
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
west   fabric port 0                                       90      y 115.02-124.18  M4, M6    top_route_2
west   fabric port 1                                       90      y 125.29-134.42  M4, M6    top_route_2
west   invalidation port                                   106     y 135.52-146.32  M4, M6    top_route_2
west   fabric port 2                                       90      y 147.47-156.62  M4, M6    top_route_2
west   fabric port 3                                       90      y 157.69-166.86  M4, M6    top_route_2
east   result port 0                                       98      y 115.02-127.12  M4, M6    top_route_2
east   result port 1                                       98      y 128.27-140.37  M4, M6    top_route_2
east   result port 2                                       98      y 141.52-153.62  M4, M6    top_route_2
east   result port 3                                       98      y 154.76-166.86  M4, M6    top_route_2
south  ``clk``                                             1       x 1.10           M7        top_route_2
south  APB with ``pclk`` and ``presetn``                   87      x 155.77-162.35  M5, M7    top_route_2
south  ``rst_n``, ``scan_en``, ``scan_mode``, scan chains  43      x 317.05-323.48  M5, M7    top_route_2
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
M1      cell pins and supply rails                                     top_route_2
M2, M3  routing (202 and 188 mm of wire), supply rails on M2           top_route_2
M4, M6  spine buses (309 and 128 mm of wire), west and east pins       top_route_2
M5      routing, south pins, supply straps in the spine and channels   top_route_2
M7      clock trunk, south pins, supply straps over the whole die      top_route_2
M8, M9  supply mesh, supply pins of the abstract on M9                 top_route_2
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
insertion to the latest flop or SRAM clock pin                 557.6            395.5            600    clean_run_1
earliest flop                                                  471.0            323.1                   clean_run_1
skew across the domain                                         86.6             72.3             100    clean_run_1
top flops, least / mean / most                                 471.0 / 494.3    323.1 / 341.0           clean_run_1
                                                               / 523.1          / 371.1
bank flops, least / mean / most                                478.3 / 520.7    341.6 / 371.3           clean_run_1
                                                               / 555.4          / 395.1
SRAM clock pins, least / mean / most                           538.5 / 548.6    381.6 / 389.3           clean_run_1
                                                               / 557.6          / 395.5
mean arrival at the top's registers, ``clk``                   485.9            335.9                   clean_run_1
mean arrival at the top's registers, ``pclk``                  111.8            75.2                    clean_run_1
port registers on ``clk``, farthest from the mean (1,280)      19.6             15.1             50     clean_run_1
port registers on ``pclk``, farthest from the mean (83)        13.2             15.3             500    clean_run_1
=============================================================  ===============  ===============  =====  ============

At TT the mean arrival is 387.9 ps on ``clk`` and 87.2 ps on ``pclk``.

Every port budget below counts from the mean arrival of the block's own
registers, not from the ``clk`` pin. The integrator must therefore clock the
neighbours that exchange data with the fabric, result and invalidation ports
about 505.7 ps (SS) to 356.7 ps (FF) later than the edge at the ``clk`` pin,
or take the difference out of the budgets. The block's insertion changes by
149 ps between SS and FF, so a neighbour's tree that tracks it less closely
loses the difference at one of the corners. The Liberty views carry the
block's insertion in their arcs, so chip-level timing with them accounts for
it without these numbers.

The skew lies within the block and needs nothing from the integrator. At
SS it is 113.8 ps, over the limit of 100 ps, which is open (top_route_3).
The insertion limit of 600 ps is met by 21.7 ps at SS.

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
fabric requests           ``fab<p>_valid``, ``_addr``, ``_spid``, ``_opcode``,     in   450     +43.2       493           -0.4         views
                          ``_tag``
fabric ready              ``fab<p>_ready``                                         out  450     +200.8      651           +90.9        views
results                   ``res<p>_valid``, ``_dpa``, ``_partition``, ``_tag``,    out  500     +202.5      703           +37.1        views
                          ``_status``
result ready              ``res<p>_ready``                                         in   500     +35.5       536           +10.2        views
invalidations             ``inv_valid``, ``inv_block`` and the other fields        out  400     +296.2      696           +62.1        views
invalidation ready        ``inv_ready``                                            in   400     +73.1       473           +26.1        views
APB inputs (``pclk``)     ``apb_addr``, ``apb_sel``, ``apb_enable``,               in   5,000   +4,491.3    9,491         +10.6        views
                          ``apb_write``, ``apb_wdata``
APB outputs (``pclk``)    ``apb_rdata``, ``apb_ready``, ``apb_slverr``             out  5,000   +4,652.1    9,652         +93.9        views
========================  =======================================================  ===  ======  ==========  ============  ===========  ============

The hold figure of the fabric requests is a miss of 0.4 ps at FF, from
``fab0_addr[39]`` into its port stage, read with the flow's parasitics.
Sign-off's own extraction does not show it. Until it is mended the neighbour
must hold the fabric request fields for 0.4 ps past the mean arrival.

The scan ports carry a nominal 100 ps budget in ``func``, where the chains
stand still, and 4 ns in ``shift``. ``rst_n`` and ``presetn`` are bounded to
1 ns from the pin to their synchronizer, which they meet by 399.7 ps at SS.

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
``rst_n`` reaches the registers on the fourth rising edge of ``clk`` after it
falls, and releases them on the fourth edge after it rises. It must stay low
across at least two rising edges to be seen for certain. The same holds for
``presetn`` on ``pclk``, one edge sooner, since it has no register after its
synchronizer.

The four-phase APB handshake crosses the clocks through two more
synchronizers: ``u_config.u_request_sync`` carries the request into ``clk``,
and ``u_apb.u_sync`` carries the acknowledge and the core's out-of-reset flag
into ``pclk``.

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
       the core once the core has withdrawn its acknowledge of the dropped
       transfer.

An APB reset alone is handled as the table says only while ``clk`` runs above
about 850 MHz with ``pclk`` at 100 MHz. A grant-table read that the reset
drops is still answered by the core six cycles after it started, and with a
slower ``clk`` that answer can reach the APB side after the reset and
complete the next transfer with the dropped read's data
(``make bench-reset-apb-alone`` with ``TRACE_PERIOD=1.25`` shows it).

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
0 to 15     bank *b* holds chains 2\ *b*    clk    2,863         inverted      top_route_2
            and 2\ *b*\ +1
16, 17      the top's ``clk`` registers     clk    4,542         true          top_route_2
18          the top's ``clk`` registers     clk    4,543         inverted      top_route_2
19          the top's ``pclk`` registers    pclk   88            true          top_route_2
==========  ==============================  =====  ============  ============  ============

In ``shift`` the tester drives ``clk`` and ``pclk`` at 100 MHz and holds
``scan_mode`` and ``scan_en`` high. ``scan_en`` selects every flop's scan
input and is also the test enable of every clock gate (``ICGx1_ASAP7_75t_R``),
so gated registers shift too. ``scan_mode`` gates the scan outputs, which are
low whenever it is low. Both must be low in functional operation. The scan
ports have 4 ns budgets in ``shift``, where sign-off finds +399.7 ps of setup
slack at SS and a hold miss of 3.4 ps at FF on 5 scan inputs of top
registers (top_route_2, open). The shift through every chain is simulated on
the final netlist (``make scan-check-top``). No test patterns are delivered.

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
bumps                                   65 VDD (13 x 5), 60 VSS (12 x 5)                    top_route_2
feed points                             255 VDD, 240 VSS                                    top_route_2
M9 straps (supply pins of the LEF)      1.6 um wide, 53 VDD and 54 VSS, one pair every      top_route_2
                                        12 um, vertical
M8 mesh                                 1.6 um straps, one pair every 6 um, horizontal      top_route_3
M7 straps                               0.544 um, one pair every 10.8 um, over the whole    top_route_2
                                        die, with vias onto the banks' M6 pins
M5, M6 straps                           spine and channels, one pair every 10.8 um          top_route_2
bank supply pins                        M6 straps, 21 VDD and 21 VSS                        bank_route_4
======================================  ==================================================  ============

The static drop allowed on each rail is 3% of the supply, shared as 1% inside
a bank and 2% at the top, because the drops of the two levels add. The sum
below adds each level's worst point, which lie in different places, so it
bounds the drop from above.

====  ===============  ==================================  =====  =====  =========================
Rail  Bank             Top                                 Sum    Limit  Run
====  ===============  ==================================  =====  =====  =========================
VDD   0.28% (1.99 mV)  1.56% (10.9 mV, in ``u_bank7``)     1.84%  3%     bank_route_4, top_route_3
VSS   0.28% (1.98 mV)  1.22% (8.6 mV, in ``u_bank0``)      1.50%  3%     bank_route_4, top_route_3
====  ===============  ==================================  =====  =====  =========================

Both rails of the top are within their 2% share. The drop maps of the top
stand in its run record.

Power on the bench's sustained workload, at TT, with activity from a run
without cell delays (so glitch power is left out):

====================================  ==========  ============
Part                                  mW          Run
====================================  ==========  ============
whole block                           221.5       top_route_2
eight banks, 25.2 each                201.6       bank_route_4
of a bank, its five SRAMs             20.2        bank_route_4
of a bank, its clock                  2.7         bank_route_4
the top's own cells                   20.0        top_route_2
of the top, its clock                 10.4        top_route_2
of the top, leakage                   0.17        top_route_2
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

The views were read back to check them (``views``, from top_route_2 and
bank_route_4). Both LEF abstracts read into OpenROAD, and their signal pins
match their netlist's ports (989 bits for the top, 208 for the bank). All six
Liberty files read into sta. Each netlist with its SPEF and its SDC timed in
sta as sign-off times it:

=========  =====  ==========  ===========  ===========  ============
Level      Mode   Setup, SS   Hold, SS     Hold, FF     Run
                  (ps)        (ps)         (ps)
=========  =====  ==========  ===========  ===========  ============
gfd_top    func   +3.0        +21.4        -3.4         views
gfd_top    shift  +389.2      +28.6        -1.5         views
gfd_bank   func   +21.1       +9.9         +5.0         views
gfd_bank   shift  +5,327.0    +12.2        +5.1         views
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
  netlists and SPEF reads +15.2 ps at SS from the top into the banks and
  -3.7 ps inside the top (clean_run_1, open).
- The top's models at SS give the ``clk`` clock-tree path as 437.5 ps for the
  minimum and 337.1 ps for the maximum (views), the minimum above the
  maximum. The cause is not traced. The insertion figures of the section
  Clock are the measured ones.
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
0-7    to be entered        to be entered              bench per-bank latency run, not
                                                       yet recorded
=====  ===================  =========================  ================================
