Wrap bit on the responder's descriptor indices
==============================================

The responder names each descriptor by its entry in the descriptor queue.
A forwarded head leaves the queue once its last stream read is issued,
which is often before the egress has taken its last beat. Its entry can
then hold a new query while the frame is still being sent. The review of
the responder change for the answer-rate mixes (finding RR-12) gave the
failing case below. Commits 2cb0fd4 and 885a963 change the RTL of the
descriptor queue, response staging, answer precompute, responder, response
path, query front and top. The bench, its cases and the reference model are
unchanged. The figures before the change come from 40d291a, whose RTL,
bench and synthesis scripts are those of the parent 1ecc44d.

Cause
-----

With ``QUERIES_IN_FLIGHT`` 16 and ``m_axis_tready`` low for 600 cycles, a
forwarded 150-byte frame (five beats, entry 0) waits at beat 3, and its
descriptor leaves the queue in cycle 788. Sixteen two-beat drops follow,
and the sixteenth takes entry 0 again. The responder decided that the frame
being sent was still the head by comparing the bare entry numbers
(``r1_index`` and ``head_index``). When the sixteenth drop was taken the
compare matched, the frame's last beat was reloaded from the drop's beat
count, and beat 4 left without ``tlast``::

    egress frame 0, verdict VERDICT_FORWARD, beat 4: tkeep ffffffff tlast 0, expected 150 bytes
    BENCH FAIL egress frame differs from the model (cycle 1376, test drop_wrap)

The same bare compares decide which staged slots a drop clears, which
slots and reads the last beat of a frame clears, and where the precompute
takes beat 1 from.

Fix
---

Every descriptor index that the responder, the response staging and the
answer precompute keep and compare carries one wrap bit above the entry
number. The precompute pointer of the descriptor queue and the head counter
of the responder toggle it when they wrap. The views, the frame being sent,
the slot owners, the read in flight, the precompute stage and the result
names take their tags from these two counters. The frame being sent is
known to be the head by a flag (``r1_on_head``) that is set at its start and
cleared when its descriptor leaves. The sinkhole select keeps bare entry
numbers, because it only ever names a descriptor that is still queued.

The wrap bit alone only doubles the distance. Drops keep leaving the queue
while the egress holds a frame, and after about twice the queue size the
tags of the views and the pointer come round to the tag of the held frame.
A two-beat forwarded frame waiting at beat 1, with that beat staged, then
lost the beat to the drop of the descriptor with its tag, and the egress
stopped::

    BENCH FAIL no progress for 30000 cycles (9 frames expected, 0 beats queued, tready 1, last out 0) (cycle 31388, test drop_wrap_slot)

A dropped head is therefore held while its tag is four short of the tag of
a frame still being sent whose descriptor has left, because the precompute
pointer runs up to three entries ahead of the head. With 16 entries, 27
drops leave behind the held frame and the 28th waits until the frame has
been sent. Only traffic that holds one frame over that many departures
sees a different cycle. The specification states the rule in section
Responder.

Two assertions in the responder check that no valid view and no precompute
pointer with its walker fields written carries the tag of the frame being
sent, apart from the head while it is that frame. Every owner, read, stage
and result takes its tag from them.

Failing case before and after
-----------------------------

The cases ran in a copy of the testbench with two added tests, built with
Verilator and its assertions on, outside the repository. Runs marked
without assertions turned them off with ``+verilator+noassert``. ``drop_wrap`` is
the case above, with the number of drops as a parameter. ``drop_wrap_slot``
sends two minimum-size forwarded queries and then the drops, so that the
second frame waits at beat 1 on its staged beat. Both end with eight
forwarded queries once ``m_axis_tready`` rises.

=========================  ====================  ============================  ==============
Case                       40d291a               2cb0fd4 (wrap bit, flag)      885a963 (hold)
=========================  ====================  ============================  ==============
``drop_wrap``, 15 drops    pass                  pass                          pass
``drop_wrap``, 16 drops    beat 4 without tlast  pass                          pass
``drop_wrap``, 30 drops    beat 4 without tlast  pass                          pass
``drop_wrap``, 31 drops    not run               tag assertion fails           pass
``drop_wrap``, 32 to 40    not run               tag assertion fails           pass
``drop_wrap``, 80 drops    not run               not run                       pass
``drop_wrap_slot``, 31     not run               pass                          pass
``drop_wrap_slot``, 32     not run               tag assertion fails, egress   pass
                                                 stops without assertions
``drop_wrap_slot``, 40     not run               as with 32                    pass
``drop_wrap_slot``, 80     not run               not run                       pass
=========================  ====================  ============================  ==============

In ``drop_wrap`` the frame at beat 3 takes no staged beat, so 2cb0fd4 sends
it correctly past 31 drops with the assertions off (40 drops were run). The
tag assertion still fails there, because the views then carry its tag.

Checks
------

The checks below ran on the RTL of 885a963. Sign-off, synthesis and the
unit sizes ran before one comment in the responder was reworded.
``signoff run signoff/dunleer_rrl.toml --only lock,design,bench,coverage -j
2`` and ``--only mutants -j 2`` passed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 62 s
    PASS  coverage     3 of 3 items passed, 132 s
    PASS  bench        15 of 15 items passed, 166 s
    PASS  mutants      2 of 2 items passed, 550 s

Coverage reaches 1,550 of 1,554 lines and 580 of 581 branches. The lines
not reached are the ``select_fix`` load of the sinkhole select, which now
takes the entry bits of the head tag and is otherwise unchanged. Mutants
caught 28 of 30 in all logic and 18 of 20 in control logic. The four
survivors lie in the clock gate of the ingress write stage, the reset
control, the lookup unit and the label walker. One mutant of
``r1_on_head`` was drawn and caught. The bench figures are those
given in the specification (2.000 cycles per verdict, latency 10 cycles,
2.333 cycles per query for the two mixes with an A answer, a two-beat frame
and a drop).

``make port-traces`` (trial RTL with the seven response-path files of the
checkout) passed, with 11 of 11 runs equal. Because the response path is
substituted there, ``tclsh scripts/port_traces.tcl 40d291a`` also compared
the change with 40d291a without substitution::

    run '+test=backpressure': 96 checkpoints equal
    run '+test=resets': 394 checkpoints equal
    run '+test=random +seed=3 +trace': 67 checkpoints equal
    PORT TRACES PASS: 11 runs equal to 40d291a

The flow's synthesis (``make synth``, report ``1_synth/reports/stat.rpt``)
and ``make unit-sizes`` were run on 40d291a and on 885a963, both with
``QUERIES_IN_FLIGHT`` 16. The unit sizes of 40d291a are those that the
specification gave for 90e281e::

    76892 1.77E+04 cells
    10696 3.12E+03   DFFHQNx1_ASAP7_75t_L
   Chip area for module '\dunleer_rrl': 17735.108940

=====================================  ================  ================
Figure                                 40d291a           885a963
=====================================  ================  ================
synthesized cells, flat, with macros   76,691            76,892
standard-cell area, flat (um2)         9,701.7           9,754.6
flops, flat                            10,683            10,696
cells, units kept apart                89,577            89,370
descriptor queue cells, flops          7,220, 1,630      7,271, 1,631
response staging cells, flops          4,845, 1,833      4,845, 1,839
answer precompute cells, flops         6,031, 540        6,052, 543
responder own logic cells, flops       19,220, 730       18,938, 733
register block cells                   13,776            13,779
=====================================  ================  ================

The change adds 201 cells (0.26%), 52.9 um2 and 13 flops to the flat
synthesis.

The 13 new flops are the wrap bits of the head, the frame being sent, the
pointer, the four bank slot owners, the beat 2 slot owner, the read in
flight, the precompute stage and the two result names, and the flag. With
the units kept apart the responder's own logic falls by 282 cells, while
the register block, whose RTL did not change, moves by 3, so unit figures
differ by a few tens of cells from one synthesis to the next.

Timing was read from the two synthesized netlists with OpenSTA on the SS
libraries that synthesis uses, with the constraints of mode ``func``, ideal
clocks and no wire load. The table gives the worst setup slack of paths
that start at the registers whose compares changed.

=====================================  ===========  ===========
Start registers                        40d291a      885a963
=====================================  ===========  ===========
``r1_index`` (frame being sent)        +113.3       +128.4
slot owners of the two banks           +117.8       +143.9
beat 2 slot owner                      +148.0       +178.6
``r1_active``                          +184.5       +149.7
``head_index``                         +274.4       +369.3
``head_taken``                         +324.2       +441.4
``r1_on_head``                         none         +414.0
result valid bits                      +471.2       +420.6
owner of the read in flight            +567.5       +545.8
=====================================  ===========  ===========

The worst of these paths ends at the read address of the query buffer in
both netlists and gains 15.1 ps. The worst endpoint of the precompute
moved from +82.2 to +49.1 ps. It is the first-stage address sum, reached
from the bank select of beat 0 (``pointer_first_bank``), a path without a
changed compare, which went from +91.1 to +49.1 ps. The worst endpoint of
the design, at the input registers of the hash unit, whose RTL is
unchanged, went from -193.7 to -101.9 ps in the same two runs, so
differences of this size come from the synthesis itself. These figures
assume ideal wires and rest on the typical-only macro views, so they are
estimates.

Not run
-------

The failing cases are not in the testbench, so no sign-off run above
exercises the wrap or the hold, and a mutant of the hold would survive.
Both tests need adding to the ``backpressure`` run at 16, 24 and 32
entries, with more than twice the number of entries of drops. Only 16
entries were simulated here. Gate-level simulation, equivalence, layout and
timing after placement were not run, and the module flow of the design
review was not repeated. Coverage and mutants were not run on 40d291a for
comparison.

Testbench cases
---------------

Ten reuse cases were then added to the ``backpressure`` run. The egress is
held over a forwarded frame while twice the number of entries plus four, or
four times the number of entries, of drops are queued behind it. The frame
has five beats and is held whole, or eight beats held after three, or two
beats held at beat 1 behind a full egress. Two cases put an answer or a
forward just behind the held dropped head, and two put one on the held
frame's tag two rounds on. Every reuse case also counts the queries taken
in while the egress is held. Twice the number of entries less five leave,
and the queue then fills to one entry short, so 3 x ``QUERIES_IN_FLIGHT`` - 6
are expected, or all of them when fewer are sent.

``make workload-sizes SIZE_RUNS=backpressure`` passes at 16, 24 and 32
entries, with 36, 52 and 68 queries taken in for the shorter cases and 42,
66 and 90 for the longer ones. A copy of the RTL with ``sent_hold`` tied to
0 was built the same way, and each new case was run alone at the three
sizes, with the RTL's assertions on and with ``+verilator+noassert``. The
outcome was the same at every size. At 16 entries, without assertions::

    BENCH FAIL reuse case whole_four_rounds: 64 queries taken in behind the held frame, expected 42 (cycle 24519, test backpressure)
    BENCH FAIL no progress for 30000 cycles (5 frames expected, 0 beats queued, tready 1, last out 840) (cycle 54471, test backpressure)

===========================  ===========  ===================  ============================
Case                         Hold in RTL  Hold removed         Hold removed, assertions off
===========================  ===========  ===================  ============================
``whole_past_hold``          pass         ``view_tag_unique``  pass
``whole_four_rounds``        pass         ``view_tag_unique``  count too high
``partly_sent_past_hold``    pass         ``view_tag_unique``  pass
``partly_sent_four_rounds``  pass         ``view_tag_unique``  count too high
``beat_one_past_hold``       pass         ``view_tag_unique``  egress stops
``beat_one_four_rounds``     pass         ``view_tag_unique``  count too high
``answer_behind_hold``       pass         pass                 pass
``forward_behind_hold``      pass         pass                 pass
``answer_on_held_tag``       pass         ``view_tag_unique``  pass
``forward_on_held_tag``      pass         ``view_tag_unique``  pass
===========================  ===========  ===================  ============================

An answer or a forward just behind the held head stops the drops by itself,
so those two cases pass without the hold as well. Mutants are drawn from
the RTL without its assertions, and a hold stuck off is then caught by the
count and by the stopped egress.

``signoff run signoff/dunleer_rrl.toml --only lock,design,bench,coverage
-j 1`` passed on the new bench::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 51 s
    PASS  coverage     3 of 3 items passed, 331 s
    PASS  bench        15 of 15 items passed, 332 s

Coverage is unchanged at 1,550 of 1,554 lines and 580 of 581 branches.
Mutants and gate-level simulation were not run with the new cases.

Assertions over the tags
------------------------

The review of the change asked for four more assertions, because
``pointer_bound`` takes its distance from bare entry numbers and the result
names, the read in flight and the hold were not checked. Commit 72ec1fb adds
them beside the existing ones.

=====================  ======================  ==========================================
Assertion              Module                  Property
=====================  ======================  ==========================================
``pointer_tag_bound``  ``responder``           the precompute pointer is at most three
                                               tags ahead of the head, with the distance
                                               taken modulo twice the number of entries
``result_tag_bound``   ``answer_precompute``   a valid result names the head or one of
                                               the three tags behind it
``read_belongs``       ``response_staging``    a slot read in flight is owned by a view
                                               or by the frame being sent
``hold_on_drop``       ``responder``           a taken head that is held is a dropped one
=====================  ======================  ==========================================

The hold assertion was first written as ``sent_hold |-> head_dropped``. It
failed ten times in the ``backpressure`` run at 16 entries, once in each
reuse case that reaches the hold, when the head reached the tag four short
before it was taken. A head that is not taken cannot leave, so the
assertion now checks a taken head only.

The bench was built as ``make workload-sizes`` builds it, with a copy of
the top for each size, with ``--assert`` added and on one thread. A module
bound to the responder in these builds, outside the repository, printed
how many descriptors had left behind a frame whose own descriptor had left
when the hold took effect. All eleven runs passed at 16, 24 and 32 entries,
and no assertion failed. The count in the last column is the bench's own.

=====================  ================  ====================  ============================
``QUERIES_IN_FLIGHT``  Runs passed       Descriptors left      Queries taken in behind the
                                         before the hold       held frame (four rounds)
=====================  ================  ====================  ============================
16                     11 of 11          27                    42
24                     11 of 11          43                    66
32                     11 of 11          59                    90
=====================  ================  ====================  ============================

So 2N - 5 descriptors leave and 3N - 6 queries are taken in, counted by
their first beats and without the held frame. The review counted 3N - 5
because it included the held frame. The interface description gives both.

Each assertion was then shown to fail on a wrong copy of the RTL at 16
entries. The eleven runs of each copy were run with the error limit raised,
so that every failing assertion was listed.

==========================================  =====================  ================================
Change in the copy                          Assertion              Result
==========================================  =====================  ================================
``head_index`` keeps a wrap bit of 0        ``pointer_tag_bound``  fails in 11 of 11 runs, with
                                                                   the owner and result checks;
                                                                   ``pointer_bound`` fails in 1
``stage1_index`` with its wrap bit          ``result_tag_bound``   fails in 11 of 11 runs, alone
inverted
``pending_owner`` with its wrap bit         ``read_belongs``       fails in 11 of 11 runs, one
inverted                                                           cycle before ``slot_belongs``
``sent_hold`` compares ``r1_index`` with    ``hold_on_drop``       fails in 11 of 11 runs, alone
the head
==========================================  =====================  ================================

Hold distance
-------------

The review found four short to be one more than the function needs. Two
copies of the RTL at 16 entries held the dropped head three short and two
short. Their bench copies printed the reuse count instead of failing on it,
and one copy also carried a scratch case, an answer on the held frame's tag
two rounds on behind a two-beat frame held at beat 1 on its staged slot.

==================  ========================  ============================  ===============
Hold                Assertions on             Assertions off                Reuse count
==================  ========================  ============================  ===============
four short (RTL)    pass, scratch case too    pass                          42
three short         ``pointer_tag_unique``    frames correct                43
                    in ``backpressure``
two short           ``view_tag_unique``       frames correct in the bench   44
                                              cases; the scratch case's
                                              answer has a wrong UDP
                                              checksum (bytes 40 and 41)
==================  ========================  ============================  ===============

The other ten runs passed on both copies. Neither copy fails any of the four
new assertions. The bench catches both copies without assertions through
the count only, because its answer on the held tag follows a frame held
after three beats, whose beat 1 is no longer staged. The scratch case is
not in the bench.

``signoff run signoff/dunleer_rrl.toml --only lock,design,bench,coverage
-j 2`` passed on 9191ba2, with the assertions and the documents but
without this record's last section::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 40 s
    PASS  bench        15 of 15 items passed, 122 s
    PASS  coverage     3 of 3 items passed, 166 s

Coverage reaches 1,556 of 1,560 lines and 580 of 581 branches. The two
distance functions add six lines, and the four lines not reached are the
``select_fix`` load as before.

Not run for the assertions
--------------------------

Mutants, gate-level simulation, equivalence and the port-trace comparison
were not run, and the assertions are not part of the mutant draw. The
wrong copies and the hold distances were run at 16 entries only. The RTL
was not synthesized again. Only assertions changed, and synthesis reads the
RTL without them.
