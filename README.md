# DUNLEER-RRL

DUNLEER-RRL is the DNS response-rate-limit and sinkhole slice of a DNS
mitigation chip, one slice per 200GbE port. It takes validated UDP/53
queries on a 256-bit AXI4-Stream, hashes each question name with the
client's /24 or /56 prefix into a token bucket, matches the name in a
two-way policy table, and forwards, drops, truncates or answers the query
with an A, AAAA or NODATA record. It is implemented flat in ASAP7 at
900 MHz with 14 SRAM macros (`dunleer_rrl`).

![Routed layout, run 6](doc/routed_run06.png)

*Routed design of run 6 (RTL of de6eb05, `make picture OUT=build/run6 PICTURE_STAGE=5_route PICTURE_OUTLINES=0`): a 364.3 x 94.2 um die, the bucket
and policy macros as five facing pairs along the south edge, the query
buffer stacked at the east end, signal routing on M2 to M7.*

**Status: not signed off.** The full `signoff run` in both modes on run 6's
routed database and GDS passes 24 checks, among them routing, DRC, LVS,
equivalence, the comparison with the RTL, gate-level simulation, power,
IR drop, crossings and structure. Three stay open in signoff/pending:
setup, hold and clock slew, and data slew with unbuffered ports. Run 10
(41d03a2) routed the freeze outline with no violation at -58.6 ps setup
and +1.1 ps hold (flow report on the routed SPEF), but its repair stage did
not end and its database was lost with the build cache of its machine.
The responder now sends answers at one egress beat per cycle (90e281e,
answer_rate 0.874 to 1.000). Run 13 lays out that RTL with the clock
branches balanced after the tree: 62.6 ps of `clk` skew at SS and 57.9 ps
at FF after the tree (run 10: 109.3 and 68.2), 1,613 hold cells, and setup
-69.4 ps. Its repairs had taken over an hour each until clock
reconvergence pessimism removal was switched off for setup repair. Its
global routing ended without overflow at -92.4 ps setup and -20.5 ps hold,
and its detailed routing had 5,966 violations left after three passes
when it was stopped (runs/index.rst and the run 12 record). The functional
ECO has its patches, tests and an ECO stage whose smallest patch is 339
cells against 200, and nothing on a routed database.

## Targets and results

Sign-off figures are from `signoff run signoff/dunleer_rrl.toml --record`
on run 6 (layout of de6eb05's RTL, detailed routing at 43d64c3, GDS
streamed at 4f01a8d; function checks on the RTL of 060fb38), written to
runs/signoff.csv.

| Target | Specification | Measured | Run, revision |
|---|---|---|---|
| clk setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 at sign-off; within 5% of the period (-56 ps) at placement | -133.9 ps at sign-off (221 endpoints, TNS -5.75 ns, run 6); -58.6 ps routed before the repair stage (run 10); line-rate RTL: -33.0 ps placed (run 12), -92.4 ps after global routing and repair (run 13) | signoff run, run 6; runs 10, 12, 13 |
| walker carry loop reserve | at least 100 ps after routing | -36.3 ps on run 13's tree (placement estimate), 90 ps of it skew between the launching and capturing walker branches; not yet routed | run 13 |
| hold at FF, 8 ps uncertainty | slack >= 0 | -10.4 ps at FF (15 endpoints), +10.4 ps at TT, both modes (run 6); +1.1 ps routed before the repair stage (run 10); -20.5 ps after global routing and repair (run 13) | signoff run, run 6; runs 10, 13 |
| size | about 50,000 cells, 14 SRAMs | 76,691 synthesized and 80,703 placed at 90e281e (run 12); 72,485 synthesized at 060fb38; 77,683 placed and 81,562 after the tree (run 10); 84,888 routed (run 6); 14 macros | runs 6 and 10 |
| SLVT share | at most 28% of cells | 4.4% routed (run 6), 5.7% after the tree (run 13) | runs 6 and 13 |
| outline | strip about 4:1, 50% starting utilization; die at most 36,700 um2 | 376.5 x 97.2 um die, 36,600 um2 (run 10, the freeze outline); run 6 routed on 364.3 x 94.2 um | run 10; signoff run, run 6 |
| pin edges | ingress and tick west, egress east, register port and scan west at the north end | 857 of 857 signal pins on their edge | scripts/check_layout.tcl, run 6 |
| scan | eight chains by location, each flushing | 8 chains flush, 9,824 of 9,824 scan registers (1,390 or 1,391 on clk, 90 on cfg_clk) | scripts/check_scan_shift.tcl, run 6 |
| reset | no control output unknown after reset | none in 2,492 clk and 278 cfg_clk samples, synthesized and final netlists | scripts/check_x_reset.tcl, run 6 |
| layers | signal M1 to M7, M8 and M9 power | signal M2 to M7, supply mesh on M8 and M9; routing, DRC (74 of 370 windows) and LVS pass | signoff run, run 6 |
| static IR drop | at most 3% per rail | 2.0% (14 mV), 80.1 mW on the workload at TT | signoff run, run 6 |
| latency | at most 12 cycles | 10 cycles (bench_latency_cycles) | signoff run, run 6 |
| throughput | one verdict every two cycles, 32 bytes per cycle each way | 2.0 cycles per verdict, 1.0 beat per cycle in and out; 2 cycles lost per table access | same run |
| answer rate | 32 bytes per cycle out while queries wait | 1.000 egress beats per cycle on back-to-back answered minimum-size queries (0.874 before 90e281e); mixes of answers with drops 2.0 cycles per query, with a NODATA answer or a forwarded frame and a drop 2.333 (listed miss) | signoff run --only design,bench, 90e281e |
| clk skew | 60 ps at SS, 40 ps at FF over every register and macro clock pin | 62.6 ps at SS and 57.9 ps at FF after the balanced tree (run 13, placement estimate); 115.2 and 70.6 ps routed without balancing (run 10) | scripts/check_clock_skew.tcl |
| hold cells after the tree | about 2,000 | 1,613 (run 13); 2,078 in run 10, 11,179 in run 8 | runs 13 and 10 |
| walker region density | at most 60% | 55.7% placed (run 12); 54.9% placed (run 10); 61.6% in run 6's final database | scripts/check_density.tcl |
| testbench | bench passes on the RTL | 11 of 11 runs, 15 of 15 items, with the traffic mixes inside answer_rate and the cfg_rst_n rounds inside resets (the bench takes at most 12 runs); design 14 of 14 | signoff run --only lock,design,bench,coverage at b24bb59 |
| mutants | 85% of 30, 70% of 20 in control logic | 27 of 30 (90%), 18 of 20 (90%), also with the cfg_rst_n rounds (as a run of their own) | same run; signoff run --only mutants |
| coverage | 90% of lines and branches | 99.7% of lines (1,541 of 1,545), 99.8% of branches (576 of 577); the uncovered lines are the `select_fix` branch of the responder's sinkhole select, which no bench run reaches | same run |
| walker W2 equivalence | proved against the trial RTL | all 70 cases proved for the loop of 060fb38 (93 minutes at 2 jobs) and for the group form of b9d22dc (41 minutes); fails on a changed copy | make prove-walker |
| port traces after restructuring | equal to the trial RTL, cycle for cycle | 10 of 10 runs equal at 060fb38; 11 of 11 at 90e281e with the response path substituted | make port-traces |
| functional ECO | at most 200 cells, proved equivalent | patches only; on 90e281e the patched bench passes 12 of 12 runs (16 items) with coverage of 99.29% of lines and 99.14% of branches, mutants 28 of 30 and 18 of 20, and fails 8 of 16 items on the base RTL; 10 flops and about 165 to 170 cells estimated from synthesis | make eco-rtl, signoff run --only design,bench |

### Rate across the descriptor queue size

The requirements accept `QUERIES_IN_FLIGHT` from 16 to 32, and the RTL sets
16. `make workload-sizes` builds the testbench on a copy of the top whose
default is changed (the bench may not override a parameter) and runs
`workload` and `answer_rate` at 16, 24 and 32. The rates do not change with
the size. Only the share of ingress cycles stalled behind waiting answers
falls as the queue grows.

| `QUERIES_IN_FLIGHT` | cycles per verdict | ingress beats per cycle | egress beats per cycle | latency (cycles) | answer egress beats per cycle | answer ingress stall share |
|---|---|---|---|---|---|---|
| 16 | 2.0 | 1.0 | 1.0 | 10 | 0.874 | 36.6% |
| 24 | 2.0 | 1.0 | 1.0 | 10 | 0.874 | 35.0% |
| 32 | 2.0 | 1.0 | 1.0 | 10 | 0.874 | 33.2% |

At 24 and 32 every bench run also passes on the same builds, run by hand.
With the egress stopped, 25 and 33 two-beat frames are taken in, against
the bench's limit of 34.

## What is closed and what is open

Closed: the specification (doc/spec.rst), the interface description
(doc/interface.rst), the design review table (doc/design_review.rst), the
full RTL with the walker carry loop, bucket loop and responder
restructured, the testbench with mutants and coverage, the constraints for
both modes, the flow from synthesis to GDS, scan
insertion with the chain flush check, and a routed design that passes
routing, DRC and LVS at sign-off (run 6).

Open, in the order of the work:

* Timing on a routed database. Run 6 misses setup by 134 ps and hold by
  10 ps at sign-off. Run 10 routed the freeze RTL at -58.6 ps setup and
  +1.1 ps hold before its repair stage, which did not end. Run 13, the
  line-rate RTL, reads -92.4 ps setup and -20.5 ps hold after global
  routing and its repair (worst setup into `u_front.u_hash.walk_name_length`
  and the precompute's `ip_terms_answer`, worst hold into
  `u_response.u_egress.skid_second` behind a gated branch whose clock wire
  came out slower once routed). Its detailed routing did not end (5,966
  violations after three passes at 12 threads). The repair stage has not yet run end to end on a routed
  database.
* Clock slew. Leaves of gated clocks spread along the macro row reached
  157.6 ps at TT (limit 60 ps) in run 6. Leaves wider than 40 um are split
  from run 7 on; not measured at sign-off since.
* Data slew and port buffers. Run 6 has 90 pins over 320 ps at SS and
  11 ports without a buffer. Every port is buffered from run 7 on, and run
  10 had 4 pins over 320 ps after routing, before its repair stage.
* Walker carry loop reserve. The loop reads -36.3 ps on run 13's tree
  against a reserve of +100 ps, because its launching register
  (`done_at`) is clocked 90 ps later than its capturing `carry` registers.
* Clock tree skew. Balancing after the tree takes run 13 to 62.6 ps at SS
  and 57.9 ps at FF (placement estimate; budget 60 and 40 ps). The second
  balancing on global-route parasitics is off, because its buffers inside
  the incremental route stopped the repair after it (EST-0104), and the
  gated branches' routed clock wires then cost hold at global routing.
* Correlation of estimates. On run 13 the worst 200 setup endpoints lost
  12.4 ps on average from the tree to global routing (run 6: 54 ps), and
  hold lost 32.5 ps (runs/correlation_run13.rst). The routed column and
  repair margins set from it are not yet done.
* `make ci` now checks the global placement made legal without repair;
  CI has not run on this revision, and the flow through global placement
  took 1,943 s in run 12 with other work on the machine, so the aim of
  20 minutes is still likely missed.
* Size: 76,691 synthesized cells at 90e281e against the requirement's
  "about 50,000", given by unit in the specification. The specification's
  limits file plans 100,000 cells, so the size check does not show the
  overshoot.
* Answer rate in two mixes (listed miss). Since 90e281e answers leave at
  one egress beat per cycle behind each other, behind drops and behind
  forwarded frames. A minimum A answer, a NODATA answer and a drop in turn,
  or an A answer, a forwarded frame and a drop, run at 2.333 cycles per
  query against the ingress's 2.0 (answer_rate mixes). The cause has not
  been traced.
* The frame comparison between the freeze RTL and 90e281e
  (scripts/compare_frames.tcl) passes 8 of 11 bench runs. In `answers`
  74 of 765 frames differ only in the sinkhole address and the UDP
  checksum of answers sent while the bench rewrites the sinkhole entries,
  and in `tables` and `resets` the bench's traffic depends on the answer
  timing. The port traces against the trial RTL with the new response
  path substituted are equal in 11 of 11 runs.
* Gate-level simulation, equivalence and the comparison with the RTL have
  not run on 90e281e; runs 12 and 13 are its first layout.
* No bench run fails when a rate falls (review finding RR-8). The answer
  and mix rates are printed as FIGURE lines, and only the workload figures
  are sign-off goals.
* `+test=resets +seed=8` fails on the RTL of 90e281e and of the freeze
  alike (review finding RR-11, listed miss). The bench can leave a cut
  frame uncut, so a beat with partial `tkeep` and no `tlast` is followed by
  more of the frame, and the specification gives no outcome for it. The
  sign-off's bench runs use seed 1 and pass.
* Five mutants survive. A clock gate held on, an info gate and a bank
  enable cannot change any port. `cfg_reset_in_clk` stuck at 0 is drawn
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
* The walker region's density was 61.6% in run 6's final database
  (limit 60%); run 10 reads 54.9% at placement, not yet routed.
* The functional ECO. The customer's revision is two patches, the RTL
  (eco/label_type_rtl.patch) and the model and bench with the directed
  `label_type` run (eco/label_type_bench.patch), applied to a copy by
  `make eco-rtl`. On 90e281e the patched copy passes design, bench (12 of
  12 runs) and coverage, mutants catch 28 of 30 and 18 of 20, the patched
  bench fails 8 of 16 items on the base RTL, and the base bench passes on
  the base RTL. The patched RTL synthesizes with 10 more registers, not
  one: the walker's status bit 2 is always 0 in the base revision, so
  synthesis removed it from the walker, the lookup queue, the verdict and
  the status register, and 345 endpoints change function. The ECO stage
  (`make eco-compare func-eco`) finds the change by simulating the base
  database's netlist and the patched synthesis from shared register states
  and builds a patch over nearby base nets. On a copy of run 12's
  placement a 396-cell patch (10 registers chained, no base cell moved)
  passed sign-off's `frozen` and failed `equiv` on 10 registers, because
  simulation missed wide conditions such as the register-port clear term
  of `u_registers.status[0]`. The comparison now proves every match and
  endpoint by a miter in ABC (SAT, then BDDs for the CRC trees), and it
  fails on a wrong match. With proofs, 407 endpoints change, and the best
  patch so far (426 cells, against 200) still leaves 8 walker registers
  unproved, because the two syntheses built the walker's group chase
  differently. Sign-off's equivalence left the CRC trees undecided against
  the resynthesized reference, so it may not pass even with a correct
  patch. The stage's routing part has not run, since no routed base of
  90e281e existed in time.
* Status of an over-long name in a frame that is then cut or grows past
  16 beats. The walker sends its too-long record as soon as it finds it,
  so such a frame reads STATUS 0x09 where the model expects 0x0A (cut by a
  new start of frame), and 0x01 where it expects 0x04 (17 beats). This was
  found with a scratch test outside the bench; no bench run covers it.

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
| `make place`, `make cts`, `make route`, `make eco`, `make finish` | the flow up to each stage; each stage is redone only when the content of its inputs changes |
| `make views` | the hand-off views: GDS, LEF, netlist and SDC, Liberty and SPEF for the slow and fast corners (written for run 6 in 76 s a corner) |
| `make signoff` | everything from a clean checkout to the views, then `signoff run` in full and the project's own checks (layout targets, scan shift, four-state reset) |
| `make prove-walker` | the equivalence proof of the walker's W2 against the trial RTL (hours) |
| `make port-traces` | compares the port traces of the checkout with the trial RTL (revision d69f656) over every bench run, with the trial RTL's response path replaced by the checkout's seven files of the line-rate responder (11 of 11 runs equal at 90e281e) |
| `make workload-sizes` | the `workload` and `answer_rate` runs at `QUERIES_IN_FLIGHT` 16, 24 and 32 (`SIZES`, `SIZE_RUNS`) |
| `make picture` | the layout picture of a stage (`PICTURE_STAGE=3_place`; `PICTURE_OUTLINES=0` for a routed stage) |

Build results go to `build/`, which may be a link to a cache folder.
