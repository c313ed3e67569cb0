Functional ECO on run 18: the patch's timing
============================================

The customer's revision is laid out as a patch on the routed base, built
from the comparison of the base netlist with the resynthesized revision
(``make eco-compare``) and applied by the ECO stage (``make func-eco``). The
patch of 3f62d91 was proved on run 17's finished netlist (159 cells and 10
registers, 43 of 43 points, 12,979 of 12,979 endpoints), but had never been
timed on a routed base. This record covers its timing on run 18 and the
changes that followed. None of the trials below was routed, and no database
of the customer's revision has been signed off.

Trials on the netlist at global routing
---------------------------------------

Each trial ran the comparison and the ECO stage on run 18's global-route
database at two threads (``make func-eco ECO_BASE=build/run18/5_groute/5_groute.odb``).
Without detailed routes the stage places the patch and times it on
placement parasitics. The walker record group holds ``reported`` and the
walker outputs registered in the hash unit, timed against the period.

With the patch of 3f62d91 the group fell from -18.4 ps to -228.8 ps::

  u_front.u_walker.carry[0]$_SDFFE_PN0P_ to u_front.u_hash.walk_record_status[1]$_SDFF_PP1_/D  -224.4
    _086315_/Y (INVx1)                 1260.4   a reached lane
    eco_cell_patch284/Y (OA211x2)        58.6
    eco_cell_patch382/Y (OR4x1)          48.8
    eco_cell_patch397/Y (OR4x1)          49.8
    eco_cell_patch403/Y (OR2x2)          37.4
    eco_cell_inverter406/Y (INVx1)       20.1
    eco_cell_patch407/Y (AND2x2)         29.0   too_long rectified
    ...                                 107.4   the base logic to the status bits
    eco_cell_inverter424, patch426, patch428    106.7   status 4 in place of 2

The reached lanes leave the walker's chase last, and the patch put 244 ps
of OR trees behind them before ``too_long``, then 107 ps behind the
record status that the base computes from it. The capture register's leaf
(a clone of the W2 clock gate) also sits 75 ps earlier than the launching
carry register at this stage.

=================================================================  ============
Patch                                                              Walker record
                                                                   (ps)
=================================================================  ============
base, no patch                                                     -18.4
3f62d91, OA21 and OR4 trees                                        -228.8
AO222 groups of three lanes, an inverted tree, one OA21 for bit 1  -123.3
the cells behind the reached lanes in SLVT                         -87.9
status bit 2 as a NAND2 and NOR2                                   -83.1
short-stop tree as four inverted quarters into an AND5             -80.9
=================================================================  ============

Every patch above was proved in full (44 of 44 points, 12,979 of 12,979
endpoints).

Trials on the repaired netlist
------------------------------

The repair stage of run 18 keeps the 100 ps reserve on the walk phase,
``reported`` and the four walker outputs that the ECO changes. Its placed
database (``5_eco_placed.odb``), with its wires removed so that the ECO
stage does not route it, gives:

=========================================  ===========  ===========
Patch                                      Walker       Worst, SS
                                           record (ps)  alone (ps)
=========================================  ===========  ===========
base, no patch                             +40.8
the last patch above                       -20.8        -12.9
x2 drive on the trees' last levels, the    -14.1        -6.2
too_long AND5 and the status bit 2 gates
the last lanes' pair into a NAND3 and      -19.0        -11.1
NOR2 in place of the AND5 (not kept)
=========================================  ===========  ===========

The stage's own report times both corners in one session; the last column
is the same database timed with the slow corner alone. The worst endpoint
is ``walk_record_status[1]``. The patch kept is 169 cells and 10
registers, proved on this netlist with 44 of 44 points and 12,979 of 12,979
endpoints. The carry loop group (``carry`` and ``phase``) reads +14.4 ps
against the reserve before and after the patch.

One trial was started on the repaired database with its wires. The ECO
stage then routed a second copy of the design beside the repair stage's
own routing, and the kernel's OOM killer stopped the repair stage's
routing (see the run 18 record).

Open
----

* The ECO on the routed base of run 18: the stage, its detailed routing,
  and sign-off of the customer's revision have not been run.
* The patch misses the period by about 6 ps at placement on the repaired
  netlist. Routing and extraction can move that either way.
