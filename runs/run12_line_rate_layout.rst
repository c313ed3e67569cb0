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

Repair after the tree
---------------------

The tree and the branch balancing took about 8 minutes (73 branches
delayed, 71 copies or leaves resized and 12 lifted), and the repair after
the tree started from:

::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -128.347 |   -88796.4 |   -14698.9 |    303 | u_front.u_hash.walk_name_length\[7\]$_DFF_P_/D

It printed no further row in 80 minutes and was stopped. Three runs then
started from run 12's placement, side by side at 8 threads each, to find
the cause:

======  ===========================================  ==========  ==========
Run     Tree stage                                   WNS before  Endpoints
                                                     repair      to repair
======  ===========================================  ==========  ==========
12      balanced, setup margin 20 ps                 -128.3 ps   303
13      balanced, setup margin 0                     -128.3 ps   228
14      not balanced, setup margin 0                 -120.1 ps   220
15      not balanced, margin 0, worst endpoints      -120.1 ps   220
        only (``-repair_tns 0``)
======  ===========================================  ==========  ==========

None of them printed a second row within 10 to 70 minutes. Stack samples
of the running repairs (gdb) showed each in
``rsz::RepairSetup::repairSetup_Legacy`` with the timer in
``sta::Search::findRequireds`` or ``findArrivals1``, so each move is
followed by a timing update that takes seconds. The same flow on the
freeze RTL (run 10) finished the whole tree stage in 49 minutes at 6
threads, and its placement repair took a third of run 12's (372 s against
1,213 s), so the line-rate RTL, not the balancing or the margin, slows the
repair. Run 15 was stopped to leave the cores to runs 13 and 14.

Run 13's repair ended after 80 minutes at 8 threads, beside runs 14 and
15. Runs 14 and 15 were then stopped in their repair, so whether the
balancing costs repair time was not settled.

::

    final |      43 |    1064 |      283 |      6 |   528 |    +0.1% |  -68.037 |   -81566.3 |     -762.3 |     21 | u_front.u_hash.walk_name_length\[7\]$_DFF_P_/D
  [INFO RSZ-0046] Found 1223 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1613 hold buffers.

=========================  ==========  ==========
Figure                     Run 10      Run 13
                           tree        tree
=========================  ==========  ==========
setup WNS (ps)             -38.0       -69.4
setup TNS (ns)             -0.94       -0.79
hold WNS (ps)              +9.8        +9.9
cells                      81,562      84,289
cell area (um2)            11,033      11,529
hold cells after the tree  2,078       1,613
clk skew at SS (ps)        109.3       62.6
clk skew at FF (ps)        68.2        57.9
SLVT share                 5.1%        5.7%
=========================  ==========  ==========

Skew is from ``scripts/check_clock_skew.tcl`` on placement parasitics.
At SS the clock pins span 401.8 to 464.4 ps and at FF 242.8 to 300.7 ps,
against the specification's 60 and 40 ps. At FF the earliest pin is a
register behind a register block entry gate and the latest a free
``u_response.beat_data`` register. The stage took 5,613 s in all, and
run 13's global routing starts at 12 threads.

Cause of the slow repair
------------------------

On run 13's tree database (2 threads, placement parasitics), five single
cells of the walker's carry logic were swapped to SLVT one at a time and
the worst slack read after each swap:

=====================================  ===========  =======================
Timer setting                          full update  one-cell update
=====================================  ===========  =======================
as the flow runs                       42.9 s       0.24 to 4.6 s
port budgets from the clock alone      43.3 s       0.18 to 3.0 s
``func`` mode (``scan_en`` at 0)       37.5 s       0.19 to 3.4 s
clock-to-clock bounds removed          48.3 s       0.21 to 3.1 s
no clock reconvergence pessimism       18.9 s       0.03 to 0.12 s
removal (``sta_crpr_enabled 0``)
=====================================  ===========  =======================

Clock reconvergence pessimism removal makes each update 25 to 40 times
longer on this tree, so the repairs after the tree, at global routing and
on the routed database now run without it and switch it on again for
their reports (commit "Repairs after the tree ..."). They over-fix by the
pessimism removed, which was 10 to 14 ps on the worst paths. Run 13's
global routing stage was restarted with this setting.

Run 13's global routing had first stopped in its repair (EST-0104,
inconsistent parasitics) after the second balancing inserted 57 delay
buffers and lifted 5 branches inside the incremental global route. That
balancing is now off. Global routing itself ended with no overflow at
29.0% usage and 949,053 um of wire, and setup read -118.3 ps and hold
-8.2 ps before repair.

On the tree, the walker carry loop read -36.3 ps at SS, launched from
``u_front.u_walker.done_at[3]`` at 514.1 ps of clock latency and captured
at ``carry[5]`` at 423.9 ps, so 90 ps of the loop's budget goes to skew
between two walker branches.

With the pessimism removal off, run 13's setup repair at global routing
took about 12 minutes at 12 threads. It read the worst slack 36 ps lower
than with removal (-153.5 against -117.3 ps, 586 endpoints against 269),
so the removed pessimism is larger than first estimated:

::

    0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -153.495 |  -114072.5 |   -21475.7 |    586 | u_response.u_responder.u_precompute.ip_terms_answer\[37\]$_DFF_P_/D
 final |      33 |    1959 |      320 |     12 |   745 |    +0.2% | -116.492 |  -106597.1 |    -4856.2 |    112 | u_front.u_hash.walk_name_length\[6\]$_DFF_P_/D

Hold repair without the removal found 13,722 endpoints (worst -27.6 ps)
and was stopped. With it, hold repair found 127 endpoints (worst
-8.2 ps) and inserted 129 cells. The incremental global route of the
repaired nets then stopped the stage with congestion (GRT-0116), although
the first route had no overflow. The stage now allows congestion at the
end of the incremental route and routes the whole design again, which
must end without overflow.

Run 13's global routing stage ended in 1,547 s at 12 threads with no
overflow (29.06% usage, 951,239 um) after the whole design was routed
again. It reads setup -92.4 ps (TNS -2.55 ns) and hold -20.5 ps (TNS
-2.47 ns) with 84,818 cells of 11,596 um2 and 7.4% SLVT. Hold had read
+10.0 ps at the end of its repair, on the incremental route, and the full
route made the gated branches' clock wires slower (correlation_run13.rst).
Detailed routing started from it at 12 threads.

Run 13's detailed routing at 12 threads left 37,367 violations after its
first pass (40 minutes) and 7,064 after its second (about 50 minutes),
against run 10's 8,163 s for the whole stage at 8 threads.
Its third pass left 5,966 violations (about 30 minutes). The stage was in
its fourth pass when work on this revision stopped, so run 13 has no
routed database, no routed timing and no repair stage.
