# DUNLEER-RRL

DUNLEER-RRL is the DNS response-rate-limit and sinkhole slice of a DNS
mitigation chip, one slice per 200GbE port. It takes validated UDP/53
queries on a 256-bit AXI4-Stream, hashes each question name with the
client's /24 or /56 prefix into a token bucket, matches the name in a
two-way policy table, and forwards, drops, truncates or answers the query
with an A, AAAA or NODATA record. It is implemented flat in ASAP7 at
900 MHz with 14 SRAM macros (`dunleer_rrl`).

![Placed layout, run 1](doc/placed_run01.png)

*Placed design of run 1 (revision 448f59c): 360 x 90 um, the bucket and
policy macros as five facing pairs along the south edge, the query buffer
stacked at the east end.*

**Status: not signed off.** The trial RTL is placed at full size and its
testbench passes. The bucket loop and the responder are restructured with
port traces equal to the trial RTL; the walker carry loop is not yet.
Routing, sign-off after placement and the functional ECO have not run.

## Targets and results

| Target | Specification | Measured | Run, revision |
|---|---|---|---|
| clk setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 at sign-off; within 5% of the period (-56 ps) at placement | -5,182 ps placed, no timing repair, from the serial walker chase | run 2, d69f656 |
| hold at FF, 8 ps uncertainty | slack >= 0 | -10.4 ps placed, before the clock tree | run 2, d69f656 |
| size | about 50,000 cells, 14 SRAMs | 83,279 synthesized, 91,716 placed, 14 macros (QUERIES_IN_FLIGHT 16) | run 2, d69f656 |
| SLVT share | at most 28% of cells | 0% | run 1, 448f59c |
| outline | strip about 4:1, 50% starting utilization | 364.3 x 94.2 um die, 57% effective utilization | run 1, 448f59c |
| pin edges | ingress and tick west, egress east, register port and scan west at the north end | 857 of 857 signal pins on their edge | run 1, 448f59c |
| layers | signal M1 to M7, M8 and M9 power | M2 to M7 signal, M8 and M9 supply pins (placement only) | run 1, 448f59c |
| static IR drop | at most 3% per rail | not measured | |
| latency | at most 12 cycles | 10 cycles (bench_latency_cycles) | signoff run --only design,bench,coverage, 370ddb9 |
| throughput | one verdict every two cycles, 32 bytes per cycle each way | 2.0 cycles per verdict, 1.0 beat per cycle in and out; 2 cycles lost per table access | same run, 370ddb9 |
| testbench, coverage | bench passes; 90% of lines and branches | design 14 of 14, bench 14 of 14, coverage 3 of 3 | same run, 370ddb9 |
| mutants | 26 of 30, 14 of 20 control | not judged: the workload run fails on the RTL as Yosys reads it (pending) | same run, 370ddb9 |
| port traces after restructuring | equal to the trial RTL, cycle for cycle | 10 of 10 runs equal | scripts/port_traces.tcl, 955ca40 |
| functional ECO | at most 200 cells, proved equivalent | not started | |

## What is closed and what is open

Closed: the specification (doc/spec.rst), the interface description
(doc/interface.rst), the design review table (doc/design_review.rst), the
full RTL, the constraints for both modes, the flow through detailed
placement with scan insertion, the floorplan target script and the early
sign-off on the placed database.

Open, in the order of the work:

* Mutants: with no mutant on, the workload run fails on the RTL as Yosys
  reads it, so no mutant is judged (signoff/pending).
* Restructuring of the walker carry loop (W2). A group-exit form of W2
  reached -128 ps in a module flow (trial -4,077 ps) and matched the trial
  walker over 2.3 M random cycles, but its combinational equivalence proof
  did not finish, so it has not landed. The bucket loop and the responder
  are restructured and meet timing in a module flow, but have not been
  placed (runs/restructure_lookup_responder.rst).
* Answers that arrive at line rate right behind another query lose two
  cycles each, because the responder's precompute waits for the head's
  walker fields. Forwarded traffic keeps the full rate.
* `make ci` takes about an hour, most of it global placement (28 minutes
  at 8 threads), against an aim of 20 minutes.
* The size is about 66% over the planned 50,000 cells (runs/run02_trial16_place.rst).
  The specification's limits file plans 100,000 cells, so the size check
  does not show this.
* Clock trees, routing, GDS and the full sign-off in both modes.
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
| scripts/ | the project's own checks (floorplan targets, port traces, layout picture) |
| runs/ | the run table and the run records |
| doc/ | specification, interface description, design review |

## Tools and commands

The project needs the machine's `signoff` command, which is its sign-off,
and Yosys (with `read_slang`), OpenROAD, Verilator, KLayout and tcllib.
The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

| Command | Does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench`, then the flow through detailed placement with the floorplan target script and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan, scan swap, global placement with scan stitching, detailed placement |
| `make picture` | the layout picture of a stage (`PICTURE_STAGE=3_place`) |
| `tclsh scripts/port_traces.tcl` | compares the port traces of the checkout with the trial RTL (revision d69f656, tag `trial-rtl`) over every bench run |

Build results go to `build/`, which may be a link to a cache folder.
