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
