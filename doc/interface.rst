Interface
=========

Aronia-GFD has one core clock (``clk``, 1.0 GHz) and one APB clock (``pclk``,
100 MHz, asynchronous to ``clk``). Every fabric, result and invalidation port
is timed by ``clk`` and every APB port by ``pclk``. All handshakes are
valid/ready: a transfer takes place at a rising ``clk`` edge at which both are
high. Once ``valid`` is high it stays high, with its fields unchanged, until
the transfer. This holds for the fabric side's requests and for the block's
results and messages alike. Every output is driven from a register, apart from the scan outputs,
which are gated by ``scan_mode``.

Cycle numbers below count from the port register. A request that is
transferred at edge E0 sits in the port register in cycle 0 (between E0 and
E1). An output that is said to be valid in cycle *n* is high between edges
E\ *n* and E\ *n+1*.

Top-level ports
---------------

Fabric request ports (``p`` = 0 to 3)
  ==================  =====  =====  ==================================================
  Signal              Dir    Width  Meaning
  ==================  =====  =====  ==================================================
  ``fab<p>_valid``    in     1      a request is offered
  ``fab<p>_ready``    out    1      the port accepts a request at this edge
  ``fab<p>_addr``     in     56     host physical address (HPA)
  ``fab<p>_spid``     in     12     source port ID
  ``fab<p>_opcode``   in     4      0 read, 1 read for ownership, 2 write, 3 release
  ``fab<p>_tag``      in     16     returned unchanged with the result
  ==================  =====  =====  ==================================================

Result ports (``p`` = 0 to 3)
  ======================  =====  =====  =============================================
  Signal                  Dir    Width  Meaning
  ======================  =====  =====  =============================================
  ``res<p>_valid``        out    1      a result is offered
  ``res<p>_ready``        in     1      the receiver takes the result at this edge
  ``res<p>_dpa``          out    40     device physical address
  ``res<p>_partition``    out    4      media partition of the matching decoder
  ``res<p>_tag``          out    16     the request's tag
  ``res<p>_status``       out    36     see `Result status`_
  ======================  =====  =====  =============================================

Invalidation port
  ===================  =====  =====  =================================================
  Signal               Dir    Width  Meaning
  ===================  =====  =====  =================================================
  ``inv_valid``        out    1      a message is offered
  ``inv_ready``        in     1      the receiver takes the message at this edge
  ``inv_block``        out    32     256-byte block address (``dpa[39:8]``)
  ``inv_mask``         out    32     one bit for each host to invalidate
  ``inv_tag``          out    16     tag of the read for ownership, zero for an eviction
  ``inv_spid``         out    12     source ID of the read for ownership, zero for an eviction
  ``inv_host``         out    5      requesting host, zero for an eviction
  ``inv_partition``    out    4      for PROBE and PROBE_UNC the partition of the read for
                                          ownership's decoder, for EVICT that of the victim entry
  ``inv_kind``         out    3      see `Invalidation messages`_
  ===================  =====  =====  =================================================

APB (AMBA 3 APB completer, 16-bit byte address, 32-bit data)
  ==================  =====  =====  ==================================================
  Signal              Dir    Width  Meaning
  ==================  =====  =====  ==================================================
  ``apb_sel``         in     1      PSEL
  ``apb_enable``      in     1      PENABLE
  ``apb_write``       in     1      PWRITE
  ``apb_addr``        in     16     PADDR; bits 1:0 are ignored
  ``apb_wdata``       in     32     PWDATA
  ``apb_rdata``       out    32     PRDATA, valid while ``apb_ready`` is high in a read
  ``apb_ready``       out    1      PREADY
  ``apb_slverr``      out    1      PSLVERR, valid while ``apb_ready`` is high
  ==================  =====  =====  ==================================================

Clocks, resets and test
  ==================  =====  =====  ==================================================
  Signal              Dir    Width  Meaning
  ==================  =====  =====  ==================================================
  ``clk``             in     1      core clock, 1.0 GHz
  ``rst_n``           in     1      core reset, active low, asynchronous to ``clk``
  ``pclk``            in     1      APB clock, 100 MHz
  ``presetn``         in     1      APB reset, active low, asynchronous to ``pclk``
  ``scan_en``         in     1      scan shift enable
  ``scan_mode``       in     1      scan test mode; low in functional operation
  ``scan_in``         in     20     chain inputs
  ``scan_out``        out    20     chain outputs, low while ``scan_mode`` is low
  ==================  =====  =====  ==================================================

Chains 0 to 15 run through the banks (chains 2\ *b* and 2\ *b*\ +1 through bank
*b*). Chains 16 to 18 hold the top's ``clk`` registers and chain 19 its ``pclk``
registers. No chain mixes the two clocks.

Requests
--------

Opcodes
  ======  ======================  ===========  =====================================
  Code    Request                 Grant bit    Directory, on a shared decoder
  ======  ======================  ===========  =====================================
  0       read                    read         set the requester's presence
  1       read for ownership      write        probe all banks, leave the requester
                                               as the only holder
  2       write                   write        none
  3       release                 read or      clear the requester's presence
                                  write
  4-15    (undefined)             none         none
  ======  ======================  ===========  =====================================

Every accepted request gets exactly one result on the result port with its
own number. Results of one port leave in the order of their requests.

Source-ID match
  The source-ID table has 32 entries, one for each host. A request's
  ``spid`` is compared with every valid entry, and the lowest matching index
  is the host number *h*. Host *h* belongs to bank ``h[4:2]`` and is host
  ``h[1:0]`` within it.

Range decode
  The host region is ``addr[55:27]`` (29 bits, 128 MB each). Decoder *d*
  matches when it is enabled and ``BASE <= region <= LIMIT``. The lowest
  matching decoder is used. The device region is ``region + OFFSET`` modulo
  2\ :sup:`29`, and the device address is ``{device_region[12:0],
  addr[26:0]}``. A device region of 4096 or more (512 GB) is out of the
  pool.

Grant check
  The device region ``r = dpa[38:27]`` and the host ``h[1:0]`` select bit
  ``8*r[3:0] + 2*h[1:0] + rw`` of row ``r[11:4]`` of the bank's grant table,
  where ``rw`` is 0 for the read grant and 1 for the write grant. A request
  whose grant bit is clear is denied and changes nothing.

Result status
-------------

``res<p>_status`` fields
  =========  =====  ================================================================
  Bits       Name   Meaning
  =========  =====  ================================================================
  3:0        code   result code (table below)
  4          SHR    the decoder is shared and the opcode reads the directory
                    (read, read for ownership, release)
  5          HIT    the block was found in the requester's bank
  6          ALC    an entry was allocated for the block
  7          EVC    the allocation evicted a block; an eviction message follows
  8          COR    a single-bit error in the set in the requester's bank was corrected
  9          UNC    an uncorrectable word was found in the set in the requester's bank
  10         INV    a back-invalidation message follows for this request
  11         FUL    no way could be allocated because every way is uncorrectable
  16:12      host   host number, zero where no source-ID entry matches
  28:17      spid   the request's source ID
  32:29      op     the request's opcode
  35:33      probe  probe number of a read for ownership on a shared decoder, else 0
  =========  =====  ================================================================

Result codes
  ======  ==============  =============================================================
  Code    Name            Condition, in order of precedence
  ======  ==============  =============================================================
  5       BAD_OPCODE      opcode 4 to 15
  2       NO_HOST         no valid source-ID entry matches
  3       NO_RANGE        no enabled decoder matches
  4       OUT_OF_POOL     the device region is 4096 or more
  1       DENIED          the grant bit is clear
  0       OK              the request was carried out
  ======  ==============  =============================================================

The directory flags (bits 11:4) and the probe number are zero unless the code
is OK or DENIED. For a
denied request only SHR, COR and UNC can be set. For a read for ownership,
errors in the other banks show only as PROBE_UNC. ``res<p>_dpa`` and
``res<p>_partition`` are those of the matching decoder, or zero where none
matches. Requests with codes 2 to 5 reach no bank and change no table, but
keep their place in the port's order and have the same latency.

Directory
---------

Each bank has ``DIR_WAYS`` ways (5 in this release) of 256 sets. The block
address is ``block = dpa[39:8]``. The set is ``block[7:0] ^ block[15:8]`` and the
tag is ``block[31:8]``, so the block address is recovered as ``{tag,
set ^ tag[7:0]}``.

Directory word (64 bits; bits 63:40 are written as zero and ignored on read)
  =========  ==========  =========================================================
  Bits       Field       Meaning
  =========  ==========  =========================================================
  0          valid       the entry holds a block
  24:1       tag         ``block[31:8]``
  28:25      presence    one bit for each host of the bank, by ``h[1:0]``
  32:29      partition   media partition of the block
  39:33      check       SEC-DED check bits over bits 32:0
  =========  ==========  =========================================================

The code corrects any single flipped bit of bits 39:0 and detects any two. An
all-zero word is a valid code word of an empty entry. A valid entry always has
at least one presence bit set: when the last bit is cleared the entry
becomes empty.

Lookup
  A request on a shared decoder and every probe part read all ways of the
  set. A way matches when it is valid, correctable and its tag equals the
  block's. A word with a single-bit error is corrected, used, and written
  back. A word taken from a queued write replaces the SRAM copy, whose error
  is neither reported nor written back. A word with an uncorrectable error never matches, is never chosen for
  allocation, and is never rewritten, so it stays excluded until the next
  core reset. A match needs only the tag, so a hit keeps the partition
  that the entry was allocated with. A lookup writes back its corrected
  words whether or not its request is granted, and an entry that becomes
  empty is written as all zeros.

Read (granted)
  On a hit the requester's presence bit is set. On a miss the block is
  allocated into the lowest empty way. With no empty way, the victim is the
  first correctable way at or after the bank's rotating pointer, and the
  pointer then moves to one past its old value (modulo ``DIR_WAYS``). The
  pointer moves only when a victim is evicted, so not on an allocation into
  an empty way and not on FUL. The victim's block is evicted: an eviction message carries
  its presence to the invalidation port. The new entry holds the requester
  alone.

Read for ownership (granted, shared decoder)
  In the requester's bank the entry is left holding the requester alone
  (allocated as for a read if it misses). In the other seven banks a probe
  part clears the entry. The back-invalidation mask holds every host whose
  presence was cleared, without the requester.

Release (granted)
  The requester's presence bit is cleared. A miss changes nothing.

Write
  The directory is not used.

A word is written only when it changes, so reads of blocks that the
requester already holds cause no directory writes.

Invalidation messages
---------------------

``inv_kind``
  =====  ==========  ==============================================================
  Code   Name        Meaning
  =====  ==========  ==============================================================
  1      PROBE       back-invalidation for a granted read for ownership
  2      EVICT       a directory entry was evicted; ``inv_mask`` holds its hosts
  5      PROBE_UNC   as PROBE, but some bank met an uncorrectable word in the set
  =====  ==========  ==============================================================

Every read for ownership on a shared decoder that reaches a bank takes the
next probe number, counting 0 to 7 in grant order from zero after a core
reset, whether it is granted or not. Every granted one sends exactly one
PROBE or PROBE_UNC message, also when its mask is empty. A denied one sends none. A
bank that meets an uncorrectable word in the probed set reports all four of
its hosts (the requester's own bit aside), so the mask is never short of a
holder. An eviction message carries the victim's block, its partition and its
presence at bits ``4b+3:4b`` of ``inv_mask`` for bank *b*.

Ordering
--------

Where requests can meet on one block or resource the outcome is as follows.

Two ports on one bank
  The bank takes one slot a cycle. The other port's request waits in its
  port stage and ``fab<p>_ready`` falls. Which port goes first is free.

Two reads for ownership of one block
  At most one read for ownership is granted a cycle, and probes take effect
  in every bank in grant order. The later request's mask therefore holds the
  earlier requester. The earlier one's mask holds the later requester only
  where that host held the block before the earlier probe reached its bank.
  Which is first is free.

A read against a probe of the same block
  Each bank applies its slots in one order. If the read comes first in its
  bank, the reader is in the probe's mask and holds nothing afterwards.
  Otherwise the reader is not in the mask and holds the block afterwards.
  Either order is allowed.

An eviction against a probe
  An eviction that a bank made before its part of a probe leaves the
  invalidation port before that probe's message. The order of a probe's
  message and an eviction made after that bank's part is free, and so is the
  order of a read for ownership's result and its message. The order of a
  read for ownership's message and an eviction made by its own slot in its
  own bank is free.

A table write against traffic
  A write applies to every request accepted after the APB transfer completes
  and to none accepted before, on all four ports. Fabric ports accept nothing
  from shortly after the request reaches the core until after the transfer
  completes.

Back-pressure on the result ports
  A result port held not ready stops its own fabric port once its 12 result
  credits are used and the three places of its port stage and decode
  register are full, so at most 15 requests are outstanding on it. No result is lost or reordered, and other ports go on.

Back-pressure on the invalidation port
  The output queue holds 16 messages. A read for ownership on a shared
  decoder is granted only with a free place reserved for its message (eight
  at most). Eight further places take evictions, one for each bank. With
  ``inv_ready`` low the queue fills, reads for ownership on shared decoders
  wait in their port stage, and banks whose eviction queues fill stop taking
  directory slots. Nothing is lost, and everything resumes when ``inv_ready``
  rises.

Latency
-------

Without contention a result is valid on ``res<p>_valid`` in cycle 10, for
every bank and every code. A back-invalidation is valid on ``inv_valid`` by
cycle 12 when every bank was free for its probe part in the cycle of the
grant. The limit for both is 12 cycles. Eviction messages have no latency bound.

Registers
---------

Registers are reached over APB. Every transfer, read or write, is passed to
the core through a four-phase request and acknowledge handshake, so while
the core is out of reset a transfer takes at least four ``pclk`` cycles, and
longer while the ports drain or the sweep runs. An address that is not listed completes with
``apb_slverr`` and changes nothing. Writes to the read-only registers are
ignored and complete without an error. Core registers reset to zero on
``rst_n``.

Register map
  ================  =====  ============  ==================================================
  Address           Acc.   Name          Fields
  ================  =====  ============  ==================================================
  0x0000            RO     INFO          3:0 ways (``DIR_WAYS``), 7:4 banks (8), 15:8 hosts (32)
  0x0010            RW1C   ERR_STATUS    0 UNC logged, 1 overflow, 4:2 bank, 10:8 way,
                                         23:16 set
  0x0014            RO     ERR_COUNT     15:0 corrected words, 31:16 uncorrectable words
                                         (each saturates)
  0x0020            RW     INJECT        0 armed, 1 double, 4:2 bank, 13:8 bit A, 21:16 bit B
  0x0100 + 4i       RW     SOURCE_ID i   11:0 source ID, 31 valid (i = 0 to 31)
  0x0200 + 16d      RW     DEC_BASE d    28:0 first host region (d = 0 to 3)
  0x0204 + 16d      RW     DEC_LIMIT d   28:0 last host region
  0x0208 + 16d      RW     DEC_OFFSET d  28:0 region offset, added modulo 2\ :sup:`29`
  0x020C + 16d      RW     DEC_CONTROL   0 enable, 1 shared, 7:4 partition
  0x8000-0xFFFF     RW     GRANT         bank ``addr[14:12]``, row ``addr[11:4]``,
                                         word ``addr[3:2]`` = bits ``32w+31:32w`` of the row
  ================  =====  ============  ==================================================

Unlisted bits read as zero and are ignored on write.

ERR_STATUS
  Each lookup reports at most one uncorrectable word (its lowest way) and
  at most one corrected word for each bank, and ERR_COUNT counts these
  reports, so a word that stays uncorrectable is counted at every lookup.
  Corrected reports are only counted. The first uncorrectable report sets
  bit 0 and records its bank, way and set, taking the lowest bank when
  several report in one cycle. An uncorrectable report while bit 0 is set,
  or a second one in the same cycle, sets bit 1 only. Writing 1 to bit 0
  clears bits 0 and 1, and the recorded fields stay. Bit 1 clears only with
  bit 0, so writing 1 to bit 1 alone changes nothing. An uncorrectable
  report of a request accepted before the clearing write may be logged
  before or after the clear.

INJECT
  Writing with bit 0 set arms the injection. The next directory SRAM write
  in the chosen bank (the lowest way when several ways write in one cycle)
  has bit A of the word flipped, and bit B too when bit 1 is set. Bit 0 then
  clears by itself. A flip of a bit above 39 has no effect, and A equal to B
  gives a single error. Writing INJECT with bit 0 clear clears the bit but
  does not withdraw an injection that is already armed, so software waits
  for bit 0 to clear before it arms again. The flipped word is seen by
  lookups that read it from the SRAM.

GRANT
  A write replaces one 32-bit word of a grant row by read-modify-write in
  the bank. A read returns that word.

Resets
------

Core reset alone (``rst_n`` low)
  Every ``clk`` register is reset, every fabric ``ready`` and every
  ``res<p>_valid`` and ``inv_valid`` is low, and requests and results in
  flight are lost. APB transfers complete with ``apb_slverr`` and read data
  of zero in three ``pclk`` cycles, without the handshake, and change
  nothing. A transfer that the core answered before the
  reset reached its registers may still complete, up to three ``pclk``
  edges later, with that answer. When ``rst_n`` rises, an initialization sweep writes zero to every
  grant row and every directory word in 256 cycles, with the fabric ports
  not ready and APB transfers held. The first request can be accepted in the
  cycle after the sweep ends. Every grant and every tracked block is
  forgotten, so the hosts must drop their copies before a core reset.

APB reset alone (``presetn`` low)
  The APB interface is reset and accepts no transfer, and ``apb_ready`` and
  ``apb_slverr`` are low. Traffic runs on. A transfer in progress is
  dropped: the core applies it whole or not at all, and the fabric ports do
  not stay stopped. A transfer can be presented in the first ``pclk`` cycle
  after ``presetn`` rises. It is passed to the core only once the core has
  seen the dropped transfer's request fall and withdrawn any acknowledge of
  it, and ``apb_ready`` stays low until then. The transfer then completes
  with its own answer, at any ratio of ``clk`` to ``pclk``.

Partition ports
---------------

``gfd_bank`` is instantiated as ``u_bank0`` to ``u_bank7``. All its ports are
timed by ``clk``. Slot inputs are registered at the bank's edge (B0, cycle 3).
Its outputs leave from registers. A request or table slot comes at least
three cycles after a table write slot of the same bank, since the write
stores its row at B2 through the grant SRAM's one port. The top keeps far
longer between them.

Slot input
  ==================  =====  ==================================================
  Signal              Width  Meaning
  ==================  =====  ==================================================
  ``slot_valid``      1      a slot is present
  ``slot_kind``       2      0 request, 1 probe part, 2 table, 3 initialization
  ``slot_port``       2      fabric port of a request
  ``slot_host``       2      requesting host within the bank
  ``slot_opcode``     2      opcode of a request; for a table slot, bit 0 is write
  ``slot_shared``     1      the decoder is shared
  ``slot_region``     12     device region; for table and initialization
                             slots bits 11:4 are the row and bits 1:0 the word
  ``slot_block``      32     block address; the write data of a table slot
  ``slot_partition``  4      media partition
  ``slot_probe``      3      probe number of a read for ownership or probe part
  ==================  =====  ==================================================

Other inputs
  ===================  =====  =================================================
  Signal               Width  Meaning
  ===================  =====  =================================================
  ``rst_n``            1      core reset from the top, registered, active low
  ``verdict_valid``    1      a verdict is broadcast this cycle
  ``verdict_probe``    3      its probe number
  ``verdict_grant``    1      the read for ownership was granted
  ``evict_credit``     1      one eviction place was freed at the top
  ``inject_valid``     1      arm an injection in this bank (one cycle)
  ``inject_double``    1      flip bit B too
  ``inject_bit_a``     6      first bit to flip (0 to 39)
  ``inject_bit_b``     6      second bit
  ===================  =====  =================================================

Outputs
  =======================  =====  =============================================
  Signal                   Width  Meaning
  =======================  =====  =============================================
  ``verdict_out_valid``    1      B3: a read for ownership on a shared decoder
  ``verdict_out_probe``    3      its probe number
  ``verdict_out_grant``    1      its grant verdict
  ``table_rdata_valid``    1      B3: a table read's word is present
  ``table_rdata``          32     the word
  ``result_valid``         1      B6: the result of a request
  ``result_port``          2      its fabric port
  ``result_grant``         1      the request was granted
  ``result_flags``         8      status bits 11:4
  ``ret_valid``            1      a probe answer or an eviction
  ``ret_eviction``         1      1 for an eviction, 0 for a probe answer
  ``ret_probe``            3      probe number of an answer
  ``ret_presence``         4      hosts cleared by the probe, or the victim's hosts
  ``ret_error``            1      the answer met an uncorrectable word
  ``ret_block``            32     the victim's block address
  ``ret_partition``        4      the victim's partition
  ``error_valid``          1      a lookup found an uncorrectable word
  ``error_way``            3      its way
  ``error_set``            8      its set
  ``corrected_valid``      1      a lookup corrected a word
  ``inject_done``          1      the armed injection was applied (one cycle)
  ``fill_way``             5      occupancy of the fullest way queue, 0 to 16
  ``fill_evict``           4      occupancy of the eviction queue, 0 to 12
  ``scan_out``             2      chain outputs, low while ``scan_mode`` is low
  =======================  =====  =============================================

``clk``, ``scan_en``, ``scan_mode`` and ``scan_in[1:0]`` complete the list.

A bank sends its probe answers and evictions in the order it made them. An
eviction is sent only while the bank holds its eviction credit (one after
reset, returned by ``evict_credit`` when the message leaves the invalidation
port). A probe answer is never held by a credit, but never overtakes an
earlier eviction. The requester's own bank answers for a read for ownership
too, with its own host's bit cleared, so the top collects eight answers for
each probe. A denied part answers with no hosts and ``ret_error`` low.
