DUNLEER-RRL interface
=====================

This is what is seen at the ports and registers of ``dunleer_rrl``. It is
complete enough to verify the slice from. The function behind it (walk,
hash, buckets, policy and answers) is given in the specification.

Ports
-----

All functional ports are timed to ``clk`` except the register port, which is
timed to ``cfg_clk``.

==================  ===  =====  ==========  ==========================================
Port                Dir  Width  Clock       Function
==================  ===  =====  ==========  ==========================================
``clk``             in   1                  functional clock, 900 MHz
``rst_n``           in   1      async       reset of the ``clk`` domain, active low
``s_axis_tdata``    in   256    clk         ingress data, lane 0 first on the wire
``s_axis_tkeep``    in   32     clk         byte enables
``s_axis_tlast``    in   1      clk         last beat of a frame
``s_axis_tuser``    in   169    clk         frame information, see below
``s_axis_tvalid``   in   1      clk         beat valid
``s_axis_tready``   out  1      clk         beat accepted when valid and ready are high
``tick_1ms``        in   1      clk         one-cycle pulse every millisecond
``m_axis_tdata``    out  256    clk         egress data
``m_axis_tkeep``    out  32     clk         byte enables
``m_axis_tlast``    out  1      clk         last beat of a frame
``m_axis_tuser``    out  1      clk         start of frame, set on every first beat
``m_axis_tvalid``   out  1      clk         beat valid
``m_axis_tready``   in   1      clk         beat taken when valid and ready are high
``cfg_clk``         in   1                  register port clock, 100 MHz
``cfg_rst_n``       in   1      async       reset of the ``cfg_clk`` domain, active low
``cfg_req``         in   1      cfg_clk     request level
``cfg_we``          in   1      cfg_clk     write when high, read when low
``cfg_addr``        in   16     cfg_clk     word address
``cfg_wdata``       in   32     cfg_clk     write data
``cfg_ack``         out  1      cfg_clk     acknowledge level
``cfg_rdata``       out  32     cfg_clk     read data, valid while ``cfg_ack`` is high
``scan_en``         in   1      both        scan shift enable, low in functional mode
``scan_in``         in   8      both        chain inputs (0 to 6 ``clk``, 7 ``cfg_clk``)
``scan_out``        out  8      both        chain outputs
==================  ===  =====  ==========  ==========================================

Ingress TUSER is valid on the first beat of a frame and is ignored on the
others, apart from the start-of-frame flag.

=========  =====================================================================
Bits       Field
=========  =====================================================================
127:0      client address (IPv4 in 31:0, first octet in 31:24; IPv6 first octet
           in 127:120)
143:128    client UDP port
159:144    server UDP port
160        IPv6
167:161    byte offset of the DNS header from the start of the frame
168        start of frame, set on the first beat of every frame
=========  =====================================================================

Both streams follow AXI4-Stream. A source holds a beat until it is taken.
``s_axis_tready`` is registered and may fall in any cycle, and the slice never
loses a beat that it has accepted. ``m_axis_tvalid`` does not wait for
``m_axis_tready``, and a beat stays unchanged until it is taken. Frames on
``m_axis`` may have gaps between beats. No frame starts on ``m_axis`` before
its last beat has been accepted on ``s_axis``.

Throughput and latency
----------------------

The slice takes one beat per cycle and gives one verdict every two cycles,
the rate of back-to-back two-beat queries. Each register-port access to the
bucket or policy table costs one query time (two ingress cycles) at line
rate, and so does each sweep visit (two per millisecond, a loss of
4 x 10^-6).

With ``m_axis_tready`` high, frames leave at up to one beat per cycle, and
back-to-back answers and back-to-back forwarded frames leave with no idle
cycle between them.
An answer is longer than its query, so a stream of answers is limited by
the egress, and ``s_axis_tready`` is low for the extra beats. For
back-to-back minimum-size A and AAAA answers over IPv4 and IPv6, which are
one beat longer than their queries, it is low in 27.3% of cycles. In the
measured mixes, forwarded traffic, over-limit traffic (drops and truncated
answers) and NODATA answers alternating with drops are taken at one query
every two cycles. A repeated pattern of an A answer, a two-beat frame (a
NODATA answer or a forwarded query) and a drop is taken at 7 cycles per
three queries, 2.333 cycles per query, which is below the ingress rate. The
rate of each measured mix is given in the specification, section Responder.

Without contention (empty queues and ``m_axis_tready`` high) the first beat
of a forwarded or answered frame is valid 10 or 11 cycles after the cycle in
which the beat with the last question byte is accepted, and never more than
12. A query is looked up only once its frame has ended, because a frame that
a new start of frame cuts or that grows past 16 beats must be dropped
without touching the tables. For a frame with bytes after the question
(additional records), latency therefore counts from the acceptance of its
last beat.

The millisecond count that a query's refill uses is the count of its L2
cycle, 7 or 8 cycles after that acceptance without contention. A tick that
is high in cycle *t* increments the count at the end of cycle *t* + 1. With
the query's last question byte accepted in cycle 0 and no contention, a tick
in cycle 5 or earlier counts for the query, a tick in cycle 7 or later does
not, and a tick in cycle 6 may or may not, depending on the slot phase.

Queries take lookup slots before sweep visits and table accesses, and name
ends are at least two cycles apart. Under contention a query therefore waits
at most 2 cycles in the request queue, and its L2 cycle is at most 9 cycles
after the acceptance of its last beat. A walker drop's verdict is given at
most 3 cycles after its frame ends, and both sweep visits of a tick are
issued within 12 cycles of the registered tick.

Registers
---------

``cfg_addr`` is a word address and data is 32 bits. Reserved bits read 0.
Addresses that are not listed read 0, ignore writes and are acknowledged.

==============  ==============  =========  ===========  ==========================================
Address         Register        Access     Reset        Content
==============  ==============  =========  ===========  ==========================================
0x0000          ID              RO         0x52524C01
0x0001          CONFIG          RW         0            [2:0] default class for policy misses
0x0002          STATUS          W1C        0            sticky: [0] name too long, [1] malformed,
                                                        [2] frame length, [3] start of frame,
                                                        [4] label type (customer's revision,
                                                        reserved in the base revision)
0x0003          MS_COUNT        RO         0            [10:0] millisecond count
0x0004          ANSWER_TTL      RW         0x0000003C   TTL of answer records
0x0008          RECEIVED        counter    0            queries that got a verdict
0x0009          FORWARDED       counter    0            frames forwarded
0x000A          ANSWERED        counter    0            A, AAAA and NODATA answers
0x000B          TRUNCATED       counter    0            truncated answers
0x000C          DROPPED         counter    0            every drop
0x000D          OVER_LIMIT      counter    0            over-limit queries
0x0010 + c      RATE_CLASS[c]   RW         0            [2:0] mantissa, [7:4] shift, [13:8] burst
0x0020 + i      SINKHOLE_V4[i]  RW         0            IPv4 address, first octet in [31:24]
0x0040 + 4i+k   SINKHOLE_V6[i]  RW         0            word *k* holds octets 4k to 4k+3
0x1000 + n      BUCKET[n]       RW         0            bucket *n* (index 0 to 4095)
0x2000 + 2x+h   POLICY          RW         0            entry *x* = 256 x way + index, word *h*
==============  ==============  =========  ===========  ==========================================

Counters are 32 bits wide, wrap, and are cleared by a write of any value.
Every verdict increments ``RECEIVED`` and exactly one of ``FORWARDED``,
``ANSWERED``, ``TRUNCATED`` and ``DROPPED``. ``OVER_LIMIT`` counts the
over-limit queries, which are either dropped or truncated. A ``STATUS`` bit
is cleared by writing 1 to it. ``STATUS[3]`` is set by a beat without the
start-of-frame flag outside a frame, and also by a start of frame that cuts
an open frame.

``STATUS[4]`` (``label_type``) exists in the customer's revision only. It is
set when a query is dropped because a question length byte has a top bit
set, in the cycle in which that query's verdict increments ``RECEIVED`` and
``DROPPED``. The query sends nothing on ``m_axis``, and the frames after it
leave in order as usual. The bit is in the ``clk`` domain and reads 0 after
reset. It is cleared by ``rst_n`` and by a write with bit 4 set, and a write
with bit 4 clear leaves it as it is. ``cfg_rst_n`` alone does not clear it,
because traffic and the ``clk`` side go on through that reset. In the base
revision bit 4 is reserved, reads 0 and ignores writes, and a length byte
with a top bit set is an ordinary label length.

Sinkhole IPv6 entries are written as four words. Writes to words 0 to 2 go
to a single 96-bit shadow register, and a write to word 3 of entry *i*
commits the shadow and the written word to entry *i* together. Reads return
the committed address. Software must write words 0 to 3 of one entry in
order, with no other IPv6 write in between.

``BUCKET[n]`` reads and writes the 32-bit bucket in its bank word. Policy
word 0 holds entry bits 31:0 and word 1 bits 63:32, with the valid bit.
Every table write is a read-modify-write of the 64-bit word in a lookup slot.
Software that changes a policy entry writes word 1 last, or clears valid
first.

Register port
-------------

The port is a four-phase level handshake in the ``cfg_clk`` domain.

1. The requester raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and
   ``cfg_wdata`` stable.
2. The slice performs the access and raises ``cfg_ack``. For a read,
   ``cfg_rdata`` is valid while ``cfg_ack`` is high.
3. The requester lowers ``cfg_req``.
4. The slice lowers ``cfg_ack``. A new request may start once ``cfg_ack`` is
   low.

The request and acknowledge levels cross between the domains through
two-flop synchronizers, and the address, write data and read data are held
stable while they cross. ``cfg_ack`` rises at the fourth rising ``cfg_clk``
edge after the edge that first samples ``cfg_req`` for a plain register, and
at the fifth at the latest for a bucket or policy table access at line rate,
or at the sixth when the two sweep visits of a tick take their slots first.
Each synchronizer whose first flop goes metastable adds one edge.

Ordering
--------

Where two requests meet on one address or resource, the outcome is as
follows.

======================================  =================================================
Case                                    Outcome
======================================  =================================================
two queries on one bucket, in           the second sees the first's update, through the
adjacent slots                          forward from L2
two queries on the two halves of one    both updates land; each write-back carries the
word                                    other half as the previous slot left it
a query and a register access on one    ordered by slot; each sees the complete update of
bucket word or policy entry             the one before, and no update is lost. Which comes
                                        first is free when the access reaches the slots
                                        while the query is between ingress and its slot
a register access acknowledged before   the query sees the access
a query's first beat is sent
a sweep visit and a query on one word   ordered by slot, no update lost
a tick in the cycle of a refill         as in Throughput and latency above
a full buffer or descriptor queue       ``s_axis_tready`` stays low until the responder
                                        releases space; no beat is lost
``m_axis_tready`` held low              the egress holds its beat; the buffer and the
                                        descriptor queue fill, then ingress stops (see
                                        Egress held over one frame below)
an IPv6 sinkhole write during answers   every answer carries the old or the new address,
                                        whole, with a matching UDP checksum
two register requests                   cannot overlap, by the handshake
a counter cleared in the cycle of an    the counter reads 1 afterwards
increment
a ``STATUS`` bit set in the cycle       the bit stays set
of a write that clears it
======================================  =================================================

Egress held over one frame
~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame's descriptor leaves the descriptor queue once the slice has started
sending it on ``m_axis``, its last beat has been accepted on ``s_axis`` and
every beat that it needs has been read from the query buffer. This is so,
for example, for a five-beat forwarded frame held before its first beat is
taken, and for an eight-beat one held at its fourth beat.

While ``m_axis_tready`` holds a frame, what happens to the queries behind it
depends on how far that frame has gone. With *N* entries
(``QUERIES_IN_FLIGHT``, 16 to 32) there are three cases.

=========================================  ==================================================
Held frame                                 Queries behind it
=========================================  ==================================================
at most three beats unsent                 Dropped queries leave without limit, and
                                           ``s_axis_tready`` does not stay low. The unsent
                                           beats are all in the egress output register and
                                           its two-entry skid buffer, and the responder
                                           holds no tag of the frame.
descriptor has left the queue, four or     2N - 5 dropped queries leave, then the next
five beats unsent (a forwarded frame)      dropped query waits until the held frame has been
                                           sent. Of two-beat dropped queries sent back to
                                           back, 3N - 6 are taken in before
                                           ``s_axis_tready`` falls and stays low.
descriptor still in the queue (for a       No query behind it leaves, and N - 2 queries are
forwarded frame, also with more than five  taken in behind it.
beats unsent)
=========================================  ==================================================

For example, a two-beat forwarded frame held before its first beat is taken,
with 80 two-beat dropped queries behind it at *N* = 16, takes all 80 in. A
query is counted as taken in when its first beat is accepted, and the held
frame is not counted. A forwarded or answered query behind the held frame
cannot start while that frame is held, so once it reaches the head of the
queue no query behind it leaves.

=====================  ==================  ===========================  ============================
``QUERIES_IN_FLIGHT``  Queries that leave  Queries taken in behind the  Queries taken in behind a
                       (four or five       held frame (four or five     held frame whose descriptor
                       beats unsent)       beats unsent)                is still in the queue
=====================  ==================  ===========================  ============================
16                     27                  42                           14
24                     43                  66                           22
32                     59                  90                           30
=====================  ==================  ===========================  ============================

Resets
------

Each reset is asynchronous at its pin and must stay asserted for at least
50 ns, alone or together with the other. No port accepts a transfer while the
logic behind it is in reset.

==============  ===========================================================================
Reset           Effect
==============  ===========================================================================
``rst_n``       The whole ``clk`` domain resets. The pin passes two synchronizer flops and
                the ports' registers reset synchronously, so ``s_axis_tready`` and
                ``m_axis_tvalid`` fall at the third rising ``clk`` edge after ``rst_n``
                falls (the fourth when the first flop goes metastable). Beats accepted
                before then are lost with the queries in flight. Counters, status,
                configuration, rate classes, sinkhole entries, the slip toggle and the
                millisecond count are cleared. After release the init sequencer clears
                every bucket and policy word in 256 cycles, and ``s_axis_tready`` rises
                at the 259th rising ``clk`` edge after ``rst_n`` is released (the 260th
                when the first flop goes metastable). Ticks are ignored in reset and
                init. The first tick that counts is one sampled at the edge at which
                ``s_axis_tready`` rises. After init the ingress waits for a
                start-of-frame beat. ``cfg_ack`` can still rise for an access that the
                ``clk`` side completed before the reset acted. It falls at the fifth
                rising ``cfg_clk`` edge after ``rst_n`` falls at the latest (two ``clk``
                flops, the busy register and two ``cfg_clk`` flops).
``cfg_rst_n``   Only the ``cfg_clk`` side resets, and traffic goes on. ``cfg_ack`` is low.
                The ``clk`` side takes no request while the ``cfg_clk`` side is in reset, and
                an access already in progress completes there, with its result discarded.
                The bounds follow below.
both            As both of the above. ``cfg_ack`` is low until both resets are released
                and init has ended.
==============  ===========================================================================

A request that is still held when a reset ends is served once, even if it
had been acknowledged before the reset. A requester that still holds
``cfg_req`` when a reset ends must keep it high until that new acknowledge.
Otherwise the acknowledge can arrive with ``cfg_req`` low and be taken for
the requester's next access. This concerns only the cycles after a reset
ends. A frame that was leaving on
``m_axis`` when ``rst_n`` was asserted ends without ``tlast``.

Register port in a ``cfg_rst_n`` reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``cfg_rst_n`` reaches the ``cfg_clk`` side through a two-flop synchronizer,
and the reset state of that side reaches the ``clk`` side through two more
flops clocked by ``clk``. A synchronizer passes a change on after two edges
of its clock, or three when its first flop goes metastable. The ``cfg_clk``
side therefore enters reset at the second or third rising ``cfg_clk`` edge
after ``cfg_rst_n`` falls (edge A), and leaves it at the second or third
rising edge after ``cfg_rst_n`` rises (edge B).

==================  ============================================  ============================================
Item                From edge A to edge B                         After edge B
==================  ============================================  ============================================
``cfg_ack``         low from the first rising ``cfg_clk`` edge     low until the next request is served
                    after edge A
``cfg_req``         not sampled                                   sampled from the first rising ``cfg_clk``
                                                                  edge after edge B, so a request still held
                                                                  is served once
``clk`` side        takes no request from the fourth rising       takes requests again from the fourth rising
                    ``clk`` edge after edge A. An access taken    ``clk`` edge after edge B at the latest,
                    before then completes, so its write takes     before a request sampled after edge B can
                    effect, and ``cfg_ack`` falls or stays low    reach it
traffic, tables     unchanged, and traffic goes on                unchanged
and registers
==================  ============================================  ============================================

A requester may lower ``cfg_req`` while ``cfg_rst_n`` is asserted, without
waiting for ``cfg_ack``, which abandons its request. The ``cfg_clk`` side
takes a request at the second of two successive rising edges that sample
``cfg_req`` high, and latches its fields there. With the ``clk`` domain out of
reset and init, an abandoned request is performed when ``cfg_req`` was first
sampled high two or more rising ``cfg_clk`` edges before edge A and was still
high at the next edge. It is not performed when ``cfg_req`` was first sampled
high at edge A or later, or was low again at the edge after the one that first
sampled it. Either can happen when it was first sampled at the edge just
before edge A and was still high at edge A, because the request and the reset
state then cross into the ``clk`` domain in the same cycles.

A request raised while the ``clk`` domain is in reset or init waits, and is
taken at the rising ``clk`` edge at which ``s_axis_tready`` rises at the end of
init. If it is abandoned, the outcome depends on that edge.

===============================================  ===============================
Rising ``clk`` edge at which ``s_axis_tready``   Abandoned request
rises
===============================================  ===============================
before edge A                                    performed
first to third after edge A                      either
fourth after edge A or later                     not performed
===============================================  ===============================

Integration notes
-----------------

* The egress queue must discard an unfinished frame when a beat with
  ``m_axis_tuser`` set arrives, because a reset of the slice cuts a frame off
  without ``tlast``.
* The parser must set ``s_axis_tuser[168]`` on the first beat of every frame.
  Beats that arrive outside a frame are discarded and set
  ``STATUS.start_of_frame``.
* ``tick_1ms`` must be a one-cycle pulse at 1 kHz. The aging sweep relies on
  it, and a slice without ticks never refills its buckets.
* A rate class whose burst is below its rate times 1,024 ms treats a client
  that has been idle for over 1,024 ms as idle for long enough to refill to
  the burst.
