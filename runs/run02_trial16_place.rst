Run 2: trial RTL with 16 queries in flight
==========================================

Run 2 repeated run 1 on the tagged trial RTL (``trial-rtl``, revision
d69f656), which differs only in ``QUERIES_IN_FLIGHT`` = 16. It is the
reference for the slack before restructuring.

==========================  ===========  ===========
Figure                      Run 1 (24)   Run 2 (16)
==========================  ===========  ===========
synthesized cells           84,530       83,279
flops                       10,576       9,764
placed cells                92,751       91,716
cell area (um2)             12,043       11,709
setup WNS (ps)              -5,399       -5,182
setup TNS (ns)              -674.0       -661.0
hold WNS (ps)               -11.6        -10.4
==========================  ===========  ===========

The descriptor queue is a small part of the slice: eight entries fewer
saved 1,251 cells. The size stays about 66% above the planned 50,000
cells, which was an estimate made before trial synthesis. The largest
contributors are the flops (9,764, of which 1,280 hold the sinkhole
addresses and 768 the responder's staging), and the XOR trees of the
CRC and the checksums (7,258 XOR and XNOR cells). No logic was removed to
approach the estimate.

Slack before restructuring, from this run (no timing repair, ideal
clocks), grouped by unit:

==============================================  ==========  =========
Endpoints                                       Worst (ps)  Failing
==============================================  ==========  =========
label walker W2 (carry loop)                    -5,182      178
responder                                       -1,926      153
responder beat data                             -712        66
header and question sum                         -555        16
bucket loop L2 (``l2_word``, slip, over limit)  -439        30
descriptor queue                                -393        18
query buffer read address and enable            -364        29
==============================================  ==========  =========

These are the "before" figures of the walker carry loop and the bucket
loop. The restructured revisions are measured in the following runs.
