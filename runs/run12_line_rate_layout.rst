Run 12: layout of the line-rate responder
=========================================

Run 12 is the first layout of 90e281e, whose response path sends answers
at one egress beat per cycle (runs/responder_line_rate.rst). It runs the
whole flow at 8 threads with the branch balancing of run 11 and the setup
margin of 20 ps after the tree (a74ecc7).

Synthesis gave 76,691 cells and 14 macros, and the floorplan on the freeze
outline (die 376.542 x 97.200 um, core 34,572 um2) starts at 51.6%
utilization.

=========================  ==========  ==========
Figure                     Run 10      Run 12
                           placement   placement
=========================  ==========  ==========
setup WNS (ps)             -38.8       -33.0
setup TNS (ns)             -1.12       -0.19
cells                      77,683      80,703
cell area (um2)            10,485      10,999
SLVT share                             4.8%
=========================  ==========  ==========

Stage times at 8 threads, with other work on the machine: synthesis
453 s, floorplan 116 s, global placement 1,374 s, placement 1,213 s.
