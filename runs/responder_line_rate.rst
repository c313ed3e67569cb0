Responder at line rate
======================

Commit 90e281e changes the response path so that answers leave at one beat
per cycle. Only the RTL of the descriptor queue, response staging, answer
precompute, responder, response path, query front and top changed. The
bench, its cases and the reference model are the same as at 9bb6f3a, whose
RTL is that of the freeze (060fb38).

Cause
-----

The responder had one set of three staging slots. They were filled for the
head of the descriptor queue, or for the descriptor behind it once the head
was taken, and the precompute of lengths and checksums started only for a
head that was not yet taken and had beats 0 and 1 staged. An answer
therefore started four cycles after the one before. The second beat of the
next query reached the staging, and the next descriptor became the head,
only two cycles after an answer started, and the precompute took two more.
A three-beat IPv4 answer lost one cycle and a two-beat NODATA answer two,
and the mixes with drops and forwarded frames ran at 3.333 to 4.000 cycles
per query::

    answer phase: 798 beats in over 1259 cycles (461 waiting, 0 idle), 1118 beats out over 1279 cycles
    mix answer_nodata_drop: 384 queries, 768 beats in over 1536 cycles (768 waiting), 640 beats out over 1531 cycles
    mix nodata_drop: 384 queries, 768 beats in over 1536 cycles (768 waiting), 384 beats out over 1530 cycles

Fix
---

Beats 0 and 1 of the next two frames are held in two staging banks, used
by consecutive descriptors in turn, beside one slot for beat 2. A pointer
of its own runs the precompute one descriptor ahead of the head and writes
a result register for each bank. A frame captures its bank at its start
and takes its later beats from it, and a slot is freed on its last use,
never on the release of the head. A dropped head frees its slots and its
result in the cycle of its drop. The buffer read address comes from two
complete decisions on registered state, one for a waiting head and one for
a taken head, and the start only selects between them. The UDP checksum
stays a carry-save pair until the cycle that builds the beat carrying it,
where it is folded and inserted at the egress input. The specification
describes the design in section Responder::

    answer phase: 798 beats in over 1097 cycles (299 waiting, 0 idle), 1118 beats out over 1118 cycles
    mix answer_nodata_drop: 384 queries, 768 beats in over 896 cycles (128 waiting), 640 beats out over 894 cycles
    mix nodata_drop: 384 queries, 768 beats in over 768 cycles (0 waiting), 384 beats out over 766 cycles

Answers now leave at one beat per cycle, and the remaining ingress stall of
the answer run is the extra beat that every answer carries over its query
(1,118 beats out for 798 in). Two of the four mixes stay below the ingress
rate, at 2.333 cycles per query. The specification states this as the rate
reached, a known shortfall.

Figures
-------

The bench figures come from ``signoff run signoff/dunleer_rrl.toml --only
design,bench -j 4`` at 90e281e (design 14 of 14 items, bench 15 of 15,
SIGNOFF PARTIAL), and from ``signoff run signoff/dunleer_rrl.toml --only
bench -j 3`` on an export of 9bb6f3a (bench 15 of 15). The mixes are
minimum-size IPv4 queries in a repeated pattern, with ``m_axis_tready``
high: A answer, NODATA answer, forwarded and dropped (A, N, F, D), and
over-limit queries that the slip drops and truncates in turn (O).

=====================================  ================  ================
Figure                                 Before, 9bb6f3a   After, 90e281e
=====================================  ================  ================
answer egress beats per cycle          0.874             1.000
answer cycles per answer               3.997             3.494
answer ingress stall share             36.6%             27.3%
answer ingress beats per cycle         0.634             0.727
A N D cycles per query                 4.000             2.333
A F D cycles per query                 3.333             2.333
N D cycles per query                   4.000             2.000
O cycles per query                     3.500             2.000
workload cycles per verdict            2.000             2.000
workload beats per cycle, in and out   1.000, 1.000      1.000, 1.000
workload latency (cycles)              10                10
largest latency of single responses    11                11
cycles lost per table access           2.000             2.000
=====================================  ================  ================

The egress rate of the mixes after the change is 0.716 (A N D, A F D) and
0.501 (N D, O) beats per cycle, against 0.418, 0.502, 0.251 and 0.287
before.

The size figures come from the flow's synthesis (``make synth``, report
``1_synth/reports/stat.rpt``) and from ``make unit-sizes``, both with
``QUERIES_IN_FLIGHT`` = 16. The flat figures before the change are those of
run 8 (060fb38), and the per-unit figures before it are the table that the
specification gave for the same RTL::

    76691 1.77E+04 cells
    10683 3.12E+03   DFFHQNx1_ASAP7_75t_L
   Chip area for module '\dunleer_rrl': 17682.227280

=====================================  ================  ================
Figure                                 060fb38           90e281e
=====================================  ================  ================
synthesized cells, flat, with macros   72,485            76,691
standard-cell area, flat (um2)         9,175.5           9,701.7
flops, flat                            9,816             10,683
cells, units kept apart                82,085            89,577
response staging cells, flops          3,417, 1,310      4,845, 1,833
answer precompute cells, flops         5,066, 269        6,031, 540
responder own logic cells, flops       15,027, 706       19,220, 730
descriptor queue cells, flops          6,566, 1,581      7,220, 1,630
=====================================  ================  ================

The change adds 4,206 cells (5.8%), 526.2 um2 and 867 flops to the flat
synthesis. The design of the change had estimated about 800 flops.

Port traces and frames
----------------------

``tclsh scripts/port_traces.tcl d69f656`` with the seven changed RTL files
copied into the trial RTL passed::

    run '+test=answer_rate': 74 checkpoints equal
    run '+test=resets': 394 checkpoints equal
    PORT TRACES PASS: 11 runs equal to d69f656 with 7 files from the checkout

``tclsh scripts/compare_frames.tcl`` on the export of 9bb6f3a and on
90e281e failed::

    run '+test=answers': egress frame 229 (query 243) differs at byte 44: 02 against 4c
    run '+test=answer_rate': 2232 frames equal
    run '+test=tables': egress frame 1209 (query 1504) differs at byte 36: b7 against 21
    run '+test=resets': egress frame 441 (query 608) differs at byte 2: 01 against c6
    COMPARE FRAMES FAIL: 3 differences or failed runs

The other eight runs give 7,276 equal frames, and both designs pass all 11
runs. In ``answers`` 74 of 765 frames differ, all of them answers sent
while the bench rewrites the sinkhole entries. Each is the answer to the
same query, of the same length, in both designs, and differs only in the
address of its record and in its UDP checksum. The address is captured
when an answer starts, and the two designs start these answers in
different cycles against the register writes. In ``tables`` frame 1209 is
a forwarded query of the same number with a different UDP port and DNS ID,
and the bench sends 4,004 frames into one design and 4,015 into the other. In ``resets`` frame 441 comes from query 608 in one design and 609
in the other, and the bench sends 3,732 and 3,636 frames. In these two
runs the bench therefore gives the designs different traffic, and their
frames cannot be compared one for one. The frame comparison asked for by
the design review (R-4) does not pass yet.

Not run
-------

No gate-level simulation, equivalence check or layout of 90e281e is
recorded here. Run 12 is the first layout of this RTL and was in
progress at global placement, so timing of the new buffer read address,
the precompute and the checksum fold is not yet known, and the module-flow
measurement of the read address that the design review asked for is not
in the repository. Coverage and mutants were not part of these runs.
