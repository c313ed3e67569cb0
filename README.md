# DUNLEER-RRL

DUNLEER-RRL is the DNS response-rate-limit and sinkhole slice of a DNS
mitigation chip, one slice per 200GbE port. It takes validated UDP/53
queries on a 256-bit AXI4-Stream, hashes each question name with the
client's /24 or /56 prefix into a token bucket, matches the name in a
two-way policy table, and forwards, drops, truncates or answers the query
with an A, AAAA or NODATA record. It is implemented flat in ASAP7 at
900 MHz with 14 SRAM macros (`dunleer_rrl`).

![Routed layout, run 22](doc/routed_run22.png)

*Routed design of run 22 after its clock touch-up (RTL of 46a0de1, `make picture OUT=build/run22 PICTURE_STAGE=5_clock PICTURE_OUTLINES=0`): a 376.5 x 97.2 um die, the bucket
and policy macros as a row along the south edge, the query buffer stacked
at the east end, signal routing on M2 to M7 and the supply mesh on M8 and
M9.*

**Status: release 1.0. The design is not signed off.** Three items stand
in the way. The project's clock skew check (scripts/check_clock_skew.tcl)
fails on both revisions, at 95.5 ps at SS and 82.1 ps at FF on run 22
and at 95.5 and 81.0 ps on its ECO, against the specification's 60 and
40 ps (a row of signoff/pending). The customer's
revision reads SIGNOFF OPEN, with equivalence open on a 'tool:' row:
sign-off's prover cannot decide its CRC registers, and the project's own
endpoint proof (`make eco-equiv`) passes. And `make signoff` has not been
run from a clean checkout in one piece.

Run 22 lays out the RTL of 46a0de1, which mends two faults of function: a
register access performed again after an `rst_n` reset that met its
acknowledge, and the walker's name-too-long verdict in a frame that is
then cut or grows past 16 beats. It runs run 20's flow from synthesis at
`THREADS=12`, with one stage added after the hold touch-up: a clock
touch-up (87e0fd0) that moved four registers to a near leaf of their clock
branch and routed their eight leaf nets again, because the first sign-off
of run 22 failed on 128.3 ps of clock slew at one register and 61.5 ps of
port skew at another. The base revision reads SIGNOFF PASS with 28 checks passed: setup +4.7 ps at SS, hold +4.7 ps at FF, clock slew and port skew, DRC, LVS, equivalence, IR drop and the function checks. The functional ECO of the
customer's revision on run 22's finished database adds 167 cells (10 of them registers, each put in its scan chain), routes 372 nets again and swaps 23 cells to SLVT; it reads SIGNOFF OPEN with 28 checks passed (setup +3.1 ps, hold +5.2 ps) and equivalence on its tool row, and its scan chains hold 11,215 of 11,215 scan registers
(runs/run22_rtl_fixes.rst). Run 20 and its ECO, signed off and recorded
before, lay out the RTL before the mend (7075a82) and are superseded; no
figure below comes from them unless it names them.

## Targets and results

Base revision: run 22 (RTL of 46a0de1; flow of 87e0fd0 at `THREADS=12`),
judged by `signoff run signoff/dunleer_rrl.toml -D run=run22 --record -j 7`
on the content of 87e0fd0: SIGNOFF PASS with 28 checks passed. Customer's revision: the functional ECO on run 22's
finished database (`build/run22_eco`, `make eco-views OUT=build/run22
THREADS=12` with the ECO stage of c74b2f6), judged by `signoff run signoff/dunleer_rrl_eco.toml -D
base=run22 -D eco=run22_eco --record -j 7` on the content of c74b2f6: SIGNOFF OPEN with 28 checks passed and equivalence open on its tool row (sign-off's prover leaves 32 CRC registers undecided; `make eco-equiv` stands in). Both are
written to runs/signoff.csv. The own checks are `make own-checks` on
each. Older figures name their run.

| Target | Specification | Base revision (run 22) | Customer's revision (run 22's ECO) | Source |
|---|---|---|---|---|
| clk setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 at sign-off | +4.7 ps (run 20 +3.3 on the RTL before the mend, run 16 -80.9, freeze RTL -133.9 in run 6) | +3.1 ps, after 23 cells swapped to SLVT on the routed ECO (-26.2 ps before) | signoff run |
| hold at FF, 8 ps uncertainty | slack >= 0 | +4.7 ps in both modes | +5.2 ps | signoff run |
| walker carry loop reserve | 100 ps for the ECO after routing | **missed by 3.6 ps**: `carry` +122.8, `phase` +99.7, `reported` +713.4 ps; of the walker outputs that the ECO changes `walk_record_status` +96.4 ps, `walk_record_valid` +541.2 ps | the reserve is spent: `walk_record_status` +3.1, `phase` +29.0, `carry` +110.9 ps against the period | make loop-slack's endpoint tables |
| functional ECO size | at most 200 cells added or moved | | 167 added (157 cells, 10 registers), none moved or removed, 23 resized in place; the stage routed 372 nets again, and sign-off counts 615 nets whose wires changed | signoff run (frozen, goals) |
| functional ECO equivalence | the revision's netlist equals its resynthesized RTL | | 43 of 43 points and 12,949 of 12,949 endpoints proved by the comparison; final netlist 12,949 of 12,949 endpoint pairs (`make eco-equiv`); sign-off's equiv leaves 32 CRC registers undecided (tool row) | make eco-compare, make eco-equiv, signoff run |
| size | about 50,000 cells, 14 SRAMs | 78,329 synthesized (sign-off's count; by unit in the specification), 78,837 placed, 83,334 final; 14 macros | 78,531 synthesized, 83,501 final | signoff run, stage reports |
| SLVT share | at most 28% of cells | 2.2% (1,842 of 83,334) | 2.3% (1,905 of 83,501) | scripts/check_layout.tcl |
| outline | strip about 4:1, 50% starting utilization; die at most 36,700 um2 | 376.5 x 97.2 um, 36,600 um2 | the same, frozen | signoff run |
| pin edges | ingress and tick west, egress east, register port and scan west at the north end | 857 of 857 signal pins on their edge | the same, frozen | scripts/check_layout.tcl |
| scan | eight chains by location, each flushing | 8 chains flush an 11,461-bit pattern, 11,205 of 11,205 scan registers | 8 chains flush an 11,471-bit pattern, 11,215 of 11,215 scan registers | scripts/check_scan_shift.tcl |
| reset | no control output unknown after reset | none in 2,492 clk and 278 cfg_clk samples, synthesized and final netlists | the same | scripts/check_x_reset.tcl |
| layers, routing, DRC, LVS | signal M1 to M7, M8 and M9 power | signal M2 to M7, mesh on M8 and M9; all pass | all pass | signoff run |
| static IR drop | at most 3% per rail | 1.99% on VDD (13.9 mV), 1.94% on VSS (13.6 mV) | 1.99% on VDD (13.9 mV), 1.94% on VSS (13.6 mV) | signoff run |
| power on the workload at TT | (figure only) | 82.20 mW | 82.18 mW | signoff run |
| clock slew and port skew | sign-off's clock checks | pass: clock slew 38.3 ps at TT (at most 60), port skew 39.9 ps at SS (at most 55.6), after the clock touch-up; the first sign-off before it read 128.3 ps and 61.5 ps | pass: 38.3 ps, 39.1 ps | signoff run (clocks) |
| clk skew | 60 ps at SS, 40 ps at FF over every register and macro clock pin | **missed**: 95.5 ps at SS, 82.1 ps at FF (78.6 and 61.9 on the routed database before the repair stage; run 20 72.3 and 64.3) | **missed**: 95.5 and 81.0 ps | scripts/check_clock_skew.tcl |
| walker region density | at most 60% | 54.6% final | 54.9% | scripts/check_density.tcl |
| hold cells after the tree | about 2,000 | 1,426 after the tree, 464 at global routing, 83 in the repair stage, 20 in the hold touch-up | none added | run 22's stage logs |
| latency | at most 12 cycles | 10 cycles | 10 cycles | signoff run (bench) |
| throughput | one verdict every two cycles, 32 bytes per cycle each way | 2.0 cycles per verdict, 1.0 beat per cycle in and out | the same | signoff run (bench) |
| answer rate | 32 bytes per cycle out while queries wait | 1.000 egress beats per cycle on answered minimum-size queries; two mixes with a drop 2.333 cycles per query (listed miss) | the same | signoff run (bench) |
| testbench | bench passes on the RTL | 11 of 11 runs, 15 of 15 items | 12 of 12 runs, 16 of 16 items (the `label_type` run added) | signoff run |
| mutants | 85% of 30, 70% of 20 in control logic | 27 of 30 (90%), 18 of 20 (90%); survivors 12, 13, 33, 102, 108 | 27 of 30 (90%), 18 of 20 (90%); survivors 12, 13, 33, 102, 108 | signoff run |
| coverage | 90% of lines and branches | passes | passes | signoff run |
| walker W2 equivalence | proved against the trial RTL | all 70 cases proved on the walker of 46a0de1 against the trial RTL with the name length fix of scripts/prove_walker_trial.patch (2 h 44 min at 2 jobs) | not applicable | make prove-walker |
| port traces after restructuring | equal to the trial RTL, cycle for cycle | 11 of 11 runs equal on the RTL and bench of d37501d, with the response path and the register port substituted and the walker's name length fix patched into the trial RTL | not applicable | make port-traces |

### Rate across the descriptor queue size

The requirements accept `QUERIES_IN_FLIGHT` from 16 to 32, and the RTL sets
16. `make workload-sizes` builds the testbench on a copy of the top whose
default is changed (the bench may not override a parameter) and runs
`workload` and `answer_rate` at 16, 24 and 32. The rates do not change with
the size. Only the share of ingress cycles stalled behind waiting answers
falls as the queue grows.

| `QUERIES_IN_FLIGHT` | cycles per verdict | ingress beats per cycle | egress beats per cycle | latency (cycles) | answer egress beats per cycle | answer ingress stall share |
|---|---|---|---|---|---|---|
| 16 | 2.0 | 1.0 | 1.0 | 10 | 1.000 | 27.3% |
| 24 | 2.0 | 1.0 | 1.0 | 10 | 1.000 | 25.4% |
| 32 | 2.0 | 1.0 | 1.0 | 10 | 1.000 | 23.4% |

The table is from `make workload-sizes THREADS=2` on the RTL of f41015f.
The two answer mixes with a drop read 2.333 cycles per query at every
size.

At 24 and 32 the eleven bench runs of the sign-off configuration (seed 1) pass on the same builds of f41015f, run by hand.
With the egress stopped, 25 and 33 two-beat frames are taken in, against
the bench's limit of 34.

## What is closed and what is open

Closed: the specification (doc/spec.rst), the interface description
(doc/interface.rst), the design review table (doc/design_review.rst), the
full RTL with the walker carry loop, bucket loop and responder
restructured, the testbench with mutants and coverage, the constraints for
both modes, the flow from synthesis to GDS with its repair stage, hold
touch-up and clock touch-up on the routed database, scan insertion with
the chain flush check, and the layout of the mended RTL: run 22 (RTL of 46a0de1) reads SIGNOFF PASS with 28 checks passed, setup +4.7 ps and hold +4.7 ps.
The design is not signed off while the clock skew miss, the revision's
equivalence tool row and a run of `make signoff` in one piece stay open
(below). The register port performs no access after an `rst_n` reset that
meets an acknowledge, and the walker gives a cut or over-long frame's
verdict at its last beat (46a0de1), each with a bench test that fails on
the RTL before (the `reset_at_acknowledge` rounds of `resets` and the
`long_name_frames` cases of `malformed`). A register write abandoned in a
`cfg_rst_n` reset after one sample of `cfg_req` is not performed, and after
two it is, as the interface description states (the abandoned-write rounds
of `cfg_reset` and `resets`, which fail on the register port before
46a0de1). The answer rate, the mix rates
and the cost of a table access fail their bench runs when worse than
specified (RR-8). The responder's fault of a descriptor entry reused while
its old frame is held at the egress (review finding RR-12) is fixed with
wrap bits and a hold of a dropped head, reviewed (RR-17 to RR-22), and
covered by 19 reuse cases of the `backpressure` run that fail without the
fix.

Open, in the order of the work:

* Clock tree skew (listed miss, the `clock_skew` row of signoff/pending).
  95.5 ps at SS and 82.1 ps at FF on run 22 and at 95.5 and 81.0 ps on its ECO, budget 60
  and 40 ps. On run 22 the routed database before the repair stage read
  78.6 and 61.9 ps (run 20: 85.2 and 76.8), the repair stage and hold
  touch-up left 99.2 and 90.8 ps, and the clock touch-up, which moved four
  late registers to earlier leaves, 95.5 and 82.1 ps. Attempts before run
  22: leaf drivers centered on their loads in the repair stage (run 18),
  the tree stage's own balance, and a clock skew trim in the hold stage
  (run 21, flow/lib/trim.tcl), whose resized cells' nets, routed again,
  left 84.1 and 79.2 ps; it is out of the flow.
  Probes on run 22 (OpenSTA without derates; not committed checks;
  runs/run22_rtl_fixes.rst, section Clock skew probe, and
  runs/run23_tree_trim.rst) place the cause in the upper tree. Within a
  leaf the routed arrivals follow the estimates to 0.4 ps, between leaves
  they differ by 11.3 ps (standard deviation). The tree builder leaves
  branch nets of up to 258 um routed behind one BUFx12, and the routed
  upper tree reads 36 ohm per micron where the estimates' M5 model takes
  19. On the measured model run 22's tree stage reads 68.0 and 75.0 ps,
  not 52.3 and 42.0 ps. Three tree stage changes (the measured model for
  the builder, a buffer distance of 40 um, splits of short branch nets)
  read 95 to 155 ps on it, and a buffer distance of 60 um was stopped.
  Run 23, a trial that did not reach the finish: the trim of run 22's tree
  stage on the measured model (`make tree-trim-trial`, 35.5 and 39.8 ps
  on estimates; the routed copy came from a scratch script of the same
  procedures, 34.5 and 37.2 ps) reads 71.0 and 56.0 ps routed, and a
  threshold-only trim on its routed wires 38.6 and 45.9 ps. Its repair
  stage stopped in global routing (GRT-0116), so its timing and the later
  stages were not read. The flow is unchanged. What remains is to put the
  trim at the end of the tree stage and a threshold-only trim after the
  hold touch-up, and to lay out and sign off both revisions again.
* Clock slew at clock gate inputs. Sign-off judges clock slew at register
  and macro clock pins. A probe in OpenSTA on run 22's finished database
  (typical Liberty, the clock touch-up's extraction; not a committed
  check) reads more than 60 ps at the clock inputs of 24 clock gates, up
  to 152.5 ps at `u_response.u_responder.u_staging.g_bank[1].g_slot[1].u_gate.u_icg`
  and 137.1 ps at the p2 gate's region 4 copy; the descriptor queue's info
  gates read 72 to 83 ps. No register clock pin reads more than 50 ps
  there. The gates' delays rest on input slews above the 60 ps that
  sign-off holds register pins to, and no stage of the flow repairs them.
* The repair stage's routing. Its first routing attempt stops each time
  on DRT-1231 at a scan or data input that it did not touch (run 22:
  `u_registers.ipv6_shadow[52]/SI`; runs 17 to 20 at other pins), which
  the retry mends at the cost of one first pass (about 15 minutes). Each
  routing session of the later stages costs about an hour at 12 threads,
  most of it in the router's first two passes over the whole block
  (run 22's hold touch-up routed 40 nets in 56 minutes, its clock
  touch-up 8 nets in 53 minutes).
* Walker carry loop reserve. On run 22's finished database `carry` keeps
  +122.8 ps, but `phase` keeps +99.7 ps and `walk_record_status`, one of
  the walker outputs that the ECO changes, +96.4 ps, 0.3 and 3.6 ps short
  of 100 (make loop-slack; run 20: `walk_record_valid` 6.9 ps short,
  which no longer depends on `too_long` and keeps +541.2 ps). The repair
  stage meets the reserve before it routes the repaired nets again. The
  ECO took the walker record 27.6 ps past the period on run 22, which the
  threshold touch-up recovered.
* Correlation of estimates. On run 13 the worst 200 setup endpoints lost
  12.6 ps on average from the tree to global routing and 15.6 ps more to
  the extracted database, most of it in the clocks, and hold lost 32.5
  and 3.5 ps (runs/correlation_run13.rst). On run 16 global routing read
  -83.0 ps and +10.0 ps and the extracted database -80.9 ps and +4.7 ps.
  On run 22 global routing read -1.3 ps and the routed database -44.0 ps.
  The setup repairs run without pessimism removal, which over-fixes by 10
  to 36 ps, so no setup margin is added.
* CI passed in 1,139 s at the landing of e4f630a and in 1,535 s at the
  one before, against an aim of 20 minutes, so it meets the aim only on
  some runs. A run of `.ci/run` on a clean clone of e4848bc with an empty
  HOME passed in 1,200 s, and one of be4830c in 1,462 s, of which
  synthesis took 293 s and global placement 943 s.
  The flow through global placement is most of it, and global placement's
  timing-driven mode takes 1,370 of its 1,431 s (run 16). Without it the
  stage took 61 s, but placement's repair then started at -616.3 ps with
  2,536 failing endpoints against -300.6 ps and 205, so the mode stays.
* Size: 78,329 synthesized cells at 46a0de1 (sign-off's count on run 22;
  78,684 at 78b98ce, 77,941 before the walker's W1 chase, 76,892 with the
  responder's wrap bits alone, 76,691 at 90e281e) against the
  requirement's "about 50,000", given by unit in the specification. The
  specification's limits file plans 100,000 cells, so the size check does
  not show the overshoot.
* Answer rate in two mixes (listed miss). Since 90e281e answers leave at
  one egress beat per cycle behind each other, behind drops and behind
  forwarded frames. A minimum A answer, a NODATA answer and a drop in turn,
  or an A answer, a forwarded frame and a drop, run at 2.333 cycles per
  query against the ingress's 2.0 (answer_rate mixes). The lost cycle
  comes from the two-cycle release of a dropped head together with the
  four cycles from a frame's start to the result of its bank-mate two
  places behind (runs/answer_rate_mixes.rst). The proposed fix was
  reviewed before any RTL, and its second precompute stage would miss
  the period from the read port (RR-13), so it is not built.
* The frame comparison between the freeze RTL and 90e281e
  (scripts/compare_frames.tcl) passes 8 of 11 bench runs. In `answers`
  74 of 765 frames differ only in the sinkhole address and the UDP
  checksum of answers sent while the bench rewrites the sinkhole entries,
  and in `tables` and `resets` the bench's traffic depends on the answer
  timing. The port traces against the trial RTL, with the new response
  path and the register port substituted and the walker's name length fix
  patched in, are equal in 11 of 11 runs (RTL and bench of d37501d).
* `+test=resets +seed=8` fails on the RTL of 90e281e and of the freeze
  alike (review finding RR-11, listed miss). The bench can leave a cut
  frame uncut, so a beat with partial `tkeep` and no `tlast` is followed by
  more of the frame, and the specification gives no outcome for it. The
  sign-off's bench runs use seed 1 and pass.
* Five mutants survive at sign-off of runs 17, 18 and 22 and in the function
  checks on the RTL of 6527e27 (survivors 12, 13, 33, 102 and 108; 102 is
  the bank enable term drawn as 101 before).
  Survivor 33, new with the walker's W1 chase, holds bit 1 of
  `frame_beat` at 0 in the walker's `lane_limit` compare. It changes the
  compare only in beats 10, 11, 14 and 15, past the name limit of every
  frame layout except the IPv6 ones, whose limit lies in beat 10. By
  reasoning, a walk that reaches such a beat has already been ended by
  `leave_limit` at the label that leads there, as for survivor 108. This
  is not proved, and no bench case separates it yet. A clock gate held on and a bank enable cannot change
  any port. `cfg_reset_in_clk` stuck at 0 is drawn
  only where the clk side discards an access that a `cfg_rst_n` reset
  overtakes, because synthesis folds the test that takes a request onto
  the synchronizer output. A table access ended within 13 clk cycles of
  being taken in six bench runs measured with a probe in a copy of the
  RTL, and a 50 ns reset keeps the cfg_clk side in reset for at least
  three cfg_clk cycles (27 clk cycles), so the discarded acknowledge
  never reaches a port. The interface description gives the synchronizer
  bounds, and the `cfg_reset` rounds of the `resets` run check the take at the end of init,
  where it fails on a copy of the RTL with the signal tied to 0. In the
  walker, `~lane_limit` stuck at 1 in `group_named` adds a name end only
  where the length limit is reached, so the beat's record is too long or
  malformed and that name end loads only the fields of an error record,
  which never takes a lookup slot; bounded proofs of the walker, hash
  unit and lookup unit against the mutant and 13 simulated runs show no
  port difference.
* The functional ECO. The customer's revision is two patches, the RTL
  (eco/label_type_rtl.patch) and the model and bench with the directed
  `label_type` run (eco/label_type_bench.patch), applied to a copy by
  `make eco-rtl`. The ECO stage finds the base nets that carry the changed
  RTL signals through a second synthesis of the base RTL with those wires
  kept (`make eco-probe`), proves each match, and re-drives only those
  points. On run 22 it is 157 cells and 10 registers, all 12,949 endpoints
  proved; routed in one session and touched up by 23 threshold swaps it
  passes 28 sign-off checks (runs/run22_rtl_fixes.rst). Open: sign-off's
  equivalence leaves 32 CRC registers undecided (tool row; `make
  eco-equiv` proves every endpoint of the final netlist, 12,949 of 12,949
  pairs on run 22, and failed on the base's netlist on run 20). The check
  was tried again with sign-off 1.6d on run 20, at the configuration's
  patience and at 4 times that (`--only equiv`, 294 and 319 s), and left
  the same registers undecided.

## RTL freeze

The RTL is frozen at 060fb38. Later changes need a reason from a report, a
review or a failing test.

| Figure | Value | Source |
|---|---|---|
| synthesized cells | 72,485 cells, 9,175.5 um2 (Liberty) | run 8 |
| macros | 14, 8,146.0 um2 (LEF), 7,980.5 um2 (Liberty) | run 8 |
| placed cells | 77,643 cells, 10,497.3 um2, and 4,657 taps | run 8 |
| outline at 50% and 4:1 | core 372.3 x 93.1 um, die 376.6 x 97.4 um, 36,677 um2 | from the synthesized area |
| macro row | 347.9 um of the core length and 67.2 um of its height | floorplan |
| implemented outline | die 364.3 x 94.2 um, 34,332 um2 in runs 5 to 8; die 376.5 x 97.2 um, 36,600 um2 from run 9 on | runs 5 to 10 |

The macro row fits the outline. From run 9 on the die is the freeze outline on the site and row grid.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file |
| sim/ | behavioral models of the two SRAM macros |
| model/ | the untimed reference model |
| tb/, tests/cases/ | the top-level testbench and its inputs |
| constraints/ | the SDC of both modes |
| flow/ | the Tcl flow: `lib/` for the stages, `dunleer_rrl/` for setup, floorplan, clock and ECO settings |
| signoff/ | the sign-off configuration, the specification's limits and the pending list |
| scripts/ | the project's own checks and the layout picture |
| runs/ | the run table and the run records |
| doc/ | specification, interface description, design review |

## Tools and commands

The project needs the machine's `signoff` command, which is its sign-off,
and Yosys (with `read_slang`), ABC, OpenROAD, Verilator, Icarus Verilog,
KLayout and tcllib. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

| Command | Does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants` beside the flow through global placement, made legal by `detailed_placement` without the placement stage's repair (`make legal`, 134 s on run 12's global placement at 2 threads), then the floorplan target script (72 of 72 items) and `signoff run --early` (5 of 5 groups, 136 s) on that database |
| `make place`, `make cts`, `make route`, `make eco`, `make hold`, `make clock`, `make finish` | the flow up to each stage; each stage is redone only when the content of its inputs changes (`make hold` is the hold touch-up on the routed, extracted database, `make clock` the clock touch-up after it) |
| `make views` | the hand-off views: GDS, LEF, netlist and SDC, Liberty and SPEF for the slow and fast corners (written for run 6 in 76 s a corner) |
| `make signoff` | both revisions from a clean checkout to their views, then `signoff run` of both configurations, the own checks of both and `make eco-equiv` (about ten hours at 12 threads, by the sum of run 22's stage times) |
| `make prove-walker` | the equivalence proof of the walker's W2 against the trial RTL (hours) |
| `make prove-hash` | the equivalence proof of the hash unit against its form before the H1 and H2 change (77 s) |
| `make unit-timing` | one unit synthesized alone and timed at SS against the SDC's clock, with the worst slack of its named path groups (`UNITS`) |
| `make port-traces` | compares the port traces of the checkout with the trial RTL (revision d69f656) over every bench run, with the trial RTL's response path replaced by the checkout's seven files of the line-rate responder and its register port by the checkout's, and the walker's name length fix (scripts/prove_walker_trial.patch) applied to its walker |
| `make workload-sizes` | the `workload` and `answer_rate` runs at `QUERIES_IN_FLIGHT` 16, 24 and 32 (`SIZES`, `SIZE_RUNS`) |
| `make trim-trial` | the clock skew trim of run 21 (flow/lib/trim.tcl) on a finished run's database and the skew check's extraction, without routing; not part of the flow (runs/run21_skew_trim.rst) |
| `make tree-trim-trial` | the same trim on a tree stage's database and placement estimates with the clock wires of run 22's extraction, each changed cell's nets estimated again; not part of the flow (runs/run23_tree_trim.rst) |
| `make picture` | the layout picture of a stage (`PICTURE_STAGE=3_place`; `PICTURE_OUTLINES=0` for a routed stage) |
| `make own-checks` | the project's own checks of one finished run (layout targets, scan shift, four-state reset on the synthesized and final netlists, clock skew, walker region density) |
| `make loop-slack` | worst setup slack of the walker carry loop, the responder, the response beat data, the lookup unit and the descriptor queue on the final routed databases of both revisions (extracted, the carry registers against the period), beside the trial RTL's run 2 |
| `make unit-sizes` | synthesized cells, area and flops by unit, for the specification's size table |
| `make pin-table` | the integration notes' pin, edge and supply strap tables from a finished database (`scripts/pin_table.tcl`) |
| `make eco-compare`, `make func-eco`, `make func-vt`, `make eco-finish`, `make eco-views` | the functional ECO on the finished base: comparison and patch, the scripted ECO stage on the routed database, the setup touch-up by threshold swaps, finish and views of the customer's revision (`ECO_OUT`) |
| `make eco-equiv` | every endpoint of the revision's final netlist proved against its resynthesized RTL (`scripts/check_eco_equiv.py`), standing in for sign-off's equivalence of the revision |

Build results go to `build/`, which may be a link to a cache folder.
