Restructuring of the walker's W2 outputs
========================================

Commits 6f1891c and 3195ab3 change the label walker (``rtl/label_walker.sv``)
so that its W2 outputs and its carry loop leave more of the period, and
f5ec33c registers the terms of the DNS offset at the first beat. Only the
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

The carry loop has a third state register, ``reported``, which clears
``walking`` and so gates the start lane, and which a chase past the length
limit sets again through ``too_long`` and ``record_valid``. The unit timing
of 3195ab3 left it out of the loop group. Timed with it, its worst paths in
the query front started at ``w1_dns_offset`` and passed the adders of the
name start (offset + 12) and of the name limit (+ 255) before the limit
compares::

  worst slack reported        146.0 ps  (1 endpoints, from u_walker.lane_length[8]$_DFFE_PP_/QN to u_walker.reported$_SDFFE_PP1P_/D)

With the ECO patch the same endpoint read +13.1 ps. Commit f5ec33c registers
in W1, beside the offset, the name start, the two halves of the name limit,
the one-hot lane of the first length byte, a flag that this lane lies in the
first beat, and the name length offset (1 - name start). These depend on the
TUSER offset alone. They load with the offset, the IPv6 flag and the prefix
CRC at the first beat of a frame, under a clock gate of their own (enable
``beat_valid & beat_start``) with no load condition, so the whole group loads
at the same edges as the trial RTL's offset. Synthesized alone, the walker
keeps 67 flops in this group, against 25 before.

Timing
------

``make unit-timing`` synthesizes one unit alone with the flow's own synthesis
(``flow/lib/synth_common.tcl``, the same register mapping and ABC script at
1,111 ps) and times it in OpenSTA at SS with the SDC's clock period, 30 ps of
setup uncertainty and 5% late derates. Clocks are ideal, wires have no delay
and the unit's ports are at 0 ps. The W2 outputs are the ``walk_*``
registers, and the carry loop is ``carry``, ``phase`` and ``reported``. The
ECO outputs are the W2 outputs whose terms the functional ECO changes
(``walk_record_valid``, ``walk_record_status``, ``walk_name_any``,
``walk_tail_valid``). W1 is every register behind the walker's W1 clock
gates. The figures of 90e281e, 3195ab3 and its ECO patch come from the
netlists of the first timing, timed again with the present script.

=============================  ========  ========  ==========  ========  ==========
Worst setup slack (ps)         90e281e   3195ab3   3195ab3     f5ec33c   f5ec33c
                                                   ECO patch             ECO patch
=============================  ========  ========  ==========  ========  ==========
walker alone, W2 outputs       +85.6     +363.0    +356.3      +439.0    +390.9
walker alone, ``carry``        +144.6    +366.7    +375.1      +451.9    +415.1
walker alone, ``phase``        +125.8    +369.5    +372.6      +462.1    +404.9
walker alone, ``reported``     +103.3    +416.1    +415.2      +462.2    +443.5
walker alone, W1               +751.0    +449.6    +460.3      +521.6    +480.2
query front, W2 outputs        -128.6    +90.7     +3.9        +117.9    +195.5
query front, ECO outputs       +44.5     +140.2    +3.9        +183.6    +241.2
query front, ``carry``         +110.4    +191.7    +235.9      +209.0    +297.5
query front, ``phase``         +116.2    +169.5    +212.3      +277.2    +240.4
query front, ``reported``      +54.6     +146.0    +13.1       +209.4    +254.2
query front, W1                +691.5    +343.5    +318.0      +359.3    +342.9
query front, worst endpoint    -128.6    -43.7     -108.1      -39.9     -43.8
=============================  ========  ========  ==========  ========  ==========

The query front of f5ec33c reports::

  worst slack carry           209.0 ps  (9 endpoints, from u_walker.limit_high[1]$_DFF_P_/QN to u_walker.carry[1]$_SDFFE_PP0P_/D)
  worst slack phase           277.2 ps  (2 endpoints, from frame_over$_SDFF_PP0_/QN to u_walker.phase[0]$_SDFFE_PP0P_/D)
  worst slack reported        209.4 ps  (1 endpoints, from u_walker.limit_low[1]$_DFF_P_/QN to u_walker.reported$_SDFFE_PP1P_/D)
  worst slack eco_outputs     183.6 ps  (5 endpoints, from u_walker.limit_low[1]$_DFF_P_/QN to u_hash.walk_record_valid$_SDFF_PP0_/D)

The worst loop paths now start at the registered limit and pass the limit
compare against ``frame_beat`` and the two selects. In the query front the
worst endpoints stay outside the walker, in the lookup request and the hash
unit, as before. ABC maps the query front as a whole, so its figures move by
tens of picoseconds with changes elsewhere in it. The ECO patch, which adds
terms to the loop, reads 88.5 ps more than the base into ``carry``, and
``h1_sum`` in the hash unit read -83.2 ps with 6f1891c and -108.1 ps with
the 3195ab3 ECO patch although the hash unit was the same.

The ECO columns are the patched RTL of ``make eco-rtl`` synthesized afresh.
The ECO itself is a netlist patch on the routed base, whose delay is not
measured here. The earlier version of this record said that the ECO column
showed no loss in the loop. That held for ``carry`` and ``phase`` only.
``reported`` and the ECO outputs lost 133 and 136 ps with the 3195ab3 patch.

Run 13 lost 115 ps on ``carry`` between the query front alone (+110.4 ps)
and sign-off (-4.8 ps). With the same loss, the loop and the ECO outputs
would read as follows after routing, against the reserve of 100 ps. These
are estimates until a layout run of this RTL.

=============================  ========  ==========  ========  ==========
Estimate after routing (ps)    3195ab3   3195ab3     f5ec33c   f5ec33c
                                         ECO patch             ECO patch
=============================  ========  ==========  ========  ==========
``carry``                      +76.7     +120.9      +94.0     +182.5
``phase``                      +54.5     +97.3       +162.2    +125.4
``reported``                   +31.0     -101.9      +94.4     +139.2
ECO outputs                    +25.2     -111.1      +68.6     +126.2
=============================  ========  ==========  ========  ==========

With the ECO patch every loop register and ECO output keeps the reserve. The
base reads 6 ps short of it in ``carry`` and ``reported``, and 31 ps short in
the ECO outputs, which is within the spread of ABC's mapping seen above. The
layout run decides it.

Size
----

Synthesized alone, the walker has these sizes:

==========  ==========  ==========  ==========
Revision    Cells       Area (um2)  Flops
==========  ==========  ==========  ==========
90e281e     12,334      1,470.1     1,040
6f1891c     12,550      1,561.1     1,505
3195ab3     13,275      1,650.1     1,505
f5ec33c     13,632      1,707.9     1,547
==========  ==========  ==========  ==========

Moving the chase to W1 added the 465 flops and hardly any gates, since the W1
logic is what W2 gave up. The split limit tests and the sums for every end
lane then cost about 700 cells. In ``make unit-sizes`` the walker's row grows from 12,283 to 13,540
cells, 1,466.6 to 1,675.4 um2 and 1,040 to 1,505 flops, and the standard
cells of the design from 10,697.8 to 10,863.2 um2 (1.5%). The flow's flat
synthesis (``make synth``) of 3195ab3 gives 77,518 cells, 9,886.5 um2 and
11,148 flops, against 76,691 cells, 9,701.7 um2 and 10,683 flops at 90e281e.
The starting utilization on the frozen outline rises from 51.6% to 52.1%.

The first-beat registers of f5ec33c add 42 flops and 57.8 um2 to the walker
alone. In ``make unit-sizes`` its row reads 13,296 cells, 1,656.4 um2 and
1,547 flops, less area than at 3195ab3 by the spread of ABC's mapping (the
unchanged hash unit gained 626 cells in the same run), and the standard
cells of the design 91,098 cells, 10,918.8 um2 and 11,235 flops. The flat
synthesis of f5ec33c was not run.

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

That script selected the registers by name and mapped them to wires whatever
their clock. A copy of 3195ab3 with the reach and entries on a second clock
gate enabled by ``beat_valid & beat_start`` keeps the first beat's chase and
is wrong on every later beat, yet one case of it passed. For f5ec33c the
script turns a second group into wires, the first-beat registers of both
walkers (offset, IPv6 flag and prefix CRC, and the new name start, limit
halves, start lane, near-start flag and length offset). The miter's input
for the case split is then ``beat_dns_offset`` in place of the offset
register. The trial RTL holds its first-beat registers with a mux, which
``opt_dff`` turns into an enable before the mapping drops it. The script
asserts one clock for each group, ``beat_start`` as the single enable of
the trial's first-beat group, and ``check -assert`` after the mapping, so
that a register left with a hold mux becomes a loop and stops the run. The
clock gate enables themselves are taken from the RTL, because the miter
does not compare them. Each assertion was run on a bad copy of f5ec33c::

  stale_gate (w1_reach and w1_entry on first_clk):
  ERROR: Assertion failed: selection contains 2 elements instead of the asserted 1: @beat %ci1:+$dff,$dffe[CLK] @beat %d
  start_hold (w1_reach and w1_entry loaded only if beat_start):
  ERROR: Found 1280 problems in 'check -assert'.

A third copy with the length offset one too large (2 - name start) showed
that the first-beat group is compared and not assumed::

  case first_lane12: DIFFERS
  PROVE_WALKER FAIL: 1 of 1 cases not proved equal: first_lane12 DIFFERS

The full run on f5ec33c (``make prove-walker``, two cases at a time) proved
all 70 cases in 2 h 48 min, from 15:34 to 18:22 UTC::

  PROVE_WALKER PASS: W2 of /var/cache/dunleer-rrl/wt/walker/rtl/label_walker.sv matches the trial RTL in all 70 cases

The cases of a later beat starting at lanes 0 to 5 took 46 to 70 minutes
each on the loaded machine, against 35 to 48 before. A second run of the
same script beside it (``WALKER_CASES``, one job) proved the 30 cases of a
later beat at lanes 6 to 31 and beyond the beat earlier, with the same
result.

``make port-traces`` built the trial RTL with the response path of the
checkout and 3195ab3 with the same bench, ran all runs with ``+trace`` and
compared the ``PORTS`` checkpoints::

  PORT TRACES PASS: 11 runs equal to d69f656 with 7 files from the checkout

On f5ec33c, with one build thread, the same comparison gives::

  run '+test=resets': 394 checkpoints equal
  run '+test=random +seed=3 +trace': 67 checkpoints equal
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

On f5ec33c, with one job and a folder of its own::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 38 s
  PASS  bench        15 of 15 items passed, 201 s
  PASS  coverage     3 of 3 items passed, 241 s

Coverage is then 99.746% of lines (1,569 of 1,573) and 99.827% of branches
(578 of 579), with the same four lines of ``select_fix`` not reached.

The patched copy of the functional ECO (``make eco-rtl``) of 3195ab3 passes
design (14 of 14) and bench (16 of 16) in ``signoff/dunleer_rrl_eco.toml``.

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
0 in the reset control, and a bank enable compare of the lookup unit. Two
of the walker survivors need frames that the bench does not send. Survivor
21 needs a jump that lands just below the limit in the limit's own 32-byte
block (an IPv4 name of labels 63, 63, 63, 33, 20 and 6 bytes, 255 bytes in
all), and survivor 23 a zero byte inside a label that a chase passes over
(lane 23 after an entry at lane 17). The bench sends names of 255, 256, 257,
300 and 400 bytes with text labels only. Survivors 32 and 108 change no port
by the reasoning of the walker review (a beat past the limit's beat is
reached only by a jump that was already flagged, and a name end at a lane
past the limit also sets ``group_long``), which no tool has checked. The
failure stands until the bench has the two frames and the two others are
recorded as equivalent. The mutants were not run again on f5ec33c, whose
RTL lines have moved.

Not run
-------

No layout run of the new RTL has been made, so setup and hold after
placement and routing, the carry loop's reserve and the sign-off timing are
not measured, and the density of the walker region is not known. The
functional ECO's netlist patch (``flow/dunleer_rrl/func_eco.tcl``) was not
built or proved on a routed base of this RTL, and its cell count is not
known for it. The mutants and the ECO configuration's design and bench were
not run on f5ec33c, and neither was the flat synthesis (``make synth``).
