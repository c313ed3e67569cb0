Run 23: the tree's wire model and a trim at the tree stage
==========================================================

Run 22 misses the specification's clock skew budget of 60 ps at SS and
40 ps at FF. Its tree stage read 52.3 ps at SS on placement estimates,
the routed database before the repair stage read 78.6 and 61.9 ps, and the
finished database 95.5 and 82.1 ps. This record finds why the estimates
do not predict the routed tree, changes the wire model of the estimates,
trims run 22's tree on that model, and routes the trimmed tree as a trial.
No flow stage was changed, and run 22 stays the run of record.

Wire model of the estimates
---------------------------

The tree stage estimates clock wires with the M5 figures of the platform's
correlation (19.3 ohm and 0.172 fF per micron). A probe in OpenSTA, not a
committed check, read every ``clk`` register clock pin (11,128) and every
clock buffer and gate input on run 22's routed database before the repair
stage, at SS without derates. It compared the skew check's extraction of
that database with placement estimates under several clock wire models.

The error is in the upper tree, not in the leaves. Within a leaf, the
routed-minus-estimated arrival of its registers varies with a standard
deviation of 0.4 ps. Between leaves it varies with 11.3 ps on the M5
model. The routed upper tree (276 nets that drive buffers or gates) runs
50% on M4, 41% on M5 and 7% on M6, and reads 35.7 ohm per micron of routed
length (standard deviation 9.0) and 0.168 fF per micron with the pin
loads. Its routes are 1.30 times their bounding box. The leaves run 87% on
M2 and M3. The longest upper nets have a wire delay on the order of their
RC product:

=============================  ========  ==========  ===========  =========
Net                            Loads     Routed um   Total fF     kohm
=============================  ========  ==========  ===========  =========
``delaynet_6_clk``             8         258         42.8         5.1
``clknet_3_5_0_clk_regs``      11        228         38.1         5.4
``clknet_4_0__leaf_clk_regs``  9         204         37.4         4.3
``clknet_1_1_1_clk``           4         162         34.7         3.1
=============================  ========  ==========  ===========  =========

========================  ============  ====================  ===============
Clock wire model          Estimated     Buffer input error    Leaf error
(ohm/um, fF/um)           skew (ps)     sd (ps)               sd (ps)
========================  ============  ====================  ===============
19.3, 0.172 (M5, flow)    52.3          11.9                  11.3
36, 0.16                  68.6          6.9                   7.3
43, 0.16                  85.7          8.8                   9.1
36, 0.18                  75.7          8.0                   7.9
43, 0.14                  77.4          7.2                   8.0
========================  ============  ====================  ===============

The routed skew of that database is 78.6 ps. The measured upper-tree
figures, 36 ohm and 0.16 fF per micron, predict the routed leaves best,
and they read the tree as more spread than the M5 model does. At FF the
routed leaf means follow those at SS with a correlation of 0.93 and a
slope of 0.95, so the spread comes from wires, whose delay hardly changes
between corners, and an FF budget of two thirds of the SS budget cannot
be met by a tree balanced at SS alone.

On the measured model, run 22's tree stage database reads 68.0 ps at SS
and 75.0 ps at FF in the skew check, against 52.3 and 42.0 ps on the M5
model.

Tree stage trials
-----------------

Four changes of the tree stage were run on run 22's placement (copies of
its stages, 12 threads) and read by the skew check on the measured model.
None was routed or committed.

================================================  ==========  ==========
Tree stage                                        SS (ps)     FF (ps)
================================================  ==========  ==========
run 22                                            68.0        75.0
builder and balance on the measured model         95.0        96.3
the same, buffer distance 60 um                   stopped     stopped
the same, buffer distance 40 um                   122.7       154.5
branch nets of two or more loads split            98.4        100.9
================================================  ==========  ==========

With a buffer distance of 60 um the free registers' mean latency rose from
455 to 697 ps, the balance step lifted 187 branches and added 457 delay
buffers, and the stage's hold repair started at -328.7 ps. It was stopped.
The split also took delay nets and nets that drive clock gates. The tree
builder keeps its long branch nets in every variant.

Trim at the tree stage
----------------------

flow/lib/trim.tcl, the trim that run 21 ran on routed wires, was run on
run 22's tree stage database with placement estimates. The first attempt,
on the M5 model, swapped 1,130 cells in one pass. The timer then read
87.4 ps at SS where a fresh estimate of the same database read 129.4 ps,
against 52.3 ps before. A swapped cell's nets kept their old estimated
wires. The trim now estimates a swapped or reconnected cell's nets again
at once, which reads the same arrivals as a full estimate.

On the measured model and with both corners loaded,
``make tree-trim-trial OUT=build/run22 THREADS=4`` resized 885, 302 and
130 clock buffers and gates in three passes (1,208 s) and moved no macro
copy. The skew check on its database reads 35.5 ps at SS and 39.8 ps at
FF. The same procedures in a scratch script with the slow corner alone
read 28.4 ps at SS and 47.6 ps at FF.

Routed trial
------------

Run 23 is run 22's stages up to the tree, with the tree stage database
replaced by a trimmed one, then ``make route OUT=build/run23f THREADS=12``
with run 22's flow. The trimmed database came from a scratch script of
the same trim procedures before they were moved into flow/lib/trim.tcl.
It read 34.5 ps at SS and 37.2 ps at FF in the skew check, after 924, 261
and 96 resizes in 1,022 s.

Global routing took 492 s with no overflow and read setup +6.6 ps and
hold +10.0 ps (run 22: -1.3 and +10.0 ps). Detailed routing took 4,574 s
and ended with no violation. The stage's own report reads setup -15.2 ps
and hold -16.9 ps (run 22: -44.0 and +2.6 ps), before any repair.

The skew check on the routed database, with its own extraction
(``ODB=build/run23f/5_route/5_route.odb``)::

  check_clock_skew FAIL: clk skew at SS is 71.0 ps over 11132 pins, limit 60 ps, earliest u_response.u_responder.r1_carry[29]$_DFFE_PP_/CLK (free), latest u_response.u_responder.stream_data[231]$_DFF_P_/CLK (u_response.u_responder.u_staging.u_gate_stream_first.u_icg)
  check_clock_skew FAIL: clk skew at FF is 56.0 ps over 11132 pins, limit 40 ps, earliest qbuf_write_data[236]$_DFF_P_/CLK (u_front.u_ingress.u_gate_p2.u_icg, clone u_front.u_ingress.u_gate_p2.u_icg_region4), latest u_response.u_responder.stream_data[231]$_DFF_P_/CLK (u_response.u_responder.u_staging.u_gate_stream_first.u_icg)

The threshold-only trim was then run on that routed database and the
check's extraction (``TRIM_FLAVORS_ONLY=1``, flow/lib/trim.tcl, as
``make trim-trial`` runs it on a finished database). It keeps every
outline, pin and wire. It changed 515 clock cells' flavor in three passes
(146 s), 350 of them to SLVT and 165 back to LVT. The check, extracting
the trimmed database again, reads 38.6 ps at SS and 45.9 ps at FF. The
earliest pin at FF is a register of the p1 gate's region 3, and the
latest one of the egress gate ``u_gate_second``.

=======================================  ==========  ==========
Clock skew (ps)                          Run 22      Run 23
=======================================  ==========  ==========
tree stage, M5 model                     52.3, 42.0  not read
tree stage, measured model               68.0, 75.0  34.5, 37.2
routed, before the repair stage          78.6, 61.9  71.0, 56.0
routed, then threshold-only trim         not run     38.6, 45.9
finished database                        95.5, 82.1  not reached
=======================================  ==========  ==========

Each cell gives SS, then FF. The routed tree spread again by 36 ps at SS
and 19 ps at FF over the trimmed estimate. A leaf error with a standard
deviation of 7.3 ps, that of the best wire model, spans about 45 ps over
946 leaves, so balancing before routing cannot meet the FF budget on its
own. A threshold trim on the routed wires then recovers most of it. Its
early end cannot be slowed, since an LVT cell has no slower flavor in the
project's libraries.

The repair stage (``make eco OUT=build/run23f THREADS=12``) stopped in its
global routing of the 1,924 nets that it had left without wires, with an
overflow of 2 on M4 and M6 (GRT-0116). Run 22's repair stage had passed
at that step. It was not run again, so no hold touch-up, clock touch-up,
finish or sign-off was run on run 23, and its routed timing was not
repaired.

Not run or not checked
----------------------

* Timing after the threshold trim was read by an OpenSTA probe, one
  corner a session, with the constraints' derates and the check's
  extractions: setup -16.2 ps at SS and hold -13.8 ps at FF, against
  -15.2 and -16.9 ps on the routed database before it. The tree stage's
  own repairs ran before its trim and global routing's after it. The
  repair stage did not end, so nothing repaired the routed timing.
* The routed trial took its tree from the scratch script, not from
  ``make tree-trim-trial``, whose database reads 1 to 3 ps more.
* The clock slew limit of the trim (68 ps at SS) was kept, and the worst
  sink slew of the routed trial read 87.6 ps at SS before and after the
  threshold trim. Sign-off's clock slew was not read.
* The customer's revision was not laid out on run 23.

For the flow, this points to the trim at the end of the tree stage on the
measured wire model, with the stage's repairs after it, and the
threshold-only trim after the hold touch-up, which keeps every wire. Both
revisions must then be laid out and signed off again.
