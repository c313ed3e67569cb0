Run 8: register names kept through synthesis
============================================

Run 8 repeats run 7 from synthesis at e572df1, in its own checkout at
6 threads, with two more changes:

* Synthesis keeps the RTL's register names and encodings. Its memory
  passes had moved read address registers behind the read ports of small
  register arrays and merged two words of one array, FSM extraction had
  recoded two state machines, and flops that only ever load a one were
  tied off. The RTL comparison of sign-off failed on run 5 with 1,497
  registers and 122 macro inputs that it could not match. With register
  arrays mapped ahead of ``synth``, ``-nofsm`` and zero start values until
  the last purge, ``signoff run --only rtl`` passed on the synthesized
  netlist (7 of 7 items, 241 s), for 1.6% more cells.
* The flow mode bounds the ``scan_en`` feedthrough to ``scan_out`` as
  shift mode does, because it led run 7's placed timing by itself.

Before detailed routing the repair and extraction scripts moved on to
9f6a37b (via resistance in extraction, threshold swaps kept on their
wires in the repair stage); the stages up to global routing did not
change.

=========================  ==========  ==========  ==========
Figure                     Placed      Tree        Global rt.
=========================  ==========  ==========  ==========
setup WNS (ps)             -8.4        -34.7       -137.7
setup TNS (ns)             -0.04       -0.24       -9.05
hold WNS (ps)              -10.8       +7.9        -18.4
cells                      77,643      90,213      90,213
cell area (um2)            10,497      11,565      11,565
SLVT share                 4.5%        5.1%        5.1%
=========================  ==========  ==========  ==========

Synthesis gave 72,485 cells and 17,156 um2 with macros (9,176 um2 of
cells by Liberty). The tree builder's leaves were split in 37 places.
Hold repair after the tree inserted about 10,000 buffers, as in runs 6
and 7, for scan paths between gated and free branches.

Global routing ended with no overflow at 31.4% usage and 959,398 um of
wire. The last column is before repair. Setup read -137.7 ps at 294 endpoints, led by the
responder's precompute from its head index (a weak gate on a long net
took 216 ps), and hold -18.4 ps.

Repair at global routing took 68 minutes at 6 threads beside two other
runs: setup from -137.7 to -73.0 ps (1,927 cells resized, 322 buffers
inserted, 11 cloned), then 1,343 hold buffers. After the incremental
reroute and antenna repair the stage reports setup -94.2 ps (TNS
-1.24 ns) and hold -2.9 ps (TNS -0.02 ns), 91,988 cells, 11,719 um2 and
6.6% SLVT. The worst endpoints are the responder's record sum
(``r1_record_sum``, -94.2 to -78.4 ps). Detailed routing started at
9f6a37b and was still running when this record was written; it has no
result yet.
