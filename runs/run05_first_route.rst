Run 5: first routed database
============================

Run 5 takes the RTL of run 4 (de6eb05) through the whole flow with the
fixes that run 4 called for: the SRAMs clocked by copies of leaf buffers,
balanced levels in the clock tree, legal scan enable names, scan outputs
gated by ``scan_en``, and ``scan_en`` bounded into ``cfg_clk`` as in shift.
It ran in its own checkout at 6 threads. Synthesis to the clock tree ran at
2eee841, global routing at 44761ff, detailed routing at 5a3c232 (the
stages in between changed only routing and finishing scripts).

=========================  ==========  ==========  ==========
Figure                     Placed      Tree        Global rt.
=========================  ==========  ==========  ==========
setup WNS (ps)             -27.1       -95.6       -191.4
setup TNS (ns)             -0.27       -2.46       -8.30
hold WNS (ps)              -10.1       -31.8       +4.2
hold TNS (ns)              -2.92       -5.23       0
cells                      71,519      81,096      85,515
cell area (um2)            9,872       10,717      11,040
SLVT share                 4.1%        5.5%        5.2%
=========================  ==========  ==========  ==========

Global routing ended without overflow at a 20% layer adjustment (the
command stops on overflow). Hold was met after repair on global-route
parasitics. The clock tree spread ``clk`` over 244 ps of setup skew,
against 314 ps in run 4.

Setup at global route is lost on the query buffer's read address::

  clkbuf_leaf_152_clk_regs/Y (BUFx8_ASAP7_75t_L)          505.1
  u_response.u_egress.skid_count[1]$_SDFF_PN0_/CLK       508.3
  ...
  u_qbuf1.u_ram/raddr_in[4] (fakeregfile_128x64)        1504.8
  clkbuf_macro_u_qbuf1_u_ram/Y (BUFx8_ASAP7_75t_L)      1380.4  (capture)
  slack                                                 -191.4

The tree builder puts the register sinks of ``clk`` on a tree of their own
(``clk_regs``) behind three delay buffers. Run 5 copied leaves of the other
part, which drives the clock gates, so the SRAMs were clocked about 120 ps
before the registers around them. From 776ee1b the copies are taken from the
register tree's leaves, which on run 4's placement gave a ``clk`` insertion
delay of 223 to 491 ps before repair (267 ps spread, against 390 ps).
Run 6 carries that fix.

The project's own checks on the global-routed database (its netlist
written by ``write_verilog``):

======================  =====================================================
Check                   Result
======================  =====================================================
``check_scan_shift``    8 chains flush, lengths 1,390 to 1,391 on ``clk`` and
                        90 on ``cfg_clk``, 9,824 of 9,824 scan registers
``check_x_reset``       no unknown control output in 2,492 ``clk`` and 278
                        ``cfg_clk`` samples after each reset
``check_layout``        SLVT 5.2%, die 364.34 x 94.23 um (3.87:1),
                        utilization 59.7%, 857 of 857 pins on their edge,
                        ``clk`` insertion 224 to 512 ps over 9,748 register
                        clock pins
``check_floorplan``     72 of 72 on the placed database
``signoff --early``     lock, placement, exceptions, constrained and sdc pass
                        on the placed database
======================  =====================================================

Detailed routing
----------------

Detailed routing at 6 threads started from 33,577 violations, reached
6,847 after the first repair pass and 5,475 after the second (each about
30 minutes at 28 GB), then fell quickly to 0 after 16 passes, 2 hours in
all. No antenna violation was found. The stage reports +29 ps setup and
-52.7 ps hold on its own extraction. The GDS was streamed from this
database directly (the repair stage on the routed database did not run).

Sign-off
--------

``signoff run signoff/dunleer_rrl.toml`` on the routed database and GDS
(15 minutes at 10 cores): 19 checks pass, 10 fail, and each failure stands
in signoff/pending with its figure.

==============  ======  ===================================================
Check           Result  Figure
==============  ======  ===================================================
slack           fail    setup -153.5 ps at SS in func (173 endpoints, TNS
                        -6.57 ns), +144.8 ps at TT; hold +1.5 ps at FF;
                        shift passes at every corner
clocks          fail    clock slew 163.6 ps (limit 60) at 32 register pins
electrical      fail    194 pins over the 320 ps data slew at SS, 11 ports
                        without a buffer
ir              pass    2.0% on VDD, 1.95% on VSS (limit 3%)
power           pass    80.2 mW on the workload at TT (64.6 mW in macros)
routing         fail    11,625 corner-spacing and end-of-line misses
drc             fail    V1.M2.EN.2 21,979, M3.S.6 2,532, M2.S.6 475
lvs             fail    15 M2 wires of the database missing from the GDS
rtl             fail    1,497 registers reported as differing, 251 unmatched
equiv, gatesim  pass    final equals synthesized; bench on both netlists
structure       fail    80 unread inputs without a listed reason
crossings       fail    entries named flattened registers by hierarchy
==============  ======  ===================================================

The worst setup path is the query buffer's read address, captured by an
SRAM that was clocked about 120 ps early (above); run 6 carries the fix.
The router reported no violation, while sign-off's rule check and the
kit's deck find corner-spacing and via-enclosure misses on M2 to M4, so
the router's rule set and the streaming of short M2 segments are the
first places to look.
