DUNLEER-RRL slice specification
===============================

DUNLEER-RRL is the response-rate-limit and sinkhole slice of the DNS mitigation
chip. The chip carries eight slices, one per 200GbE port. A slice takes
validated UDP/53 queries on a 256-bit AXI4-Stream, decides for each query
whether to forward, drop, truncate or answer it, and sends the result on a
second 256-bit stream. It is built in ASAP7 at 900 MHz as one flat level,
``dunleer_rrl``, with about 78,700 synthesized cells and 14 SRAM macros.

The ports, registers and the outcome of every conflict are given in the
interface description. This document gives the function, the pipeline, the
memories, the clocks and the physical plan.

Function
--------

Frames
~~~~~~

A beat carries 32 bytes. Frame byte *n* is in beat *n*/32 at lane *n* mod 32,
and lane *i* is ``tdata[8i+7:8i]``. ``tkeep`` is all ones on every beat except
the last, where it is contiguous from lane 0. Neither stream carries the FCS.

Frames are Ethernet II with at most one 802.1Q tag, carrying IPv4 without
options or IPv6 without extension headers, then UDP and DNS. The upstream
parser guarantees this and gives the DNS header offset in TUSER. The Ethernet
header length is the DNS offset less 28 (IPv4) or less 48 (IPv6), and is 14 or
18, so the DNS header starts at byte 42 or 46 (IPv4) or 62 or 66 (IPv6).

A frame holds 2 to 16 beats. A frame of one beat or of more than 16 beats is
dropped. Beats after the 16th are accepted and discarded.

The ingress takes a frame only from a beat whose start-of-frame flag
(``s_axis_tuser[168]``) is set. A beat without the flag while no frame is open
is discarded. A beat with the flag while a frame is open ends the open frame,
which is dropped as malformed, and starts the new one. This lets the slice
find the next frame after its own reset, while the parser may still be in the
middle of one.

Label walk
~~~~~~~~~~

The question name starts 12 bytes after the DNS header. A length byte *L* at
frame position *p* puts the next length byte at *p* + 1 + *L*. In the base
revision every value of *L* is an ordinary label length, including values with
either of the two top bits set. A zero byte ends the name. The name length
counts the bytes from the first length byte to the terminating zero, so the
root name has length 1.

The walk ends with one of these outcomes.

========================  ========================================================  ==================
Outcome                   Condition                                                 Verdict
========================  ========================================================  ==================
name                      zero byte found, QTYPE and QCLASS inside the frame        looked up
name too long             the walk passes 255 bytes without a zero byte             drop
label type                customer's revision only, a length byte from 0x40 to      drop
                          0xFF reached within the first 255 bytes of the name
malformed                 no zero byte in the frame, or QTYPE or QCLASS past the    drop
                          frame end, or the frame is cut by a new start of frame
frame length              1 beat, or more than 16 beats                             drop
========================  ========================================================  ==================

Where several outcomes apply, a frame of more than 16 beats is dropped for its
frame length, then a cut frame as malformed, then a frame of one beat for its
frame length. Otherwise the walk decides, and a last jump past both the frame
end and the length limit gives name too long.

The question ends after the last QCLASS byte. The beat that holds that byte
is the beat with the last question byte, from which latency is counted.

For hashing only, label bytes from 0x41 to 0x5A are folded to lower case by
adding 0x20. Length bytes are never folded. Forwarded and answered frames
carry the original bytes.

Label types
~~~~~~~~~~~

The slice ships in two revisions, which differ only in how the walk treats a
length byte that has either of its two top bits set (0x40 to 0xFF). In the
base revision such a byte is an ordinary label length, as described above.
In the customer's revision the walk ends at that byte, and the query is
dropped with the outcome label type.

The test applies to every length byte that the walk reaches, so a first
label, a middle label and the last label before the root are treated alike.
It is made in every lane of a beat, and also where the carry from the
previous beat brings the length byte into a new beat. The bytes after the
byte are not walked, so a zero byte, QTYPE and QCLASS behind it have no
effect. A zero byte ends the name as before.

The length limit is checked first. A length byte at 255 or more bytes from
the first length byte is never reached, because the walk has already passed
the limit there, so that name is too long. A byte with a top bit set that is
reached before the limit gives label type, even when its length would carry
the walk past the limit (a first label of 0xFF, for example).

The verdict is given when the last beat of the frame has been walked, as for
a malformed name. A frame that a new start of frame cuts is therefore
dropped as malformed, and a frame of more than 16 beats is dropped for its
frame length, whatever its labels hold. A query dropped for its label type
is counted in ``RECEIVED`` and ``DROPPED`` and sets ``STATUS.label_type``.
Like every walker drop it sends nothing on ``m_axis``, takes no lookup slot,
and leaves the buckets and the slip toggle unchanged.

Hash and fingerprint
~~~~~~~~~~~~~~~~~~~~

The hash is CRC-32C in its reflected form (polynomial 0x82F63B78), with an
initial value of zero and no final inversion. Bytes enter least significant
bit first. For each byte the CRC is XORed with the byte and then shifted right
eight times, each time XORed with 0x82F63B78 when the bit shifted out is 1.

The name CRC covers the folded name in wire format, from the first length
byte to the terminating zero. The bucket CRC continues the name CRC over the
client prefix, which is the first three octets of an IPv4 address (a /24) or
the first seven octets of an IPv6 address (a /56), in network order.

==================  =========================  ==========================================
Field               Bits                       Use
==================  =========================  ==========================================
bucket index        bucket CRC [11:0]          bank = [2:0], word = [10:3], half = [11]
tag                 bucket CRC [16:12]         partial tag kept in the bucket
fingerprint         {name length, name CRC}    40 bits, matched in the policy table
way 0 index         fingerprint [7:0]          word of P0
way 1 index         fingerprint [15:8]         word of P1
==================  =========================  ==========================================

Because the CRC starts from zero, leading zero bytes do not change it. The
name CRC is the same wherever the name lies in the frame, so software can
compute fingerprints from names alone.

Policy
~~~~~~

The policy table is two-way, with 256 entries in each way. An entry holds the
fingerprint, an action, a rate class and a sinkhole index.

=======  ==================================================
Bits     Field
=======  ==================================================
39:0     fingerprint
41:40    action (0 rate limit, 1 allow, 2 drop, 3 sinkhole)
44:42    rate class
47:45    sinkhole index
62:48    reserved, stored and ignored
63       valid
=======  ==================================================

A query hits an entry that is valid and holds its fingerprint. Way 0 wins when
both ways hit. A miss takes the rate-limit action and the default class
(``CONFIG.default_class``).

==========  ===================================  ===================
Action      Within the limit                     Over the limit
==========  ===================================  ===================
rate limit  forward                              slip
allow       forward, bucket untouched            (not rate limited)
drop        drop, bucket untouched               (not rate limited)
sinkhole    answer                               slip
==========  ===================================  ===================

The slip is a single toggle for the slice, cleared by reset. An over-limit
query with the toggle clear is dropped and sets it. An over-limit query with
the toggle set gets a truncated answer and clears it. Every second over-limit
query is therefore truncated.

Token buckets
~~~~~~~~~~~~~

A bucket is 32 bits, and each 64-bit bank word holds two (half 0 in bits
31:0).

=======  ======================================================
Bits     Field
=======  ======================================================
31       valid
30       aged (set by the aging sweep)
29:25    tag
24:11    tokens, unsigned fixed point with 6 integer and 8
         fraction bits (units of 1/256 query)
10:0     stamp, the millisecond count of the last update
=======  ======================================================

A rate class holds a mantissa *m* (3 bits), a shift *e* (4 bits) and a burst
*b* (6 bits, whole queries). The class refills *m* x 2^e units of 1/256 query
per millisecond, so rates run from 3.9 queries per second (*m* = 1, *e* = 0)
to 896,000 per second, and *m* = 0 never refills. Because the mantissa has
three bits, the refill is a sum of at most three shifted copies of the elapsed
time, then a shift, and fits one cycle. The cap is *b* x 256.

A rate-limited query (actions rate limit and sinkhole) updates its bucket as
follows, with *now* the millisecond count of its L2 cycle.

1. The elapsed time is (*now* - stamp) mod 2048.
2. The refill is (elapsed x *m*) shifted left by *e*, saturating.
3. A bucket with valid clear or aged set starts at the cap. Otherwise the
   token count becomes the smaller of tokens + refill and the cap. On a tag
   mismatch the new flow takes over this count, so two flows that share an
   index cannot refill each other to the full burst.
4. With at least 256 units the query is within the limit and 256 units are
   debited. Otherwise it is over the limit and the count stays.
5. The bucket is written back with valid set, aged clear, the query's tag, the
   new count and *now* as the stamp. The other half of the word is written
   back unchanged, because the macros have no write mask.

Aging sweep
~~~~~~~~~~~

The stamp has 11 bits and wraps after 2,048 ms. A client that stays far below
its rate, with gaps just over the wrap, would see a tiny elapsed time and be
limited wrongly. An aging sweep prevents this. Every accepted tick queues two
sweep visits. A visit reads one bank word, chosen by an 11-bit sweep pointer
(bank = pointer [2:0], word = pointer [10:3]) that advances by one, and sets
the aged bit of each half that is valid, not aged, and has (*now* - stamp)
mod 2048 of at least 1,024. The sweep pointer is 0 after ``rst_n``, and a
visit compares against the millisecond count of its L2 cycle, which already
includes its own tick. Every word is visited every 1,024 ms, so an unaged
stamp is always less than 2,048 ms old. An aged bucket refills to the cap on
its next query.

Answers
~~~~~~~

Answers are built from the query frame up to the end of its question. Nothing
after the question is sent.

=================  ======================  ===========  ==  ==  =======
Answer             Condition               ANCOUNT      AA  TC  Record
=================  ======================  ===========  ==  ==  =======
truncated          slip                    0            0   1   none
A                  sinkhole, QTYPE 1,      1            1   0   16 bytes
                   QCLASS 1
AAAA               sinkhole, QTYPE 28,     1            1   0   28 bytes
                   QCLASS 1
NODATA             sinkhole, other QTYPE   0            1   0   none
                   or QCLASS
=================  ======================  ===========  ==  ==  =======

The answer record follows the question. Its name is the compression pointer
C0 0C to the question name, then TYPE, CLASS 1, the 32-bit TTL from
``ANSWER_TTL``, RDLENGTH (4 or 16) and the sinkhole address with its first
octet first.

The headers are rewritten as follows. Fields not named are copied.

==========  ==================================================================
Header      Rewrite
==========  ==================================================================
Ethernet    destination and source addresses swapped
IPv4        total length = 28 + DNS length, TTL = 64, protocol 17, addresses
            swapped, header checksum rebuilt
IPv6        payload length = 8 + DNS length, next header 17, hop limit 64,
            addresses swapped
UDP         ports swapped, length = 8 + DNS length, checksum rebuilt over the
            pseudo-header (0xFFFF is sent for a sum of zero)
DNS         QR = 1, AA and TC as above, RA, Z, AD and RCODE = 0, opcode, RD and
            CD copied, QDCOUNT = 1, ANCOUNT as above, NSCOUNT = ARCOUNT = 0
==========  ==================================================================

The DNS length is 12 + the question length + the record length. Answers are
not padded to the Ethernet minimum, which is left to the MAC.

The sinkhole address and the TTL of an answer are captured once, when the
answer starts, and serve both the record and the UDP checksum. An IPv6
address is written as four register words and committed together on the
last (see the interface description), so an answer never carries part of an
old and part of a new address.

Forwarded frames leave unchanged. Frames leave in arrival order, and dropped
frames send nothing.

Architecture
------------

Units and pipeline
~~~~~~~~~~~~~~~~~~

Beats flow west to east through six units.

==============  ======  ===========================================================
Unit            Stages  Work
==============  ======  ===========================================================
ingress         I0      input registers, start-of-frame rule, descriptor allocation,
                        two-stage write of every beat into the query buffer,
                        registered ``s_axis_tready``
label walker    W1, W2  jump targets and case folding, label chase, name length,
                        QTYPE, QCLASS, flags and the one's-complement sum
hash unit       H1, H2  CRC of the folded name, partial-beat correction, client
                        prefix, bucket index, tag and fingerprint
lookup          L1, L2  request queue, slots, bucket engine, policy compare, verdict
responder       R0, R1  staging of beats 0 and 1 of the next two frames in two
                        banks, lengths and checksums one descriptor ahead,
                        header rewrite, record insertion, UDP checksum fold
egress          E0      output registers and a two-entry skid buffer
==============  ======  ===========================================================

A register block in the ``clk`` domain holds the configuration, counters,
status, rate classes and sinkhole entries, and reaches the tables through
lookup slots. A small block in the ``cfg_clk`` domain runs the register port
handshake.

Queries in flight are held in a descriptor queue of ``QUERIES_IN_FLIGHT``
entries (16, accepted from 16 to 32). An entry holds the buffer position,
beat count, DNS offset, question end, QTYPE, QCLASS, DNS flags, the
one's-complement sum of the DNS header and question without flags and
counts, and the verdict. The responder needs the sum to rebuild the UDP
checksum without reading the question again.

Latency
~~~~~~~

Latency is counted from the cycle in which the beat with the last question
byte is accepted (cycle 0). The cycle column gives the cycle at whose end each
stage registers its result.

==============  ==========  ========================================================
Stage           Cycle       Work
==============  ==========  ========================================================
I0              0           port to input register
W1              1           fold, jump targets, chase inside each lane group
W2              2           carry loop, name end, errors
H1              3           CRC update
H2              4           correction, prefix, index, tag and fingerprint
SRAM read       5 or 6      banks and policy ways sample the address
L1              6 or 7      bank data, eight-bank mux, forward, policy compare
L2              7 or 8      refill, debit, verdict
R1              8 or 9      rewrite of the first beat from the staged beats
E0              9 or 10     output register
==============  ==========  ========================================================

The first beat is valid on ``m_axis`` in cycle 10, or 11 when the query waits
one cycle for its slot, against a limit of 12. The responder stages beats 0
and 1 of a query and computes its lengths and checksums before the verdict
arrives, because the first beat of an answer carries the rebuilt IPv4 header
checksum, which covers both addresses, and over IPv6 the old destination
address from beat 1.

Lookup slots and the bucket loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lookups run in slots of two cycles. Reads happen only at even edges and
write-backs only at odd edges, so a single-port bank never sees a read and a
write together. A query read at edge 2k writes back at edge 2k+3. The next
query reads at edge 2k+2, before that write, so L2 takes the previous slot's
updated word from its register when the bank and word match. The slot after
next reads after the write has landed, so one level of forwarding is enough.
The loop from one query's update to the next query's compute closes in two
cycles.

Register-port table accesses and sweep visits take whole slots and pass
through L1 and L2 like queries, with the same compare and forward. A 32-bit
bucket or policy write is a read-modify-write of its 64-bit word. Name ends
are at least two cycles apart, because every frame has at least two beats, so
at line rate every slot is taken. A pending table access or sweep visit
therefore lowers ``s_axis_tready`` for one query time, which frees its slot.
The request queue between H2 and the slots is four entries deep, and
``s_axis_tready`` falls when it holds two, because the stages from the ready
register to H2 can still deliver three more name ends.

Label walker carry loop
~~~~~~~~~~~~~~~~~~~~~~~

W1 registers the raw beat and, for every byte, the position of the next
length byte if that byte were one. W2 starts from the carry of the previous
beat and follows the chain. As first written it follows up to 16 labels in
series, each step a 32-way select of a registered target.

The restructured walker splits the beat into four groups of eight lanes. The
path of a chase inside the beat depends on the beat alone, so W1 computes it
from the incoming bytes and registers it beside the targets. The name start,
the length limit and the lane of the first length byte depend on the DNS
offset alone, so W1 registers them beside the offset at the first beat of a
frame, and no adder on the offset remains in W2.

The W1 registers form two groups. The beat group loads at every accepted
beat under the beat's clock gate (enable ``beat_valid``). The first-beat
group loads at the first beat of a frame under a clock gate of its own
(enable ``beat_valid`` and ``beat_start``). No W1 register has a reset or a
load condition of its own. The beat group is computed from the beat alone,
and the first-beat group from the TUSER fields alone.

======================  =====  ==========  ================================================
Register                Bits   Loads       Holds
======================  =====  ==========  ================================================
``w1_data``             256    every beat  the raw beat
``w1_keep``             32     every beat  the byte enables
``w1_last``             1      every beat  the last beat flag
``w1_upper``            32     every beat  an upper-case flag for each byte
``w1_target``           288    every beat  the jump target of each lane, lane + 1 + the
                                           byte
``w1_reach``            256    every beat  for each group and entry offset, the later
                                           lanes of the group that a chase entering there
                                           reads
``w1_entry``            1,024  every beat  for each start lane, the offset at which its
                                           chase enters each later group
``w1_dns_offset``       7      first beat  the DNS offset
``w1_ipv6``             1      first beat  the IPv6 flag
``w1_prefix_crc``       17     first beat  the CRC of the client prefix
``w1_name_start``       9      first beat  the position of the first length byte, offset
                                           + 12
``w1_limit_high``       5      first beat  bits 9 to 5 of the name limit, name start + 255
``w1_limit_low``        5      first beat  bits 4 to 0 of the name limit
``w1_start_name``       32     first beat  the lane of the first length byte, one-hot, when
                                           it lies in the first beat
``w1_start_near``       1      first beat  the first length byte lies in the first beat
                                           (offset below 20)
``w1_length_offset``    8      first beat  1 - name start, modulo 256, from which the name
                                           length is formed
======================  =====  ==========  ================================================

Synthesis removes constant bits (the entry lane itself, lanes that no jump
reaches, entries into a lane's own group, start lanes below 12) and bits
equal to another register's. Synthesized alone, the walker keeps 84 of the
bits of ``w1_reach``, 381 of ``w1_entry``, 1,043 flops in the beat group and
67 in the first-beat group, and 1,547 flops in all.

W2 computes from these registers and the raw beat, still independently of
the carry, the outcome of a chase that enters each group at each offset: next
carry, name end and its lane, question end and length limit. The length limit
compares positions with the place of the beat in the frame, which W1 does not
know, so the outcomes stay in W2. Because the beat base is a multiple of 32,
each limit test compares the bits above bit 5 and the bits below it apart,
without a 10-bit sum. The loop then holds one decode of the carry into a
start lane, a 32-way select of the registered group entries and a 32-way
select of the group outcomes. The name length is selected from a sum for
each end lane, so no adder follows the chase.

The carry loop has three state registers. ``carry`` and ``phase`` hold the
walk, and ``reported`` is set once the walker has given the frame's record.
A set ``reported`` stops the walk and so gates the start lane, and a chase
that passes the length limit gives the record and sets ``reported``.

A length byte above 30 jumps past lane 31 from every lane, so no registered
reach or group entry passes over it. A byte of 0x40 or more is therefore
always the last lane of the chase in its beat and a stop lane in W2
(``leaves``), where its raw bits are present. The functional ECO tests its
top bits there.

The equivalence check against the first version (``make prove-walker``)
turns both groups into wires of their ports in both walkers, and compares
the rest of W2 combinationally. In the first version the offset, the IPv6
flag and the prefix CRC load under the beat's clock gate when
``beat_start`` is set, and this hold becomes an enable that the mapping
ignores. The mapping is sound because every register of a group loads at
the same edges as the others and as the first version's, and W2 reads a
group only after a beat has loaded it. The check asserts one clock for each
group, ``beat_start`` as the only enable, and no loop after the mapping. It
does not compare clock gate enables, which are taken from the RTL. Port
traces must match the first version over the whole testbench.

``make unit-timing`` synthesizes a unit alone and times it at SS without
wire delays, with the unit's ports at 0 ps. The setup slack of the walker is
then as follows (ps).

=========================  =========  ==========  ===========  ===========
Endpoints                  All group  Chase in    First-beat   With the
                           logic in   W1          terms in W1  ECO patch
                           W2
=========================  =========  ==========  ===========  ===========
walker alone, W2 outputs   +85.6      +363.0      +439.0       +390.9
walker alone, carry loop   +103.3     +366.7      +451.9       +404.9
walker alone, W1           +751.0     +449.6      +521.6       +480.2
query front, W2 outputs    -128.6     +90.7       +117.9       +195.5
query front, ``carry``     +110.4     +191.7      +209.0       +297.5
query front, ``phase``     +116.2     +169.5      +277.2       +240.4
query front, ``reported``  +54.6      +146.0      +209.4       +254.2
query front, ECO outputs   +44.5      +140.2      +183.6       +241.2
query front, W1            +691.5     +343.5      +359.3       +342.9
=========================  =========  ==========  ===========  ===========

The carry loop keeps 100 ps of setup slack after routing for the functional
ECO, in ``carry``, ``phase`` and ``reported`` and in the W2 outputs that the
ECO changes (``walk_record_valid``, ``walk_record_status``,
``walk_name_any``, ``walk_tail_valid``), given as ECO outputs above. The
reserve is checked after routing.

Responder
~~~~~~~~~

The responder sends the frames of the descriptor queue in order, at up to
one beat per cycle. It works on the head of the queue, which is the oldest
query in flight, and on the two descriptors behind it. The first beats of
every frame are staged, and its lengths and checksums computed, while it
waits for its verdict, so a truncated or answered frame can follow the
previous frame without a gap.

================  =======  ==================================================
Store             Beats    Holds
================  =======  ==================================================
bank 0, bank 1    2 each   beats 0 and 1 of one frame (consecutive
                           descriptors use alternate banks)
beat 2 slot       1        beat 2 of one of these frames
stream queue      2        later beats of the frame being sent
result 0, 1       none     lengths, checksums and layout of the frame staged
                           in the bank of the same number
================  =======  ==================================================

The query buffer has one read port. Its address is chosen from registered
copies of the head and the two descriptors behind it (start position, beat
count and frame end), which the descriptor queue keeps beside its entries.
Two complete read decisions are formed in every cycle. One assumes that the
head is still waiting and fills the slots of the head and the descriptor
behind it. The other assumes that the head is taken, in this cycle or
before, and serves the stream of the frame being sent, then the slots of
the next two descriptors. The start or drop of the head arrives late in the
cycle and only selects between the two. Within a decision the older frame's
beats come first, and a beat is read only once it has landed in the buffer.

A precompute pointer walks the descriptor queue ahead of the head, at most
three entries ahead. Once the walker fields of its descriptor are written,
beats 0 and 1 are staged (beat 1 may be used as it leaves the read port) and
the result register of its bank is free, the precompute takes two cycles.
The first cycle sums the address and port words of beats 0 and 1 for each
of the four frame layouts (IPv4 or IPv6, with or without a tag) in
carry-save form. The second computes the truncated and the answered form of
the response, because the verdict is not yet known. Each form has its IP
and UDP lengths, IPv4 header checksum, UDP checksum terms as a carry-save
pair, DNS flags, and last beat and lane. The result is
written to the register of the descriptor's bank and names its descriptor.
When the pointer's descriptor is forwarded or dropped before it is computed,
the pointer moves on without a result.

A frame starts when the head has its verdict, no frame is being sent, the
egress can take a beat and beat 0 of the head is staged. A truncated or
answered frame also needs its result, and an answer needs the sinkhole
entry selected for it. The sinkhole select names the frame that starts
next, the head until it is taken and the descriptor behind it after that.
It is loaded from the verdict of that frame, or earlier from the lookup's
L1 stage. At the start the responder registers beat 0, which for an answer
is the whole rewritten header, and captures the head's bank, the result
and the sinkhole address and TTL. The verdict's action only selects between
the two precomputed forms at the register inputs. Later beats are taken
from the captured bank, the beat 2 slot and the stream queue, so the head
can move on to the next descriptor while the frame is still being sent.

Staged beats are freed on their last use, never on the release of the head.
The slot of beat 0 is freed when its frame starts, and the bytes of beat 0
that later beats still need are kept with the frame. The slots of beats 1
and 2 are freed when those beats are sent, or when the frame's last beat is
sent. A dropped head frees its slots, a read still in flight to them and its
result in the cycle in which its drop is decided, so that its bank can be
filled for another frame from the next cycle. The head leaves the queue once
it is taken, its frame has ended at the ingress and, for a forwarded frame,
every stream read has been issued. A dropped head can also be held back for a
frame that is still being sent, as described below.

Its entry can therefore be filled again, by a new query, while the frame of
its last holder is still being sent. With the egress held, this happens
after about two cycles per entry of drops at the ingress rate. Every
descriptor index that the responder keeps and compares (the frame being
sent, the owners of staged beats and of a read in flight, the names of the
results and the precompute stage) carries one wrap bit above the entry
number, so a new holder never matches the frame of an old one. The frame
being sent is known to be the head by a flag that is set at its start and
cleared when its descriptor leaves the queue.

The sinkhole select is the one exception, and keeps bare entry numbers
(``select_index`` and ``lookahead_index``). It names only the head, the
descriptor behind it or the query in L1. All of these are still queued, so
their entry numbers differ. The select is cleared when the head that it
names leaves the queue and is read only when a frame starts, so it never
meets the frame being sent, also while a dropped head is held for it.

Drops can leave the queue without limit while the egress holds a frame, and
the tags would then come round to the tag of that frame. A dropped head
therefore does not leave the queue while its tag is four short of the tag
of a frame still being sent whose descriptor has already left. The queue
then fills until that frame has been sent. A frame with at most three beats
unsent has them all in the egress output register and its two-entry skid
buffer, and the responder no longer holds its tag, so the hold does not
apply and drops behind it leave without limit. How many queries leave and are
taken in before that is given in the interface description, section Egress
held over one frame.

The distance is set by the responder's lookahead window on the queue, not
by the number of entries. The views reach two entries past the head and the
precompute pointer three, so with the head four short no view can reach the
tag of the held frame, and the pointer is kept off it too. No tag that the
responder holds can then match that frame. Four is one more than the
function needs. At three short only the pointer reaches the tag. It loads
the walker fields of the new holder but cannot issue, because beat 0 of
that descriptor is staged only once the last view reaches it, so the frames
stay correct and only the assertion on the pointer's tag fails. At two short
the last view carries the tag. Beat 0 of the new holder is staged, and when
beat 1 of the held frame is still staged, the precompute takes it from that
slot, which carries the same tag. An answer on that descriptor then leaves
with a wrong UDP checksum.

The UDP checksum is kept as a carry-save pair until the beat that carries
it. At the start the TTL and address words of the sinkhole entry are added
to the precomputed pair, swapped by byte when the record starts at an odd
offset. The end-around add and the complement are done in the cycle that
builds the checksum beat, and the two bytes are put into that beat at the
egress input. A sum of zero is sent as 0xFFFF.

======================  =============  ==========
Layout                  Frame bytes    Beat, lane
======================  =============  ==========
IPv4                    40, 41         1, 8
IPv4 with a tag         44, 45         1, 12
IPv6                    60, 61         1, 28
IPv6 with a tag         64, 65         2, 0
======================  =============  ==========

The ``workload`` and ``answer_rate`` bench runs measure the rate of
minimum-size queries sent back to back with ``m_axis_tready`` high. The
mixes are IPv4 queries in a repeated pattern.

=====================================  ==========  ===========  ===========
Traffic                                Cycles per  Ingress      Egress
                                       query       beats per    beats per
                                                   cycle        cycle
=====================================  ==========  ===========  ===========
all forwarded                          2.000       1.000        1.000
A and AAAA answers, IPv4 and IPv6      3.494 [#]_  0.727        1.000
A answer, NODATA answer, drop          2.333       0.857        0.716
A answer, forwarded, drop              2.333       0.857        0.716
NODATA answer, drop                    2.000       1.000        0.501
over limit (drop, truncated answer)    2.000       1.000        0.501
=====================================  ==========  ===========  ===========

.. [#] Egress cycles per answer, as the bench gives it for this run.

Answers leave at one beat per cycle. Each answer of the answer run is one
beat longer than its query (1,118 beats out for 798 in), so the egress
limits that traffic, and ``s_axis_tready`` is low in 27.3% of its cycles.
Forwarded traffic, over-limit traffic and NODATA answers mixed with drops
are taken at the ingress rate of one query every two cycles.

The two mixes of an A answer, a two-beat frame and a drop reach 7 cycles
per three queries, 2.333 cycles per query against the ingress rate of
2.000. This is a known shortfall of the responder, and these rates are the
rates reached.

Memories
--------

=========  ======================  =====  ========================  ===========================
Name       Macro                   Count  Organization              Use
=========  ======================  =====  ========================  ===========================
B0 to B7   ``fakeram_256x64``      8      256 x 64, single port     4,096 buckets, two per word
P0, P1     ``fakeram_256x64``      2      256 x 64, single port     512 policy entries
Q0 to Q3   ``fakeregfile_128x64``  4      128 x 64, 1 read 1 write  query buffer, 128 beats
=========  ======================  =====  ========================  ===========================

Q0 holds lanes 0 to 7 of each beat, Q1 lanes 8 to 15, and so on. The buffer
holds 128 beats, so eight frames of the largest size or 64 frames of the
smallest fit, against 24 descriptors. Every macro is instantiated through a
wrapper (``sram_256x64``, ``sram_128x64_2p``). The project's own behavioral
models replace the kit's, because the kit's RAM model ORs writes into the
word and its regfile model has other ports. The macros' Liberty views are
typical only, so paths through them carry a 10% derate, and figures that rest
on them are estimates.

After ``rst_n`` is released, an init sequencer clears every word of the ten
table macros in 256 cycles, with ``s_axis_tready`` low and table accesses
held.

Clocks, resets and test
-----------------------

===========  =============================  ===============================
Clock        Period                         Domain
===========  =============================  ===============================
``clk``      1.111 ns (900 MHz), 10 ns in   datapath, tables, registers
             scan shift
``cfg_clk``  10 ns, asynchronous to clk     register port handshake
===========  =============================  ===============================

Each reset is asynchronous at its pin. It is synchronized by two flops in its
own domain and also into the other domain. Flops use synchronous resets,
because no ASAP7 scan flop has an asynchronous reset. The minimum reset length
of 50 ns covers the two-flop synchronizer of each domain, the crossing into
the other domain (two ``cfg_clk`` cycles) and one more cycle of the slower
clock for the synchronous reset to act.

There are two modes. In ``func`` the clocks run as above. In ``shift`` both
clocks run at 10 ns and ``scan_en`` is held high. Every flop is on one of
eight scan chains. Chains 0 to 6 hold ``clk`` flops and chain 7 holds
``cfg_clk`` flops, so no chain crosses domains, and no chain ends on the first
stage of a synchronizer. Wide registers that load rarely and the pipeline
registers of idle stages are clock gated through the ``clock_gate`` wrapper
around an ICG cell, whose test enable is ``scan_en``. Scan outputs are the
AND of the last register of their chain and ``scan_en``, so they are low
outside shift.

The clock tree of ``clk`` is built for the registers and clock gates with
balanced levels. Before the tree is built, a clock gate whose registers
span more than 60 um is cloned once a region, and every gate is placed at
the centroid of its registers, so that a gated branch below its gate is no
longer than a free leaf. The SRAM clock pins are held out of the tree
builder, and each SRAM is then clocked by its own copy of the nearest leaf
buffer, driven from that leaf's input net, so that it is clocked with the
registers around it and adds no load to their leaf.

Once the tree is built, the chains are stitched again leaf by leaf. The
leaves are cut into seven chains of equal length along x, and within a
chain they follow in falling clock arrival, so that a scan hop is never
captured later than it is launched.

The skew budget of ``clk`` over every register and macro clock pin is
60 ps at SS and 40 ps at FF. A scan hop without logic tolerates about
14 ps of capture-late skew at FF (29.0 ps minimum clock-to-output of
``SDFHx1`` less 6.8 ps of scan input hold and 8 ps of uncertainty), which
the chain order provides locally. The budget bounds the spread between
branches instead. At FF, 40 ps is the capture-late skew that a functional
path of two cells (about 30 ps) and the clock-to-output absorb without hold
cells. At SS, 60 ps is the share of the 1,111 ps period that the worst
paths can lose to skew beside the 30 ps of uncertainty.

Floorplan, power and routing
----------------------------

The outline is a strip about four times as long as it is wide. It was set
at RTL freeze to 50% utilization of the synthesized cell and macro area
(9,175.5 and 8,146.0 um2), which gives a core of 372.2 x 92.9 um on the
site and row grid and a die of 376.5 x 97.2 um (36,600 um2). Sister slices abut the long north and south edges, which
therefore carry no pins.

========  ============  =============================================================
Zone      x (um)        Contents
========  ============  =============================================================
west      0 to 60       ingress pins and registers, walker, hash unit, register port
                        and crossing at the north-west corner
middle    60 to 300     macro row on the south edge: B0 to B7 as four facing pairs,
                        then P0 and P1 as one pair; bucket engine, policy compare,
                        descriptor queue and register block in the band above
east      300 to 376    Q0 to Q3 as a two-by-two stack on the south edge, responder,
                        egress registers and egress pins
========  ============  =============================================================

All macro pins lie on the west edge of the macro on M4, so macros are placed
only as R0 or MY. Each pair is placed mirrored and unmirrored so that the
pins face a shared channel of at least 14 um, which keeps the channel rows
tapped. A ``fakeram_256x64`` is 16.72 x 42.0 um, so a pair with its channel is
47.44 um wide and the five pairs take 237.2 um. The query buffer stacks Q0
over Q1 and Q2 over Q3 (8.36 x 33.6 um each) about one channel, 30.72 um wide
and 67.2 um tall. The row from the west zone to the end of the buffer is
therefore 60 + 237.2 + 30.72 = 327.9 um of the core, which leaves 44.3 um at
the east end.
The floorplan script derives every position from the LEF sizes and stops when
the outline is too short. The bucket engine sits above the centre of the
bucket pairs, about 95 um from the farthest bank.

The 256-bit write bus from the ingress to the query buffer runs east on M4
and M6 in the band and on M6 alone over the macros, with M5 and M7 for
vertical escapes. It has two pipeline stages.

Signal routing uses M2 to M7. The power grid has M1 and M2 rails, M5 and M6
straps, short M7 straps for the via stacks, and an M8 and M9 mesh that
carries the supply pins. The M5 straps cross the macros' M4 supply pins.

Sizes and margins
~~~~~~~~~~~~~~~~~

=============================  =============================================
Item                           Derivation
=============================  =============================================
macro area                     10 x 702.2 + 4 x 280.9 = 8,146 um2
outline at 50% utilization     (9,175.5 + 8,146.0) / 0.5 = 34,643 um2 of core
                               at 4:1, die 36,600 um2 with its 2.16 um margin
west edge pins                 about 565 on 90 um, within the M4 and M6
                               tracks of the west edge
east edge pins                 292
static IR drop                 3% per rail, with 1.5 mW per ``fakeram_256x64``
                               and 1 mW per ``fakeregfile_128x64`` (19 mW)
SLVT share                     at most 28% of cells, LVT otherwise
=============================  =============================================

Synthesized size
~~~~~~~~~~~~~~~~

The flow's synthesis (``make synth``) of the RTL of commit 7075a82, with
``QUERIES_IN_FLIGHT`` = 16, gives 78,684 cells, including the 14 macros
(run 18). The standard cells take 9,869.1 um2 by Liberty area, and 11,203 of
them are flops. With the macros' 8,146.0 um2 that is 52.1% of the core of the
freeze outline. The RTL of the freeze (commit 060fb38) gave 72,485 cells,
9,175.5 um2 and 9,816 flops in run 8. The responder at line rate (commit
90e281e) added 4,206 cells, 526.2 um2 and 867 flops, the wrap bits of the
responder's descriptor indices 201 cells, 52.9 um2 and 13 flops, and the
walker's W1 registers and the hash unit's H1 and H2 paths (commit 7075a82)
the rest. The figure of about 50,000 cells was an estimate made
before trial synthesis.

The size of each unit comes from a second synthesis. It uses the same sources,
libraries, dont-use list, register mapping and ABC script, but every unit
keeps its own module and the logic below a unit is flattened into it.
Constants and unused outputs are carried across unit ports by the hierarchical
optimization of Yosys (``-hieropt``). Buffers are inserted only at the ports
of the top level. The rows of the query front, the responder and the response
path count only the logic outside the units that they contain. The top level
holds tie cells, 256 of them for the write masks of the query buffer, and the
port buffers. ``make unit-sizes`` generates the table and writes it to
``build/dunleer_rrl/unit_sizes/unit_sizes.rst``. The table below is its
output for the RTL of commit 7075a82, the RTL of run 18.

.. generated by scripts/unit_sizes.tcl

==========================  =======  =========  ======
Unit                          Cells   Area um2   Flops
==========================  =======  =========  ======
ingress                       2,230      350.7     956
label walker                 13,296    1,656.4   1,547
hash unit                    13,823    1,717.1     589
descriptor queue              7,265      969.8   1,631
query front, own logic          159        7.0       0
lookup unit                   6,552      739.9     643
register block               14,072    1,606.1   1,799
reset and register port         388       50.4      95
response staging              4,880      754.0   1,839
answer precompute             6,052      787.4     543
header rewrite                  408       17.8       0
responder, own logic         18,938    1,871.2     733
egress                        2,840      423.9     873
response path, own logic        154       13.8       0
top level glue                  319       14.2       0
standard cells               91,376   10,979.6  11,248
macros                           14    7,980.5       0
total                        91,390   18,960.1  11,248
==========================  =======  =========  ======

With the units kept apart the design has 12,706 more standard cells (16.2%),
1,110.5 um2 more area (11.3%) and 45 more flops than the flat synthesis.
Logic is not merged or simplified across unit ports, and a constant at a unit
port needs a tie cell of its own. Most of the extra cells are inverters
(3,387 more), AND2 and AO21 gates (2,994 and 2,778 more) and tie cells
(1,626 more). The table
therefore shows how the cells are shared among the units, and the flat figure
is the size of the design.

The large units are sized by their function as follows:

* The ingress holds the I0 register of the beat and its TUSER fields, and the
  two pipeline stages of the 256-bit write bus to the query buffer, which
  take 528 of its flops.
* In W1 the label walker registers the raw beat with a jump target for every
  lane, the group reach and group entries of the chase (465 flops), and the
  name start, limit and first start lane of the frame. W2
  computes the group outcomes for every entry offset beside the 32-way
  selects of the carry loop, and a name length for every end lane.
* The hash unit updates the CRC-32C over a whole 32-byte beat in one cycle in
  H1, beside the adder tree of the header and question sum. H2 corrects a
  partial last beat in two steps, one of four 32-bit XOR matrices for up to
  three trailing lanes and one of eight for whole groups of four, which gives
  the name CRC. The bucket and tag bits skip the second step. Advancing the
  CRC over zero bytes and undoing it are powers of one matrix and commute, so
  one of nine 17-bit matrices takes the first step's result through the rest
  of the correction and over the client prefix.
* The descriptor queue holds 16 entries of about 98 bits, one for each query
  in flight. It reads the head entry, the entry behind it and the entry at
  the precompute pointer, and keeps registered copies of the head and the
  two entries behind it for the buffer read address (45 flops).
* The lookup unit holds the four-entry request queue, the eight-bank mux and
  forward of the 64-bit bucket word, the two 40-bit policy compares, and the
  L2 refill and debit.
* The register block holds the eight sinkhole entries (an IPv4 and an IPv6
  address each, 1,280 flops), the rate classes, the counters and the IPv6
  shadow words. It also selects the sinkhole entry for the responder.
* The response staging holds the two banks of beats 0 and 1 and the beat 2
  slot (1,280 flops) and the two-entry stream queue (512 flops), with an
  owner tag for each slot. It forms the two read decisions of the query
  buffer.
* The answer precompute registers the walker fields at its pointer and the
  first-stage sums, and holds a result register of about 206 bits for each
  bank. Its first stage sums the address words for all four frame layouts,
  and its second forms the lengths and checksums of both response forms.
* The responder selects the source of each beat from the two banks, the
  beat 2 slot and the stream queue, selects one of the four rewritten
  headers, places the 28-byte record at any lane behind the question, adds
  the record words to the UDP pair in a carry-save tree, and registers the
  beat and the context of the frame being sent (733 flops).
* The egress holds the output register and the two-entry skid buffer, which
  are three beats of 290 bits.

Timing budget
~~~~~~~~~~~~~

At SS (0.63 V, 100 C) the period is 1,111 ps, with 30 ps of setup
uncertainty and 5% derates on cells and nets. The SRAM's 218 ps
clock-to-output and 50 ps setup become 240 ps and 55 ps with the 10% derate,
which leaves about 780 ps in L1 for the wire from the farthest bank, the
eight-bank mux and the forward mux. L2 holds the elapsed time, the refill sum
and shift, the cap, the debit and the merge into the 64-bit word, about
800 ps in LVT with SLVT on its worst paths. The carry loop in W2 keeps at least
100 ps of setup slack after routing for the functional ECO. Timing at
placement, with scan flops, clock gates, derates and uncertainty, should be
within 5% of the period (about -56 ps) before routing starts. Hold is closed
at FF with 8 ps of uncertainty, including about 50 ps at the macro inputs.

Functional ECO provisions
-------------------------

The customer's revision is built from the routed base database by an ECO,
with the RTL change kept as a patch in ``eco/``. The base design provides for
it. The walker already drops over-long names through ``DROPPED``, the raw
length bytes reach W2, the walker record carries a three-bit status code,
``STATUS`` keeps bit 4 reserved, the walker region is placed at no more than
about 60% density, and the carry loop keeps 100 ps of slack.

In W2 the top bits of every lane are tested beside the registered targets,
and the chase's reached lanes give two flags: a label byte reached, and a
label byte reached in a lane below the length limit. Such a byte is the
only one of its kind among the reached lanes, because the chase stops there.
The second flag clears the walk's too-long outcome, so the byte counts
against the length limit by its own position instead of its jump target,
which changes only an outcome that is computed independently of the carry.
The first moves the walker phase to a fourth state that waits for the end
of the frame and gives the record status 4. The register block sets
``STATUS[4]`` from that status. The carry and its select are not changed.

Bit 2 of the record status is always 0 in the base revision, so base
synthesis removes its nine registers between W2 and the verdict register.
The ECO adds them back under their RTL names, together with the sticky flag
``status[4]``. The ECO starts from the routed base database, adds or moves at
most 200 cells, and leaves macros, pins, the power grid and the clock tree
as they are.
