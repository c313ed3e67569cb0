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
