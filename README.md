# DUNLEER-RRL

DUNLEER-RRL is the DNS response-rate-limit and sinkhole slice of a DNS
mitigation chip, one slice per 200GbE port. It takes validated UDP/53
queries on a 256-bit AXI4-Stream, hashes each question name with the
client's /24 or /56 prefix into a token bucket, matches the name in a
two-way policy table, and forwards, drops, truncates or answers the query
with an A, AAAA or NODATA record. It is implemented flat in ASAP7 at
900 MHz with 14 SRAM macros (`dunleer_rrl`).

![Routed layout, run 5](doc/routed_run05.png)

*Routed design of run 5 (RTL of de6eb05): a 364.3 x 94.2 um die, the bucket
and policy macros as five facing pairs along the south edge, the query
buffer stacked at the east end, signal routing on M2 to M7.*

**Status: not signed off.** Run 5 is the first routed database and GDS,
and the first full `signoff run` in both modes ran on it: 19 checks pass
(among them equivalence, gate-level simulation, power, IR drop, grid,
placement, macros, corners and constraints), 10 fail and are listed in
signoff/pending. Setup misses by 154 ps at the slow corner; hold is met in
both modes at every corner. The functional ECO has not started.

## Targets and results

| Target | Specification | Measured | Run, revision |
|---|---|---|---|
| clk setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 at sign-off; within 5% of the period (-56 ps) at placement | -153.5 ps at sign-off (173 endpoints, TNS -6.57 ns); -27.1 ps placed | signoff run, run 5 |
| walker carry loop reserve | at least 100 ps after routing | 0 ps after placement repair (run 4); -29.4 ps at global route (run 6) | runs 4 and 6 |
| hold at FF, 8 ps uncertainty | slack >= 0 | +1.5 ps at FF, +8.5 ps at TT and SS, both modes | signoff run, run 5 |
| size | about 50,000 cells, 14 SRAMs | 68,555 synthesized, 71,519 placed, 85,515 routed, 14 macros (QUERIES_IN_FLIGHT 16) | run 5 |
| SLVT share | at most 28% of cells | 5.2% routed | run 5 |
| outline | strip about 4:1, 50% starting utilization | 364.3 x 94.2 um die (3.87:1), 59.7% utilization at global route | scripts/check_layout.tcl, run 5 |
| pin edges | ingress and tick west, egress east, register port and scan west at the north end | 857 of 857 signal pins on their edge | scripts/check_layout.tcl, run 4 |
| layers | signal M1 to M7, M8 and M9 power | signal M2 to M7, supply mesh on M8 and M9; 0 router violations, but 11,625 rule misses at sign-off | signoff run, run 5 |
| static IR drop | at most 3% per rail | 2.0% on VDD, 1.95% on VSS (14 mV), 80.2 mW on the workload at TT | signoff run, run 5 |
| latency | at most 12 cycles | 10 cycles (bench_latency_cycles) | signoff --only lock,design,bench,coverage,mutants,size, 38e1c3e |
| throughput | one verdict every two cycles, 32 bytes per cycle each way | 2.0 cycles per verdict, 1.0 beat per cycle in and out; 2 cycles lost per table access | same run |
| testbench | bench passes on the RTL | 10 of 10 runs, 14 of 14 items | same run |
| mutants | 85% of 30, 70% of 20 in control logic | 27 of 30 (90%), 19 of 20 (95%) | same run |
| coverage | 90% of lines and branches | 99.5% of lines, 99.2% of branches | signoff --only lock,design,bench,coverage,mutants,size, 38e1c3e |
| walker W2 equivalence | proved against the trial RTL | all 70 cases proved (41 minutes, hardest case 1,281 s); fails on a changed copy | make prove-walker, rtl of b9d22dc |
| port traces after restructuring | equal to the trial RTL, cycle for cycle | 10 of 10 runs equal | make port-traces, de6eb05 |
| functional ECO | at most 200 cells, proved equivalent | not started | |

## What is closed and what is open

Closed: the specification (doc/spec.rst), the interface description
(doc/interface.rst), the design review table (doc/design_review.rst), the
full RTL with the walker carry loop, bucket loop and responder
restructured, the testbench with mutants and coverage, the constraints for
both modes, the flow through detailed placement with scan insertion, the
floorplan target script and the early sign-off on the placed database.

Open, in the order of the work:

* Sign-off misses on run 5 (signoff/pending): setup at SS (-153.5 ps),
  clock slew on one gated leaf, data slew and port buffers, routing rule
  misses that the router did not report, DRC and LVS of the streamed GDS,
  the netlist-to-RTL comparison (gate-level simulation and the equivalence
  to the synthesized netlist pass), unread inputs without a listed reason,
  and crossing entries whose names were corrected after the run.
* Timing. Run 6 clocks the SRAMs from the register tree, which took the
  query buffer's read address from -191 ps to -47 ps at global route, but
  the responder's precompute and record sum and the walker outputs miss by
  about 100 ps there (runs/run06_register_tree_srams.rst). The repair stage
  on the routed database (`make eco`) has not run yet.
* Walker carry loop reserve. The loop meets at placement with no margin
  and misses by 29 ps at global route, where the specification reserves
  100 ps after routing for the functional ECO. A shorter loop, in which
  the carry selects among outcomes computed for every start lane, is being
  measured in a module flow.
* Clock tree skew. The ``clk`` insertion delay spans 224 to 512 ps over the
  register clock pins after the tree (run 5); clock-gated branches are
  clocked last, which costs hold buffers on scan paths.
* `make ci` runs the function checks beside the flow through detailed
  placement, about 35 minutes at 8 threads against an aim of 20; global
  placement alone takes 15 minutes.
* Size: 68,555 synthesized and about 85,000 routed cells against the
  requirement's "about 50,000". The specification's limits file plans
  100,000 cells, so the size check does not show the overshoot.
* Answers that arrive at line rate right behind another query lose two
  cycles each, because the responder's precompute waits for the head's
  walker fields. Forwarded traffic keeps the full rate.
* Four mutants survive (a clock gate held on, an info gate, a bank enable
  and the clk side of a cfg_clk reset); the first three cannot change any
  port, the fourth needs synchronizer latencies that the specification
  does not give.
* The walker region's placement density (at most about 60% in the
  specification) is not measured yet.
* RTL freeze is not declared. From the synthesized area (8,730 um2 of
  cells by Liberty, 8,146 um2 of macros by LEF), 50% utilization at 4:1
  gives a core of 367.4 x 91.9 um and a die of 371.8 x 96.2 um
  (35,755 um2). The macro row needs 347.9 um of the core's length and
  67.2 um of its height, so it fits.
* The functional ECO.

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
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants` beside the flow through detailed placement, then the floorplan target script and `signoff run --early` on the placed database |
| `make place`, `make cts`, `make route`, `make eco`, `make finish` | the flow up to each stage; each stage is redone only when the content of its inputs changes |
| `make views` | the hand-off views: GDS, LEF, netlist and SDC, Liberty and SPEF for the slow and fast corners |
| `make signoff` | everything from a clean checkout to the views, then `signoff run` in full and the project's own checks (layout targets, scan shift, four-state reset) |
| `make prove-walker` | the equivalence proof of the walker's W2 against the trial RTL (hours) |
| `make port-traces` | compares the port traces of the checkout with the trial RTL (revision d69f656) over every bench run |
| `make picture` | the layout picture of a stage (`PICTURE_STAGE=3_place`) |

Build results go to `build/`, which may be a link to a cache folder.
