Protocol models
===============

The probe protocol and one bank's directory pipeline are model-checked in
Murphi with Rumur before the bank RTL is written. ``model/murphi/messages.m``
holds the messages between hosts, the arbiter, the banks and the invalidation
port. ``model/murphi/pipeline.m`` holds one bank cycle by cycle, from B0 to
B6 with its write queue, forwarding, verdict table and holds. Both are run at
the smallest sizes at which requests collide.

Every rule that the design adopted to close a fault is a constant at the top
of its model. The default is the adopted design. Setting a constant to false
gives the design without that rule, and ``make model-variants`` checks that
each such variant fails with the expected error.

Running
-------

``make model`` generates C with ``rumur --threads 2`` into ``build/model/``,
compiles it with ``gcc -std=c11 -O2 -mcx16``, runs both verifiers and fails
on any error, invariant violation, deadlock or liveness failure. It installs
nothing and stops at once if ``rumur`` is missing (Debian package
``rumur``). CI does not run it. ``MODEL_THREADS`` sets the thread count.

Message model
-------------

The model has two banks with one host each (host 0 in bank 0, host 1 in bank
1), two blocks in a shared decoder, a directory of one set and one way in
each bank, so that a second block evicts the first, and two probe numbers.
Each host issues reads, reads for ownership and releases, one request at a
time, and may issue its next request once its result has arrived. A run
holds at most four requests, two grant-table writes and one uncorrectable
directory word.

Sizes
  ========================  =====  ==============================================
  Item                      Size   Stands for
  ========================  =====  ==============================================
  banks, hosts              2, 2   8 banks of 4 hosts
  blocks, sets x ways       2, 1   any blocks of one set
  probe numbers             2      8
  eviction queue            2      12, the bank is held when it is full
  output queue              4      16: 2 for probes, 1 eviction place a bank
  requests in a run         4      unbounded
  ========================  =====  ==============================================

A bank applies its slots one at a time in arrival order. A request slot is
applied in the cycle the arbiter grants it, and probe parts wait in a queue
for each bank in probe order until the arbiter issues them. The arbiter
grants a read for ownership only with a free probe number and a reserved
output place, and only when no older probe still has a part to issue in the
requester's bank. A bank whose eviction queue is full gets no directory slot
and no probe part. Probe answers and evictions leave each bank through one
queue in the order they were made, and an eviction leaves only with its
bank's eviction credit. The top merges the answers of both banks and queues
one message for a granted read for ownership. The invalidation port takes
the head message at any time and every host in its mask drops its copy.

The verdict of a read for ownership is filed in every bank when the
requester's slot is applied, so it is always filed before any of its parts
(the pipeline model checks that timing). A table write changes one host's
write grant between two slots, because the top drains accepted requests past
their grant read before it writes (the pipeline model checks that as well).

Checks
  ==================================  =======================================================
  Check                               Statement
  ==================================  =======================================================
  ownership                           when a granted read for ownership's message leaves,
                                      no host that held the block when the probe took effect
                                      in its bank still holds it, unless it has read it again
  no stale copy                       every copy a host holds is recorded in its bank's
                                      directory, or its bank holds an uncorrectable word in
                                      that set, or an eviction or probe answer or message for
                                      that host and block is on its way
  probe order                         probes take effect in every bank in grant order
  eviction order                      an eviction a bank made before its part of a probe is
                                      in the output queue ahead of that probe's message
  denied requests                     a part of a denied probe clears no presence, and a denied
                                      probe sends no message
  unexpected messages                 an answer for no probe, a second answer from one bank,
                                      a part ahead of its verdict, a credit returned twice, an
                                      eviction without presence and any queue overflow are
                                      errors
  deadlock                            with its requests spent every run must drain (Rumur's
                                      stuck-state check; a drained state has an idle rule)
  ==================================  =======================================================

The ownership check is made when the message leaves rather than when the
requester's result also has arrived. Between the two, hosts can only lose
copies that predate the probe, so the check is the same.

Decisions made to write it
  * A host holds a copy from the moment its bank applies the read (B6), not
    from the moment the data reaches it. See `Open points`_.
  * A probe number is free again when its message enters the output queue.
    Its output place is held until the message leaves.
  * An own slot that allocates and evicts queues its eviction ahead of its own
    probe answer. The RTL sends the answer first. The interface specification
    (Ordering) leaves that order free.
  * The requester's own bank answers every probe, also a denied one, so the
    top counts one answer from each bank.

Left out
  Result ports and their credits (results arrive at any time), write opcodes
  and private decoders, the four-cycle limit on a waiting part, the way
  choice among several ways, core and APB resets, and the APB handshake. The
  APB address, data and direction registers without reset are not modelled.

Pipeline model
--------------

The model is one bank with one host, two blocks in one set of one way, and
two probe numbers. Every clock cycle the arbiter chooses one slot for the
bank (nothing, a read, a read for ownership of the bank's host, a release, a
probe part or a grant-table write), and at the same time another bank's read
for ownership may be accepted, with a grant or a denial as its verdict and its
part added to this bank's queue. A run holds at most four requests, table writes and other
banks' reads for ownership. Probe parts may issue in the cycle of their grant.

Timing, counted from the port register
  =====  ======================================================================
  Cycle  Step in the model
  =====  ======================================================================
  2      arbiter decision, with the occupancy report of cycle 0
  3      B0
  4      B1, grant row read
  5      B2, directory read (a write-queue drain only happens in a cycle
         without it), table write of a table slot
  6      B3, directory word registered, verdict sent
  7      B4
  8      B5, view forwarded from the written entries, the queue and B6;
         verdict filed in every bank at the start of this cycle
  9      B6, a part reads its verdict, the update enters the way queue at the
         end of the cycle
  =====  ======================================================================

The way queue holds two entries and drains one word in any cycle without a
directory read. A word written at the end of cycle *t* stays visible to
forwarding until every lookup that read the SRAM before it has passed B5,
which is through cycle *t*\ +2 when a lookup was at B3 in cycle *t*. The
arbiter holds directory slots and probe parts when the free entries of the
report it sees (made two cycles earlier) are fewer than the directory slots
that can still reach the queue after that report, this one included: slots
in B0 to B6 and those that left B6 since the report. Ports stay stopped from
a table slot's grant until its write at B2.

Checks
  ==================  ===========================================================
  Check               Statement
  ==================  ===========================================================
  data                at B5 the forwarded view of every way equals a serial
                      directory to which every slot is applied in slot order
  grant               the grant row read of a read for ownership equals a
                      serial grant table
  verdict             a part at B6 finds its verdict filed, and it is its own
                      probe's verdict
  queue               a way queue never overflows under the hold rule
  deadlock            from every state the queue can drain and every waiting
                      probe part can issue (Rumur liveness property)
  ==================  ===========================================================

Decisions made to write it
  * The hold counts the directory slots actually in flight, including the
    ones that reached B6 during the report's delay, rather than a fixed
    window. A fixed window of 10 is the same rule for the worst case.
  * A queue may take a B6 update and drain a word at the same edge.
  * A part's B5 decision assumes a grant and B6 drops it on a denial, so
    forwarding from B6 also depends on the verdict read in that cycle.

Left out
  Several ways and the victim pointer, more than one host, the eviction
  queue (covered by the message model), SEC-DED correction and its
  write-back, initialization slots and reset.

Results
-------

Final runs, by ``make model`` on the project's machine with two threads
  ==========  ==========  ===========  ========  =========================
  Model       States      Rules fired  Time (s)  Result
  ==========  ==========  ===========  ========  =========================
  messages    7,371,522   36,362,305   107       no error
  pipeline    1,804,251   3,124,126    243       no error, liveness proved
  ==========  ==========  ===========  ========  =========================

With generation and compilation ``make model`` took 6 minutes 13 seconds.
The pipeline run is close to the five-minute limit, so it was cut to one host
and four requests. A run with two hosts was not completed.

Variants, by ``make model-variants``
  ===================================  ==================================  ==================================================
  Variant                              Rule switched off                   Result
  ===================================  ==================================  ==================================================
  ``messages_verdict_register``        verdict table (design review R2)    a part of a denied probe clears a holder
  ``messages_two_grants``              one read for ownership a cycle      probes take effect in opposite orders in two banks
                                       (design review R6)
  ``messages_eviction_overtaken``      eviction before probe message       a probe message overtakes an older eviction
  ``messages_shared_output_queue``     split output queue                  deadlock with ``inv_ready`` high
  ``messages_hold_deadlock``           split queue and eviction order,     deadlock with ``inv_ready`` high
                                       eviction queue of 1
  ``messages_uncorrectable_presence``  all hosts on an uncorrectable word  a holder survives a granted read for ownership
  ``pipeline_verdict_register``        verdict table (design review R2)    a part reads another probe's verdict
  ``pipeline_written_hidden``          written words stay visible          B5 view differs from the serial directory
  ``pipeline_table_open_ports``        ports stopped for a table write     grant read differs from the serial table
  ===================================  ==================================  ==================================================

Without the count of slots that left B6 during the report's delay the
pipeline model still passes at this size. The term stays in the rule.

Counterexamples
---------------

Each scenario below is a trace found by the checker, written as a testbench
sequence. Host 0 is a host of bank 0 and host 1 a host of bank 1, blocks A and
B lie in one directory set of a shared decoder, and each bank's set is full
with one block, so the testbench fills the set's other ways first.

Verdict read by number (design review R2)
  1. Host 0 reads B and host 1 reads A.
  2. A grant write clears host 0's write grant. Host 0 reads A for ownership
     (probe 0, denied). Its part in bank 1 is kept waiting behind requests.
  3. A grant write sets host 0's write grant again. Host 0 reads A for
     ownership (probe 1, granted).
  4. Probe 0's part reaches B6 in bank 1. With one verdict register it reads
     probe 1's grant and clears host 1 from A, and no message is sent for
     probe 0. The design must send no message for probe 0 and leave host 1
     recorded, so that probe 1's message holds host 1.

  In one bank the same fault appears without a delay. Another bank's read
  for ownership of B is granted in cycle 2 (probe 0) and its part enters B0
  in cycle 4. A read for ownership of A is denied in cycle 4 (probe 1). The
  part reaches B6 in cycle 10, when probe 1's denial is filed, and reads it.

Two reads for ownership in one cycle (design review R6)
  1. Host 0 and host 1 read B for ownership, offered in the same cycle.
  2. With both granted in one cycle, bank 1 applies host 1's own slot before
     host 0's part, while bank 0 applies host 0's slot before host 1's part.
     Both masks hold the other requester and the directory keeps neither. The
     design grants one of them first, and the later message holds the
     earlier requester.

Eviction ahead of a probe message
  1. Host 0 reads B (bank 0 records B for host 0).
  2. Host 0 reads A. Bank 0 evicts B for host 0, and the eviction waits for
     bank 0's eviction credit (hold ``inv_ready`` low after an earlier
     eviction of bank 0).
  3. Host 1 reads B for ownership. Its part in bank 0 misses, because B was
     evicted, and the probe message for B leaves with an empty mask.
  4. The design must send bank 0's eviction of B before the probe message.
     Otherwise host 1 owns B while host 0 still holds it.

Probe reservations against evictions
  1. Host 0 reads B. Host 1 reads B for ownership (probe 0).
  2. Host 0 reads A, and bank 0 evicts B for host 0.
  3. Host 1 reads A for ownership (probe 1).
  4. Both probes' answers in bank 0 wait behind the eviction. With one pool
     of two places both are reserved by the probes, the eviction gets none,
     and nothing moves although ``inv_ready`` is high. The design keeps a
     place for bank 0's eviction, so both messages leave after it.

  Without both rules (one pool, answers not ordered behind evictions)
  the deadlock comes through the hold instead: host 0's read for ownership
  of A evicts B in bank 0 and fills its eviction queue, two later reads for
  ownership of B by host 1 reserve every place, and their parts for bank 0
  wait for a hold that never ends.

Uncorrectable word in a probed bank
  1. Host 0 reads B for ownership (probe 0). Its part in bank 1 is kept
     waiting.
  2. Every way of B's set in bank 1 is made uncorrectable (an INJECT double
     error armed before each directory write to that set).
  3. Host 1 reads B. Bank 1 cannot allocate (FUL), but host 1 holds B.
  4. Probe 0's part meets the uncorrectable word. The design sends PROBE_UNC
     with all of bank 1's hosts in the mask. Otherwise host 1 keeps B after
     host 0 owns it.

Written entry still visible (pipeline)
  1. A read of A enters B0 in cycle 3. A second read of A enters B0 in
     cycle 6, so it reads the SRAM in cycle 8, before the first update is
     written.
  2. The first read's update enters the way queue at the end of cycle 9 and
     is written at the end of cycle 10, a cycle without a directory read.
  3. In cycle 11 the second read is at B5 and must still see the written
     entry, or it misses and allocates A a second time.

Table write against a read for ownership (pipeline)
  A table slot enters B0 in cycle *t* and a read for ownership of the same
  host in cycle *t*\ +1. The read for ownership reads the grant row at B1 in
  the cycle in which the table slot writes it at B2, so it uses the old
  grant, and the single-port grant SRAM would be read and written in one
  cycle. The ports must stay stopped until the table slot has written.

Open points
-----------

The following came up while the models were written and belong in the
specification.

* A host is taken to hold a block from its bank's update at B6. The data
  leaves through the result port at the east edge while probe messages leave
  at the west edge, so a probe message for a read that came first in its bank
  can reach the host before the read's data. The statement in Ordering that
  such a reader "holds nothing afterwards" holds only if the host side
  resolves an invalidation that arrives before the data.
* In Ordering, "the earlier one's mask never holds the later requester" is
  wrong when the later requester held the block from a read before the
  earlier probe reached its bank. Then both masks hold the other requester.
  What holds is that probes take effect in every bank in grant order.
* The verdict is filed in cycle 8 and the earliest part reads it in cycle 9.
  The spare latency cycles must be added to the verdict path and the slot
  path alike, or a part can read its verdict before it is filed.
* The hold rule must count the slots that left B6 while the report was on
  its way, or use a fixed window of at least 10 slots with 16-entry queues.
* Evictions and probe answers of one bank share one ordered queue, so the
  split output queue is required by the eviction order and not only by
  throughput.
