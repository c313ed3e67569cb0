Run 18: run 17 rebuilt, with the repair stage's reserve and leaf centering
==========================================================================

Run 18 lays out the RTL of 7075a82 again from synthesis at 12 threads,
because the build folder of run 17 was lost. The stages from synthesis to
detailed routing have the same inputs as run 17's. The repair stage is that
of 3f62d91 and the following commits, which differ from run 17's in three
ways:

* a leaf driver more than 20 um from its farthest load moves to the
  centroid of its loads, and a dummy load of the tree more than 10 um from
  its driver moves next to it (run 17's 38 slow clock pins at sign-off sat
  on descriptor leaves driven from a corner 35 um away);
* setup is repaired with 5 ps of margin, and the stage's report reads the
  constraints again after the tree flag, so that it times propagated
  clocks;
* the walk phase, ``reported`` and the four walker outputs that the
  functional ECO changes keep the 100 ps reserve during the repair, as the
  specification gives it. The flow's reserve constraint covers only the
  carry registers.

Synthesis to detailed routing
-----------------------------

Synthesis gave 78,684 cells, as in run 17, and every stage to global
routing read the same figures as run 17 (``make finish OUT=build/run18
THREADS=12``).

=========================  ==========  ==========  ==========
Figure                     Placement   Tree        Global
                                                   routing
=========================  ==========  ==========  ==========
setup WNS (ps)             +3.1        +13.6       +0.1
hold WNS (ps)              -9.2        +9.8        +9.9
cells                      78,456      82,121      82,894
stage time (s)             189         525         837
=========================  ==========  ==========  ==========

Global placement took 1,156 s.

Detailed routing ended after six passes with no violation (38,120, 7,325,
6,240, 284, 14 and 0 violations) in 6,181 s, where run 17 took 4,949 s
(the stage shared the machine with two-thread ECO trials). On the extracted
parasitics setup reads -14.8 ps and hold -3.3 ps, as in run 17.

Repair stage
------------

The stage read -14.8 ps of setup on the extracted parasitics. With the
reserve on the walk phase, ``reported`` and the ECO outputs it read
-93.5 ps (TNS -340.7 ns)::

  u_front.u_hash.walk_record_valid$_SDFF_PN0_/D    -93.5 (reserve 1,011 ps)

It split 8 clock leaves, moved 49 leaf drivers to their loads' centroid
and 8 dummy loads next to their drivers, and buffered 79 nets for slew
(92 buffers). Setup repair resized 296 cells (68 up, 228 to SLVT), cloned
3 and swapped 61 pins, and ended at +5.0 ps against its 5 ps margin, the
reserve included. Hold repair inserted 163 buffers and ended at +10.0 ps.
In all 400 cells changed and 1,616 nets lost their wires.

=========================  ==========  ==========
Figure                     Run 17      Run 18
=========================  ==========  ==========
setup at start (ps)        -14.8       -14.8 (-93.5 with the reserve)
leaves split               8           8
leaf drivers moved         0           49
slew buffers               92          92
cells resized              106         296
hold buffers               163         163
cells changed              295         400
nets routed again          1,357       1,616
=========================  ==========  ==========

The first routing attempt stopped in its first pass with DRT-1231 on
``u_front.u_descriptors.g_info[11].stored[29]/D``, as in run 17, and the
stage routed that net again in a second attempt. The second attempt read
13,130, 1,633, 1,248, 18, 4 and 4 violations, and was killed by the
kernel's OOM killer at the start of its sixth pass (35.0 GB peak), because
a functional ECO trial that routed a second copy of the design had been
started beside it. The stage failed. The routing session of the second
attempt was then run again by hand on the stage's own saved database
(``5_eco_groute.odb``, written at the start of that attempt) with the
stage's own script and thread count::

  INPUT=build/run18/5_eco/5_eco_groute.odb ROUTE_NAME=eco ROUTE_STAGE=5_eco \
    STAGE_DIR=build/run18/5_eco THREADS=12 openroad -no_init -exit flow/lib/eco_route.tcl


The session repeated the attempt's first five passes with the same
violation counts and ended after 18 passes with no violation (13,130,
1,633, 1,248, 18, 4, 4, then 1 for eleven passes, and 0) in 53 min of
routing at 34.7 GB peak. It saved, extracted and reported the database as
the stage does. The stage's stamp was then written for the stage's inputs
as ``flow/lib/stage.tcl`` writes it, so that ``make finish`` takes the
database as the stage's output. A clean build runs the same session inside
the stage.

=========================  ==========  ==========
Figure                     Routed      Repaired
=========================  ==========  ==========
setup WNS (ps)             -14.8       +3.8
setup TNS (ns)             -0.07       0
hold WNS (ps)              -3.3        -2.5 (TNS -2.8 ps)
cells                      82,894      83,160
DRC after routing          0           0
=========================  ==========  ==========

The repaired figures are the routing session's own report, on extracted
parasitics with both corners loaded in one session and the carry
reserve included.

Own checks on the finished database
-----------------------------------

``make own-checks OUT=build/run18``:

========================  ===========================================  ======
Check                     Figure                                       Result
========================  ===========================================  ======
clock skew                69.1 ps at SS, 61.3 ps at FF (60, 40)        FAIL
walker density            54.5% final (60%)                            pass
layout                    SLVT 1.4%, 57.7% utilization, 857 pins       pass
scan shift                8 chains, 11,203 of 11,203 registers         pass
four-state reset          synthesized and final netlists               pass
========================  ===========================================  ======

Run 17 read 88.5 and 77.3 ps of skew. The latest pin is still
``u_front.u_ingress.p1_write_addr`` on the leaf of the ingress's p1 gate
in region 3, whose driver is fed over about 105 um from its parent, and the
earliest is the free register ``u_front.u_hash.pending[57]``. Moving the
leaf's far dummy load next to its driver cut that pin by about 3 ps on the
tree's database (323.1 to 320.2 ps at FF), so the skew of this leaf comes
from its input wire, which only the tree stage can shorten. Not tried.

``make loop-slack``'s endpoint table of the finished database (extracted,
carry registers against the period) reads the carry loop at +104.0 ps
(``carry[5]``; ``phase`` +187.0 ps, ``reported`` +129.5 ps) and the four
walker outputs that the ECO changes at +93.8 ps (``walk_record_valid``),
6.2 ps short of the reserve that the repair had met before routing.

Sign-off
--------

``signoff run signoff/dunleer_rrl.toml -D run=run18 --record -j 4``
(1,925 s) gave SIGNOFF FAIL with 26 checks passed, slack open, and clocks
failed only on its pending row from run 17, which no longer fails::

  fail hold/func/FF: -0.002549 ns (at least 0), qbuf_write_data[217]$_DFF_P_/QN to u_qbuf3.u_ram/wdata_in[25]; 2 of 23558 endpoints miss, by 0.002753 ns in all
  fail pending/*: nothing fails under the pending row dunleer_rrl:clocks: remove the row

Setup is met at +3.8 ps and clock slew at TT is within 60 ps at every
register and macro clock pin, so the leaf centering closed run 17's 38
slow pins. The two hold misses are SRAM data inputs of ``u_qbuf3``, driven
from the ingress's p2 registers on a gated leaf 0.26 ns after the clock,
which the SRAM's clock copy reaches later. The repair stage had repaired
hold to +10.0 ps before it routed the repaired nets again, and the routing
session's own report already read -2.5 ps, the same as sign-off. The
clocks row is removed. The stage now repairs paths into the SRAMs against
15 ps more hold uncertainty (93 SRAM inputs read under +25 ps on run 18's
finished database). A first try of run 19 with a hold margin of 20 ps on
every endpoint inserted 3,463 hold buffers and changed 6,160 cells, and
was stopped before its routing.

=========================  ==========  ==========
Figure at sign-off         Run 17      Run 18
=========================  ==========  ==========
setup WNS (ps)             -0.007      +3.8
hold WNS (ps)              +3.5        -2.5 (2 endpoints)
clock slew at TT           71.7 ps,    within 60 ps
                           38 pins
IR drop VDD / VSS          1.99/1.94%  1.99/1.94%
power at TT (mW)           82.3        82.3
wire length (um)           844,707     845,595
clk skew SS / FF (ps)      88.5/77.3   69.1/61.3
mutants (all, control)     27/30,      same survivors
                           18/20       (12, 13, 33, 102, 108)
=========================  ==========  ==========
