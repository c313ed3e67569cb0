Run 7: shorter carry loop, port buffers and split clock leaves
==============================================================

Run 7 starts from synthesis at 060fb38, in its own checkout at 6 threads,
with four changes that runs 5 and 6 called for:

* The walker's W2 in the form with one decode of the carry and two 32-way
  selects over outcomes computed for every group and start lane. It was
  proved equal to the trial RTL in all 70 cases by ``make prove-walker``
  and its port traces equal the trial RTL in 10 of 10 runs
  (``make port-traces``). The function checks pass at 060fb38
  (``signoff run --only lock,design,bench,coverage,mutants,size``):
  10 of 10 bench runs, coverage and mutants pass, with one new survivor in
  control logic that cannot reach a port (README).
* ``buffer_ports`` at placement, with a fallback for any port it leaves
  out. It inserted 441 input and 333 output buffers, and no port needed
  the fallback.
* Clock leaves whose sinks spread over more than 40 um are split, and each
  part gets a copy of the leaf buffer from the same parent net. Tried on
  run 6's tree with placement parasitics: register clock pins over 60 ps of
  slew at SS fell from 68 to 3, with no change in skew or setup.
  ``repair_clock_nets -max_wire_length 30`` had instead added buffers in
  series on trunk nets and lengthened one register's latency to 835 ps.
  Run 7 split 18 leaves.
* Setup and slew repair at global routing, ahead of hold repair.

=========================  ==========  ==========  ==========
Figure                     Placed      Tree        Global rt.
=========================  ==========  ==========  ==========
setup WNS (ps)             -66.2       -64.4       -107.3
setup TNS (ns)             -1.25       -2.72       -7.87
hold WNS (ps)              -13.1       +8.9        -28.0
cells                      75,316      88,419      not reached
cell area (um2)            10,263      11,358      not reached
=========================  ==========  ==========  ==========

Synthesis gave 71,355 cells (68,555 in run 6), 17,038 um2 with macros.
The worst placed path was ``scan_en`` through a scan output gate to
``scan_out[5]``, which the port buffers lengthened by two cells. That
feedthrough exists only in the flow's mode, where ``scan_en`` is free;
sign-off's func mode holds the gates closed and shift mode runs at 10 ns,
so e572df1 bounds it in the flow as shift mode does. The responder's
record sum followed at -51.7 ps.

The global-route stage was stopped during its setup repair (332 endpoints
at -107.3 ps) after 30 minutes, to give its cores to run 8, which carries
the same changes and the synthesis fix. Run 7 has no record beyond global
routing.
