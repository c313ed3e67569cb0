Functional ECO on run 20: the customer's revision routed and signed off
======================================================================

The customer's revision (a question length byte of 0x40 to 0xFF ends the
walk, the query is dropped and ``STATUS[4]`` is set) is applied as an ECO
to run 20's signed-off routed database, at 12 threads
(``make eco-views OUT=build/run20 THREADS=12``, ECO output
``build/run20_eco``). Earlier trials of the patch on run 18 are in
eco18_label_type.rst.

Comparison
----------

``make eco-compare`` on run 20's final netlist and the revision
resynthesized from the patched RTL (``make eco-synth``)::

  base: 71529 gates, 11203 registers; probe: 55429 gates; revised: 67236 gates, 11213 registers
  endpoints changed 333, new registers 10
  patch: 169 cells, 10 registers, 11 points rectified, 5 base nets reused for patch cells
  points proved 44 of 44
  endpoints proved 12979 of 12979, 0 failed, 0 undecided
  endpoints that the revision changes 408 (0 of them undecided on the unpatched base)

ECO stage on the routed database
--------------------------------

``make func-eco`` (flow/lib/func_eco.tcl):

* 179 cells added, 10 of them scan registers, each on the clock net of the
  nearest register of its clock gate group and after it in its scan chain
  (reports/func_eco_registers.rpt in the stage folder). Every base cell
  was held during legalization; the new cells moved at most 1.9 um from
  their first places. 121,005 fillers were taken out and 120,752 put back.
* 384 nets lost their wires and were routed again (6,670 um of global
  route). The first detailed routing session stopped in its second
  optimization pass on DRT-1231 at ``u_front.u_walker.terminator[1]/SI``,
  a scan input whose chain net the ECO had not touched; that net lost its
  wires too, and the second session routed the rest clean in 51 minutes
  (2,047 violations after the first pass, none after the fourth
  optimization pass; 36,988 MB peak). No antenna violation. The stage took 6,002 s in all.

The stage's loop groups, worst setup slack in ps (multi-corner session,
the carry registers against the flow's 100 ps reserve, the others against
the period)::

  group           base (extracted)   after the ECO, routed and extracted
  carry_loop           +4.0                 +2.3
  walker_record       +34.2                -43.2
  lookup_queue       +199.1               +118.4
  status             +349.8               +231.7

The walker record's worst path at SS, ``u_front.frame_first`` to
``u_front.u_hash.walk_record_status[1]``, runs through the base's
too-long logic (ending at 1,286.9 ps), the patch's rectified ``too_long``
(AO22, NOR2 and AND5 in SLVT, 1,374.1 ps), the base's status logic
(1,505.3 ps) and the patch's OA21 on status bit 1 (1,547.7 ps). The
capturing register sits on a leaf of the W2 gate that the clock reaches
70 ps before the launching one (438.7 against 508.9 ps), so the path pays
the tree's skew too. Its placement estimate on run 18 had read -6.2 ps at
SS; routed and extracted it read -43.2 ps. Four other endpoints of the
hash unit missed too (``walk_record_status[2]`` -31.5, ``[0]`` -6.3,
``walk_name_length[2]`` -5.5 and ``[5]`` -3.6 ps).

Setup touch-up by threshold swaps
---------------------------------

Timing repair (``repair_timing -setup``, base cells marked don't-touch)
on a scratch copy of the routed database stopped with a segmentation
fault in the global router's net update three times: with every move,
without buffering, and without buffering and cloning. The
touch-up stage of 9bec763 (``make func-vt``, flow/lib/func_vt.tcl)
swaps cells to their SLVT twins instead, which keep outline, pins and
wires, so no net is routed again and the extracted parasitics stay
valid. On the worst path outside the carry registers it swaps the LVT
stage with the longest delay, until that path has +3.0 ps.

28 base cells were swapped (reports/func_vt_swaps.rpt; the first
``_085145_`` OA33x2 of 65.0 ps at -43.2 ps, the last ``_085392_``
OA211x2 at +2.9 ps), in 113 s. None was moved. Hold stayed at +5.4 ps
at FF. The SLVT share is 1.5% (1,262 of 83,409 cells).

Sign-off
--------

``signoff run signoff/dunleer_rrl_eco.toml -D base=run20 -D eco=run20_eco --record -j 8``::

  SIGNOFF FAIL dunleer_rrl_eco (not signed off): 28 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults, record

* setup +3.336 ps at SS, hold +5.423 ps at FF, power 82.245 mW, wire
  length 849,308 um, 78,490 synthesized cells (runs/signoff.csv).
* frozen passes its 10 items: ports, pins, pin order, outline, placement
  (no base cell moved or removed) and the clock tree with the ten new
  sinks as its only exceptions. ``eco_cells_added_and_moved`` is 179
  against the goal of 200.
* equiv fails: 33 of 11,213 registers' next states are undecided, all of
  them ``u_front.u_hash.crc_state``. Sign-off's prover (ABC ``&fraig`` and
  ``&sat`` at 50,000 conflicts) cannot settle the CRC's XOR trees, which
  the base's synthesis and the revision's built differently. Its rtl check
  of the same netlist against the patched RTL passes, with 56 of 35,770
  compare points on 20,000 random cycles.

The own stand-in, ``make eco-equiv`` (scripts/check_eco_equiv.py), pairs
every register, clock gate, macro input and output of the resynthesized
revision with the final netlist and proves each pair with the ECO
comparison's prover, which takes the cones that SAT leaves to BDDs and
then to iterated rewriting::

  check_eco_equiv PASS: 12979 of 12979 endpoint pairs proved (12921 endpoints of the revision, a cloned clock gate pairing with each copy), 0 failed, 0 undecided, 0 endpoints missing in build/run20_eco/6_finish/6_final.v, 243 s

On the base's final netlist in place of the revision's it fails, as it
must::

  check_eco_equiv FAIL: 12561 of 12969 endpoint pairs proved (...), 408 failed, 0 undecided, 10 endpoints missing in build/run20/6_finish/6_final.v, 268 s

The sign-off item is listed in signoff/pending as a 'tool:' row. With it,
the same configuration run again (``-j 6``, bench of 5ac090e) reads::

  SIGNOFF OPEN dunleer_rrl_eco (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults

Its frozen figures are 179 cells added, 0 removed, 28 resized and 0
moved, and 704 nets whose wires differ from the base's (the stage itself
destroyed and routed 384; the router also reworked wires next to them).
IR drop is 1.99% on VDD and 1.94% on VSS. The mutants pass with 26 of 30
(86.7%) and 18 of 20 control mutants (90%). Six survive: the base's five
(12, 13, 33, 102, 108) and 19, ``w1_keep[10]`` stuck at 1 in the walker's
``group_done``, which makes a question complete when its name ends in
lane 6 of a beat and lane 10 is not kept. The bench of c1c10da adds a
sweep of cut questions with the name end in each of the 32 lanes; its
effect on the mutant is read in the sign-off run at that commit.

At c1c10da the configuration reads the same verdict, and mutant 19 is
caught (27 of 30 mutants, 90%; survivors 12, 13, 33, 102 and 108)::

  SIGNOFF OPEN dunleer_rrl_eco (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults

On the same content the base's ``signoff run signoff/dunleer_rrl.toml
-D run=run20 --release -j 7`` reads::

  SIGNOFF PASS dunleer_rrl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks of the revision
--------------------------

``make own-checks OUT=build/run20_eco``: layout targets pass; the scan
shift flushes 8 chains with 11,213 of 11,213 scan registers (the ten new
registers in their chains, lengths 1,590, 1,589, 1,593, 1,601, 1,576,
1,594, 1,580 and 90); the four-state reset check passes on the
synthesized and final netlists; the walker region's density is 54.9%;
clock skew fails as in the base, 72.9 ps at SS and 64.6 ps at FF against
60 and 40.

Loop slack, both revisions
--------------------------

``make loop-slack OUT=build/run20`` on the final databases, extracted,
the carry registers against the period::

  ============================  ================  =============  ===============  ============  ===================  ================
  Endpoints                     Run 2 worst (ps)  Run 2 failing  base worst (ps)  base failing  revision worst (ps)  revision failing
  ============================  ================  =============  ===============  ============  ===================  ================
  label walker W2 (carry loop)            -5,182            178           +104.0       0 of 12                +59.5           0 of 12
  responder                               -1,926            153             +3.3    0 of 2,802                 +3.3        0 of 2,802
  response beat data                        -712             66            +52.5      0 of 256                +52.5          0 of 256
  bucket loop L2 (lookup unit)              -439             30            +54.5      0 of 575                +54.4          0 of 580
  descriptor queue                          -393             18            +66.1    0 of 1,630                +63.5        0 of 1,630
  ============================  ================  =============  ===============  ============  ===================  ================

The walker group's worst endpoint falls from +104.0 ps in the base to
+59.5 ps in the revision, both against the period. By register, from the
same endpoint tables (ps)::

  register              base     revision
  carry                +104.0    +102.3
  phase                +186.8    +125.0
  reported             +131.4     +59.5
  walk_record_status   +104.4      +6.3
  walk_record_valid     +93.1     +37.6
  walk_name_any        +140.7     +86.3
  walk_tail_valid      +149.8     +95.5

The base kept the reserve everywhere but at ``walk_record_valid``, 6.9 ps
short. The responder, beat
data and lookup unit are unchanged within 0.1 ps, and the descriptor queue
loses 2.6 ps.
