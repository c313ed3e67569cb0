DUNLEER-RRL integration notes
=============================

``dunleer_rrl`` is the response-rate-limit and sinkhole slice of the DNS
mitigation chip. The chip carries eight slices, one for each 200GbE port.
A slice is hardened flat in ASAP7 as one block with 14 SRAM macros, and is
placed on the chip as a hard macro with an abstract, timing models and
power pins. Its function, ports and registers are given in the DUNLEER-RRL
slice specification and the DUNLEER-RRL interface description.

The design is not signed off. Its clock tree misses the specification's
skew budget on both revisions, and the customer's revision has an open
equivalence item of the sign-off command (section Revisions). Figures below name the run of the
flow that produced them. Run 22 (RTL of 46a0de1, flow of 87e0fd0) is the
hand-off database: on the outline of the RTL freeze, with the repair stage,
the hold touch-up and the clock touch-up on the routed database,
the sign-off command reads SIGNOFF PASS on it with setup +4.7 ps at SS
and hold +4.7 ps at FF, and its clock skew reads 95.5 ps at SS and 82.1 ps at FF
against 60 and 40 ps. Run 20 laid out the RTL before the register port and
walker fixes of 46a0de1 and is superseded.

Outline and abutment
--------------------

The slice is a strip about four times as long as it is wide. The outline of
the RTL freeze, used from run 9 on, is a die of 376.542 x 97.200 um with a
core of 372.222 x 92.880 um, inset by 2.16 um on all sides (run 10, placed
database). The die height is 360 rows of 0.27 um, and slices stacked at a
pitch of 97.2 um stay on one row grid.

The eight slices stack in a column between the MAC column on the west and
the egress queues on the east. The ingress edge of each slice faces the
parser and its egress edge faces the egress queues. Sister slices abut the
long north and south edges. These edges carry no signal pins, and the pin
placement excludes them. The macros sit on the south core edge at
y = 2.16 um. In run 10 no supply shape of the block comes within
2.137 um of the north or south edge (the M5 straps of ``VSS`` come
closest). Two abutting slices therefore leave a strip of about 4.3 um
between their grids.

The abstract LEF is written with each occupied layer blocked over the
whole outline (``write_abstract_lef -bloat_occupied_layers``). The chip
therefore routes nothing across a slice.

Pins
----

Signal pins lie on the west and east edges on the horizontal layers M4 and
M6. The floorplan script gives each group of ports a region of its edge.
Within a region the pin placer orders the pins by their connections inside
the block, so the bits of a bus are not in index order along the edge.
The chip must take the pin positions from the abstract LEF of the run
that it integrates.

================  ======  ===================================  ==================
Ports             Edge    Region                               Run 10 (y, um)
================  ======  ===================================  ==================
``clk``,          west    within 1.5 um of mid-height          47.1 to 50.1
``rst_n``
``s_axis_*``,     west    from 1 um above the south edge to    1.0 to 76.2
``tick_1ms``              21 um below the north edge
``cfg_*``,        west    the 20 um band at the north end,     77.2 to 96.2
``scan_*``                up to 1 um below the north edge
``m_axis_*``      east    1 um from either end                 1.0 to 96.2
================  ======  ===================================  ==================

The pins were placed as follows in run 18 (``make pin-table`` on its placed
database), exactly as in run 10, and ``make pin-table`` on run 22's finished
database gives the same pin and supply strap tables. The y range runs from the lower edge of the
lowest pin shape of each group to the upper edge of its highest, and a
single pin is given by its lower edge.

===================  =====  ===  =====  ==============  ==============
Port                 Pins   Dir  Edge   Layers          y (um)
===================  =====  ===  =====  ==============  ==============
``clk``              1      in   west   M4              50.06
``rst_n``            1      in   west   M6              48.58
``s_axis_tdata``     256    in   west   M4 199, M6 57   27.20 to 57.00
``s_axis_tkeep``     32     in   west   M6              27.71 to 49.12
``s_axis_tlast``     1      in   west   M6              35.01
``s_axis_tuser``     169    in   west   M4 80, M6 89    27.33 to 76.20
``s_axis_tvalid``    1      in   west   M6              47.17
``s_axis_tready``    1      out  west   M6              39.62
``tick_1ms``         1      in   west   M6              31.81
``cfg_clk``          1      in   west   M6              79.30
``cfg_rst_n``        1      in   west   M6              83.65
``cfg_req``          1      in   west   M6              83.52
``cfg_we``           1      in   west   M6              87.87
``cfg_addr``         16     in   west   M6              77.25 to 79.20
``cfg_wdata``        32     in   west   M6              83.78 to 87.78
``cfg_ack``          1      out  west   M6              89.15
``cfg_rdata``        32     out  west   M6              79.42 to 83.42
``scan_en``          1      in   west   M6              88.00
``scan_in``          8      in   west   M4              95.47 to 96.17
``scan_out``         8      out  west   M6              88.13 to 89.06
``m_axis_tdata``     256    out  east   M4 200, M6 56   39.41 to 58.54
``m_axis_tkeep``     32     out  east   M6              41.02 to 51.42
``m_axis_tlast``     1      out  east   M6              40.90
``m_axis_tuser``     1      out  east   M6              40.64
``m_axis_tvalid``    1      out  east   M6              51.52
``m_axis_tready``    1      in   east   M6              40.77
===================  =====  ===  =====  ==============  ==============

============  =====  =====  =====
Edge          M4     M6     Pins
============  =====  =====  =====
west          288    277    565
east          200    92     292
north, south  0      0      0
============  =====  =====  =====

An M4 pin is 0.084 x 0.024 um and an M6 pin 0.069 x 0.032 um. Pins are at
least two tracks apart, and the closest M4 pins on the west edge are
0.096 um apart. Run 6 placed all 857 signal pins on their edges as well
(``scripts/check_layout.tcl``).

Eighty TUSER inputs are not read, because the bucket hash takes only the
client prefix and answers take their UDP ports from the frame. They are
``s_axis_tuser[7:0]``, ``[71:32]`` and ``[159:128]``. In run 10 their nets
reach no cell. Each other signal port except ``clk`` and ``cfg_clk``
connects to one buffer (741 ``BUFx2``, 33 ``BUFx10`` and one ``BUFx4`` at
run 10's placement). The port budgets below assume that the chip drives
each input from a ``BUFx2_ASAP7_75t_L`` and loads each output with 5 fF.

The supply pins lie inside the core on the top two layers, where the
chip's grid connects to them from above. Each strap is 1.6 um wide.

=====  =====  =====  ===================================  ================================
Net    Layer  Count  Extent                               Position (lower or left edge)
=====  =====  =====  ===================================  ================================
VDD    M8     4      x from 2.16 to 374.38 um             y = 8.56, 30.16, 51.76, 73.36 um
VSS    M8     5      x from 2.16 to 374.38 um             y = 5.36, 26.96, 48.56, 70.16,
                                                          91.76 um
VDD    M9     17     y from 2.151 to 95.049 um            x = 6.56 um + 21.6 um x k,
                                                          k = 0 to 16
VSS    M9     18     y from 2.151 to 95.049 um            x = 3.36 um + 21.6 um x k,
                                                          k = 0 to 17
=====  =====  =====  ===================================  ================================

Because the M9 straps are vertical, slices placed at one x line up their
M9 straps, whether or not alternate slices are mirrored about the x axis
(MX). Facing strap ends of two abutting slices are 4.302 um apart.

Clocks and port timing
----------------------

===========  ======================  ===================  ==================================
Clock        ``func``                ``shift``            Pin
===========  ======================  ===================  ==================================
``clk``      1.111 ns (900 MHz)      10 ns                west edge, mid-height, M4
``cfg_clk``  10 ns (100 MHz)         10 ns                west edge, north band, M6
===========  ======================  ===================  ==================================

``cfg_clk`` is asynchronous to ``clk``, and the two clocks may come from
unrelated sources. Signals cross between the domains only in the register
port handshake and the reset synchronizers, and the crossing paths are
bounded at one ``clk`` period with no hold check. Setup is timed with
30 ps of uncertainty and hold with 8 ps, with 5% derates on cells and nets
and 10% on the SRAM macros.

Port budgets give the delay outside the slice and count from the mean
arrival of the clock at the slice's registers, not from its clock pin.
The chip must therefore allow for the slice's insertion delay when it
times a path into or out of a slice. The minimum delay is 0 for all
ports.

========================  ===========================================  ===========  ==================
Interface                 Ports                                        Clock        ``func`` budget
========================  ===========================================  ===========  ==================
ingress stream            ``s_axis_*`` inputs, ``s_axis_tready``       ``clk``      420 ps each way
time tick                 ``tick_1ms``                                 ``clk``      500 ps
egress stream             ``m_axis_*`` outputs, ``m_axis_tready``      ``clk``      450 ps each way
register port             ``cfg_*``                                    ``cfg_clk``  4.5 ns each way
scan, chains 0 to 6       ``scan_in[6:0]``, ``scan_out[6:0]``,         ``clk``      40% of the period
                          ``scan_en``
scan, chain 7             ``scan_in[7]``, ``scan_out[7]``              ``cfg_clk``  40% of the period
resets                    ``rst_n``, ``cfg_rst_n``                     own domain   1.111 ns bound to
                                                                                    the synchronizer,
                                                                                    no hold check
========================  ===========================================  ===========  ==================

In ``shift`` each port has 40% of the 10 ns period of its clock, and
``scan_en`` is held high.

The ``clk`` insertion delay at the slow corner runs from 460.7 to 503.3 ps
over the register and macro clock pins of run 18's tree (placement
parasitics, ``scripts/check_clock_skew.tcl``). The specification budgets
60 ps of skew at SS and 40 ps at FF. Run 18's tree reads 42.6 and 46.6 ps,
run 17 read 88.5 and 77.3 ps after its repair stage on extracted
parasitics, run 20 read 72.3 and 64.3 ps on its finished database, and
run 22 reads 95.5 and 82.1 ps on its own.
The skew budget is still missed: on run 22 the latest pin is a free
register of the responder on a leaf that the repair stage split off, and
the earliest a free register of the bucket rate classes at SS and a
register of the p1 clock gate's region 3 at FF. Sign-off's own clock checks pass on run
22 (clock slew 38.3 ps at TT, port skew 39.9 ps at SS, skew figure
94.0 ps) after the clock touch-up stage, which moved four registers to
nearer leaves of their branches; before it they failed on 128.3 ps of
clock slew at one register and 61.5 ps of port skew at another.

Scan
~~~~

The slice has eight chains. Chains 0 to 6 hold ``clk`` registers and
chain 7 holds ``cfg_clk`` registers, so no chain crosses domains. In
``shift`` both clocks run at 10 ns with ``scan_en`` high. Each
``scan_out`` is gated by ``scan_en`` and is low in functional operation. The clock gates take ``scan_en`` as their test enable. In run 6
all chains flushed, with 1,390 or 1,391 registers on each ``clk`` chain,
90 on the ``cfg_clk`` chain and 9,824 scan registers in all
(``scripts/check_scan_shift.tcl``). From run 9 on the ``clk`` chains are
stitched again after the clock tree, leaf by leaf, into seven chains of
equal length along x. The constraints define two modes, ``func`` and
``shift``.

Resets
------

``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the ``cfg_clk``
domain. Both are active low and asynchronous at their pins, and each is
synchronized inside the slice into its domain and into the other. The
chip may assert and release them at any time relative to the clocks. Each
must be held low for at least 50 ns, alone or together with the other. The
DUNLEER-RRL slice specification derives this length in its section Clocks,
resets and test.

===============  ==============================================================
Reset            Seen by the chip
===============  ==============================================================
``rst_n``        ``s_axis_tready`` and ``m_axis_tvalid`` fall at the third
                 rising ``clk`` edge after ``rst_n`` falls (the fourth when
                 the first synchronizer flop goes metastable). Beats accepted
                 before then are lost with the queries in flight, and a frame
                 that was leaving on ``m_axis`` ends without ``tlast``. After
                 release the init sequencer clears the bucket and policy
                 words in 256 ``clk`` cycles, and ``s_axis_tready`` rises at
                 the 259th rising ``clk`` edge after the release (the 260th
                 with a metastable first flop). ``cfg_ack`` can still rise
                 for an access that the ``clk`` side completed before the
                 reset acted, and falls at the fifth rising ``cfg_clk`` edge
                 after ``rst_n`` falls at the latest. Ticks are ignored in
                 reset and init. After init the ingress waits for a beat with
                 the start-of-frame flag.
``cfg_rst_n``    Only the register port resets. Traffic goes on, ``cfg_ack``
                 is low, and the ``clk`` side takes no request.
both             As both of the above. ``cfg_ack`` stays low until both
                 resets are released and init has ended.
===============  ==============================================================

A register request that is still held when a reset ends is served once,
even if it was acknowledged before the reset. A requester that keeps
``cfg_req`` high through a reset therefore has its access performed again,
and must keep ``cfg_req`` high until that new acknowledge. Otherwise the
acknowledge can arrive with ``cfg_req`` low and be taken for its next
access.
The full rules are in the DUNLEER-RRL interface description, section
Resets.

Register port
-------------

The register port is a four-phase level handshake in the ``cfg_clk``
domain with 16-bit word addresses and 32-bit data.

1. The requester raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and
   ``cfg_wdata`` stable.
2. The slice performs the access and raises ``cfg_ack``. Read data is valid
   on ``cfg_rdata`` while ``cfg_ack`` is high.
3. The requester lowers ``cfg_req``.
4. The slice lowers ``cfg_ack``. A new request may start once ``cfg_ack``
   is low.

Both levels cross between the domains through two-flop synchronizers, and
the address, write data and read data are held stable while they cross.
``cfg_ack`` rises at the fourth rising ``cfg_clk`` edge after the edge that
first samples ``cfg_req`` for a plain register, and at the fifth at the
latest for a bucket or policy table access at line rate, or at the sixth when
the two sweep visits of a tick take their slots first. Each synchronizer
whose first flop goes metastable adds one edge. A table access costs the
ingress one query time. The sign-off bench measured 2 ``clk`` cycles
lost per table access under sustained load (``tables`` run).

Streams
-------

Both streams are 256-bit AXI4-Stream on ``clk`` and carry no FCS. The
parser must set ``s_axis_tuser[168]`` on the first beat of each frame,
with the TUSER fields of that frame on the same beat. The slice discards a
beat that arrives outside a frame and sets ``STATUS[3]``. A beat with the
flag while a frame is open drops the open frame as malformed, sets
``STATUS[3]`` and starts the new one. ``s_axis_tready`` is registered and may fall in any cycle.

On the egress side ``m_axis_tuser`` is set on the first beat of each
frame. The egress queue must discard an unfinished frame when a beat with
``m_axis_tuser`` set arrives, because a reset of the slice cuts a frame off
without ``tlast``. Frames on ``m_axis`` may have gaps between beats. No
frame starts on ``m_axis`` before its last beat has been accepted on
``s_axis``.
Answers are not padded to the Ethernet minimum, which is left to the MAC.

``tick_1ms`` must be a one-cycle pulse at 1 kHz. A slice without ticks
never refills its buckets, and the aging sweep relies on the ticks.

======================================  ==========  ==============================
Figure                                  Measured    Source
======================================  ==========  ==============================
cycles per verdict, sustained load      2.0         sign-off with run 6, bench on
                                                    the RTL of 060fb38
ingress and egress beats per cycle      1.0, 1.0    same
latency, last question byte to first    10 cycles   same
beat out (limit 12)
egress beats per cycle, back-to-back    1.000       ``answer_rate`` bench run at
answered minimum-size queries                       90e281e
cycles per query, an A answer, a        2.333       same
NODATA answer and a drop in turn, or
an A answer, a forwarded frame and a
drop
======================================  ==========  ==============================

Back-to-back answers leave without a gap. An answer is one beat longer
than its query, so under answer traffic ``s_axis_tready`` is low for about
a quarter of the cycles (27.3% on minimum A answers). The two mixes in the
table fall short of one verdict every two cycles, and the egress queue
sees gaps of two cycles between some of their frames.

Timing views
------------

``make views`` writes the hand-off views from the finished database: the
GDS, the abstract LEF, the netlist and an SDC for each mode once, and a Liberty timing
model and a SPEF for each of the slow (SS, 0.63 V, 100 C) and the fast (FF)
corner. Each corner is written in a separate OpenROAD session, because a
model written with several corners loaded takes the slow delays. For run 22
the slow view took 200 s and the fast view 136 s.

The views leave out the following, and the chip must allow for it.

* There is no typical view. Power and IR drop are nonetheless figured at
  TT.
* The SRAM macros have a typical Liberty view only, so paths through them
  carry a 10% derate at both corners, and slack that rests on them is an
  estimate. Such paths lie inside the slice, for example the bank and
  policy reads in L1 and the query buffer's read address.
* Both models are written in ``func``, with ``scan_en`` held low. The SDC
  is written once for each mode (``dunleer_rrl_func.sdc`` and
  ``dunleer_rrl_shift.sdc``) with the constraints of that mode resolved,
  so that it can be read by any SDC reader. Its port delays count from a
  register clock pin inside the block (``-reference_pin``), which is how
  the budgets follow the mean clock arrival. ``shift`` has no timing
  model. Views of runs before d87785c were written in the flow's own mode,
  in which ``scan_en`` is free.
* The models are written without the constraints' driving cells, with an
  ideal edge at every input, because a model counts a port's driving cell
  into each arc from it. The chip's own clock and input slews are not in
  them. Earlier views set only an ideal edge at ``clk`` and ``cfg_clk``,
  which OpenSTA does not apply over a driving cell, so they carried the
  ``BUFx2`` driving cell of ``clk`` in every clock-to-output arc (11.5 ps
  at FF and 26.3 ps at SS on ``m_axis_tvalid`` at the smallest load). The
  hand-off SDCs keep the driving cells, each written in a session of its
  own.
* The models of run 6 were written before the views read their extracted
  parasitics back (from 11129c0 on), so they hold no wire delay; those of
  run 20 and run 22 read them.

The views of run 22 (``make views OUT=build/run22``) describe the
hand-off block: setup +4.7 ps at SS and hold +4.7 ps at FF at sign-off.
Each timing model was written in a session with its corner alone. From
``clk`` to ``m_axis_tvalid`` the slow model gives 586.1 ps and the fast one
366.6 ps at the smallest load (1.44 fF), the clock tree's insertion
included (run 20: 617.0 and 380.3 ps). The views of run 6 were written
when setup missed by 133.9 ps and are replaced.

Power and IR drop
-----------------

Power is figured by sign-off on the final netlist at the typical corner,
with the activity of the bench's ``workload`` run. That run sends 1,000
back-to-back two-beat queries that are all forwarded, then 600 random
queries from 12 clients against installed policy entries, 2% of them
with frame errors, with the egress ready 90% of the time.

======================  =========================  ======================
Run                     Power at TT                Static IR drop
======================  =========================  ======================
run 22 (sign-off)       82.2 mW                    1.99% on VDD (13.9 mV),
                                                   1.94% on VSS (13.6 mV)
run 20 (sign-off)       82.3 mW                    1.99% on VDD (13.9 mV),
                                                   1.94% on VSS (13.6 mV)
run 17 (sign-off)       82.3 mW                    1.99% on VDD (13.9 mV),
                                                   1.94% on VSS
run 6 (sign-off)        80.1 mW                    2.0% (14 mV), worst
                                                   rail
run 5 (sign-off)        80.2 mW, of which          2.0% on VDD, 1.95% on
                        64.6 mW in the macros      VSS
======================  =========================  ======================

The drop is that of the block alone, with each supply net fed at its M9
pins, and assumes 1.5 mW for each ``fakeram_256x64`` and 1 mW for each
``fakeregfile_128x64`` (19 mW for the 14 macros). The specification's limit
of 3% per rail holds for the chip as a whole, and the drop of the chip's
grid down to the slice's M9 pins adds to that of the slice. Run 22, on the
outline of the RTL freeze, therefore leaves 1.0% of the supply on each rail
to the grid above the slice. Runs 5 and 6 used the outline of runs 5 to 8
with the same grid.

Inside the block the grid has M1 and M2 rails at 0.54 um pitch, M5 and M6
straps at 5.4 um pitch, short M7 straps for the via stacks, and the M8 and
M9 mesh at 21.6 um pitch that carries the supply pins. The macros take
their supply from the M5 straps that cross their M4 pins.

Revisions
---------

The slice ships in two revisions, which differ only in how the label walk
treats a question length byte with either of its two top bits set (0x40 to
0xFF).

==========================  ==================================  =========================================
Item                        Base revision                       Customer's revision
==========================  ==================================  =========================================
length byte 0x40 to 0xFF    an ordinary label length            ends the walk, the query is dropped with
                                                                the outcome label type
counters                    as for the outcome the walk         ``RECEIVED`` and ``DROPPED``
                            reaches
``STATUS[4]``               reserved, reads 0, ignores writes   ``label_type``, sticky, cleared by
                                                                ``rst_n`` or a write of 1, not by
                                                                ``cfg_rst_n``
``ID`` register             0x52524C01                          0x52524C01
ports, pins, macros, power  as above                            unchanged
grid, clock tree
build                       ``make views`` from the checkout    ``make eco-rtl`` applies the RTL and bench
                                                                patches to a copy
==========================  ==================================  =========================================

A query dropped for its label type sends nothing on ``m_axis``, takes no
lookup slot, and leaves the buckets and the slip toggle unchanged. The
ordering of the label type test against the length limit, a cut frame and
the frame length is given in the DUNLEER-RRL slice specification, section
Label types.

Both revisions ship. The customer's revision is pending until the
customer's resolver test suites accept it. A chip takes it where queries
with such length bytes must be dropped and flagged at the slice, and takes
the base revision otherwise. Both revisions read the same ``ID``, so
software cannot tell them apart from a register. It can tell them apart
by behavior, because only the customer's revision sets ``STATUS[4]``.

The customer's revision is built from the routed base database by an ECO
that adds or moves at most 200 cells and leaves macros, pins, the power
grid and the clock tree as they are. The chip therefore places, connects
and powers both revisions alike, and only the netlist, GDS, SPEF and timing
models differ. On run 22 the ECO adds 157 cells and 10 scan registers,
each placed in the scan chain of its nearest register of the same clock
branch, moves no cell, routes 372 nets again and swaps 23 cells to SLVT
in place to meet the period. ``make eco-views OUT=build/run22`` writes its views
in ``build/run22_eco``, in the same form as the base's. The revision meets
setup (+3.1 ps at SS) and hold (+5.2 ps at FF) at sign-off and passes
every check except equivalence, whose prover leaves the hash unit's CRC
registers undecided; the project's own endpoint proof of the final
netlist against the resynthesized revision passes. Its eight scan chains
hold 11,215 scan registers, ten more than the base's, and flush an
11,471-bit pattern, so a chip's test program takes the chain lengths of
the revision it tests.
