Run 22: the base revision laid out again with the register port and walker fixes
================================================================================

Run 22 lays out the RTL of 46a0de1 from synthesis with the committed flow
at 12 threads (``make views OUT=build/run22 THREADS=12``). The flow's
stages are those of run 20. The RTL differs from run 20's (7075a82) in two
fixes of function.

* Register port. A ``rst_n`` reset that reached the register port in the
  cycle after an acknowledge dropped ``cfg_ack`` and sent the handshake
  back to idle, where ``request_seen``, still high from the acknowledge
  edge, issued a new request with the bus fields of that edge. The slice
  then performed an access that nobody held and raised ``cfg_ack`` with
  ``cfg_req`` low about four ``cfg_clk`` edges after init. An acknowledged
  request now stays in the done state with ``cfg_ack`` low until
  ``cfg_req`` falls, and is issued again only if ``cfg_req`` is still high
  when the ``clk`` side leaves reset and init.
* Label walker. A name that passed the length limit gave its too-long
  record at once and marked the frame as reported, so a later cut or a
  17th beat could not decide. The walk now ends in the done phase with
  ``name_long`` set, and the record waits for the last beat.

The testbench's ``resets`` run (``reset_at_acknowledge``) and ``malformed``
run (``long_name_frames``) fail on the RTL of 7075a82 and pass on 46a0de1.

The customer's revision patch and the functional ECO's netlist patch
(flow/dunleer_rrl/func_eco.tcl) were brought to the new base in the same
commit. The netlist patch now keeps bit 0 of the walk phase low on a label
stop when the rectified ``too_long`` is high, and builds lane 11's limit
test from the beat compare, because run 22's netlist has no ``lane_limit``
net for that lane. On run 22's placed netlist the comparison proves
12,923 of 12,923 endpoints with 157 patch cells and 10 registers.

Restructuring checks
--------------------

The trial RTL has both faults, so its walker takes the same fix as a patch
(scripts/prove_walker_trial.patch) and its register port is replaced by
the checkout's.

=========================  ==============================================
Check                      Result
=========================  ==============================================
``make prove-walker``      PROVE_WALKER PASS, 70 of 70 cases, 2 h 44 min
                           at 2 jobs
``make port-traces``       PORT TRACES PASS, 11 of 11 runs equal
                           (RTL and bench of d37501d)
=========================  ==============================================

Without the patch the walker miter cannot be built, because ``name_long``
has no partner in the trial walker. With either half of the fix left out
of the patch, the proof's cases read DIFFERS.

Synthesis to detailed routing
-----------------------------

=========================  ==========  ==========  ==========  ==========
Figure                     Placement   Tree        Global      Detailed
                                                   routing     routing
=========================  ==========  ==========  ==========  ==========
setup WNS (ps)             -0.6        +10.6       -1.3        -44.0
hold WNS (ps)              -10.9       +10.0       +10.0       +2.6
cells                      78,837      82,359      83,133      83,133
stage time (s)             237         818         945         7,481
=========================  ==========  ==========  ==========  ==========

Synthesis took 307 s and global placement 1,241 s. Detailed routing ended
with no violation after its optimization passes (37,811 violations after
the first pass, 34.2 GB peak). The routed figures are on the extracted
parasitics.

The own clock skew check on the routed database, before the repair stage,
reads 78.6 ps at SS and 61.9 ps at FF (run 20: 85.2 and 76.8 ps).

Repair stage
------------

With the reserve on the walk phase, ``reported`` and the walker outputs that
the ECO changes, setup started at -99.8 ps at ``u_front.u_walker.phase[0]``,
whose next state now also takes the done phase on ``too_long``. The stage
split 10 clock leaves, moved 12 leaf drivers to their loads' centroid and 9
dummy loads, buffered 68 nets for slew (79 buffers), resized 299 cells (76
up, 223 to SLVT), cloned 8 and swapped pins on 34, and ended at +5.0 ps with
the reserve. Hold repair inserted 83 buffers and ended at +10.0 ps.

1,336 nets lost their wires and were routed again. The first detailed
routing session stopped in its second optimization pass on DRT-1231 at
``u_registers.ipv6_shadow[52]/SI``, a scan input whose net the stage had
not touched, as the repair stage's first session did in runs 17 to 20
at other pins. The second session routed clean after six passes (11,340,
1,318, 1,016, 48, 5 and 0 violations; 34.0 GB peak). The stage took
8,288 s in all.

=========================  ==========  ==========
Figure                     Routed      Repaired
=========================  ==========  ==========
setup WNS (ps)             -44.0       +5.2
setup TNS (ns)             -0.27       0
hold WNS (ps)              +2.6        -7.9 (TNS -24.8 ps)
cells                      83,133      83,314
SLVT cells                 1,576       1,842
=========================  ==========  ==========

The repaired figures are the stage's own report after routing, on its
extraction with both corners loaded. The hold touch-up stage
(``make hold``) is next, and had started when this record was written.

Not yet run
-----------

The hold touch-up, finish and views of run 22, its sign-off
(``signoff run signoff/dunleer_rrl.toml -D run=run22 --record``) and own
checks, and the functional ECO of the customer's revision on it. Until
they have run, the README's figures are those of run 20, on the RTL
before these fixes.
