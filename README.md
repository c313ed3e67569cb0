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

**Status: not signed off.** The trial RTL is placed at full size. Routing,
sign-off after placement and the functional ECO have not run yet.

## Targets and results

| Target | Specification | Measured | Run, revision |
|---|---|---|---|
| clk setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 at sign-off; within 5% of the period (-56 ps) at placement | -5,399 ps placed, no timing repair | run 1, 448f59c |
| hold at FF, 8 ps uncertainty | slack >= 0 | -11.6 ps placed, before the clock tree | run 1, 448f59c |
| size | about 50,000 cells, 14 SRAMs | 84,530 synthesized, 92,751 placed, 14 macros | run 1, 448f59c |
| SLVT share | at most 28% of cells | 0% | run 1, 448f59c |
| outline | strip about 4:1, 50% starting utilization | 364.3 x 94.2 um die, 57% effective utilization | run 1, 448f59c |
| pin edges | ingress and tick west, egress east, register port and scan west at the north end | 857 of 857 signal pins on their edge | run 1, 448f59c |
| layers | signal M1 to M7, M8 and M9 power | M2 to M7 signal, M8 and M9 supply pins (placement only) | run 1, 448f59c |
| static IR drop | at most 3% per rail | not measured | |
| latency | at most 12 cycles | 10 to 11 cycles by design; bench figure not yet measured on the RTL | |
| throughput | one verdict every two cycles, 32 bytes per cycle each way | not yet measured on the RTL | |
| functional ECO | at most 200 cells, proved equivalent | not started | |

## What is closed and what is open

Closed: the specification (doc/spec.rst), the interface description
(doc/interface.rst), the design review table (doc/design_review.rst), the
full RTL, the constraints for both modes, the flow through detailed
placement with scan insertion, the floorplan target script and the early
sign-off on the placed database.

Open, in the order of the work:

* The testbench does not pass on the RTL yet (see signoff/pending).
* Restructuring of the walker carry loop, the bucket loop and the responder
  paths, to bring placed timing within 5% of the period.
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
| `tclsh scripts/port_traces.tcl` | compares the port traces of the checkout with the trial RTL (tag `trial-rtl`) over every bench run |

Build results go to `build/`, which may be a link to a cache folder.
