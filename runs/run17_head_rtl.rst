Run 17: the RTL with the responder's wrap bits, the hash and the walker restructured
====================================================================================

Run 17 lays out the RTL of 7075a82 from synthesis at 12 threads: the
responder's wrap bits and held dropped head (RR-12), the hash unit's H1 sum
and H2 bucket paths and the label walker's W1 chase. The flow is that of
7075a82, in which every stage reads the carry loop reserve, the clock net
split covers wide branches and counts the driver's position, and the
placement density is 0.57. The repair stage is that of c4f37b3, whose
detailed routing retry is shared with the functional ECO stage.

Synthesis to global routing
---------------------------

Synthesis gave 78,684 cells (18,015 um2 with the macros). Timing is met
from placement on, so the placement and tree stages had little to repair
and took 156 s and 403 s (run 16: 1,245 s and 1,171 s).

=========================  ==========  ==========  ==========  ==========
Figure                     Placement   Tree        Global      Routed
                                                   routing     (extracted)
=========================  ==========  ==========  ==========  ==========
setup WNS (ps)             +3.1        +13.6       +0.1        -14.8
setup TNS (ns)             0           0           0           -0.07
hold WNS (ps)              -9.2        +9.8        +9.9        -3.3
cells                      78,456      82,121      82,894      82,894
stage time (s)             156         403         641         4,949
=========================  ==========  ==========  ==========  ==========

Run 16 read -33.0, -54.3, -83.0 and -80.9 ps at the same points. The tree
stage's hold repair inserted 1,506 buffers, and the two hold repairs at
global routing 301 and 239. Setup at these stages includes the carry loop
reserve (``set_max_delay 1011`` to the carry registers), so the walker
carry loop keeps its 100 ps through global routing.

Detailed routing ended after six passes with no violation (38,120, 7,325,
6,240, 284, 14 and 0 violations). On the extracted parasitics the worst
setup paths are ``table_address[3]`` to the clock gate enable of
``u_registers.g_entry[6]`` (-14.8 ps) and ``beat_keep[15]`` to the
walker's ``w1_entry`` (-9.0 ps). The flow's slow-corner report lists five
pins over the 320 ps data slew limit, two of them the enables of one
responder staging clock gate (reports/route.drv.rpt).

Clock skew
----------

``scripts/check_clock_skew.tcl`` reads 42.6 ps at SS and 46.6 ps at FF on
the tree database (placement parasitics), and 85.2 ps and 76.8 ps on the
routed database (extracted), against the budget of 60 and 40 ps. The latest
pin at both corners is ``u_front.u_ingress.p1_write_addr[0]`` (537.8 ps at
SS, 23 ps after the next latest), on the leaf
``clknet_3_7__leaf_u_front.u_ingress.p1_clk_region3``. That leaf's BUFx16f
at x = 244.4 um drives two registers beside it and one of the tree
builder's dummy loads (``clkload162``, an INVx3) at x = 157.1 um, 87 um
away, and its own input net runs 105 um from a BUFx12 at x = 138.9 um.
The dummy load was meant to slow a fast leaf by its input, and its wire
slows it far more. The leaf split leaves dummy loads on the first part,
so it does not mend this leaf. The
earliest pin is ``u_responder.r1_beat[0]`` (452.5 ps at SS), on a free
leaf near the root, and the free registers alone spread 60.3 ps at SS.

Repair stage, first attempt
---------------------------

The repair stage started from -14.8 ps and -3.3 ps on the extracted
parasitics, split 7 clock leaves, buffered 79 nets for slew (92 buffers),
resized 106 cells, inserted 163 hold buffers, and ended its repair at
+0.1 ps of setup and +10.0 ps of hold. With 293 cells changed, 1,354 nets
lost their wires, the scan enable tree among them.

The first detailed routing attempt stopped in its first pass with
DRT-1231 on ``u_front.u_descriptors.g_info[11].stored[29]/D``, a data pin
of a net that the repair had not touched. The stage removed that net's
wires and started a second attempt, which was ended by hand in its second
pass (8,148 violations at half of the pass) on a wrong reading of the
logs, so the stage failed. The third attempt was run by hand on the
stage's own saved database with the stage's own routing script
(``flow/lib/eco_route.tcl``), as the stage would have run it::

  [INFO DRT-0199]   Number of violations = 10630.
  [INFO DRT-0199]   Number of violations = 1453.
  [INFO DRT-0199]   Number of violations = 1159.
  ...
  [INFO DRT-0199]   Number of violations = 4.

It ran all 64 passes and ended at four violations, two shorts and two
spacing errors on M1, each between a clock net and a neighbouring cell.
Both clock nets are split leaves. ``check_placement`` on that database::

  [WARNING DPL-0006] Site aligned check failed (7).
   clkbuf_4_3__leaf_u_response.u_responder.u_staging.g_bank\[0\].g_slot\[0\].slot_clk_part1
   clkbuf_leaf_116_clk_regs
   ...

The clock split moves each split leaf's original driver to the centre of
its part's loads. The stage then held every cell whose master was
unchanged, so the seven moved drivers were never legalized. The stage now
holds only cells whose master, location and orientation are all unchanged
(f50d155). The same commit lets the stage split leaves of two or three
loads, after a leaf of two loads that spread 99 um with its driver. Setup and hold on that database were
+30.3 ps and +14.9 ps on the stage's report, which timed ideal clocks
(see the sign-off section). The database was
set aside and the stage was run again.

Repair stage, second attempt
----------------------------

The stage was run again with the fix, from the same routed database
(``make -o synth ... -o route eco OUT=build/run17 THREADS=12``, so that the
changed ``flow/lib/leaves.tcl``, whose tree-stage behaviour is unchanged,
did not start the run again from the tree). It split 8 leaves, the leaf of
two loads over 99 um among them, and repaired as before (92 slew buffers,
106 cells resized, 163 hold buffers; 295 cells changed, 1,357 nets
routed again). Its first routing attempt stopped with DRT-1231 on the same
data pin as before, and the second attempt ended after its sixth pass
with no violation (10,657, 1,449, 1,163, 15 and 0 violations). The stage
took 3,904 s. Its setup and hold in the table below are those of its own
report, which timed ideal clocks (see the sign-off section). The stage's stamp was written again afterwards for the
current ``flow/lib/eco.tcl``, which differs from the one that ran by one
comment line.

=========================  ==========  ==========
Figure                     Routed      Repaired
=========================  ==========  ==========
setup WNS (ps)             -14.8       +30.2 (ideal clocks)
setup TNS (ns)             -0.07       0
hold WNS (ps)              -3.3        +14.9 (ideal clocks)
cells                      82,894      83,157
DRC, antenna               0, 0        0, 0
=========================  ==========  ==========

Own checks on the finished database (``build/run17/6_finish``):

========================  ===========================================  ======
Check                     Figure                                       Result
========================  ===========================================  ======
clock skew                88.5 ps at SS, 77.3 ps at FF (60, 40)        FAIL
walker density            51.1% placed, 54.5% final (60%)              pass
layout                    SLVT 1.3%, 57.7% utilization, 857 pins       pass
scan shift                8 chains, 11,203 of 11,203 registers         pass
four-state reset          synthesized and final netlists               pass
========================  ===========================================  ======

The latest clock pin is still ``p1_write_addr[0]`` (538.0 ps at SS), on
the leaf with the far dummy load, and the earliest is a free register of
the hash unit (``pending[57]``).

Sign-off after the repair stage
-------------------------------

The finished database (``make ... finish``, 24 s) was signed off in full
with ``signoff run signoff/dunleer_rrl.toml -D run=run17 --record -j 4``
(2,388 s). 25 checks passed, slack and clocks are open, and electrical,
which now passes, failed only because its pending row from run 16 was
still listed::

  fail setup/func/SS: -7e-06 ns (at least 0), u_front.u_descriptors.head[1]$_SDFFE_PN0P_/QN to u_response.u_responder.u_precompute.result[181]$_DFFE_PP_/D; 1 of 23564 endpoints miss, by 7e-06 ns in all
  fail slew/func/TT: 71.668 ps (at most 60), u_front.u_descriptors.g_info[9].stored[65]$_DFF_P_/CLK; 38 of 11203 pins over
  fail pending/*: nothing fails under the pending row dunleer_rrl:electrical: remove the row

The failing path runs from the descriptor head through a BUFx5 with 42
loads and a BUFx24 with 82 loads into an AND2x4 whose arc reads 150 ps
(``place6936`` to ``_092238_``). Hold is met at +3.5 ps.

The repair stage's own report had read +30.2 ps of setup and +14.9 ps of
hold on this database. That report's session read the constraints before
setting the tree flag, so it timed ideal clocks. The flow's timing of the
same database and SPEF with propagated clocks reads the failing path at
-0.0073 ps, equal to sign-off, so there is no gap between the flow and
sign-off. The repair itself ran with propagated clocks and ended at
+0.1 ps, and the routing of the repaired nets took the 0.1 ps. The report
now reads the constraints again, and the stage repairs setup with 5 ps of
margin; neither has been run.

=========================  ==========  ==========
Figure at sign-off         Run 16      Run 17
                           (routed)    (repaired)
=========================  ==========  ==========
setup WNS (ps)             -80.9       -0.007
setup endpoints failing    59          1
hold WNS (ps)              +4.7        +3.5
clock slew at TT (ps)      99.6        71.7
clock slew pins over       49          38
data slew pins at FF       20          0
IR drop VDD / VSS          1.99/1.95%  1.99/1.94%
power at TT (mW)           81.8        82.3
wire length (um)           801,161     844,710
clk skew SS / FF (ps)      61.6/55.4   88.5/77.3
mutants (all, control)     28/30 (*)   27/30, 18/20
=========================  ==========  ==========

(*) run 16's sign-off ran on the RTL of 90e281e. The mutants that survive
on run 17's RTL are 12, 13, 33, 102 and 108. Survivor 33, new with the
walker's W1 chase, holds bit 1 of ``frame_beat`` at 0 in the
``lane_limit`` compare; by reasoning it is covered by ``leave_limit``, as
survivor 108 is, and that is not proved. The pending rows now name run 17,
and the electrical row is removed.

The worst clock slew pin, ``g_info[9].stored[65]``, is on a leaf whose
BUFx12 at (199.1, 60.5) um drives 14 registers at x = 215.8 to 234.0 um
and y = 46.4 to 58.0 um. The driver sits 17 to 35 um west of its loads,
and the leaf with its driver spans 35 um, under the split's 40 um, so the
repair stage left it alone. Placing each leaf driver at its loads' centre,
or a smaller span, is the next fix; neither has been tried. The other 37
pins have not been traced.

With the electrical row removed, the same command gave SIGNOFF OPEN with
26 checks passed and the same two open items. From its slow-corner
report, the walker carry loop keeps +111.5 ps into ``carry[5]`` and
+163.8 ps into ``phase[1]``, which meets the 100 ps reserve, and
``reported``, outside the flow's reserve constraint, +93.3 ps.

Functional ECO on run 17
------------------------

``make eco-compare`` on run 17's finished database stops before any edit::

  base: 71456 gates, 11203 registers; probe: 55754 gates; revised: 67085 gates, 11213 registers
  endpoints changed 332, new registers 10
  no alternative of !probe:u_front.u_walker.lane_long[0]|!probe:u_front.u_walker.leave_limit[0]|probe:u_front.u_walker.lane_long[0]|probe:u_front.u_walker.leave_limit[0] has a base net

The patch's points were written for the walker before its W1 chase, and
in the netlist of the restructured walker no gate net equals
``lane_long[0]`` or ``leave_limit[0]`` in either polarity. The points of the walker's lane
limits have to be written again for the restructured walker.
