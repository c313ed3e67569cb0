Run 20: a hold touch-up after the repair stage, and SIGNOFF PASS
================================================================

Run 19 missed hold at sign-off by 0.22 ps at one register of the
responder, ``u_precompute.result[179]`` to ``output_last_lane[4]``. Its
repair stage had repaired hold to +10.0 ps before the repaired nets were
routed again, and its own report after routing read the same -0.2 ps as
sign-off. The launching register sits on a leaf that the clock reaches at
270 ps at FF and the capturing register on the leaf of the p1 gate's
region that the tree reaches last (352 ps), so the path has 82 ps of skew
against it and three gates of data delay.

Run 20 starts from run 19's databases up to the repair stage (copied with
their stamps, RTL of 7075a82, 12 threads) and adds the hold touch-up stage
of 714c777 (``make hold``, flow/lib/hold.tcl). It reads the repair stage's
database and the SPEF that the repair stage extracted from it, repairs hold
with the kit's delay cells and a 5 ps margin, legalizes only the new
cells, and routes only their nets.

On run 19's extracted database 10 endpoints read under +5 ps at FF, the
worst three -0.22, +0.32 and +0.51 ps, the others from +3.1 to +4.7 ps
(descriptor entries and walker registers).

Touch-up stage
--------------

* Hold repair found the 10 endpoints and inserted 14 HB4xp67 delay cells
  (the resizer's summary counts 12); no cell was resized or removed.
* Legalization moved no base cell; the new cells moved at most 0.8 um.
* 27 nets lost their wires and were routed again: global routing of
  162 um, then one detailed routing session of 43 minutes (12 threads,
  34.3 GB peak), whose first pass over the whole die found 404
  violations and whose fourth optimization pass ended with none. No
  antenna violation.
* The stage's report after routing, on its own extraction: setup
  +3.3 ps, hold +5.6 ps (run 19: +3.3 and -0.2), 83,230 cells.

Sign-off
--------

``signoff run signoff/dunleer_rrl.toml -D run=run20 --record -j 8``, with
the pending list emptied first::

  SIGNOFF PASS dunleer_rrl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================  ===========  ===========
Figure                 Run 19       Run 20
=====================  ===========  ===========
setup slack, SS        +3.349 ps    +3.337 ps
hold slack, FF         -0.218 ps    +5.639 ps
hold slack, TT         not read     +13.3 ps
hold slack, SS         not read     +26.0 ps
cell area              11,682.7     11,684.1
wire length            845,788 um   845,817 um
power on the workload  82.262 mW    82.263 mW
=====================  ===========  ===========

The figures are in runs/signoff.csv. The mutants leave the same five
survivors (12, 13, 33, 102 and 108). Sign-off's clock skew figure reads
68.6 ps and its clock slew 51.5 ps at TT.

What this does not change
-------------------------

* The clock skew of the own check (72.4 ps at SS and 64.4 ps at FF on run
  19, against 60 and 40) comes from the tree stage, which this run did not
  touch.
* The walker outputs that the ECO changes keep +93.8 ps after routing
  (run 18), 6.2 ps short of the reserve; the touch-up adds no cell on the
  carry loop.
