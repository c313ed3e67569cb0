Run 1: trial RTL through placement
==================================

The first full-size run took the trial RTL at revision 448f59c, with
``QUERIES_IN_FLIGHT`` at 24, through synthesis, floorplan, scan swap,
global placement with scan stitching, electrical repair and detailed
placement (``make place``, 8 threads). No timing repair ran, so the slack
shows the RTL's own logic depth.

Size
----

Synthesis gave 84,530 cells, 10,576 flops and 46 clock gates, with
18,428 um2 including the macros (10,282 um2 of cells). Placement added
repair buffers and ties, to 92,751 cells and 12,043 um2, at 57% effective
utilization of the 360.0 x 89.9 um core. The planned size was about 50,000
cells, so ``QUERIES_IN_FLIGHT`` was set to 16, the smallest accepted value,
in the revision after this run.

::

    84530 1.84E+04 cells
    10576 3.08E+03   DFFHQNx1_ASAP7_75t_L
       46   12.072   ICGx1_ASAP7_75t_L
    Chip area for module '\dunleer_rrl': 18428.154660

Timing
------

Worst setup slack was -5,399 ps and TNS -674 ns, hold -11.6 ps before the
clock tree. Only 505 endpoints fail. Grouped by unit:

==============================================  ==========  =========
Endpoints                                       Worst (ps)  Failing
==============================================  ==========  =========
label walker W2 into the hash unit's records    -5,399      174
responder                                       -1,905      133
responder beat data                             -847        64
header and question sum                         -502        16
bucket loop L2 (``l2_word``, slip, over limit)  -433        30
descriptor queue                                -401        26
query buffer read address and enable            -323        32
H2 records into the bank address pins           -215        17
==============================================  ==========  =========

The worst path runs from the frame flags through the serial 16-label chase
of W2, about 120 cells deep::

    Startpoint: u_front.frame_first$_SDFF_PN0_
    Endpoint: u_front.u_hash.walk_record_status[1]$_SDFF_PP1_
                            6452.2   data arrival time
                            1052.9   data required time
                            -5399.3   slack (VIOLATED)

The walker loop is the first restructuring, as the specification plans it:
group exits computed from W1's registered jump targets and four group
steps left in the carry loop. The bucket loop misses by 433 ps without any
repair, against the 800 ps budget of L2. The responder misses by 1.9 ns, a
finding that the plan did not foresee. Its beat-0 rewrite selects among
candidates after the verdict arrives.

Floorplan
---------

The macro row came out as planned: the eight banks as four facing pairs
from x = 62.2 um, the policy pair ending at 299.4 um, and the query buffer
stack from 299.4 to 330.1 um, all flush with the south core edge and only
R0 or MY. The floorplan target script (``scripts/check_floorplan.tcl``)
passed 72 of 72 items on the placed database: macro orientation, flush
placement and channels, keep-outs, pin sides of all 857 signal pins, and
eight chains (seven of 1,498 ``clk`` registers and one of 90 ``cfg_clk``
registers) covering all 10,576 scan registers. ``signoff run --early`` on
the same database passed lock, placement (taps), exceptions, constrained
and sdc, with 45,172 timed endpoints and 8 exceptions.

Not run
-------

Timing repair, the clock tree, global and detailed routing, and the
sign-off checks after placement did not run. Routing congestion is
therefore not known.
