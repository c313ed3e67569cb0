Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below came with a failing case, and
the plan was changed for each. A later reading of the plan added cases 10 to
12. The last column names the bench run (``+test=...``) or flow run that
covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Five 256x64 facing pairs with 14 um channels need 237 um against a
       210 um middle zone, and the query buffer ended past the 360 um outline.
     - high
     - West zone narrowed to 60 um and the query buffer stacked two by two,
       so the row is 327.9 um. The floorplan script derives positions from
       the LEF sizes and stops when the outline is too short.
     - floorplan stage of the flow and its picture; the floorplan target
       script in CI; the placement and macros checks of sign-off
   * - 2
     - With toggles, ``rst_n`` alone after a completed write returns the
       acknowledge toggle to 0, so the next read is acknowledged at once with
       old data and the real request is lost. ``cfg_rst_n`` alone starts a
       phantom access.
     - high
     - Four-phase level handshake, each reset synchronized into the other
       domain, ``cfg_ack`` low while either domain is in reset or init, no
       request taken while ``cfg_clk`` is in reset, a held request served once.
     - ``resets``: each reset alone at 50 ns in each cycle of a register
       transfer, both together, an access in the first cycle after each reset
       ends. ``cfg_reset``: a request abandoned in ``cfg_rst_n`` with the
       reset reaching the ``clk`` side before and after the end of init.
   * - 3
     - Two flows sharing an index but not a tag, alternating over the limit,
       each found the other's tag, started at full burst and passed every
       query.
     - high
     - On a tag mismatch the new flow takes over the refilled count, capped
       at its burst. Only a word with valid 0, or an aged one, starts full.
     - ``buckets``: two colliding flows over the limit, against the model
   * - 4
     - An IPv6 AAAA answer needs the old destination address (beat 1) in its
       first beat, and the UDP checksum needs the query flags (beat 2 with a
       tag). Only beat 0 was staged.
     - high
     - The responder stages the first three beats ahead. The descriptor keeps
       the flags and a sum of header and question without flags and counts.
     - ``answers``: A, AAAA, NODATA and truncated, IPv4 and IPv6, with and
       without a tag, checksums recomputed by the bench
   * - 5
     - A register read of a bucket in the slot after a query's update read
       the macro before the write-back, and a 32-bit write by
       read-modify-write undid the query's debit.
     - medium
     - Every table access passes through L1 and L2 like a query, with the
       same compare and forward.
     - ``tables``: reads and writes of both halves in the slot after an update
   * - 6
     - At line rate each table access left one more query queued, and a lost
       request stalls the in-order egress for good.
     - medium
     - A pending access lowers ``s_axis_tready`` for one query time. The
       queue is four deep and ready also falls at two entries. The loss per
       access is stated in the interface description.
     - ``tables``: accesses during the sustained load, no query lost, loss
       measured as ``cycles_lost_per_table_access``
   * - 7
     - A general refill with a multiply was estimated at 1,300 to 1,400 ps at
       SS against about 960 ps.
     - medium
     - Rates are a 3-bit mantissa and a shift, so the refill is a short sum
       and a shift, budgeted at about 800 ps.
     - placed timing of the L2 paths at SS, in the run records
   * - 8
     - Precomputing group exits in W1 replaced the trial registers, so the
       rewrite could not be proved register for register, and hid a length
       byte of 0x40 or more from the ECO.
     - medium
     - W1 keeps the trial registers and adds the group reach and the group
       entries of every start lane (465 flops), which load with every beat
       from the beat alone under the beat's clock gate. The name start,
       limit and first start lane load beside the DNS offset at the first
       beat of a frame under a clock gate of their own. The equivalence
       check turns both groups into wires and proves W2 combinationally
       against the trial RTL. A length byte of 0x40 or more jumps past lane
       31 from any lane, so the chase in W1 stops at it, and the ECO tests
       its raw bits in W2.
     - equivalence check of W2 in 70 cases with its clock and loop
       assertions; port-trace comparison over the whole testbench; slack of
       ``carry``, ``phase`` and ``reported`` before and after; the 100 ps
       ECO reserve after routing
   * - 9
     - M5 and M7 are vertical in ASAP7 and the macros block M1 to M4, so a bus
       running east over the macros on M5 to M7 routes the wrong way.
     - medium
     - The bus runs east on M4 and M6 in the band and on M6 over the macros,
       with M5 and M7 for vertical escapes.
     - global-route congestion map of the first placed run
   * - 10
     - After ``rst_n`` alone in mid-frame, the parser keeps the next beat
       valid, and the slice took it as a first beat with stale TUSER. The
       egress frame cut by the reset had no ``tlast``.
     - high
     - A start-of-frame flag on both streams (``s_axis_tuser[168]``,
       ``m_axis_tuser``). After reset the ingress discards beats until one
       with the flag. The egress queue discards an unfinished frame on a new
       start (integration note).
     - ``resets``: ``rst_n`` in mid-frame on both streams; ``malformed``:
       beats without the flag and a start in mid-frame
   * - 11
     - With a 12-bit stamp, a client that sends one query every 4,200 ms sees
       an elapsed time of 104 ms, gets 0.52 tokens instead of 21, and is
       limited to a fraction of its rate.
     - medium
     - An aged bit in every bucket, set by a sweep that visits every word
       every 1,024 ms (two visits a tick, each in its own slot). An aged
       bucket refills to its burst.
     - ``buckets``: a client slower than the stamp wrap, against the model
   * - 12
     - An IPv6 sinkhole address takes four register writes, so answers in
       between got a mixed address, and a write between the beat with the
       UDP checksum and the beat with the address broke the checksum.
     - medium
     - IPv6 words collect in a shadow register and commit on the last word.
       The responder captures the address and TTL once per answer for both
       the record and the checksum.
     - ``answers``: sinkhole rewrites under traffic, each answer whole and
       with a valid checksum

Responder at line rate
----------------------

Before this change the ``answer_rate`` bench run gave 0.874 egress beats per
cycle on back-to-back answered minimum-size queries, because each answer
started four cycles after the one before. The change was designed before
its RTL: beats 0 and 1 of the next two frames in two staging banks chosen by
a toggle, a precompute with its own pointer and a result for each bank, the
sinkhole select held for the frame that starts next, and the UDP checksum
kept as a carry-save pair until the beat that carries it. A cycle model of
the design gave 3 cycles per minimum A answer and 2 per NODATA answer. The
design was then reviewed against the requirements, this specification and
the RTL by a reviewer who had no part in it. Its five findings that had to
be fixed before RTL are in the table below.

The RTL change has landed in commit 90e281e, in the descriptor queue,
response staging, answer precompute, responder, response path, query front
and top modules. The specification describes it in section Responder. On
the same bench the ``answer_rate`` run gives 1.000 egress beats per cycle
and 3.494 cycles per answer, against 0.874 and 3.997 before.

The review also gave eight findings that should be fixed and two notes.
Two of them are known by their subject only, the IPv4 checksum endpoints
missing from the design's path table and a mux count of about 1,220 bits
rather than 900. The text of these ten findings, like the design document,
is not in the repository, so they are not listed here, and no claim is made
about whether each is met. The commit of the change names R-6 to R-10
beside R-1, R-2 and R-5, and the text of R-6 to R-10 is not in the
repository either. The RTL computes the IPv4 header checksum in the second
precompute stage into the result registers, folds the UDP checksum in the
beat that carries it, and drives the bank selects of the first beat and of
the precompute from copies of the bank registers, each toggling on its own
output, to split their fanout.

.. list-table::
   :header-rows: 1
   :widths: 4 26 7 24 39

   * - No.
     - Failing case
     - Severity
     - Fix
     - Where and how it is met
   * - R-1
     - The head bank toggles when the head is released, which happens once
       its fetches are issued, not once its beats are sent. With
       ``m_axis_tready`` low in the cycle after a start, beat 1 is built from
       the next frame's bank or the responder stalls.
     - must fix
     - Capture the bank at the start and take later beats from it. Free a
       started frame's slots on their last use, never on the head release.
       The bench adds back-pressure in the cycle after a start.
     - ``responder`` registers the head's bank at the start and takes beats
       1 and 2 from that bank and the beat 2 slot. ``response_staging``
       frees the beat 0 slot at the start, the beat 1 and beat 2 slots when
       their beat is sent or the frame's last beat is sent, and never on the
       head release. An assertion (``slot_held``) requires a staged beat to
       be present whenever the frame being sent needs it. Covered by
       ``answer_rate``: 480 back-to-back answers over IPv4, IPv6 and both,
       with ``m_axis_tready`` low in 345 windows of 1 to 4 cycles, starting
       0 to 4 cycles after a frame's first beat is seen.
   * - R-2
     - The design frees a dropped query's slots one cycle after the
       decision, where the RTL does so in the decision cycle. NODATA and
       drops alternating then run at 2.244 cycles per query against 2.000.
     - must fix
     - Free the slots and the result of a dropped head in the decision
       cycle.
     - A dropped head clears its staged slots, marks a read still in flight
       to them as released (``response_staging``) and frees its result
       register (``answer_precompute``) in the cycle in which the drop is
       decided. Covered by ``answer_rate``: the NODATA and drop mix runs at
       2.000 cycles per query, against 4.000 before the change.
   * - R-3
     - Mixes with a drop behind a two-beat frame stay below the ingress rate
       in the design's own model (2.256 to 2.511 cycles per query).
     - must fix
     - Decide between a third bank (about 700 more flops) and stating the
       rate reached for each mix, with the shortfall listed as a miss and
       one such mix in the bench.
     - The rate reached is stated for each mix, and no third bank was added.
       The specification (section Responder) and the interface description
       (section Throughput and latency) give the rates and state the
       shortfall. Covered by ``answer_rate``: the mixes of an A answer, a
       NODATA answer and a drop, and of an A answer, a forwarded query and
       a drop, both run at 2.333 cycles per query. The NODATA and drop mix
       and the over-limit mix run at 2.000.
   * - R-4
     - The port traces compare every bench run with the trial RTL, and the
       change alters answer timing by design.
     - must fix
     - Build the reference from the trial RTL with only the new response
       path substituted, compare the whole bench with it, and compare frame
       bytes and order between the present and the changed RTL.
     - ``scripts/port_traces.tcl`` copies a list of files from the checkout
       into the reference tree before building it. With the seven changed
       RTL files copied into the trial RTL (d69f656), all 11 bench runs give
       port traces equal to those of 90e281e. ``scripts/compare_frames.tcl``
       compares the egress frames of two RTL trees on the same bench.
       Between 9bb6f3a and 90e281e it finds 7,276 equal frames in 8 of the
       11 runs and fails on the other three, although both designs pass
       every run. In ``answers`` 74 answers sent while the sinkhole entries
       are rewritten carry a different address, with its own UDP checksum,
       in the two designs, because each answer captures the address at its
       start. In ``tables`` and ``resets`` the bench gives the two
       designs different queries from some point on (4,004 and 4,015
       frames in, 3,732 and 3,636), so their frames cannot be compared one
       for one. The frame comparison therefore does not yet pass.
   * - R-5
     - The buffer read address (-47.2 ps at run 6's global routing) gains
       candidates, and a registered target loses the rate.
     - must fix
     - Form two complete read decisions from registered state and let the
       start signal drive only the final select. Measure the address in a
       module flow before the rest of the RTL.
     - ``response_staging`` forms one read decision for a head still
       waiting and one for a head taken, both from registered state: the
       copies of the head and the two descriptors behind it that
       ``descriptor_queue`` keeps, and the slot registers. The start or drop
       of this cycle drives only the final select. No module-flow figure of
       the read address is in the repository. Run 12 is the first layout of
       this RTL.

Review of the landed RTL
~~~~~~~~~~~~~~~~~~~~~~~~

The landed RTL of 90e281e was reviewed against the requirements, this
specification and the interface description by a reviewer who had no part
in it. The reviewer ran the eleven bench runs, 150 more seeded runs and a
scratch mix of every answer kind with forwards and drops under changing
back-pressure, at ``QUERIES_IN_FLIGHT`` 16 and 24, with the RTL's own
assertions enabled, and a module flow of the descriptor queue and response
path with ideal wires. No functional fault was found.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 40

   * - No.
     - Failing case or risk
     - Severity
     - Status
   * - RR-1
     - R-3 stays open. The mixes of an A answer, a NODATA answer and a drop,
       and of an A answer, a forwarded frame and a drop, take 2.333 cycles
       per query. The next answer is the bank-mate of the frame two ahead of
       it, so its beat 0 can be read only from that frame's start, its beat 1
       one cycle later through the one read port, and the precompute adds
       two cycles. It starts one cycle late and the egress idles for two.
       Popping a dropped head at once, or holding beat 1 of a started frame
       in a register of its own, did not remove the loss (scratch copies).
     - must fix
     - Open. The rate of each mix is given in the interface description and
       the shortfall is a listed miss. A third bank, or a precompute result
       usable one cycle after issue, would remove it.
   * - RR-2
     - The specification, this review and the README described the old
       staging.
     - should fix
     - Fixed in the specification's Responder section, this section and the
       README.
   * - RR-3
     - No module-flow record of the new read address. The reviewer's module
       flow (ideal wires, LVT at SS) gives the read address +423 ps and the
       precompute's first-stage sum +388 ps, the worst endpoint.
     - should fix
     - Open. Run 12 reports the group at placement and after routing.
   * - RR-4
     - ``start_frame`` and ``start_drop`` depend on the lookup unit's verdict
       register about 150 um west of the responder and enable about 1,000
       flops.
     - note
     - Watched in run 12. A copy of the verdict register next to the
       responder is the fix if it misses.
   * - RR-5
     - The sinkhole address crosses the register block's band twice before
       the answer's checksum tree.
     - note
     - Watched in run 12. Registering the selected address and TTL next to
       the responder (192 flops) is the fix if it misses.
   * - RR-6
     - The deepest arm of the read address is two subtracts in series in the
       stream request.
     - note
     - Watched in run 12.
   * - RR-7
     - Beat 2 of a frame can be staged before its beat 1, and its slot is then
       held until the frame's last beat.
     - note
     - Performance only. Not changed.
   * - RR-8
     - No bench run fails when a rate falls. The answer and mix rates are
       printed as figures only.
     - should fix
     - Fixed. The ``answer_rate``, ``response_rate`` and ``tables`` runs
       fail when the answer rate, a mix rate or the cost of a table access
       is worse than the specification gives. The ingress stall share, the
       answer ingress rate and the cycles per answer depend on the traffic
       mix and stay figures.
   * - RR-9
     - R-1 and R-2 are met (bank captured at the start, a dropped head's
       slots and result freed in its decision cycle), and the checksum,
       ``tkeep``, ``tlast`` and reset of every new control register are
       correct.
     - note
     - None needed.
   * - RR-10
     - The outputs of the port-trace and frame comparisons of R-4 were not
       recorded.
     - should fix
     - Fixed in the run record of the change (runs/responder_line_rate.rst).
   * - RR-11
     - ``+test=resets +seed=8`` fails on 90e281e and on 9bb6f3a alike. The
       bench can leave a cut frame uncut, so a beat with partial ``tkeep``
       and no ``tlast`` is followed by more of the frame. The specification
       gives no outcome for partial ``tkeep`` before the last beat, the model
       packs the kept bytes, and the RTL keeps whole beats.
     - should fix
     - Open, listed in the README. The bench runs of the sign-off use seed 1.


Review of the answer-rate change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The traced cause of RR-1 (runs/answer_rate_mixes.rst) led to a proposed new
section Responder: a dropped head whose verdict was known a cycle earlier
leaves the queue in its drop cycle, and the precompute takes beat 0 in its
first stage and beat 1 in its second. It was reviewed before any RTL by a
reviewer who had no part in it, with the requirements and the proposed
section. The reviewer ran a module flow of the present precompute (ideal
wires, LVT at SS, read data at 240 ps) and a copy of the bench on the RTL
of main with one added case and the RTL's assertions enabled. The proposal
was not built, so no RTL of it was simulated or synthesized.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 40

   * - No.
     - Failing case or risk
     - Severity
     - Status
   * - RR-12
     - A descriptor entry is reused while its old frame is still held at the
       egress. With 16 entries and ``m_axis_tready`` low, a five-beat
       forwarded frame leaves the queue once its stream reads are issued,
       and the sixteenth of the drops behind it takes its entry. ``on_head``
       compares the bare entry numbers, so ``r1_last_beat`` is reloaded from
       the drop's beat count and beat 4 leaves without ``tlast``. The same
       compares decide which slots a drop and a last beat clear. The fault is
       in the RTL of 90e281e; with 15 drops the run passes.
     - must fix
     - Fixed in 2cb0fd4 and 885a963. Every index that the responder compares
       carries a wrap bit, and a flag tells that the frame being sent is
       still the head. The wrap bit alone fails when about twice as many
       drops as entries pass a held frame, so a dropped head is held while
       its tag is four short of that frame's (section Responder). A copy of
       the bench with the case passes with 16 to 80 drops at 16 entries
       (run record Wrap bit on the responder's descriptor indices). The
       ``backpressure`` run holds the egress over forwarded frames with
       twice the number of entries plus four, and four times as many, drops
       queued behind them, and passes at 16, 24 and 32 entries. With the
       hold removed from a copy of the RTL it fails at each size.
   * - RR-13
     - The proposed second stage does not fit the period from the read port:
       at most +151 ps for the IPv4 checksum and about -270 ps for the UDP
       pair in the module flow, against +273 ps for today's first stage from
       the read port, which was run 13's worst endpoint at global routing.
     - must fix
     - Not built. Everything that does not depend on beat 1 must move into
       the first stage, with module-flow figures for every read-port group
       at least equal to today's before the RTL; a third staging bank is the
       fallback.
   * - RR-14
     - The proposal leaves open which rule wins when the second-stage
       descriptor is taken in its completion cycle. If the result write wins,
       its bank's result names a frame that has left, and the answer two
       places behind never gets a result, so the queue stops. Whether a
       result released in the same cycle counts as free, and whether the
       release register takes a verdict of the cycle in which the head ahead
       leaves, are also open.
     - should fix
     - Not built. The three rules are to be stated in the section.
   * - RR-15
     - The proposal does not say what verification must show. Its 2.000
       figures come from debug copies only, and no bench run fails when a
       rate falls (RR-8).
     - should fix
     - Not built. Rate limits at 16, 24 and 32 entries, assertions for the
       release and the stages, and the frame and port-trace comparisons are
       to be part of the change.
   * - RR-16
     - Releases in consecutive cycles, a drop behind an answer, read-port
       beats not yet written or already overwritten, and a reset in the
       middle were found correct, provided the new registers are reset.
     - note
     - None needed.

Review of the wrap-bit fix
~~~~~~~~~~~~~~~~~~~~~~~~~~

The fix of RR-12 (wrap bits on every responder index and the hold of a
dropped head four tags short of a held frame) was reviewed after its merge
by a reviewer who had no part in it. The reviewer read the requirements,
section Responder of this specification, the interface description, the
run record Wrap bit on the responder's descriptor indices, the RTL change
and the reuse cases, and ran cases on copies of the merged RTL at 16, 24
and 32 entries with Verilator, with and without the RTL's assertions. No
deadlock was found, and port cycles are unchanged for traffic that does not
hold one frame over 2N - 5 departures.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 40

   * - No.
     - Failing case or risk
     - Severity
     - Status
   * - RR-17
     - The pending list still named the ``backpressure`` run and coverage as
       failing after the merge had made both pass, so the sign-off of the
       merge failed on rows under which nothing failed.
     - must fix
     - Fixed in d01e389, which removes the two pending rows.
   * - RR-18
     - No bench case sent more than N + 1 queries behind a held frame, so
       the hold never took effect in the bench. Mutants are drawn from the
       RTL without its assertions, so a mutant of the hold would survive.
       Without the hold, a two-beat frame held at beat 1 on its staged slot
       stops the egress, and held two short an answer on the held tag gets
       a wrong UDP checksum.
     - must fix
     - Fixed in 95beb9c by ten ``backpressure`` cases past the hold, which
       pass at 16, 24 and 32 entries and fail at each size with the hold
       removed. The case with the wrong checksum, whose held frame still
       has beat 1 staged, is not among them (a scratch copy of it passes on
       this RTL and fails with the hold two short), and neither are the
       proposed reset while the head is held and 2N - 5 drops. Mutants were
       not run on the new cases.
   * - RR-19
     - The interface description gave no count for an egress held over one
       frame whose descriptor has left, although it shows at the ports and
       the bench checks it at every size. The specification gave it for 16
       entries only.
     - should fix
     - Fixed in bad1e19 and 31087fd. The interface description, section
       Egress held over one frame, gives 2N - 5 departures and 3N - 6
       queries taken in behind the frame (3N - 5 with it, the review's
       count), measured at 16, 24 and 32 entries. Section Responder names
       the hold where the head leaves the queue.
   * - RR-20
     - The specification tied four short to the pointer alone. The distance
       is set by the lookahead window (views to head + 2, pointer to
       head + 3) and not by N. Three short keeps every frame correct and
       fails only ``pointer_tag_unique``, and two short gives an answer a
       wrong UDP checksum.
     - note
     - Fixed in 31087fd. Four is kept so that no tag can match, and
       section Responder gives the reason. Three and two short were run at
       16 entries (run record Wrap bit on the responder's descriptor
       indices, section Hold distance).
   * - RR-21
     - ``pointer_bound`` uses bare entry numbers, so wrap bits of the
       pointer and the head that disagree pass it. The result names, the
       read in flight and the hold had no assertion.
     - should fix
     - Fixed in 72ec1fb by ``pointer_tag_bound``, ``result_tag_bound``,
       ``read_belongs`` and ``hold_on_drop``. The last checks a taken head,
       because the hold also meets a head before it is taken. None fails in
       the eleven runs at 16, 24 and 32 entries with ``--assert``, and each
       fails on a wrong copy of the RTL (same run record, section
       Assertions over the tags).
   * - RR-22
     - The sinkhole select keeps bare entry numbers, which section Responder
       did not allow. It is safe, because it names only queued descriptors
       and is cleared when its head leaves.
     - note
     - Fixed in 31087fd. Section Responder states the exception and its
       reason.

Label walker chase in W1
------------------------

The label walker computes the chase inside each lane group in W1 and
registers the group reach and the group entries of every start lane beside
the raw beat and the jump targets. W2 keeps the lane and group outcomes, the
carry decode and the two selects. The limit tests are split at bit 5, and the
name length is selected from a sum for each end lane. The change was
reviewed against the requirements, the specification, the RTL, the proof
script, the functional ECO patch and its run record by a reviewer who had no
part in it. The review reran part of the proof on bad copies and timed the
existing query front netlists, and did not run the full proof, the bench or
a layout. The W1 registers of the first beat (RR-23) were added after the
review.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 40

   * - No.
     - Failing case or risk
     - Severity
     - Status
   * - RR-23
     - ``reported`` is a state register of the carry loop (it clears
       ``walking``, and ``too_long`` sets it again through ``record_valid``)
       but was not timed with ``carry`` and ``phase``. In the query front it
       read +146.0 ps, and +13.1 ps with the ECO patch, about -102 ps after
       the 115 ps that run 13 lost in routing. Its worst paths started at
       ``w1_dns_offset`` and passed the adders of the name start and limit.
     - must fix
     - Partly met. ``make unit-timing`` reports ``carry``, ``phase``,
       ``reported`` and the W2 outputs that the ECO changes. The name start,
       the limit halves, the first start lane, the near-start flag and the
       length offset are registered beside the offset at the first beat. In
       the query front ``reported`` reads +209.4 ps, and +254.2 ps with the
       ECO patch. With 115 ps taken off, ``carry`` (+209.0 ps) and
       ``reported`` read about +94 ps in the base, 6 ps short of the
       reserve, and the W2 outputs that the ECO changes about +69 ps. With
       the ECO patch synthesized afresh every one of these reads at least
       +125 ps. No layout of this RTL has been made, and the ECO netlist
       patch was not built on it.
   * - RR-24
     - The proof turned the W1 registers into wires by name and never
       checked their clock. A copy with ``w1_reach`` and ``w1_entry`` on a
       start-beat gate keeps the first beat's chase and passed.
     - should fix
     - Fixed. The proof asserts one clock for each register group,
       ``beat_start`` as the only enable, and ``check -assert`` after the
       mapping. The start-beat gate copy fails the clock assertion
       (``first_clk`` and ``w1_clk``), and a copy that loads the chase only
       on a start beat fails the check with 1,280 problems.
   * - RR-25
     - Survivors 21 (``w1_target[lane][4:0] >= limit_low``) and 23
       (``reach[143]``) need a frame that lands below the limit in its own
       block and a zero byte inside a label. Survivors 32 and 108 change no
       port.
     - should fix
     - Open. The mutants check fails until the bench has the two frames and
       the two equivalent mutants are recorded with their reasons.
   * - RR-26
     - The specification gave neither the reason that the W1 chase never
       passes over a byte of 0x40 or more, nor which W1 registers load at
       every beat, nor ``reported`` and W1 in the timing table.
     - should fix
     - Fixed in section Label walker carry loop: the rule, the W1 register
       table with the load of each register, synthesized flop counts, and
       ``reported`` and W1 rows in the timing table.
   * - RR-27
     - Row 8 of the first review said that W1 keeps its registers.
     - should fix
     - Fixed. Row 8 keeps its failing case and gives the present fix.
   * - RR-28
     - The split limit tests and the selected name length were checked
       against the 10-bit sums for every offset, beat, lane and target.
     - note
     - None needed. The W2 proof covers both with ``frame_beat`` free.
   * - RR-29
     - The walker grew by 14% in area in the west zone, which the ECO needs
       at about 60% density.
     - note
     - Open. The walker now has 1,547 flops. The density of the walker
       region is checked at placement and after routing by the density
       script of ``make signoff``, and no placement of this RTL has been made.
