Run 22: the base revision laid out again with the register port and walker fixes
================================================================================

Run 22 lays out the RTL of 46a0de1 from synthesis with the committed flow
at 12 threads (``make views OUT=build/run22 THREADS=12``). The flow's
stages are those of run 20, with a clock touch-up stage added after the
hold touch-up (87e0fd0), since the first sign-off failed clock slew and
port skew. The base reads SIGNOFF PASS; the customer's revision reads
SIGNOFF OPEN on its equivalence tool row. The RTL differs from run 20's (7075a82) in two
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

The interface description's sections Register port, Resets and Register
port in a ``cfg_rst_n`` reset were read against the mended register port.
One sentence no longer held: a request abandoned in a ``cfg_rst_n`` reset
and first sampled two or more edges before edge A was said to be
performed. The mended port takes a request only at the second successive
edge that samples ``cfg_req`` high, so a request lowered after a single
sample is not taken. A standalone Icarus simulation of the register port
alone, before and after the mend (not a committed check), with
``cfg_rst_n`` falling after the first sample and the requester lowering
``cfg_req`` and moving the address from 0x0004 to 0x0008 before the next
edge, showed the port before the mend raising its request with address
0x0008, an access that nobody held, and the mended port raising none. The
description now states the take at the second edge. Six rounds of the
``cfg_reset`` and ``resets`` runs now drive that timing with a requester
that changes its outputs 300 ps after a rising ``cfg_clk`` edge, with
``cfg_rst_n`` falling between the first two edges that sample the write
and the bus moved to a write of another register as ``cfg_req`` falls.
They pass on 46a0de1 and fail on the port before it (``register 0017
reads 000003c4 after its write was put on the bus with cfg_req low``).
``signoff run --only lock,design,bench,coverage,mutants`` passes on both
configurations with them (15 of 15 and 16 of 16 bench items, mutant
survivors unchanged). The rounds do not cover the timings for which
either outcome is allowed, table addresses or metastable synchronizers.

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
extraction with both corners loaded.

Hold touch-up
-------------

The hold touch-up stage (``make hold``) read setup -18.6 ps with the
reserve and hold -7.9 ps (20 endpoints) on the repair stage's SPEF, and
inserted 20 delay cells (``HB4xp67``), which moved at most 0.9 um in
legalization. Their 40 nets were routed in one session (368 violations
after the first pass, none after the third; 34.2 GB peak). Its report on
the new extraction reads setup +5.3 ps and hold +5.2 ps. The stage took
4,002 s, most of it in the router's first two passes over the whole
block (22 minutes each).

First sign-off: clock slew and port skew
----------------------------------------

Finish took 26 s and the views 209 s (slow) and 115 s (fast).
``signoff run signoff/dunleer_rrl.toml -D run=run22 --record -j 8`` on
that database read SIGNOFF FAIL with 27 checks passed: setup +5.3 ps at
SS, hold +5.2 ps at FF, and every check but ``clocks`` passed. ``clocks``
failed three items:

* ``slew/func/TT`` and ``slew/shift/TT``: 128.3 ps of clock slew (limit
  60) at ``qbuf_write_data[252]``, 2 of 11,205 pins over. The register
  was the one load of its leaf (a ``BUFx12`` of the ``p2`` gate's region 4)
  that placement had left 37 um west and 26 um north of the other seven.
  The leaf's extent stayed under the repair stage's 40 um split span, so it
  was not split. The second pin was
  ``u_response.u_responder.u_precompute.ip_terms_answer[41]`` (87.3 ps).
* ``port_skew/func/SS/clk``: 61.5 ps (limit 55.6) at
  ``u_response.u_responder.r1_ip_checksum[10]``, the head of scan chain 5
  (``scan_in[5]`` to its scan input), on a leaf that the repair stage had
  split off, whose registers arrive about 50 ps after those of the leaf it
  came from.

The record of that run in runs/signoff.csv was replaced by the next one.

Clock touch-up
--------------

A stage was added after the hold touch-up (``make clock``,
flow/lib/clock_touchup.tcl). On the hold touch-up's extraction it moves a
register's clock pin to another leaf of the same clock branch when its
clock slew at SS exceeds 55 ps or, for a register on a port path, its
arrival lies more than 45 ps from the mean of the port registers of its
clock. The new leaf is the nearest one whose driver lies within 30 um and
whose registers arrive within 12 ps of the goal: the other registers of
the old leaf for a slew miss, the mean for a port skew miss. No cell is
added, moved or resized, and only the old and new leaf nets are routed
again.

Four registers moved on run 22 (the stage's log)::

  qbuf_write_data[252] (clock slew 133.3 ps at SS) to a leaf of the same
    p2 gate region whose driver is 19.9 um away (registers at 485.1 ps)
  u_lookup.l2_word[29] (55.9 ps) to its split leaf's other part, 5.8 um
  u_response.u_responder.u_precompute.ip_terms_answer[41] (92.6 ps), 4.9 um
  u_response.u_responder.r1_ip_checksum[10] (port skew +47.9 ps against
    the mean of 928 port registers by the stage's count) to the leaf that
    its own had been split from, 2.8 um

Two early port registers (``rate_classes[69]`` at -52.3 ps and
``u_front.u_descriptors.last_lane[12][0]`` at -45.0 ps by the stage's
count) had no later leaf within reach and stayed. The eight nets were
routed in one session (256 violations after the first pass, none after
the third; 33.9 GB peak, 53 minutes), and the stage took 3,788 s. Its
report reads setup +4.7 ps and hold +4.7 ps. The same analysis run again
on the stage's output finds no register to move. The own clock skew check
reads 99.2 ps at SS and 90.8 ps at FF on the hold touch-up's database and
95.5 and 82.1 ps after the clock touch-up.

Sign-off of the base revision
-----------------------------

Finish took 28 s and the views 200 s and 136 s.
``signoff run signoff/dunleer_rrl.toml -D run=run22 --record -j 7`` on
the content of 87e0fd0::

  SIGNOFF PASS dunleer_rrl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

* setup +4.721 ps at SS and hold +4.694 ps at FF in both modes; power
  82.20 mW at TT; wire length 842,850 um; 78,329 synthesized cells.
* clocks: clock slew 38.34 ps at TT (at most 60), port skew 39.9 ps at
  SS (at most 55.6, 0 of 971 port registers over), 33.4 ps at TT and
  31.4 ps at FF; sign-off's clock skew figure 94.0 ps.
* IR drop 1.99% on VDD (13.9 mV) and 1.94% on VSS (13.6 mV).
* bench 15 of 15 items; mutants leave survivors 12, 13, 33, 102 and 108.

The own checks (``make own-checks OUT=build/run22``) pass except the
clock skew: layout (SLVT 2.2%, 1,842 of 83,334 cells; 857 of 857 pins on
their edges), scan shift (8 chains flush an 11,461-bit pattern, 11,205 of
11,205 scan registers), four-state reset on the synthesized and final
netlists, and walker region density 54.6%. The clock skew check fails at
95.5 ps at SS and 82.1 ps at FF. ``make pin-table`` gives the integration
notes' tables unchanged.

Functional ECO of the customer's revision
-----------------------------------------

The ECO runs on run 22's finished database (after the clock touch-up),
with output ``build/run22_eco``. ``make eco-compare`` (433 s)::

  base: 71599 gates, 11205 registers; probe: 55310 gates; revised: 67275 gates, 11215 registers
  endpoints changed 332, new registers 10
  patch: 157 cells, 10 registers, 11 points rectified, 5 base nets reused for patch cells
  points proved 43 of 43
  endpoints proved 12949 of 12949, 0 failed, 0 undecided
  endpoints that the revision changes 407 (0 of them undecided on the unpatched base)

First ECO, stage of 87e0fd0. ``make eco-views OUT=build/run22
THREADS=12`` added 167 cells, routed 372 nets again (58 minutes, 35.4 GB
peak) and swapped 24 cells to SLVT. ``signoff run
signoff/dunleer_rrl_eco.toml -D base=run22 -D eco=run22_eco --record -j
7`` read SIGNOFF OPEN with 28 checks passed (setup +3.043 ps, hold +5.207
ps) and equivalence on its tool row, and ``make eco-equiv`` passed. The
own scan check failed: ``the chains hold 11214 registers, the netlist
11215 scan registers``. The new register ``u_lookup.verdict_status[2]``
was placed after ``u_lookup.l1_class_select[4]``, whose shift net reaches
its successor ``rate_classes[62]/SI`` only through a buffer that timing
repair inserted. The stage moved only the scan inputs and scan-out gates
on the shift net itself, so the new register took its scan input from
the chain and drove none.

Second ECO, stage of e7580de. The stage followed the shift net through
buffers and delay cells to its successor (one for each of the 11,205 scan
registers of run 22's base, 359 of them only behind buffers) and moved
``rate_classes[62]/SI`` to the new register's output. That left the
buffer's output net with no load, and detailed routing stopped at once on
``DRT-0222 Pin rebuffer15527/Y is not visited by any guide``.

Third ECO, stage of c74b2f6. The new register's scan input now takes the
successor's own net, behind any buffer, so each register goes in just
ahead of its successor. ``make eco-views OUT=build/run22 THREADS=12``;
the comparison was reused, since its inputs had not changed.

The ECO stage (``make func-eco``) added 167 cells, 10 of them scan
registers, held every base cell during legalization (the new cells moved
at most 6.8 um), took out 120,421 fillers and put 120,172 back, and routed
372 nets again in one session (1,864 violations after the first pass,
none after the seventh; 35.4 GB peak, 47 minutes); the stage took
3,389 s. Its report of the new registers (reports/func_eco_registers.rpt)
places ``u_lookup.verdict_status[2]`` after
``u_lookup.l1_class_select[4]`` and before ``rate_classes[62]``. Its loop
groups, worst setup slack in ps (multi-corner session)::

  group           base (extracted)   after the ECO, routed and extracted
  carry_loop           +22.8                +10.9
  walker_record         +4.7                -26.2
  lookup_queue        +188.6               +140.3
  status              +348.7               +257.9

The threshold touch-up (``make func-vt``) swapped 23 cells to SLVT in
79 s (the first ``_084683_`` AND3x1 at -26.2 ps on
``u_front.u_hash.walk_record_status[1]``, the last ``_085159_`` OA222x2 at
+0.7 ps) and ended at setup +3.1 ps and hold +5.2 ps. The SLVT share is
2.3% (1,905 of 83,501 cells). Finish took 17 s and the views 106 s
(slow) and 68 s (fast).

``signoff run signoff/dunleer_rrl_eco.toml -D base=run22 -D eco=run22_eco --record -j 7``
on the content of c74b2f6::

  SIGNOFF OPEN dunleer_rrl_eco (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record

* setup +3.072 ps at SS, hold +5.206 ps at FF, power 82.18 mW, wire
  length 846,220 um, 78,531 synthesized cells.
* frozen passes its 10 items; 167 cells added, 0 moved, 0 removed, 23
  resized, and 615 nets whose wires differ from the base's.
* clocks pass: clock slew 38.3 ps at TT, port skew 39.1 ps at SS.
* IR drop 1.99% on VDD (13.9 mV) and 1.94% on VSS (13.6 mV).
* equiv is open on its tool row: 32 of 11,215 registers' next states are
  undecided, all of them ``u_front.u_hash.crc_state``. Its rtl check
  passes with 58 of 35,776 compare points on 20,000 random cycles.
  Run again alone on the same databases at 7ccc474 (``--only equiv -j
  4``, 188 s), it leaves the same 32 registers undecided.
* bench 16 of 16 items; mutants 27 of 30 and 18 of 20, survivors 12, 13,
  33, 102 and 108.

``make eco-equiv OUT=build/run22 THREADS=4``::

  check_eco_equiv PASS: 12949 of 12949 endpoint pairs proved (12923 endpoints of the revision, a cloned clock gate pairing with each copy), 0 failed, 0 undecided, 0 endpoints missing in build/run22_eco/6_finish/6_final.v, 283 s

The own checks (``make own-checks OUT=build/run22_eco THREADS=2``) pass
layout (SLVT 2.3%, 857 of 857 pins), scan shift (8 chains flush an
11,471-bit pattern, lengths 1,587, 1,594, 1,599, 1,584, 1,590, 1,597,
1,573 and 91, 11,215 of 11,215 scan registers), four-state reset on the
synthesized and final netlists, and density (54.9%). The clock skew check
fails at 95.5 ps at SS and 81.0 ps at FF over 11,142 pins, as on the base.

Walker carry loop reserve
-------------------------

``make loop-slack OUT=build/run22 THREADS=4`` on both finished
databases (extracted, the carry registers against the period; the
revision is the third ECO), worst setup slack in ps::

  endpoints           base     revision
  carry             +122.8       +110.9
  phase              +99.7        +29.0
  reported          +713.4       +710.9
  walk_record_status +96.4        +3.1
  walk_record_valid +541.2       +536.5
  walk_name_any     +131.1        +85.1
  walk_tail_valid   +136.2        +96.1

On the base, ``walk_record_status`` is 3.6 ps and ``phase`` 0.3 ps short
of the specification's 100 ps reserve after routing. ``walk_record_valid``
no longer depends on ``too_long`` and left the critical set.

Clock skew probe
----------------

An OpenSTA probe, not a committed check, read every ``clk`` register
clock pin (11,128, without the macro pins) and every clock buffer and gate
input. It ran without derates, at SS and FF, on the finished database with
the skew check's extraction, on the routed database before the repair stage
with that check's extraction, and on the global routing and tree stage
databases with placement estimates.

* Finished database. At SS, 324 pins on 44 leaves lie outside the best
  60 ps window. At FF, 2,012 pins on 205 leaves lie outside the best 40 ps
  window: 50 of those leaves are early and 155 late.
* Estimates to routing, at SS. From global routing's placement estimates to
  the routed extraction, the 946 leaves moved by -9.3 to +30.7 ps (mean
  +8.1, standard deviation 11.3), whole gated branches together.
  * At the leaf buffers' inputs the shift was -6 to -2 ps between x = 80
    and 280 um, +16 to +20 ps east of 280 um and +7 to +9 ps west of 80 um.
  * The trunk from the port to the level-one buffers came 2 to 6 ps
    earlier than estimated.
* Long branch nets at the east end.
  * ``clknet_1_1_1_clk`` is one BUFx12 at x = 275 um driving four leaf
    buffers at x = 279 to 357 um. It reads 90 ps of input slew at the far
    buffers on estimates and 160 ps routed, and arrives there 19.6 ps
    later than estimated. The balance buffers of the staging and egress
    gates behind those leaves arrive 28 ps later than estimated.
  * ``delaynet_6_clk`` is a delay net of the tree builder that drives seven
    clock gates and one leaf buffer over x = 201 to 345 um. Its farthest
    gate, of staging bank 1 slot 1, reads 91.5 ps of input slew on
    estimates and 162.3 ps routed.
  * The tree stage's split passes over branch nets with fewer than eight
    loads, and over delay nets.

Three changes of the tree stage were then run on run 22's placement
(``make cts`` in scratch copies at 12 threads) and judged by the same probe
on placement estimates. None was routed or committed.

* Run 22's tree stage: 83 of 1,661 clock buffer and gate inputs over 50 ps
  of slew, a spread of 52.3 ps
  at SS, 82,359 cells.
* A repeater for the loads beyond 30 um of each branch net over 45 ps
  (21 repeaters): 49 of 1,639 inputs over 50 ps, spread 102.3 ps, 82,510
  cells.
* The same on the ungated tree's nets only (8 repeaters): 75 of 1,592,
  69.4 ps, 82,152 cells.
* The tree builder's buffer distance of 40 um: 170 of 1,376, 63.0 ps,
  83,040 cells.

The repeater adds a level to part of a free-register or gate-region
subtree, which the balance step, working by whole gate and by leaf
resizing, does not even out. The latest leaves of the first change are
free-register leaves behind a new repeater, at 521 to 524 ps. The buffer
distance gave 436 ps of slew at the egress gates' inputs.

A threshold-only trim was also run on the finished database with RVT cells
allowed beside LVT and SLVT, from a scratch copy of flow/lib/trim.tcl whose
family of a clock cell includes the RVT cell of the same outline, with the
RVT Liberty and LEF added (``TRIM_FLAVORS_ONLY=1``, the skew check's
extraction; not committed). It swapped 609 clock buffers and gates in three
passes in 239 s. Its own session, with both corners loaded, read the tree
at 95.5 ps at SS and 79.3 ps at FF before and at 60.3 and 70.5 ps after.
The skew check was not run on the result, because the project loads no RVT
cells.
