Run 16: the line-rate RTL from synthesis with the fixed branch balancing
=========================================================================

Run 16 lays out 90e281e again from synthesis, at 12 threads, with the flow
of 4591aca: the branch balancing that delays only the registers of a
driver that also feeds clock buffers, the repairs after the tree without
clock reconvergence pessimism removal, and, from global routing on, the
second hold repair of e3f24fa. Synthesis gave the same 76,691 cells as
run 12, and placement ended on the same figures as run 12 (80,703 cells,
10,999.2 um2, setup -33.0 ps), so the runs differ from the tree on.

Tree and global routing
-----------------------

The tree stage took 1,171 s, against 5,613 s in run 13. Its setup repair
ran without pessimism removal and ended in about ten minutes (run 13's took
80 with it)::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -150.166 |   -95722.1 |   -23273.9 |    376 | u_front.u_hash.walk_name_length\[7\]$_DFF_P_/D
    final |      42 |    2500 |      435 |     14 |   871 |    +0.2% |  -74.847 |   -87459.6 |    -1410.4 |     56 | u_front.u_hash.walk_name_length\[4\]$_DFF_P_/D
  [INFO RSZ-0046] Found 1119 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1501 hold buffers.

Global routing ended without overflow (949,551 um). Its first hold repair
left +10.0 ps on the incremental route, the full route after it read
-7.8 ps at 45 endpoints, and the second hold repair inserted 45 buffers
and ended at +10.0 ps without congestion, so the whole design was not
routed again.

=========================  ==========  ==========  ==========  ==========
Figure                     Run 13      Run 16      Run 13      Run 16
                           tree        tree        global      global
                                                   routing     routing
=========================  ==========  ==========  ==========  ==========
setup WNS (ps)             -69.4       -54.3       -92.4       -83.0
setup TNS (ns)             -0.79       -0.48       -2.55       -1.51
hold WNS (ps)              +9.9        +9.9        -20.5       +10.0
cells                      84,289      84,337      84,818      85,004
cell area (um2)            11,529      11,537      11,596      11,615
SLVT share                 5.7%        7.1%        7.4%        8.2%
stage time (s)             5,613       1,171       1,547       1,113
=========================  ==========  ==========  ==========  ==========

Detailed routing
----------------

Detailed routing followed the global-route stage's guides and ended after
six passes in 95.8 minutes with no violation and no antenna violation
(reports/route.drc.rpt and route.antenna.rpt are empty). The whole stage,
with extraction and reports, took 6,102 s against run 13's 9,840 s, with
other work on the machine. Peak memory was 33.1 GB.

=====  ==========  =======
Pass   Violations  Elapsed
=====  ==========  =======
0      37,043      21 min
1      7,085       27 min
2      6,287       30 min
3      242         15 min
4, 5   12, 0       3 min
=====  ==========  =======

On the extracted SPEF the flow reads:

=========================  ==========  ==========  ==========
Figure                     Run 13      Run 16      Run 16
                           routed      global      routed
                                       routing
=========================  ==========  ==========  ==========
setup WNS (ps)             -104.5      -83.0       -80.9
setup TNS (ns)             -3.06       -1.51       -1.62
hold WNS (ps)              -23.8       +10.0       +4.7
wire length (um)           802,773     949,551     801,161
=========================  ==========  ==========  ==========

The second hold repair at global routing kept hold positive through
detailed routing (+4.7 ps, against -23.8 ps in run 13). Data slew is over
the 320 ps limit at 20 pins at SS (worst ``_086206_/A``, 340.6 ps, the same
cells as in run 13), which the repair stage's ``repair_design`` is for.

The worst setup groups at global routing, from ``scripts/endpoint_slack.tcl``
with a fresh global route (which read -95.6 ps, 13 ps below the stage's own
route, and -22.4 ps of hold, because its clock wires differ from the
stage's), by startpoint and endpoint register:

=========  =========  ===========================================================
Worst      Endpoints  Group
=========  =========  ===========================================================
-95.6      8          ``u_walker.w1_bytes`` to ``u_walker.carry``
-73.1      5          ``u_walker.w1_bytes`` to ``u_hash.walk_name_length``
-54.6      6          ``u_hash.beat_base`` to ``u_hash.h1_sum``
-26.8      11         ``u_hash.crc_state`` to ``request_bucket``
-18.4      3          ``pointer_index`` to ``u_precompute.ip_terms_answer``
-18.3      3          ``u_hash.crc_state`` to ``request_tag``
=========  =========  ===========================================================

The walker groups need the W2 restructure (walker outputs and carry loop),
and the hash unit's H1 sum and H2 bucket need RTL work of their own.

Clock tree
----------

On placement parasitics ``scripts/check_clock_skew.tcl`` reads 55.3 ps of
skew at SS and 57.9 ps at FF on the tree database (budget 60 and 40 ps).
The latest pins at SS belong to fourteen leaves of one branch,
``clknet_4_10__leaf_clk_regs``, whose BUFx12 sits about 50 um from its 14
BUFx12f leaf buffers. Their inputs read 150 to 170 ps of slew and their
registers arrive 40 ps after the mean (457.1 against 413.4 ps). The
leaf split of the flow looked only at leaves and only at the spread of
the loads. It now splits branch nets with eight or more buffer loads too,
and counts the driver's position in the span (f717081). Applied to this
tree database before any new balancing, it split 21 nets and took the
latest pin to 443.2 ps at SS and 285.4 ps at FF (from 300.7), and the
skew to 56.8 and 48.1 ps, the earliest pins now being leaves that the
balancing had delayed before the split. In the flow the split runs ahead
of the balancing.

The clock slew that sign-off found on run 13 is on the same kind of net.
At TT with placement parasitics, 57 register clock pins of run 16's
global-route database read over 45 ps, up to 116.7 ps, all on leaves of
the gated ingress clocks of region 4 (``p1_clk_region4``,
``p2_clk_region4``), whose 12 to 19 registers spread 58 to 81 um with the
driver. The repair stage splits such leaves (leaves only, because it does
not balance again).

Walker region and carry loop
----------------------------

The walker region's density is 55.7% at placement and 60.0% at global
routing (``scripts/check_density.tcl``, limit 60%). The placement density
is now 0.57 instead of 0.60 (1ecc44d).

The flow's carry loop reserve (``set_max_delay 1011`` to the carry
registers) does take effect when it is read: on run 16's global placement
the worst path into ``carry[3]`` reads -175.6 ps without it and -275.6 ps
with it. Only the repair stage read it, so no earlier stage repaired toward
the reserve. Every stage now reads it with the SDC (11f0332).

Global placement without timing
-------------------------------

Global placement takes 1,431 s of the CI's flow. A copy of the stage
without ``-timing_driven`` took 61 s, but the placement repair then started
at -616.3 ps with 2,536 failing endpoints, against -300.6 ps and 205, and
it was stopped. A copy with ``-keep_resize_below_overflow 0`` spent as
long in the timing-driven rebuffering and was stopped too. The timing-driven
mode stays.

Sign-off before the repair stage
--------------------------------

The routed database was streamed as it stands (the finish stage on
``5_route.odb``, in ``build/run16n``) and signed off in full from a
checkout of 1ecc44d, whose RTL is that of 90e281e, with ``signoff run
signoff/dunleer_rrl.toml -D run=run16n --record -j 4``: SIGNOFF OPEN, 25
checks passed, slack, clocks and electrical open, in 2,519 s. Hold passes
in both modes at every corner.

::

  fail setup/func/SS: -0.080883 ns (at least 0), u_front.u_walker.w1_bytes[84]$_DFF_P_/QN to u_front.u_walker.reported$_SDFFE_PN1P_/D; 59 of 22489 endpoints miss, by 1.624 ns in all
  fail slew/func/TT: 99.581 ps (at most 60), qbuf_write_data[210]$_DFF_P_/CLK; 49 of 10683 pins over
  fail slew/func/FF: 20 pins over; worst _086206_/A 0.3406 ns (at most 0.32), _085987_/A 0.3405 ns (at most 0.32)

The walker carry loop reads -5.2 ps into ``carry[3]``, -16.4 ps into
``phase[0]`` and -80.9 ps into ``reported``. The data slew misses are the
loads of one BUFx10 that drives 68 gate inputs over about 30 um. IR drop
is 1.99% on VDD and 1.95% on VSS, and power 81.8 mW on the workload at
TT. The project's own checks on the final database: clock skew 61.6 ps at
SS and 55.4 ps at FF (FAIL, budget 60 and 40 ps), walker density 60.0%
(FAIL by rounding), layout targets, scan shift (8 chains, 10,683
registers) and the four-state reset on both netlists pass.

=========================  ==========  ==========
Figure at sign-off         Run 13      Run 16
=========================  ==========  ==========
setup WNS (ps)             -104.5      -80.9
setup endpoints failing    88          59
hold WNS (ps)              -21.2       met
clock slew at TT (ps)      124.2       99.6
data slew pins at FF       24          20
port skew                  1 over      met
clk skew SS / FF (ps)      80.3/90.9   61.6/55.4
=========================  ==========  ==========

Repair stage
------------

The repair stage read -105.2 ps at its start, the carry reserve included,
and its repair ended at -61.6 ps with pessimism removal off (1,403 cells
resized, 57 buffers for slew, 33 hold buffers, 11 clock leaves split).
Its detailed routing ran in a session of its own beside the sign-off run,
and the out-of-memory killer ended it at 27.8 GB in its first pass
(the parent session held 4.3 GB and the sign-off run 12 GB). The stage
was started again once the sign-off run had ended.

Run again alone, its detailed routing stopped after the first pass with
DRT-1231 on ``u_response.u_responder.slot2_data[25]$_DFF_P_/SE``. The
stage removed the wires of that pin's net (``scan_en_tree_0_600``) and
routed again; the second attempt passed that point (9,164 and 1,442
violations after its first two passes) and stopped in its third pass with
DRT-1231 on ``u_front.u_descriptors.g_info[7].stored[7]$_DFF_P_/SE``
(``scan_en_tree_0_243``). The third attempt passed both points (9,225,
1,387 and 1,032 violations after its first three passes) and was at 9
violations in its later passes when this record was written. All three pins, and run 13's, are scan enable pins of nets
that the repair did not touch, so the stage now routes the whole scan
enable tree again (713 nets, e030a25); that has not been run.
