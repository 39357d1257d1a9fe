Plan
====

Aronia-GFD is the target decoder of a CXL 3 fabric-attached memory device. It
takes requests from four fabric ports, maps each request's source port ID to
one of 32 hosts, decodes the host physical address into a media partition and
a 40-bit device address, and checks the host's read or write grant for the
128 MB region. For regions that a decoder marks as shared, it also tracks which
hosts hold each 256-byte block. Checked requests leave on four result ports
toward the media controllers. Back-invalidations and directory evictions leave
on one invalidation port toward the link layers. The tables are written over
APB. The ports, the status word, the directory word, the registers, the
ordering rules and the resets are specified in the interface specification,
and this plan does not repeat them.

The design is built in ASAP7 for a core clock of 1.0 GHz. The top level
``gfd_top`` holds the decode logic, the arbiter and both crossbars in a central
east-west spine. Around the spine stand eight placed copies (``u_bank0`` to
``u_bank7``) of one hardened partition, ``gfd_bank``. Bank *b* serves hosts
4\ *b* to 4\ *b*\ +3 and holds their grant table and their directory.

================  ===============================================================
Item              Name or value
================  ===============================================================
top level         ``gfd_top``
partition         ``gfd_bank``, instances ``u_bank0`` to ``u_bank7``
core clock        ``clk``, 1.0 GHz, reset ``rst_n``
APB clock         ``pclk``, 100 MHz, asynchronous to ``clk``, reset ``presetn``
timing modes      ``func`` and ``shift``
sizing parameter  ``DIR_WAYS`` of ``gfd_bank``, 5 in this release, 3 to 6 allowed
================  ===============================================================

Operation
---------

A request is registered at its fabric port in cycle 0. The top then matches its
source ID, compares its host region with the four range decoders and adds the
decoder's offset. The arbiter grants the request a slot in the bank that owns
the host, and the request crossbar carries the slot to that bank. The bank
reads the host's grant bit from its grant SRAM and, on a shared decoder, reads
every way of the directory set, corrects single-bit errors, decides the update
and places it in a write queue. It returns the grant bit and the directory
flags. Meanwhile the request's context (device address, partition, tag, host,
source ID, opcode, probe number and result code) runs along the spine in a
delay line and joins the bank's flags at the east edge. Requests that fail
before the grant check (codes 2 to 5) never reach a bank. They keep their place
in the context line and leave with the same latency.

A bank takes at most one slot a cycle. A slot is a request, a probe part, an
APB grant-table access, an initialization write, or nothing. When two fabric
ports address one bank in the same cycle, one of them waits in its port stage
and its ``ready`` falls.

A read for ownership on a shared decoder is a regular slot in the requester's
bank and a probe part in each of the other seven banks. The arbiter grants at
most one read for ownership a cycle and issues one probe at a time, so every
bank sees the probes in one order. Probe parts go into slots that no request
takes, and a request is held back only when a part has waited four cycles.
Each probe carries a 3-bit number, and at most eight are outstanding. The
requester's bank sends its grant verdict with that number through one register
in the middle of the spine to every bank, which files it in an eight-entry
verdict table. A part reads its own probe's verdict and clears presence only
when the verdict grants. Every bank, the requester's own included, answers with
the hosts it cleared. The probe merge places bank *b*'s answer at mask bits
4\ *b*\ +3 to 4\ *b* and sends one message once all eight have answered.

Table accesses from APB cross a four-phase request and acknowledge handshake.
The core side stops all four fabric ports, waits until every accepted request
has passed its grant read (cycle 4), carries out the access and acknowledges.
A grant-table access is a slot in its bank that reads the row and writes it
back. The ports reopen only after the core has seen the request withdrawn,
which happens after ``apb_ready`` has completed the transfer. Address, data and
direction wait in ``pclk`` registers without reset, loaded only while the
request and the synchronized acknowledge are both low, so they stay steady for
as long as the core can act on them.

Pipeline
--------

Each row names what the registers hold in that cycle. The logic that fills them
works in the cycle before. Every bank has the same depth, so the results of one
port reach the east edge in order and at most one a cycle.

=====  ===================================================================  ===========================
Cycle  Registers                                                            Place
=====  ===================================================================  ===========================
0      fabric port register                                                 top, west edge
1      source-ID match, range compare and device address                    top, west end of the spine
2      granted slot in the crossbar launch register, context line entry     top, west end of the spine
3      B0, slot input register                                              bank, spine edge
4      B1, grant SRAM read data                                             bank
5      B2, grant row registered and bit selected, directory SRAM read data  bank
6      B3, directory words registered, grant verdict sent                   bank
7      B4, SEC-DED correction                                               bank
8      B5, tag match, presence and victim decision with forwarding          bank
9      B6, update in its way queue, flags and answers at the bank outputs   bank
10     result port register, answers and evictions at the west end          top, east edge and west end
11     invalidation output queue                                            top, west end
12     invalidation port register                                           top, west edge
=====  ===================================================================  ===========================

The verdict leaves the requester's bank in cycle 6, is held in the spine
register in cycle 7 and enters every bank's verdict table in cycle 8. A probe
part issued in the cycle of its request's grant reads the verdict at B6 in
cycle 9, and a part issued later reads it later, so a part never waits for its
verdict.

Units
-----

Top level

=============================  ======================  ===========================================================
Unit                           Module                  Function
=============================  ======================  ===========================================================
port stage, one for each port  ``gfd_port_stage``      port register and one skid entry, ``fab<p>_ready``
source-ID table                ``gfd_source_table``    32 entries, four searches a cycle
range decoders                 ``gfd_range_table``     four decoders of base, limit, offset and control
decode stage                   ``gfd_decode_stage``    result code, host and device address of cycle 1
arbiter                        ``gfd_arbiter``         slots of eight banks, probe issue, result credits, holds
request crossbar               ``gfd_slot_launch``     one launch register and slot bus for each bank
context lines                  ``gfd_context_line``    context of each port from cycle 2 to the east edge
bank returns                   ``gfd_bank_return``     west-end registers of a bank's answers, reports and errors
result crossbar and ports      ``gfd_result_port``     result queue of 12 and result port register of each port
probe merge                    ``gfd_probe_merge``     answers and verdicts of eight probes, back-invalidate masks
invalidation arbiter           ``gfd_inv_arbiter``     16-place output queue, eviction credits, port register
error log                      ``gfd_error_log``       ERR_STATUS and ERR_COUNT
APB interface                  ``gfd_apb_interface``   APB completer in ``pclk``, request side of the handshake
configuration controller       ``gfd_config_control``  core side of every register access, port stop, sweep
=============================  ======================  ===========================================================

Bank

===============================  =====================  ============================================================
Unit                             Module                 Function
===============================  =====================  ============================================================
slot pipeline                    ``gfd_bank_slot``      slot registers from B0 to B6
grant lookup                     ``gfd_bank_grant``     grant SRAM, row register, bit select, table read and write
directory way, one for each way  ``gfd_bank_way``       SRAM wrapper, read register, SEC-DED, write queue
decision unit                    ``gfd_bank_decision``  tag match, presence, victim pointer, forwarding, flags
verdict table                    ``gfd_bank_verdict``   eight verdicts filed by probe number
return sequencer                 ``gfd_bank_return``    eviction queue, answers in order, eviction credit
fill report                      ``gfd_bank_fill``      occupancy of the fullest way queue and of the eviction queue
injection                        ``gfd_bank_inject``    armed bit flips of the next directory write
===============================  =====================  ============================================================

SRAMs, clock gates and synchronizers are reached only through the wrappers
``gfd_sram_256x64``, ``gfd_sram_256x128``, ``gfd_clock_gate``, ``gfd_sync`` and
``gfd_reset_sync``.

Memories
--------

===================  =============  =========================  ============
Macro                Use            Count                      Size (um)
===================  =============  =========================  ============
``fakeram_256x128``  grant table    1 in each bank             16.72 x 84.0
``fakeram_256x64``   directory way  ``DIR_WAYS`` in each bank  16.72 x 42.0
===================  =============  =========================  ============

At four ways there are 40 macros. Read data is registered as it leaves the
macro. The macros' timing views are typical only, so they carry a 10% derate
and every figure that depends on them is an estimate. Their signal pins sit on
the west edge on M4, 0.288 um apart, and need about 50 ps of hold.

The larger stores built from flops are listed below.

===============================  ==============================  =====
Store                            Size                            Flops
===============================  ==============================  =====
result queues (top)              4 ports x 12 entries x 96 bits  4,608
context lines (top)              4 ports x 8 stages x 88 bits    2,816
invalidation output queue (top)  16 entries x 107 bits           1,712
source-ID table (top)            32 x 13 bits                    416
range decoders (top)             4 x (3 x 29 + 6) bits           372
way queues (bank)                4 ways x 16 entries x 41 bits   2,624
eviction queue (bank)            12 entries x 40 bits            480
verdict table (bank)             8 x 2 bits                      16
===============================  ==============================  =====

A way-queue entry holds the set and the 33 data bits of the word, and the check
bits are computed as the entry drains.

Queues, credits and holds
-------------------------

**Result queues.** The arbiter takes a result credit of the port when it
decides a slot (cycle 1), and the credit returns one spine hop after the result
leaves its port register (cycle 10). A credit is therefore away for 11 cycles
while the port is ready. Twelve credits and a 12-entry queue keep a port at one
request a cycle with one credit to spare. A result port held not ready stops
its own fabric port once the twelve are used.

**Invalidation output queue.** The queue has 16 places. A read for ownership
on a shared decoder is granted only with one of eight places that probes may
reserve. The other eight are kept for evictions, one for each bank, and a bank
sends an eviction only while it holds its single eviction credit, which returns
when the message leaves the port. A bank held by a full eviction queue can
therefore always drain, and probe reservations can never shut it out.
Messages enter the queue in the order in which they become complete, an
eviction on its arrival and a probe's message on its last answer, and leave in
that order. Since a bank sends its answers and evictions in the order it made
them, an eviction that a bank made before its part of a probe always leaves
the port before that probe's message.

**Way and eviction queues.** Each way has a write queue of 16 entries, and each
bank an eviction queue of 12. A queue drains in any cycle in which the
directory SRAMs have no read, one write for each way. B5 forwards from B6 and
from every queue entry of the same set and way. An entry that has been written
stays visible to forwarding until every lookup that read the SRAM before the
write has passed B5.

**Holds.** The way is known only at B5, so a granted slot cannot reserve a
queue entry. Instead each bank reports the occupancy of its fullest way queue
and of its eviction queue every cycle. A report counts every slot that was on
the bank's inputs nine cycles before it or earlier, and the top registers it
once. The arbiter works out each bank's headroom one cycle ahead, from the
report it holds and the directory slots it granted in the ten cycles that the
report cannot yet show, and the decision then adds the newest slot. A slot
adds at most one entry to any one way queue and at most one to the eviction
queue, so a new directory slot or probe part is granted only while both
queues have a free entry beyond all of these. Requests on decoders that are
not shared are not held. A held bank
makes no directory reads, so its way queues drain and the hold ends. Its
eviction queue drains as its messages leave the invalidation port. Nothing
stalls inside a bank.

Throughput
----------

The rated load is one request per port per cycle, 4 G requests/s, spread
evenly over the eight banks, with one request in twenty a read for ownership.

============================  ======================  =====
Quantity, per bank and cycle  Arithmetic              Value
============================  ======================  =====
request slots                 4 requests / 8 banks    0.5
probe parts                   4 x 1/20 x 7 parts / 8  0.175
directory reads of every way  0.5 + 0.175             0.675
cycles free for queue drains  1 - 0.675               0.325
directory writes, at most     0.175 + 4 x 1/20 / 8    0.2
============================  ======================  =====

In the sustained workload each host reads blocks that its bank's directory
already holds, so reads write nothing, and only reads for ownership and their
probe parts change words. Even if every write fell in one way, that way would
need 0.2 writes a cycle against 0.325 drain cycles, so the way queues stay
nearly empty and no hold occurs.

The workload run (``+test=workload``) sends the four ports to four
different banks drawn afresh at random in every cycle, so each bank is
addressed in half the cycles, and one read for ownership every fifth cycle,
from port (cycle / 5) mod 4, of a block that its requester holds alone. A
port that keeps its request keeps its bank, and the others avoid it. A
probe part takes only a slot that no request takes. A bank is addressed four
cycles running one time in sixteen, and a part that has waited four cycles
(``PART_PATIENCE``) then holds requests back from its bank, which stops a
fabric port. Probes issue one at a time, and a read for ownership is picked
only where no older part is pending in its bank, so later reads for
ownership wait behind the busy bank too. On this load the block gives 3,844
to 3,874 requests per 1,000 cycles (seeds 1 to 4), short of the 4,000 of the
requirements. The miss stands on the sign-off pending list.

The rated 4,000 holds where every bank is free at least once in every four
cycles and reads for ownership come at least two cycles apart, at most one
in twenty on average. With the banks permuted within each pair of cycles
and such reads for ownership, the block gives 4,000. When each port instead
draws one read for ownership in twenty independently, it gives 3,847 to
3,872, also a miss. The fixed rotation, banks 0 to 3 in even cycles and 4 to
7 in odd ones, gives 4,000. The runs of ``make bench-throughput`` (seed 1)
measure:

=========================================  =========================================================================  ========================  =============
Run                                        Plusargs                                                                   Requests per 1000 cycles  Target
=========================================  =========================================================================  ========================  =============
workload                                   ``+test=workload +verilator+seed+1``                                       3871                      at least 4000
workload, rotating banks                   ``+test=workload +banks=rotating +verilator+seed+1``                       4000                      none
workload, random banks                     ``+test=workload +banks=random +verilator+seed+1``                         3218                      none
workload, independent reads for ownership  ``+test=workload +banks=paired +ownership=independent +verilator+seed+1``  3872                      none
workload, spaced reads for ownership       ``+test=workload +banks=paired +ownership=spaced +verilator+seed+1``       4000                      none
random                                     ``+test=random +verilator+seed+1``                                         2638                      none
=========================================  =========================================================================  ========================  =============

The random-bank run draws each request's bank on its own, so two ports can
meet on one bank and one of them stalls. The random run also draws the
opcode, region and host of every request. Only the workload run has a
target, and it feeds the sign-off goal.

Latency
-------

Without contention a result is in its port register in cycle 10, for every
bank and every code, and a back-invalidation is in the invalidation port
register in cycle 12 when every bank took its probe part in the cycle of the
grant. The limit of 12 cycles covers both. An eviction always spends at
least one cycle in its bank's eviction queue and then takes the same return
path. Evictions wait for their bank's credit by design and are not held to
the limit.

The latency run (``+test=latency +verilator+seed+1``, ``make bench-latency``)
sends every request alone and reaches every bank from every port and host.
It measures, in cycles from the fabric port register:

=======  =======  =========================  ==================  ====================================  =========  ===========================
Bank     Results  Result (min / mean / max)  Back-invalidations  Back-invalidation (min / mean / max)  Evictions  Eviction (min / mean / max)
=======  =======  =========================  ==================  ====================================  =========  ===========================
0        39       10 / 10.00 / 10            8                   12 / 12.00 / 12                       2          14 / 14.00 / 14
1        39       10 / 10.00 / 10            8                   12 / 12.00 / 12                       2          14 / 14.00 / 14
2        39       10 / 10.00 / 10            8                   12 / 12.00 / 12                       2          14 / 14.00 / 14
3        39       10 / 10.00 / 10            8                   12 / 12.00 / 12                       2          14 / 14.00 / 14
4        39       10 / 10.00 / 10            8                   12 / 12.00 / 12                       2          14 / 14.00 / 14
5        39       10 / 10.00 / 10            8                   12 / 12.00 / 12                       2          14 / 14.00 / 14
6        39       10 / 10.00 / 10            8                   12 / 12.00 / 12                       2          14 / 14.00 / 14
7        39       10 / 10.00 / 10            8                   12 / 12.00 / 12                       2          14 / 14.00 / 14
no bank  128      10 / 10.00 / 10
=======  =======  =========================  ==================  ====================================  =========  ===========================

The requests of the last row (codes 2 to 5) reach no bank. Evictions reach
the port register in cycle 14, one cycle later than the 13 that this section
counted before the run. The extra cycle has not been traced. The
requirements bound results and invalidations only, and the run fails when a
bank's result or back-invalidation exceeds 12 cycles.

The two cycles between the nominal 10 and the limit are used by the
invalidation path (the answer register at the west end and the output queue),
so that path has no spare. A spine stage added on the request side would delay
results and invalidations alike and put invalidations past the limit, so the
hop from the launch register to the bank inputs must close in one cycle. Spare
cycles may go only on the result return, between the bank outputs and the
result port registers, with the same number of stages for every bank so that
results stay in order. Each such stage lengthens the credit loop by one cycle,
so more than one of them also needs one more result credit and queue entry per
stage to keep the rated load.

Floorplan
---------

The top is a wide rectangle. Two rows of four banks face a central east-west
spine, and the north row is mirrored about the x axis (MX), so every bank has
its pins on the edge facing the spine. Banks 0 to 3 form the south row from
west to east, and banks 4 to 7 the north row. Requests flow east along the
spine and turn into the banks. Results flow east to the result ports. Probe
answers and evictions flow west to the invalidation port. The context lines
run along the spine with the requests.

::

   +--------+--+--------+--+--------+--+--------+
   | bank4  |  | bank5  |  | bank6  |  | bank7  |   north row, MX, pins on south edge
   +--------+--+--------+--+--------+--+--------+
   fab0-3, inv  ==== spine: decode, arbiter, crossbars ====  res0-3
   +--------+--+--------+--+--------+--+--------+
   | bank0  |  | bank1  |  | bank2  |  | bank3  |   south row, pins on north edge
   +--------+--+--------+--+--------+--+--------+
   clk at SW corner      APB and test pins in the south channels

Routing layers and pitches
~~~~~~~~~~~~~~~~~~~~~~~~~~

The pitches are those of the kit's technology LEF (1x).

=====  ==========  ==========  ===============================================
Layer  Direction   Pitch (um)  Use
=====  ==========  ==========  ===============================================
M1     vertical    0.036       cells, rails
M2     horizontal  0.036       cells, rails
M3     vertical    0.036       local routing, bank pins
M4     horizontal  0.048       routing, SRAM pins, spine buses
M5     vertical    0.048       routing, bank pins, bank supply straps
M6     horizontal  0.064       routing, spine buses, bank supply pins
M7     vertical    0.064       top routing, clock trunk, straps over the banks
M8     horizontal  0.080       top supply mesh
M9     vertical    0.080       top supply mesh
=====  ==========  ==========  ===============================================

Banks route on M1 to M6. The top routes signals up to M7 and keeps M8 and M9
for its supply mesh.

Bank
~~~~

The bank's macros stand along its south edge, away from the pins on the north
edge. The grant macro stands at the west edge, mirrored (MY) so that its pins
face east into a channel. The four directory macros follow in two pairs. In
each pair the two macros face each other across one channel, and the pairs
stand back to back. Every channel opens north into the logic.

A channel must give each wire that leaves a macro pin a vertical track on M3
(0.036 um) or M5 (0.048 um). That is 27.8 + 20.8 = 48.6 tracks per um of
channel width, of which 70% are counted as usable after the supply straps and
the via landings, so 34.0 wires per um. The grant macro has 267 signal pins
(8 address, 128 write data, 128 read data, write enable, chip enable and
clock), which need 267 / 34.0 = 7.9 um. A pair of directory macros has
2 x 139 = 278 signal pins, which need 278 / 34.0 = 8.2 um. Both channels are
made 8.64 um wide.

The utilization of 54% counts cells, taps and macros over the core, as
sign-off measures it. The outline follows from the planned cells, the macros
and that utilization.

==================================  ===================================  ==========
Item                                Arithmetic                           Area (um2)
==================================  ===================================  ==========
cells, planned                      22,000 cells x 0.14 um2              3,080
macros at four ways                 4 x 16.72 x 42.0 + 16.72 x 84.0      4,213
core at 54%                         (3,080 + 4,213) / 0.54               13,506
==================================  ===================================  ==========

The core is made about 135 x 100 um, an aspect of 1.35. The macro row takes
109.52 um of the core's width (five macros of 16.72 um and three channels of
8.64 um), which leaves a column of logic east of the last macro and about
16 um of rows above the grant macro. The channels and the rows that the
macros shade are part of the 46% left free, so they need no separate
allowance. At six ways the macro row grows by two macros and one channel to
151.6 um, and the core to about 17,000 um2, for example 155 x 110 um at an
aspect of 1.41. The cell count of the first synthesis, and the way count
chosen from it, are recorded in the run records.

The bank has 208 signal pins: 61 of the slot input, 21 other inputs, 121
outputs and 5 of clock and scan. They sit on the north edge on M5 and M3, in
groups ordered west to east by the direction of their bus in the spine
(returns and reports first, then slots, clock, verdicts, table data, errors
and injection, reset and scan, and results last). The clock pin lies near the
middle, so the mirror puts all eight clock pins at matching places.

Spine
~~~~~

Every east-west bus runs inside the spine on M4 and M6, because M7 is vertical
and the banks own M1 to M6. The height is set by the wires that cross the cut
through the spine beside the west banks, at the channel east of banks 0 and 4.
West of the cut stand the port stages, the decoders, the arbiter, the launch
registers, the probe merge and the invalidation arbiter. The verdict register
stands in the middle of the spine, and the result crossbar at the east end.

=============================================================  ==========  =====
Wires crossing the cut                                         Arithmetic  Count
=============================================================  ==========  =====
slot buses to banks 1 to 3 and 5 to 7 (east)                   6 x 61      366
context lines of the four ports (east)                         4 x 88      352
results of banks 0 and 4 (east)                                2 x 12      24
verdicts of banks 0 and 4 to the verdict register (east)       2 x 5       10
eviction credits to banks 1 to 3 and 5 to 7 (east)             6 x 1       6
injection controls (east)                                      6 + 13      19
bank reset (east)                                              1           1
probe answers and evictions of banks 1 to 3 and 5 to 7 (west)  6 x 46      276
fill reports (west)                                            6 x 9       54
error, correction and injection reports (west)                 6 x 14      84
table read data, gated by its valid and merged (west)          33          33
verdict broadcast to banks 0 and 4 (west)                      5           5
result credits (west)                                          4           4
clock trunk, ``scan_en`` and ``scan_mode``                     3           3
total                                                                       1,237
=============================================================  ==========  =====

M4 gives 1 / 0.048 = 20.8 tracks per um of spine height and M6 gives
1 / 0.064 = 15.6, together 36.5. Global routing counts three quarters of each
track (a layer adjustment of 0.25), which leaves 27.3 per um. At most 85% of
these are given to the buses at the cut, so that the spine's own cells, the
repeaters' pin access, the via stacks of the supply grid and the clock trunk
keep the rest. That is 23.2 wires per um, and 1,237 / 23.2 = 53.2 um. The spine
is made 54.0 um (200 rows), which holds 1,125 M4 and 843 M6 tracks, and the
buses use 63% of them. Merging the table read data saves 165 wires. Without
it the count is 1,402 and the spine would need 60.3 um.

The spine's own cells (about 13,700 flops of queues, context lines and tables,
with their logic and the repeaters) take well under half of its 34,600 um2, so
the spine is sized by its wires and not by its cells.

The requirements estimate the top at about 17,000 cells. The plan is corrected
to the first synthesis for 700 ps, which gives 47,994 cells, 13,715 of them
flops. The flops are the stores that the function needs, and the logic around
them (read multiplexers, comparators, pointers and scan) makes up the rest.

========================================  ======  ===============================================
Store                                     Flops   Contents
========================================  ======  ===============================================
result ports and their queues              4,616  four result queues and the registered outputs
context lines                              3,016  one line per outstanding request, probe merge
invalidation queue and arbiter             2,138  queued back-invalidations and their selection
fabric port stages and decoders            1,120  four input stages and address decode
slot launch, return and grant arbiter        792  launch to eight banks, returns, arbitration
address range table                          552  partition ranges
source table                                 417  host and port of each source
probe merge                                  362  presence merge of the eight banks
result port control                          352  credits and ordering
APB, configuration, error log and resets     350  registers behind APB, synchronizers
total                                     13,715
========================================  ======  ===============================================

The counts are the flops of the synthesized netlist grouped by the instance
names (record top_route_2). The sign-off limit on cells is the locked ceiling
and is not this estimate.

Top
~~~

=============================  ============================================  =========
Item                           Arithmetic                                    Size (um)
=============================  ============================================  =========
channels between bank columns  87 APB pins at 18 pins per um, and clearance  8.64
width                          2 x 2.16 + 4 x 152.55 + 3 x 8.64              640.44
height                         2 x 2.16 + 2 x 111.78 + 54.0                  281.88
=============================  ============================================  =========

The outline is 640.44 x 281.88 um (180,527 um2), an aspect of 2.3, built
around the bank at five ways. A margin of
2.16 um separates the banks from the die edge. The channels stay under the
limit of 12 um and hold no cells. South-edge pins use every second track of M5
and M7, which gives 18 pins per um, so the 87 APB pins (with ``pclk`` and
``presetn``) need 4.8 um of the channel between banks 0 and 1, and the 42 test
pins and ``rst_n`` need 2.4 um of the channel between banks 1 and 2.

================  =======================================================  ======================================
Edge              Pins                                                     Where
================  =======================================================  ======================================
west              four fabric ports and the invalidation port (466)        within the spine's 54 um, on M4 and M6
east              four result ports (392)                                  within the spine's 54 um, on M4 and M6
south             APB (87)                                                 channel between banks 0 and 1
south             ``rst_n``, ``scan_en``, ``scan_mode``, scan chains (43)  channel between banks 1 and 2
southwest corner  ``clk``                                                  south edge at the west end
================  =======================================================  ======================================

The west and east pins must stay within the spine's height, because no
east-west top wire can cross a bank. At every third M4 track and every second
M6 track the 54 um edge holds 796 pins.

The spine's one-cycle hops (the launch registers to the far banks' slot pins,
bank 0's result pins to the east edge, the east banks' return pins to the
west end) are at most about 450 um each and are buffered on M4 and M6.

The bank's port delays are the top's share of each cycle, measured on placed
tops (``make top-budgets``) over all eight copies with ideal clocks. An input's
maximum is the latest arrival at its pin at SS, and an output's is the time
from its pin to the top's capture register. Each takes the worst of several
placements plus 30 ps for the skew between the top's registers and the bank's
mean arrival, rounded up to 10 ps. An input's minimum is its earliest arrival
at FF less 30 ps, rounded down to 10 ps and not below 0. The bank's
constraints list the values by interface, and the run records give the
placements they came from.

Clocking
--------

``clk`` enters at the southwest corner. A trunk with a double-width,
double-spacing rule runs north on M7 to the spine (about 120 um) and east on
M6 to the spine's middle (about 272 um). From there a balanced tree serves the
eight bank clock pins, which the mirror puts at matching places, and the top's
own leaf clusters. The top's tree allows for each bank's insertion delay from
the bank's timing view.

============================================================  ===========
Segment                                                       Budget (ps)
============================================================  ===========
trunk and top tree, corner pin to bank clock pins and leaves  350
inside a bank, clock pin to any flop or macro clock pin       200
margin                                                        50
limit, corner pin to any flop or macro clock pin              600
============================================================  ===========

Skew is held to 100 ps across the domain. The top's own registers are
balanced to arrive within the range of the banks' registers, which matters most
for hold on the short paths between the west end and banks 0 and 4. The port
registers at the west and east edges are fed from matched branches at the
spine's middle, and at each level the port registers stay within 50 ps of that
level's mean clock arrival at every corner. In a bank that means the slot input
registers and the output registers.

``pclk`` has a small tree of its own in the channel between banks 0 and 1 and
the west end of the spine. In the ``shift`` mode the tester drives ``clk`` and
``pclk`` at 100 MHz. Scan chains never mix the two clocks, so no lockup latches
are needed. Clock gates use ``ICGx1_ASAP7_75t_R`` with ``scan_en`` as test
enable.

Power
-----

Banks carry their grid on M1, M2, M5 and M6 and have their supply pins on M6.
The M5 straps pass over the macros and drop onto the macros' M4 supply bars.
The top joins the banks' M6 pins with M7 straps over the banks and carries its
mesh on M8 and M9, fed at a bump grid that the top's sign-off configuration
names as its sources.

The static drop allowed per rail is 3%, and the drops of the two levels add.
It is split as 1% inside a bank (7 mV at the typical 0.7 V) and 2% at the top
(14 mV). The macros are taken at 3 mW for each 256x64 and 5 mW for each
256x128 at one access a cycle. At that rate on every macro a bank draws
4 x 3 + 5 = 17 mW in its macros, about 24 mA, and the eight banks 136 mW. The
rated load reads the grant macro 0.5 times a cycle and every directory macro
0.675 times, which gives about 11 mW a bank (estimate). The logic's share comes
from the workload's activity in the power check (planned, not measured).

Timing
------

Setup is closed at SS (0.63 V, 100 C) with 5% OCV and 30 ps of uncertainty, and
hold at SS and FF with 10 ps. SLVT cells stay under 25% of cells and hold
buffers under 10% of cell area. The port budgets are 450 ps on the fabric
inputs, 400 ps on the invalidation outputs, 500 ps on the result outputs and
5 ns on APB. Every top port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with
10 fF in the constraints. The crossing between ``pclk`` and ``clk`` is the
four-phase handshake through two-flop synchronizers, and its data paths carry
values that are held steady while the request is pending.

Resets
------

Each reset pin enters a two-flop synchronizer of its own domain
(``gfd_reset_sync``). Every flop has a synchronous reset or none, because no
ASAP7 scan flop has an asynchronous reset. The banks get the core reset from
the top as a registered input. What each reset does at the ports is specified
in the section Resets of the interface specification. Inside the design it
works as follows.

A core reset alone clears every ``clk`` register, the queues and the verdict
tables included. The APB side sees the synchronized core reset and completes
transfers with ``apb_slverr`` without raising a request. When ``rst_n`` rises,
the configuration controller sends 256 initialization slots to every bank, one
a cycle, and each writes zero to one grant row and to that set in every way.
The fabric ports stay not ready and APB transfers wait until the sweep ends.

An APB reset alone clears the APB side's answer and its ready and error
flags. A request that the core has already seen, as its registered copy of
the synchronized request (``core_seen``) shows, falls at once. One that it
has not yet seen stays up until it has, since a request withdrawn earlier
could still reach the core, or miss it, and its answer could then complete
the next transfer. Once the request falls, the core leaves its drain or its
grant-table read without answering, or finishes an access it has already
begun to apply, whole, because its address, data and direction sit in
registers that the reset does not clear. An access it has not reached is
never made. A read whose request has fallen waits out its word in a state of
its own (DISCARD), so that the word cannot answer a later read. The core
withdraws its acknowledge and reopens the fabric ports, and traffic runs on
throughout. The next request is raised only once the APB side sees both the
copy and the acknowledge low, and the core never raises its acknowledge in a
cycle that sees the request low, so no answer reaches a transfer other than
its own, at any ratio of ``clk`` to ``pclk``.

Verification
------------

The specification and the reference model come before the RTL. The
self-checking top-level testbench ``gfd_tb`` is written from the specification
by someone other than the RTL's author and tests every bank where it stands.
Its runs are selected by plusargs.

======================  ====================================================================================
Run                     What it checks
======================  ====================================================================================
``+test=workload``      the rated load of the section Throughput, figure ``requests_per_kcycle``
``+test=latency``       uncontended requests to every bank with every code, ``latency_cycles`` and per bank
``+test=random``        random banks and opcodes, ``random_requests_per_kcycle`` without a target
``+test=opcodes``       every opcode, grant bit, decoder field, source-ID match and status code
``+test=directory``     hits, allocation, release, evictions, the rotating victim pointer, eviction messages
``+test=ecc``           single and double errors by INJECT, correction, write-back, the error registers,
                        an uncorrectable word in a probed bank
``+test=result_stall``  each result port and the invalidation port held not ready in mid-traffic,
                        eight probes outstanding while a bank is held by evictions
``+test=probes``        denied and granted reads for ownership with a delayed part, two in one cycle,
                        evictions against probes, reads against probes, the models' counterexamples
``+test=holds``         write-heavy and eviction-heavy traffic that forces holds and sees them end
``+test=table_writes``  table writes of every kind in mid-traffic on all four ports
``+test=core_reset``    a core reset in mid-traffic, an access in the first cycle after the sweep,
                        APB during the reset
``+test=apb_reset``     an APB reset alone in mid-transfer, an access in the first cycle after it,
                        the reset swept across the core's write window
======================  ====================================================================================

A run passes when its last line is ``BENCH PASS``. With ``+trace`` the bench
prints one line for every fabric, result, invalidation and APB transfer and
every reset edge. The Python reference model (``model/gfd_model.py``) implements
the specification, and its trace checker replays the accepted requests, APB
transfers and resets of a trace and compares every result and every message.
Where the specification leaves an order free, the checker accepts each allowed
order.

Before the bank RTL, the protocol is model-checked in Murphi by ``make model``,
which runs outside CI with rumur. The message model covers hosts, banks,
probes, back-invalidations, evictions and table writes, and treats any message
that a state does not expect as an error. The pipeline model follows one bank
cycle by cycle from B0 to B6 with its way queues, forwarding and verdict table.
Both check ownership, data, order and deadlock at the smallest size at which
requests collide. Each counterexample they found is a case of the probes run.
What the models leave out is stated in the models document.

Sign-off runs the bench on the RTL and on the netlists, from random starts and
from all ones. A four-state run in Icarus, with a memory model whose writes
replace the word, checks that no control output is unknown after reset, and a
scan shift simulation runs through every chain. CI runs the lock, design,
bench, coverage and mutant checks at both levels on every landing, the
four-state run, the flow through global placement of the bank, the early
constraint checks of every level, the check of the placed design against this
floorplan, and the negative tests of the target scripts.

Mutants of the top that survive the bench are listed below with the reason
that no test sees them. The draw of a sign-off run decides which of them
appear.

=========  ==============================================  ==================================================
Mutant     Change                                          Why no test can see it
=========  ==============================================  ==================================================
23         one bit of ``core_rdata`` set while a grant     ``apb_rdata`` is defined only in a read transfer
           table write is applied
96         ``core_error`` loaded from the address decode   the flag is taken only with the acknowledge, and
           in every state, not only in APPLY               the decode of the held address does not change
                                                           while a request is pending
109        one arbiter's round-robin pointer reset to a    which port goes first on one bank is free
           different port
=========  ==============================================  ==================================================

``make mutant-proofs`` proves mutants 23 and 96 equal to the RTL at the ports
of the APB interface and the configuration controller, with abc pdr on a
miter of both copies (``formal/``). ``apb_rdata`` is compared at every
completed read and every other output in every cycle. Each mutant is proved
four times, with no reset after power-up, with core resets at any point,
with APB resets alone at any point and with both, transfers included. All
eight proofs pass, in 19 to 267 s each and 16 minutes in all on one thread
(commit 0350f0c). The master is held to the AMBA 3 APB protocol, every reset
lasts at least two edges of its own clock, and the initialization sweep is
cut to a free length. The tasks with APB resets hold each ``pclk`` level for
at least five ``clk`` cycles and leave the grant table's read latency free,
so a read can return at any time after its request falls. The bench runs the
ratios of ``clk`` to ``pclk`` that they leave out (below). ``make mutant-proofs-negative`` runs the same miter on a patch
that inverts ``core_error`` in APPLY and passes only because each of its
proofs find a counterexample.

``make bench-reset-apb-alone`` runs two bench runs at ``clk`` periods of 1,
1.25, 2, 5 and 10 ns, with ``pclk`` at 10 ns. ``+test=apb_reset_sweep``
sweeps an APB reset alone across 109 to 163 transfers, more at the slower
clocks: grant-table reads placed at every ``clk`` step of the reset's
withdrawal, INFO reads, grant writes and reads of an unlisted address.
``+test=apb_reset_drain`` holds result port 0 so that a grant-table read
waits in the core's drain, releases the port at every ``clk`` cycle around
the fall of the request that an APB reset across two ``pclk`` edges
withdraws, and presents the next transfer in the first ``pclk`` cycle after
the reset, in turn a grant-table read of another row, a register read and a
read of an unlisted address (63 to 171 steps). Every completed transfer
must carry its own answer. All ten runs pass (commit 0350f0c).

A core reset that starts about 20 to 45 ns after ``apb_sel`` rises let the
transfer complete after the reset without ``apb_slverr``, with read data of
zero: an INFO read returned zero and a read of an unlisted address passed.
The interface specification (Resets, Core reset alone, and Registers) rules
this out. The reset cleared ``core_rdata`` and ``core_error`` while the APB
side still held the synchronized acknowledge. ``make bench-reset-apb``
sweeps a 12-cycle core reset across the handshake at 41 points; it failed on
the RTL frozen at 9de78c9 (12 errors, run record clean_run_1). The
configuration controller now keeps its answer through a core reset (commit
e8c0d50), so a transfer that the stale acknowledge completes carries the
answer that the core gave before the reset, and every other one ends with
``apb_slverr`` and zero. The run passes since, and ``make ci`` and ``make
signoff`` run it. An APB reset pulse that spans one ``pclk`` edge just after
the acknowledge leaves the old acknowledge in the synchronizer as well, but
the integration notes require the APB reset to stay low across two rising
edges, so no run tests it.

Figures measured by runs are kept in the run records, each
with the run that produced it. The figures in this plan are derived, not
measured.
