Restructuring of the walker's W2 outputs
========================================

Commits 6f1891c and 3195ab3 change the label walker (``rtl/label_walker.sv``)
so that its W2 outputs and its carry loop leave more of the period. Only the
walker's RTL changed. Its ports, the cycle of every port and the meaning of
every W2 register are those of 90e281e, the RTL of run 13. No layout run has
been made of the new RTL yet.

Cause
-----

Run 13 missed setup at SS by 104.5 ps at sign-off::

  fail setup/func/SS: -0.10449 ns (at least 0), u_front.u_walker.leave_carry[189]$_DFF_P_/QN to u_front.u_hash.walk_record_valid$_SDFF_PN0_/D; 88 of 22489 endpoints miss, by 3.061 ns in all

The worst group runs from the W1 registers (``leave_carry`` is a W1 target
under the name of its W2 term) through W2 into ``walk_record_valid``,
``reported`` and ``walk_name_length``, and on into the answer precompute's
``ip_terms_answer``. W2 decoded every registered target into a jump matrix,
formed the group reach and exits, the group entries of every start lane and
the group outcomes, and only then made the two selects of the carry loop.
That took about 1,000 ps at SS against a period of 1,111 ps. The carry loop
read -4.8 ps at sign-off, so its reserve of 100 ps for the functional ECO was
missing as well.

Fix
---

The path of a chase inside the beat depends on the beat alone. W1 therefore
computes the jump matrix, the group reach and exits and the group entries of
every start lane from the incoming bytes, and registers the reach (84 flops)
and the entries (381 flops). Constant bits are not registered. W2 keeps the
lane and group outcomes, because the length limit compares positions with
the place of the beat in the frame, which reaches the walker only in W2. It
also keeps the carry decode and the two 32-way selects.

Two changes in W2 followed from the timing of the first step. The limit
tests compare the bits above and below bit 5 apart, since the beat base has
no bits below it, so that no lane waits for a 10-bit sum. The name length is
selected from a sum for each end lane instead of adding the end lane after
the selects, where the query front had mapped a slow 8-bit adder.

The raw length bytes still reach W2, where the functional ECO tests their
top bits, and the signals that its netlist patch uses (``lane_limit``,
``leave_limit``, ``lane_long``, ``lane_stall``, ``ended``, ``w1_bytes``,
``walk_length_lanes``) keep their names and meaning in the RTL.

Timing
------

``make unit-timing`` synthesizes one unit alone with the flow's own synthesis
(``flow/lib/synth_common.tcl``, the same register mapping and ABC script at
1,111 ps) and times it in OpenSTA at SS with the SDC's clock period, 30 ps of
setup uncertainty and 5% late derates. Clocks are ideal, wires have no delay
and the unit's ports are at 0 ps. The W2 outputs are the ``walk_*``
registers, and the carry loop is ``carry`` and ``phase``.

=================================  ==========  ==========  ==========  ==========
Worst setup slack (ps)             90e281e     6f1891c     3195ab3     ECO patch
=================================  ==========  ==========  ==========  ==========
walker alone, W2 outputs           +85.6       +285.2      +363.0      +356.3
walker alone, ``carry``            +144.6      +296.5      +366.7      +375.1
walker alone, ``phase``            +125.8      +335.6      +369.5      +372.6
query front, W2 outputs            -128.6      -1.4        +90.7       +3.9
query front, ``carry``             +110.4      +167.6      +191.7      +235.9
query front, ``phase``             +116.2      +144.3      +169.5      +212.3
query front, worst endpoint        -128.6      -83.2       -43.7       -108.1
=================================  ==========  ==========  ==========  ==========

From the reports of 90e281e and 3195ab3, query front::

  worst slack w2_outputs     -128.6 ps  (401 endpoints, from u_walker.leave_carry[45]$_DFF_P_/QN to u_hash.walk_name_length[7]$_DFF_P_/D)
  worst slack w2_outputs       90.7 ps  (401 endpoints, from u_walker.lane_length[8]$_DFFE_PP_/QN to u_hash.walk_name_length[2]$_DFF_P_/D)
  worst slack carry_loop      169.5 ps  (11 endpoints, from u_walker.lane_length[8]$_DFFE_PP_/QN to u_walker.phase[0]$_SDFFE_PP0P_/D)

(``lane_length[8]`` is a bit of ``w1_dns_offset`` under the name of a load.)
In the query front the worst endpoints are now outside the walker: the
lookup request's ``request_bucket`` (-43.7 ps), ``request_question_sum``
(-37.8 ps) and ``request_tag`` (-32.0 ps), and the hash unit's
``frame_bucket`` (-35.9 ps), ``pending`` (-35.1 ps) and ``h1_sum``
(-17.1 ps). They are not changed here. ABC maps the query front as a whole,
so its figures move by tens of picoseconds with changes elsewhere in it.
``h1_sum`` read -83.2 ps with 6f1891c and -108.1 ps with the ECO patch,
although the hash unit is the same in all three.

The ECO column is the patched RTL of ``make eco-rtl`` synthesized afresh.
It shows no loss in the loop, because the fresh synthesis maps the new terms
into the loop's logic. The ECO itself is a netlist patch on the routed base,
whose delay is not measured here.

Run 13 lost 115 ps on ``carry`` between the query front alone (+110.4 ps)
and sign-off (-4.8 ps). With the same loss 3195ab3 would read about +77 ps
into ``carry`` and +55 ps into ``phase`` after routing, which is short of the
100 ps reserve. The W2 outputs would read about +100 ps by the same
reckoning. These are estimates until a layout run of the new RTL.

Size
----

Synthesized alone, the walker has these sizes:

==========  ==========  ==========  ==========
Revision    Cells       Area (um2)  Flops
==========  ==========  ==========  ==========
90e281e     12,334      1,470.1     1,040
6f1891c     12,550      1,561.1     1,505
3195ab3     13,275      1,650.1     1,505
==========  ==========  ==========  ==========

Moving the chase to W1 added the 465 flops and hardly any gates, since the W1
logic is what W2 gave up. The split limit tests and the sums for every end
lane then cost about 700 cells. In ``make unit-sizes`` the walker's row grows from 12,283 to 13,540
cells, 1,466.6 to 1,675.4 um2 and 1,040 to 1,505 flops, and the standard
cells of the design from 10,697.8 to 10,863.2 um2 (1.5%). The flow's flat
synthesis (``make synth``) of 3195ab3 gives 77,518 cells, 9,886.5 um2 and
11,148 flops, against 76,691 cells, 9,701.7 um2 and 10,683 flops at 90e281e.
The starting utilization on the frozen outline rises from 51.6% to 52.1%.

Checks
------

``make prove-walker`` turns the W1 registers that load every beat from the
beat alone into wires in both walkers: the data, keep and targets, and the
new reach and entries. It then compares W2 with the trial RTL (d69f656) in
70 cases split by the start lane. A copy of 6f1891c with the last lane of
each group dropped from the registered reach failed in the one case that was
run for it (``WALKER_CASES``), a later beat starting at lane 0::

  case next_lane0: DIFFERS
  PROVE_WALKER FAIL: 1 of 1 cases not proved equal: next_lane0 DIFFERS

On 3195ab3 the full run, two cases at a time, proved all 70 cases in
2 h 23 min::

  PROVE_WALKER PASS: W2 of /var/cache/dunleer-rrl/wt/walker/rtl/label_walker.sv matches the trial RTL in all 70 cases

The cases of a later beat starting at lanes 0 to 5 took 2,078 to 2,876 s
each (lane 1 the longest), lane 6 842 s, and every other case less than
8 minutes. Single-case runs of the same script beside it proved the later
lanes earlier, with the same result. A run on 6f1891c was stopped at 34 of
70 cases, all equal, when 3195ab3 replaced it.

``make port-traces`` built the trial RTL with the response path of the
checkout and 3195ab3 with the same bench, ran all runs with ``+trace`` and
compared the ``PORTS`` checkpoints::

  PORT TRACES PASS: 11 runs equal to d69f656 with 7 files from the checkout

``signoff run signoff/dunleer_rrl.toml --only lock,design,bench,coverage``
on 3195ab3::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 41 s
  PASS  bench        15 of 15 items passed, 220 s
  PASS  coverage     3 of 3 items passed, 261 s

Coverage is 99.744% of lines (1,561 of 1,565) and 99.828% of branches (580
of 581). The lines not reached are those of the responder's ``select_fix``
branch, as before.

The patched copy of the functional ECO (``make eco-rtl``) passes design
(14 of 14) and bench (16 of 16) in ``signoff/dunleer_rrl_eco.toml``.

``signoff run signoff/dunleer_rrl.toml --only mutants`` on 3195ab3 fails.
The draw now takes many of its mutants from the new walker expressions, and
four of them survive::

  FAIL  mutants      1 of 2 items passed, 1034 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
          note: survivor 21 (all): rtl/label_walker.sv:301: 'w1_target[lane][4:0] >= limit_low' stuck at 1, in the logic of u_front.u_walker.leave_limit
          note: survivor 23 (all): rtl/label_walker.sv:341: u_front.u_walker.reach[143] stuck at 1 in 'reach[group][offset][next] & lane_end[8*group + next]', in the logic of u_front.u_walker.group_ended
          note: survivor 32 (all): rtl/label_walker.sv:299: u_front.u_ingress.frame_beat[1] stuck at 0 in 'frame_beat > limit_high', in the logic of u_front.u_walker.lane_limit (Yosys's $gt, pin A, bit 1 of 5)
          note: survivor 108 (control): rtl/label_walker.sv:342: '~lane_limit[8*group + next]' stuck at 1, in the logic of u_front.u_walker.group_named

The control draw passes with 18 of 20. The other survivors of the first draw
are a clock gate enable of the ingress held on, ``cfg_reset_in_clk`` stuck at
0 in the reset control, and a bank enable compare of the lookup unit. Three
of the walker survivors need a name whose limit is crossed inside one beat
or by a jump that lands just below the limit in the limit's own 32-byte
block, at several beat numbers. The fourth needs a zero byte inside a label
that a chase passes over (lane 23 after an entry at lane 17). The bench
sends names of 255, 256, 257, 300 and 400 bytes with text labels only. The
testbench needs these cases, and the failure stands until it has them.

Not run
-------

No layout run of the new RTL has been made, so setup and hold after
placement and routing, the carry loop's reserve and the sign-off timing are
not measured. The functional ECO's netlist patch
(``flow/dunleer_rrl/func_eco.tcl``) was not built or proved on a routed base
of this RTL, and its cell count is not known for it. The design review's
table still describes W1 as keeping the trial registers, which this change
no longer does.
