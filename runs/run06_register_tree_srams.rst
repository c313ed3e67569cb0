Run 6: SRAMs on the register tree
=================================

Run 6 repeats run 5 from synthesis with the SRAM clocks copied from the
leaves of the register tree (776ee1b) and a verbose global route
(372b162), in its own checkout at 8 threads. Its placement equals run 5's
(the same slack, TNS and cell count at 6 and 8 threads). It was taken to
global routing and stopped there, since its detailed routing would not fit
in memory beside run 5's (28 GB each).

=========================  ==========  ==========  ==========
Figure                     Run 5 tree  Run 6 tree  Run 6 GR
=========================  ==========  ==========  ==========
setup WNS (ps)             -95.6       -71.5       -106.4
setup TNS (ns)             -2.46       -0.79       -6.88
hold WNS (ps)              -31.8       +5.4        +7.6
hold TNS (ns)              -5.23       0           0
cells                      81,096      83,041      84,888
cell area (um2)            10,717      10,855      10,989
SLVT share                 5.5%        4.5%        4.4%
=========================  ==========  ==========  ==========

Global routing ended with no overflow at 28.9% usage and 883,058 um of
wire. The query buffer's read address, which missed by 191 ps in run 5,
now misses by 47 ps. Worst endpoints at global route, by register group::

  -106.4  12  u_response.u_responder.u_precompute.stage1_port_words
  -104.2  16  u_response.u_responder.r1_record_sum
  -104.1   4  u_front.u_hash.walk_name_length
   -69.0  12  u_response.u_responder.pre_udp_base_answer
   -66.1  14  u_response.beat_data
   -47.2   7  u_qbuf3.u_ram/raddr_in
   -29.4   9  u_front.u_walker.carry
   -27.4  22  u_lookup.l2_word

267 endpoints fail. The responder's precompute and record sum and the
walker outputs met or nearly met at placement and miss by about 100 ps at
global route; the carry loop misses by 29 ps, against a reserve of +100 ps
that the specification asks for after routing. The next changes are in the
RTL of those paths, ahead of the repair stage on the routed database.

Detailed routing and sign-off of the routed database
----------------------------------------------------

Detailed routing ran later from the global-route database, at 43d64c3,
which writes the database before extraction. Run 5's routed database had
been saved after ``extract_parasitics``, which drops the router's patch
wires, and that alone explained its 27,322 minimum-area, 11,625 corner and
end-of-line and 21,979 via-enclosure misses at sign-off. The router took
1 h 37 min at 8 threads (peak 29.4 GB), with violations falling
32,941, 6,082, 5,534, 550, 105, 17, 7, 3, 1, 1, 1 and 0 over twelve
passes, and no antenna violation.

The GDS was streamed from this database (no repair stage) with the
stream copy of 4f01a8d, and ``signoff run --only routing,drc,lvs`` on it
passed all three checks (build/run6r)::

  PASS  lvs          7 of 7 items passed, 128 s
  PASS  routing      6 of 6 items passed, 592 s
  PASS  drc          3 of 3 items passed, 1524 s
        note: the deck ran on 74 of the die's 370 windows; --seed draws others

The routing stage's own report read setup +54.6 ps and hold -88.1 ps.
This record first gave missing via resistance as the cause. A later
measurement with ``scripts/endpoint_slack.tcl`` showed that the report had
no wire parasitics at all: ``extract_parasitics`` writes its result but does
not annotate the timer (86,308 drivers without parasitics before and after
it), and the stage reported before reading the SPEF back. With the SPEF
read, the same database reads setup -133.9 ps (TNS -5.75 ns) at SS and
hold -17.3 ps (TNS -0.12 ns) at FF, with or without the platform's via
resistances. The routing stage and the views now read the SPEF back.

The repair stage then ran on it at 3c2afbc. Setup repair on the extracted
parasitics took the slow corner from -133.9 to -69.7 ps (endpoint TNS
-0.54 ns; the worst endpoint is the walker carry, which the stage holds to
1,011 ps), with 1,459 cells resized (1,132 of them swapped to SLVT),
38 cloned and no buffer inserted (rebuffering failed on every driver,
RSZ-0075). Hold repair added 1,142 buffers. The stage then destroyed the
wires of 11,256 nets, and ``global_route -end_incremental`` was still in
its maze routing after 35 minutes, reporting GRT-0273 on clock nets. It
was stopped, so the repair stage has no result on this run. The threshold
swaps no longer count as touched since 9f6a37b. The incremental router
had counted the destroyed wires as used tracks, so every rerouted net had
to pass beside its own old wire. With a plain ``global_route`` of the
unwired nets instead, the stage ran on a copy of this database up to the
end of global routing: the same repair figures, 9,178 nets routed in 52 s
with no overflow, 78,509 nets kept on their wires. Detailed routing of
that result was not run.


The project's own checks ran on the streamed database and its netlist
(``make signoff`` runs them after the sign-off): the layout targets
(SLVT 4.4%, die 364.34 x 94.23 um at 3.87:1, 59.5% utilization, 857 of
857 pins on their edge, ``clk`` insertion 348.8 to 490.9 ps at the slow
corner on placement parasitics), the scan shift (8 chains flush, 9,824 of
9,824 registers) and the four-state reset simulation on the synthesized
and final netlists all pass. The hand-off views were written from it
with ``flow/lib/views.tcl``, one corner a session (76 s at slow, 74 s at
fast): GDS, abstract LEF, netlist, SDC, and Liberty and SPEF at both
corners. The slow view gives 145.6 ps and the fast one 78.9 ps for the
same clock-to-output arc at the smallest load.
