Run 4: group-exit walker, first full pass
=========================================

Run 4 is the first placement of the restructured RTL: the bucket loop
(3551f16), the responder (955ca40) and the walker carry loop in group-exit
form (b9d22dc), with the bucket-word fix of de6eb05. Its RTL is that of
de6eb05. It is also the first run with setup repair at placement.

Walker carry loop
-----------------

The trial W2 follows up to 16 labels in series, each step a 32-way select
of the registered jump target, so the loop is 16 selects deep. The new W2
decodes every registered target into a jump matrix, computes for each
group of eight lanes the lanes reached and the exit from every entry
offset (independent of the carry), and leaves four group steps and one
select in the loop. W1 and every register are unchanged.

The rewrite is proved equal to the trial W2 by ``make prove-walker``: a
miter of both walkers with the W1 target and data registers as wires, split
by the lane where the chase starts into 70 cases, each proved by ABC's
``iprove``. With a limit of 600 s a case, the first attempt proved 64 cases
and left the six cases of a later beat starting at lanes 0 to 5 undecided.
Without that limit all 70 cases were proved in one run of 41 minutes (three
cases at a time, at low priority beside the flow), the hardest, a chase from
lane 0, in 1,281 s::

  PROVE_WALKER PASS: W2 of /work/main/rtl/label_walker.sv matches the trial RTL in all 70 cases

The script fails on any case that is not proved. On a copy of the walker with the leave carry off by one (``- 9'd31``), 52 of the 70 cases came back ``DIFFERS`` (every case whose chase can leave the beat), and the script failed. Port traces
(``make port-traces``) are equal to the trial RTL in all 10 runs.

Slack of each loop
------------------

Slow corner, ideal clocks, placement parasitics. The trial figures are
those of run 2 (no timing repair). Run 4 is given after global placement,
before setup repair, and after setup repair and legalization.

=================================  ==============  ==============  ==============
Endpoints                          Run 2 (ps)      Run 4 global    Run 4 placed
=================================  ==============  ==============  ==============
walker carry (``carry``)           -5,182          -211.5          0.0
walker outputs to the hash unit    (in W2 above)   not measured    -36.0
walker ``phase``, ``terminator``   (in W2 above)   -150.3          +17.5
bucket loop L2 (``l2_*``)          -439            -97.5           +37.4
responder R1                       -1,926          -130.0          -27.3
answer precompute                  -555            -77.4           +5.8
=================================  ==============  ==============  ==============

The carry loop meets at placement but with no margin, where the
specification asks for 100 ps after routing for the functional ECO. The
repair at placement works to zero slack. The routed-database repair
(``make eco``) constrains the paths into the carry registers to 1,011 ps
so that the reserve is repaired for.

Placement
---------

=========================  ===============
Figure                     Run 4
=========================  ===============
synthesized cells          68,555
scan flops                 9,824
placed cells               71,534
cell area (um2)            9,874
setup WNS (ps)             -36.0
setup TNS (ns)             -0.52
hold WNS (ps)              -10.1
SLVT share                 4.4%
=========================  ===============

From the placement log::

  0* | ... | -278.931 | -100385.7 | -31171.1 | 372 | u_front.u_hash.walk_name_length\[7\]$_DFF_P_/D
  final | ... | -39.046 | -36531.5 | -422.7 | 37 | u_front.u_hash.walk_name_length\[7\]$_DFF_P_/D

Placed WNS is within 5% of the period (-56 ps). The worst path runs from
``frame_first`` through the walker's start selection to the name length.

Clock tree
----------

The clock tree stage built the tree with the SRAM clock pins held out and
then hung each SRAM on the nearest leaf of ``clk``. After repair:

=========================  ===============
Figure                     Run 4 tree
=========================  ===============
setup WNS (ps)             -50.6
setup TNS (ns)             -1.40
hold WNS (ps)              -116.3
hold TNS (ns)              -14.8
hold buffers               1,178
cells                      82,994
cell area (um2)            10,854
SLVT share                 5.5%
clk insertion delay (ps)   237 to 721
=========================  ===============

Two faults showed in the clock paths::

     8  178.1  309.2  158.7  368.9 ^ clkbuf_leaf_7_clk/Y (BUFx8_ASAP7_75t_L)
     1    1.3   27.8  134.9  503.8 ^ u_front.u_ingress.u_gate_p2.u_icg/GCLK (ICGx1_ASAP7_75t_L)
    ...
    20   34.7   70.5  121.7  702.2 ^ clkbuf_leaf_7_u_front.u_ingress.p2_clk/Y (BUFx8_ASAP7_75t_L)

The SRAM clock pins (25 fF each) loaded the leaf that also drives a clock
gate to 178 fF and a 309 ps slew, so the gate took 135 ps, and the gated
branches had three levels of their own after the gate. The registers behind
a gate were then clocked up to 480 ps after the SRAMs, and the scan paths
between gated and free branches missed hold by up to 200 ps before repair.
The first attempt to hang the SRAMs also matched the leaves of gated clocks
by name (``clknet_leaf_*_clk`` matches ``..._p2_clk``); it was stopped at
the repair and the pattern was made exact.

The fix (ac95680) clocks each SRAM from its own copy of the nearest leaf
buffer, driven from that leaf's input net, and builds the tree with
balanced levels. On run 4's placement that gave a ``clk`` insertion delay
of 154 to 545 ps before repair (390 ps spread, 484 ps before) and reduced
the hold TNS before repair from -112 ns to -43 ns. It is used from run 5.

The first repair after the tree also spent most of its time on
``scan_en`` into ``cfg_clk`` registers (-314 ps), a path that only the
flow's own mode times at 1,111 ps. The flow now bounds it as shift mode
does (10 ns).

Global routing
--------------

With the former layer adjustment of 50% on M2 and M3 and 30% above,
global routing had not finished after 30 minutes and was stopped. At 25%
on M2 to M7 it ended in 24 minutes with 5 overflows after 50 extra
iterations::

  M2  670060  291387  43.49%  1 / 0 / 1
  M4  695373  276654  39.78%  1 / 0 / 2
  M6  559028  189002  33.81%  1 / 0 / 2
  Total  4172116  1289291  30.90%  3 / 0 / 5

The routing stage now uses 20%.

Routing
-------

The first routing stage ran global routing and hold repair, then stopped
at detailed routing::

  [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

Global and detailed routing became two stages (44761ff), each saving its
database. Global routing and hold repair then ended at -120.4 ps setup
and -89.3 ps hold (TNS -0.71 ns) with no overflow. Detailed routing of
run 4 was stopped in its first pass, because run 4 and run 5 routing side
by side held 41 GB of the machine's 47 GB, and run 5, with the corrected
clock tree, was kept.
