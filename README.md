# DUNLEER-RRL

DUNLEER-RRL is the DNS response-rate-limit and sinkhole slice of a DNS
mitigation chip, one slice per 200GbE port. It takes validated UDP/53
queries on a 256-bit AXI4-Stream, hashes each question name with the
client's /24 or /56 prefix into a token bucket, matches the name in a
two-way policy table, and forwards, drops, truncates or answers the query
with an A, AAAA or NODATA record. It is implemented flat in ASAP7 at
900 MHz with 14 SRAM macros (`dunleer_rrl`).

![Placed layout, run 5](doc/placed_run05.png)

*Placed design of run 5 (RTL of de6eb05): a 364.3 x 94.2 um die, the bucket
and policy macros as five facing pairs along the south edge, the query
buffer stacked at the east end. The routed picture follows the first routed
database.*

**Status: not signed off.** The restructured RTL (walker carry loop, bucket loop,
responder) is placed within 5% of the period and proved or traced equal to
the trial RTL; the testbench, coverage and mutant checks pass. The first
full pass through clock tree and routing is in progress (run 5): it met
hold and had no overflow at global routing, and misses setup by 191 ps
there on the query buffer's read address, which run 6 addresses. No GDS has
been signed off, and the functional ECO has not started.

## Targets and results

| Target | Specification | Measured | Run, revision |
|---|---|---|---|
| clk setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 at sign-off; within 5% of the period (-56 ps) at placement | -27.1 ps placed (run 5), -36.0 ps (run 4); -191.4 ps at global route (run 5) | runs 4 and 5, de6eb05 RTL |
| walker carry loop reserve | at least 100 ps after routing | 0 ps after placement repair (run 4); not measured on a routed database yet | run 4, run 5 |
| hold at FF, 8 ps uncertainty | slack >= 0 | +4.2 ps after repair at global route; not measured on a routed database yet | run 5 |
| size | about 50,000 cells, 14 SRAMs | 68,555 synthesized, 71,519 placed, 85,515 at global route, 14 macros (QUERIES_IN_FLIGHT 16) | run 5 |
| SLVT share | at most 28% of cells | 5.2% at global route | run 5 |
| outline | strip about 4:1, 50% starting utilization | 364.3 x 94.2 um die (3.87:1), 59% utilization after the clock tree | run 5 |
| pin edges | ingress and tick west, egress east, register port and scan west at the north end | 857 of 857 signal pins on their edge | scripts/check_layout.tcl, run 4 |
| layers | signal M1 to M7, M8 and M9 power | signal M2 to M7, supply mesh on M8 and M9 | run 5 |
| static IR drop | at most 3% per rail | not measured | |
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

* Routing and sign-off. Run 5 is the first database past global routing
  (runs/run05_first_route.rst). Its SRAMs were clocked about 120 ps
  before the registers around them, so the query buffer's read address
  misses setup by 191 ps at global route. Run 6 takes the SRAM clocks from
  the register tree. The full `signoff run` in both modes has not run on a
  routed database yet.
* Walker carry loop reserve. The loop meets at placement with no margin,
  where the specification reserves 100 ps after routing for the functional
  ECO. The routed-database repair stage (`make eco`) targets it, and a
  shorter loop (the carry selecting among outcomes computed for every start
  lane) is being measured.
* Clock tree skew. Clock-gated branches are clocked up to 270 ps after the
  free ones before repair (run 4's placement with the current tree
  settings), which costs hold buffers on scan paths.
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
