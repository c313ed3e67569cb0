Run 13: routed layout of the line-rate RTL
==========================================

Run 13 lays out 90e281e from run 12's placement (run12_line_rate_layout.rst
gives its tree and global routing). Its detailed routing ran with the flow
of c0241f7 at 12 threads, and its repair stage with the flow of 33c3878.

Detailed routing
----------------

The stage ended in 9,840 s with no violation and no antenna violation
(reports/route.drc.rpt, route.antenna.rpt). An earlier attempt had been
stopped in its fourth pass, which this attempt shows was about to end the
large passes.

=====  ==========  ============
Pass   Violations  Elapsed
=====  ==========  ============
0      37,367      30 min
1      7,064       47 min
2      5,966       37 min
3      333         27 min
4      29          7 min
5-7    4, 4, 0     4 min
=====  ==========  ============

Most of the violations left after the third pass were end-of-line
keep-outs and spacing on M2 and M3 (2,358 M2 keep-outs of 5,966), the two
layers that global routing filled to 43% and 41%. The peak memory was
33.7 GB.

On the extracted SPEF the routed database reads:

==================  ==========  ==========
Figure              Global      Detailed
                    routing     routing
==================  ==========  ==========
setup WNS (ps)      -92.4       -104.5
setup TNS (ns)      -2.55       -3.06
hold WNS (ps)       -20.5       -23.8
hold TNS (ns)       -2.47       -3.32
cells               84,818      84,818
==================  ==========  ==========

The table of the worst 200 endpoints through all four stages is in
correlation_run13.rst.

Late walker leaves
------------------

The worst setup group at global routing and after routing starts at
``u_front.u_walker.leave_carry[189]`` (a W1 register), whose clock
arrives 45 ps after the rest of its gate's leaves. Its branch is:

::

  clkbuf_leaf_11_u_front.u_walker.u_gate_w1.gated_clk                BUFx12   in 425.1
  clkbuf_1_0__f_u_front.u_walker.u_gate_w1.gated_clk                 BUFx12   in 388.4  fanout 9
  clkbuf_balance_clkbuf_1_0__f_u_front.u_walker.u_gate_w1.gated_clk_7 BUFx4   in 363.0
  clkbuf_balance_clkbuf_1_0__f_u_front.u_walker.u_gate_w1.gated_clk_6 BUFx4   in 337.5
  clkbuf_0_u_front.u_walker.u_gate_w1.gated_clk                      BUFx12   in 308.3
  u_front.u_walker.u_gate_w1.u_icg                                    ICGx1    in 286.7

``clkbuf_1_0__f`` drives eight leaf buffers and one register. The leaf
passes of the branch balancing take the driver of each register's clock
net as a leaf, so they judged this driver by its one early register and
put two delay buffers in front of it, which delayed its eight leaves
(160 registers) as well. Six egress region heads (``first_clk_region1``
and ``second_clk_region1``) had one such buffer each.

A leaf pass now delays only the register loads of a driver that also
feeds clock buffers, and the repair stage moves delays already placed
above such a driver onto its registers. On run 13's global-route
database with placement parasitics this took setup from -76.4 to
-68.2 ps, and the walker's worst startpoint became ``w1_bytes[137]``,
whose paths are about 1,000 ps of logic, so the skew fault was only part
of the walker's miss. Hold on that estimate fell from +10.0 to +0.5 ps on
the walker carry, because the W1 launch clock came earlier.

Repair stage
------------

The repair stage read the routed database at -104.5 ps setup and -21.2 ps
hold on its own extraction, and -95.1 ps once the seven delays were moved
(the moved clock nets keep their extracted parasitics until they are
routed again). The setup repair ended at -62.1 ps with pessimism removal
off (1,642 cells resized, 1,112 of them threshold swaps), and hold repair
inserted 410 buffers for 568 endpoints. 3,526 nets were routed again.

Sign-off before the repair stage
--------------------------------

Because the repair stage had not ended, the routed database was streamed
as it stands (the finish stage on ``5_route.odb``, in ``build/run13n``) and
signed off in full with ``signoff run signoff/dunleer_rrl.toml -D
run=run13n --record``: SIGNOFF OPEN, 25 checks passed, slack, clocks and
electrical open. Routing, DRC, LVS, equivalence (6 of 6), the comparison
with the RTL, gate-level simulation (22 of 22), bench (15 of 15),
coverage, mutants, crossings, power and IR drop pass.

::

  fail setup/func/SS: -0.10449 ns (at least 0), u_front.u_walker.leave_carry[189]$_DFF_P_/QN to u_front.u_hash.walk_record_valid$_SDFF_PN0_/D; 88 of 22489 endpoints miss, by 3.061 ns in all
  fail hold/func/FF: -0.021248 ns (at least 0), u_response.beat_data[213]$_DFFE_PP_/QN to u_response.u_egress.skid_second[213]$_DFF_P_/D; 290 of 22483 endpoints miss, by 2.445 ns in all
  fail slew/func/TT: 124.21 ps (at most 60), qbuf_write_addr[2]$_DFF_P_/CLK; 45 of 10683 pins over
  fail port_skew/func/FF/clk: 0.060629 ns (at most 0.05555), qbuf_write_data[210]$_DFF_P_/CLK at 0.323, mean 0.2624; 1 of 971 port registers over
  fail slew/func/SS: 27 pins over; worst _086206_/A 0.3402 ns (at most 0.32)

The flow's own report of the routed stage (-104.5 ps setup, -23.8 ps
hold) is within 3 ps of sign-off's. IR drop is 1.99% on VDD and 1.95% on
VSS, and power 81.8 mW on the workload at TT.

The walker carry loop reads -4.8 ps at sign-off into ``carry[7]``, so
the 100 ps reserve is missing entirely. The flow constrains the carry
registers with ``set_max_delay 1011`` for the reserve, yet
``scripts/endpoint_slack.tcl``, which reads that constraint, gives the
same -4.81 ps, so the constraint did not take effect and no repair
worked on the reserve. The cause was not traced in this run.

The clock slew miss is on the leaf ``clknet_2_0_0_u_front.u_ingress.p2_clk_region4``,
a BUFx16f whose 15 registers lie about 14 um away and which also drives
a dummy load buffer of the tree (``clkload109``), so the leaf split of the
flow skips it. The walker region's density is 60.7% in this database
(``scripts/check_density.tcl``, limit 60%).

Repair stage attempts
---------------------

Every attempt's repair is the same (setup -62.1 ps with pessimism removal
off, 1,642 cells resized, 410 hold buffers, +10.0 ps hold on its
estimate). Its detailed routing then stopped about eight minutes in with
DRT-1231 on ``u_registers.g_entry[3].ipv6_value[91]$_SDFFE_PN0N_/SE``:

=======  ======================================================  =========================================
Attempt  Change                                                  Result
=======  ======================================================  =========================================
1        3,526 nets of new, resized and moved cells routed again  DRT-1231
2        retry inside the session with the router's output       the process ended without an error
         captured (tee)
3        nets of 2,072 cells beside the 975 changed ones routed  DRT-1231 on the same pin; the retry inside
         again too (6,089 nets), retry reading the stage log      the session ended the process again
4        new and resized cells padded by a site on each side      DRT-1231 on the same pin
5        detailed routing in a session of its own; after a        the first route stopped on the same pin,
         DRT-1231 the stage removes the pin's net's wires and     the second, with ``scan_en_tree_0_366``
         routes again                                             routed again, passed that point (3,513
                                                                  violations at 40% of its first pass)
                                                                  and was still running when work stopped
=======  ======================================================  =========================================

The fourth attempt saved its legalized database. In it the cells within
about 2 um of the flop are the same as in the routed database (only the
fill is gone), and the router's pin access run alone on it finds an
access point for every connected pin, this one included. The pin thus
loses its access only among the wires that stay, as in the ECO case that
``signoff help closing`` describes, where removing the stopped nets'
wires cured it. The retry inside one session ended the process each time, so the
fifth attempt routes in a child session and retries from the stage's.
The padding of the fourth attempt is removed again.
