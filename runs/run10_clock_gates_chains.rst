Runs 9 and 10: clock gates at their registers, chains by leaf
=============================================================

Run 8's tree needed 11,179 hold buffers for 5,147 endpoints, 3,948 of them
scan inputs. Two causes were read from its database. The chains had been
stitched by location before the tree, so consecutive registers sat on
different leaves and clock gate groups, and at FF a hop without logic
tolerates only about 14 ps of capture-late skew (29.0 ps minimum
clock-to-output of ``SDFHx1`` less 6.8 ps of scan input hold and 8 ps of
uncertainty). And the gated branches were long: the ingress bus stages
behind ``u_gate_p1`` and ``u_gate_p2`` spread over most of the die, and
their registers ranged from 440 to 550 ps at SS.

Both runs start from the outline of the RTL freeze (core 372.2 x 92.9 um,
die 376.5 x 97.2 um, 36,600 um2) and bring three changes at 38b3b70:

* Before the tree, a clock gate whose registers span more than 60 um is
  cloned once a region, and every gate is placed at the centroid of its
  registers (38 gates, 48 clones).
* After the tree, the chains are stitched again leaf by leaf. The leaves
  are cut into seven chains of equal length along x, and in each chain
  they follow in falling clock arrival, so that a hop from one leaf to the
  next is captured no later than it is launched.
* Hold repair may use the kit's delay cells (``HB1xp67`` to ``HB4xp67``).

Run 9 was stopped in the repair after the tree. Its worst path ran from
``scan_en`` into a clock gate's test enable at the clk period (-334.7 ps,
3,598 endpoints), a path that sign-off never times since both modes hold
``scan_en`` constant. Run 10 repeats it at 41d03a2, where the flow bounds
every path from ``scan_en`` at the shift period. Its synthesis is run 9's,
since the constraints are not an input of synthesis.

=========================  ==========  ==========  ==========  ==========
Figure                     Run 8       Run 10      Run 8       Run 10
                           tree        tree        global rt.  global rt.
=========================  ==========  ==========  ==========  ==========
setup WNS (ps)             -34.7       -38.0       -94.2       -50.9
setup TNS (ns)             -0.24       -0.94       -1.24       -1.60
hold WNS (ps)              +7.9        +9.8        -2.9        +10.0
cells                      90,213      81,562      91,988      82,062
cell area (um2)            11,565      11,033      11,719      11,089
hold cells after the tree  11,179      2,078
=========================  ==========  ==========  ==========  ==========

The global-route columns are after that stage's repair (before it, run 8
read -137.7 ps and run 10 -90.2 ps). Run 10 placed at
-38.8 ps (TNS -1.12 ns) with 77,683 cells and 10,485 um2, so the tree and
its repair added 3,879 cells, of which 2,074 are ``HB4xp67`` and 4
``BUFx2`` for hold. The chain report after the tree:

::

  hops 9808 leaf_crossings 793 group_crossings 447 captured_over_5ps_later 23
  buffers_removed 33

Hold repair then found 1,396 endpoints, and its cells drive 385 data
inputs and 96 scan inputs. Scan hops no longer set the hold count.

``scripts/check_clock_skew.tcl`` on run 10's tree (placement estimate)
reads 109.3 ps of skew at SS (371.5 to 480.9 ps) and 68.2 ps at FF, over
the specification's 60 and 40 ps. The earliest pin is a register behind a
``u_gate_w1`` clone and the latest is ``u_qbuf2.u_ram/wclk``. The free
registers span 404.8 to 456.8 ps at SS, the SRAM copies 412.7 to 480.9 ps
and ``u_gate_p2``'s registers 399.5 to 475.6 ps. The SRAM copies and the
longest gated leaves are next. Run 8's tree read 105.0 and 79.3 ps with
the same script.

``scripts/check_density.tcl`` reads 0.549 for the walker region on run
10's placement (limit 0.60). Run 6's final database reads 0.616.

Global routing ended with no overflow at 27.4% usage and 900,817 um of
wire. Its repair (slew, setup, then hold with the delay cells) took setup
from -90.2 to -50.9 ps (TNS -1.60 ns, 89 endpoints at the end of setup
repair, the worst ``u_front.u_hash.walk_name_length[6]`` from the walker)
and hold from -28.2 to +10.0 ps, with 237 hold cells and 82,062 cells of
11,089 um2 in all (7.8% SLVT). Run 8's global routing ended at -94.2 ps
and -2.9 ps after its repair, which took 68 minutes against run 10's 20.

Stage times at 6 threads: floorplan 71 s, global placement 718 s,
placement 372 s, tree 2,920 s, global routing 1,228 s. Detailed routing of
run 10 started at 8 threads from the stage scripts of 025c1cc, which read
the routed SPEF back before reporting; it had no result at this record.
Run 8's detailed routing was stopped in its 49th pass with 3 violations
left, at 18 minutes a pass, to free the memory for run 10's.

Detailed routing
----------------

Detailed routing took 8,163 s at 8 threads and ended with no violation.
The stage's report on the routed SPEF read:

=========================  ==========================================
Figure                     Run 10 routed
=========================  ==========================================
setup WNS at SS            -58.6 ps (TNS -1.37 ns)
worst endpoints            ``u_response.u_responder.r1_record_sum[7]``,
                           ``u_front.u_hash.walk_name_length[6]`` (-56.7)
hold WNS at FF             +1.1 ps
max slew                   4 pins over 320 ps (worst 362 ps)
DRC                        0
=========================  ==========================================

``scripts/check_clock_skew.tcl`` on the routed database read 115.2 ps of
``clk`` skew at SS (latest pin ``u_qbuf2.u_ram/wclk`` at 489 ps) and
70.6 ps at FF, and 41.8 and 31.8 ps on ``cfg_clk``.

The repair stage stopped twice on this database. Port buffering took 381
ports that already had a hold delay cell for unbuffered and then met a
name it had given before (fixed in b47f6e1), and the clock leaf split met
a name of the tree stage's split (fixed in 9bb6f3a). Its third attempt
was stopped before it ended, and the routed database was lost with the
build cache of that machine, so run 10 has no repaired database and no
sign-off figures. Run 12 repeats the flow on the line-rate responder.
