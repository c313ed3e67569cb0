Run 21: a clock skew trim on the routed tree
============================================

Run 20 met sign-off but missed the specification's clock skew budget in
the project's own check: 72.3 ps at SS and 64.3 ps at FF over the 11,131
register and macro clock pins of ``clk``, against 60 and 40 ps. The tree
stage had left 42.6 and 46.6 ps on placement parasitics. The same check
on run 20's routed database, before the repair stage, reads 85.2 and
76.8 ps, so routing spread the tree by about 30 ps. The tree stage
cannot see that spread.

Run 21 starts from run 20's databases up to the repair stage. They are
copied with their stamps (RTL of 7075a82, 12 threads). The hold stage is
that of 2041161: ``make hold`` now runs a clock skew trim
(flow/lib/trim.tcl) before its hold repair, on the repair stage's
database and extracted parasitics.

Diagnosis on run 20
-------------------

The leaf-by-leaf arrivals of run 20's finished database at FF, on its
extraction, spread from 277.8 to 342.1 ps. This is not a handful of
outliers:

* 1,883 pins sat on leaves whose earliest pin came before 290 ps, and
  789 on leaves whose latest came after 325 ps;
* the walker's w1 gate (1,043 pins) ended 29 ps after the free registers'
  mean at SS. The tree stage's branch balance had switched it, pass after
  pass, between a delay buffer in front of its gate (-21.5 ps) and none
  (+17.1 ps), and stopped on the buffer;
* the east end of the free tree (``clkbuf_3_4_0_clk_regs``) came about
  20 ps late;
* the four register-file SRAMs came first, 15 to 24 ps early at SS. Each
  one's clock copy, a ``BUFx8``, already read 66 ps of slew at SS on its
  two heavy clock pins;
* the ingress's p1 region-3 leaves, fed over 105 to 115 um, came last.

Trim
----

The trim works on the routed tree in a session of its own, with both
corners loaded and no on-chip variation derate, as the skew check reads
them. The flow takes the late rising arrival of a clock pin as its SS
figure and the early one as its FF figure.

Top down, it takes each buffer or clock gate whose pins all lie on one
side of the mean and more than 4 ps off it (6 ps at SS), and then each
leaf driver more than 2 ps off (3 ps at SS). It tries every size and
threshold flavor of that cell's family (``BUF`` or ``ICG``, LVT or SLVT),
and keeps the one whose mean arrival comes nearest the two means. Each
corner's offset counts against its budget (60 and 40 ps). A candidate is
kept only while no pin's slew exceeds 68 ps at SS, or the pin's worst
slew before where that was higher.

No cell is added. The resizes leave every net's pins as they were, so
the extracted parasitics stay valid. A register-file copy that still comes
early at both corners then moves one level down, below the nearest leaf
buffer on its input net. That move changes two nets' pins, and the
session loses their parasitics. A first attempt that moved the copies
before the resize passes read those leaves' registers 6 to 12 ps early
at FF, and tuned them on that figure. It was stopped, and the move now
comes after the passes.

Tried first on run 20's finished database and its extraction, without
rerouting, and read by the skew check's method:

=============================================  ==========  ==========
Trim                                           SS (ps)     FF (ps)
=============================================  ==========  ==========
none (run 20)                                  72.3        64.3
on SS alone, resizes only                      36.6        45.0
on FF alone, resizes only                      72.6        41.8
both corners, resizes only                     38.6        43.0
=============================================  ==========  ==========

The trim on FF alone picked small buffers, which slow down more at SS.
With both corners and resizes only, the FF extremes were the
register-file copies (281.4 ps) and the p1 region-3 leaves (324.4 ps).
On that trial database setup read +9.0 ps and hold +2.3 ps, against
+3.3 and +5.6 ps before the trim.

Run 21's hold stage
-------------------

``make hold OUT=build/run21 THREADS=12`` took run 20's stages up to the
repair stage as they were. The stage then ran the trim for 1,387 s.

========================  ========  ========  ========  ==========
Trim, in the session      pass 1    pass 2    pass 3    end
========================  ========  ========  ========  ==========
skew at SS (ps)           72.4      44.3      38.9      33.8
skew at FF (ps)           60.4      39.7      39.7      35.1
cells resized             1,065     226       51
========================  ========  ========  ========  ==========

Each column gives the skew at the start of its pass. The session reads FF
about 4 ps under the skew check: at the start it read 60.4 ps where the
check reads 64.3 ps on the same database (SS 72.4 and 72.3 ps). The last
step moved all four register-file copies below a leaf buffer
(``u_qbuf0`` to ``u_qbuf3``, 7.8 to 17.3 ps early at FF before the move,
5.5 to 9.4 ps late after it), and left the bank and policy copies where
they were. In all, 1,189 cells ended with another master. Of these, 1,141
changed size and 48 changed only their threshold flavor, and four nets
changed pins.

At the start of hold repair, with the carry loop's reserve applied,
setup read -5.7 ps. The worst endpoint was ``walk_record_valid``
against the 1,011 ps reserve (run 20: -6.7 ps), not against the period.
Hold read +3.0 ps. Hold repair inserted four ``HB4xp67`` and ended at
+5.2 ps. Legalization moved the 1,145 resized and new cells by 3.3 um at
most (261.7 um in all). 1,391 nets lost their wires.

The first routing session stopped in its second optimization pass, after
35 minutes, with DRT-1231 at ``u_registers.ipv6_shadow[69]/SE``. That pin
is on the scan enable tree, which the stage had not touched, as in runs
13 and 16. The stage routed that net again and started a second session.
That session read 11,060, 995, 719, 97, 11, 10 and 10 violations, and
none after its seventh stubborn-tile pass. It routed for 1 h 28 min at
35.3 GB peak. The stage's own report on its extraction reads setup
-7.1 ps (a clock gate enable of the register block,
``table_address[3]`` to ``g_entry[5].u_entry_gate.u_icg``) and hold
-19.5 ps at FF (``u_response.beat_data[219]`` to
``u_egress.skid_second[219]``, then three more egress skid registers at
-14.2 to -10.0 ps).

Own checks
----------

``make own-checks OUT=build/run21``:

========================  ==============================================  ======
Check                     Figure                                          Result
========================  ==============================================  ======
clock skew                84.1 ps at SS, 79.2 ps at FF (60, 40)           FAIL
walker density            54.4% final (60%)                               pass
layout                    SLVT 2.0%, 57.6% utilization, 857 pins          pass
scan shift                8 chains, 11,203 of 11,203 registers            pass
four-state reset          synthesized and final netlists                  pass
========================  ==============================================  ======

The trimmed tree came out worse than run 20's (72.3 and 64.3 ps).
Compared with the trial on run 20's wires (the same resize passes, with
no copy moved), the leaves' mean
arrivals at FF moved by +6.9 ps on average, with a standard deviation of
10.6 ps, and from -17.4 to +43.9 ps. The latest pins are again the p1
region-3 leaves, now at 366.6 to 368.1 ps at FF (324.4 ps on the trial),
43 ps later. The responder's staging region-1 leaves came 33 ps later
than on the trial. The earliest pins are leaves of the walker's w1 and w2
gates, about 17 ps earlier than on the trial.

Diagnosis. The trim balances on the wires of the routed database, and
changing 1,141 cells' size moves their pins. Their nets lose their
wires and are routed again, and the new routes (the p1 region-3 leaves'
105 to 115 um input wire among them) have other lengths and layers than
the old ones. So the trim's figures do not survive the reroute that its
own size changes bring. Of its changes, only a threshold swap keeps the
outline and the wires. A trim that is to hold after routing must keep
every wire: swaps between LVT and SLVT only, which can speed up a late
branch but not slow down an early one. Otherwise the change must go into
the tree stage, ahead of routing.

The trim is therefore taken out of the hold stage again: hold.tcl and the
stage's inputs are those of 714c777 once more, so that ``make`` rebuilds
run 20, whose stamps match. flow/lib/trim.tcl stays in the repository.
``make trim-trial OUT=build/RUN`` runs it on a finished run's database
and the skew check's extraction, without routing. That is how its table
above was made on run 20.

Threshold swaps only
--------------------

``make trim-trial OUT=build/run20 TRIM_FLAVORS_ONLY=1 THREADS=12`` (318fd98)
allows only the same cell in the other flavor, which keeps every outline,
pin and wire. It also moves no copy. On run 20's finished database it
swapped 317, 203 and 121 cells in its three passes. Read by the skew
check's method on the same extraction, skew fell from 72.3 to 63.2 ps at
SS and from 64.3 to 61.3 ps at FF. Setup read +3.35 ps and hold +5.75 ps,
against +3.34 and +5.64 ps before. The late end moved in (the p1 region-3
leaves to 339.1 ps at FF), but the early end stayed at 277.8 ps, the hash
unit's free leaf ``clkbuf_leaf_46_clk_regs_part1_part1``, because an
LVT cell cannot be made slower without another size or a delay cell. On
its own the swap meets neither budget. It was not run as a stage.

Sign-off
--------

``signoff run signoff/dunleer_rrl.toml -D run=run21 --record -j 8``::

  SIGNOFF FAIL dunleer_rrl (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The failing items, abridged::

  fail setup/func/SS: -0.007143 ns, table_address[3]$_DFFE_PP_/QN to u_registers.g_entry[5].u_entry_gate.u_icg/ENA; 1 of 23564 endpoints miss
  fail hold/func/FF: -0.019466 ns, u_response.beat_data[219]$_DFFE_PP_/QN to u_response.u_egress.skid_second[219]$_DFF_P_/D; 69 of 23558 endpoints miss
  fail hold/func/TT: -0.009978 ns, the same path; 8 of 23558 endpoints miss
  fail port_skew/func/SS/clk: 0.058566 ns (at most 0.05555), u_front.u_ingress.p1_write_addr[0]$_DFF_P_/CLK at 0.539, mean 0.4804
  fail port_skew/func/TT/clk: 0.059981 ns (at most 0.05555), the same pin
  fail slew/func/SS: 2 pins over; worst u_front.u_ingress.u_gate_p1.u_icg/SE 0.3328 ns (at most 0.32)

Shift mode fails the same hold and slew items. Every other check passes:
DRC, LVS, equivalence, IR drop, routing and the function checks. The
setup and hold misses follow the trimmed tree. The capture clocks of the
egress skid registers and the clock gate of register entry 5 moved
against their launch once the nets were routed again. The port skew miss
is the late p1 region-3 leaf. The slew miss is on the scan enable net
``scan_en_tree_0_396``, which the first routing session's DRT-1231 made
the stage route again (run 20: 51.5 ps of clock slew at TT and no data
slew miss).

=====================  ===========  ===========
Figure                 Run 20       Run 21
=====================  ===========  ===========
setup slack, SS        +3.337 ps    -7.143 ps
hold slack, FF         +5.639 ps    -19.466 ps
cell area              11,684.1     11,635.7
wire length            845,817 um   847,428 um
power on the workload  82.263 mW    82.834 mW
=====================  ===========  ===========

``--record`` wrote run 21's figures into runs/signoff.csv. That file keeps
one set of figures for each configuration. It stays at the signed-off base's
(run 20's), so run 21's figures are the ones in the table above and were
not committed there.

Run 21 is a deciding run and is not signed off. Run 20 stays the base.
