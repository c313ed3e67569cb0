Runs
====

Each row is one run of the flow on a committed revision. Slack is at the
slow corner (SS, 0.63 V, 100 C) with 5% derates, 10% on the macros and
30 ps of setup uncertainty, hold at the fast corner with 8 ps, as the
flow's last stage reports it (sign-off figures are in the run record).
Clocks are ideal before the clock tree. Area is standard-cell area
without macros, taps and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Revision
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
     - Record
   * - 1
     - 448f59c (QUERIES_IN_FLIGHT 24)
     - detailed placement
     - -5,399
     - -674.0
     - -11.6
     - not routed
     - not routed
     - 92,751
     - 12,043
     - run01_trial_place.rst
   * - 2
     - d69f656 (trial RTL, QUERIES_IN_FLIGHT 16)
     - detailed placement
     - -5,182
     - -661.0
     - -10.4
     - not routed
     - not routed
     - 91,716
     - 11,709
     - run02_trial16_place.rst
   * - 3
     - 955ca40
     - global placement, stopped
     - not reached
     - not reached
     - not reached
     - not routed
     - not routed
     - not reached
     - not reached
     - stopped when its session ended, no record
   * - 4
     - RTL of de6eb05, flow of c79c2b6 to ac95680
     - clock tree; global routing done, detailed routing stopped
     - -120.4 (global route)
     - -23.1 (global route)
     - -89.3 (global route)
     - 0 at 20% adjustment
     - not routed
     - 88,101
     - 11,226
     - run04_walker_groups.rst
   * - 5
     - RTL of de6eb05, flow of 2eee841 to 5a3c232
     - GDS and sign-off (routing repair stage not run)
     - -153.5 (sign-off, SS)
     - -6.57 (sign-off)
     - +1.5 (sign-off, FF)
     - 0 at 20% adjustment
     - 0 by the router; 11,625 at sign-off
     - 85,515
     - 11,040
     - run05_first_route.rst
   * - 6
     - RTL of de6eb05, flow of 372b162, detailed routing at 43d64c3
     - GDS from detailed routing and sign-off (repair stage stopped)
     - -133.9 (sign-off, SS)
     - -5.75 (sign-off)
     - -10.4 (sign-off, FF)
     - 0
     - 0 by the router and at sign-off
     - 84,888
     - 10,989
     - run06_register_tree_srams.rst
   * - 7
     - 060fb38
     - global routing, stopped in its setup repair
     - -107.3 (before repair)
     - -7.9 (before repair)
     - -28.0 (before repair)
     - 0
     - not routed
     - 88,419 (tree)
     - 11,358 (tree)
     - run07_ports_leaves.rst
   * - 8
     - e572df1, detailed routing at 9f6a37b
     - global routing; detailed routing restarted at 5eebde5, stopped in its 49th pass with 3 violations
     - -94.2
     - -1.24
     - -2.9
     - 0
     - not routed
     - 91,988
     - 11,719
     - run08_register_names.rst
   * - 9
     - 38b3b70
     - clock tree, stopped in its repair
     - -334.7 (tree, before repair)
     - -153.2 (tree, before repair)
     - not reached
     - not routed
     - not routed
     - not reached
     - not reached
     - run10_clock_gates_chains.rst
   * - 10
     - 41d03a2 (synthesis of run 9), detailed routing at 025c1cc
     - detailed routing; repair stage stopped
     - -58.6
     - -1.37
     - +1.1
     - 0
     - 0
     - 82,062 (global routing)
     - 11,089 (global routing)
     - run10_clock_gates_chains.rst
   * - 11
     - 060fb38 with the branch balancing of 3b7e6d9, from run 10's placement
     - clock tree, stopped in its repair
     - -132.6 (tree, before repair)
     - not reached
     - not reached
     - not routed
     - not routed
     - not reached
     - not reached
     - run11_balance.rst
   * - 12
     - 90e281e (responder at line rate)
     - clock tree, stopped in its repair
     - -33.0 (placement)
     - -0.19 (placement)
     - -9.5 (placement)
     - not routed
     - not routed
     - 80,703 (placement)
     - 10,999 (placement)
     - run12_line_rate_layout.rst
   * - 13
     - 90e281e, run 12's placement, tree repair at 0 ps margin (flow settings of 041fe09); detailed routing with the flow of c0241f7, repair stage with 33c3878 and later
     - detailed routing (9,840 s, no violation) and sign-off; the repair stage stopped in its detailed routing (DRT-1231)
     - -104.5
     - -3.06
     - -21.2 (sign-off)
     - 0
     - 0
     - 84,818
     - 11,596
     - run13_routed.rst, run12_line_rate_layout.rst
   * - 14
     - as run 13 without balancing
     - clock tree, stopped in its repair
     - -120.1 (tree, before repair)
     - not reached
     - not reached
     - not routed
     - not routed
     - not reached
     - not reached
     - run12_line_rate_layout.rst
   * - 15
     - as run 14, worst endpoints only
     - clock tree, stopped in its repair
     - -120.1 (tree, before repair)
     - not reached
     - not reached
     - not routed
     - not routed
     - not reached
     - not reached
     - run12_line_rate_layout.rst
   * - 16
     - 90e281e, flow of 4591aca with the global-route stage of e3f24fa, 12 threads
     - detailed routing (6,102 s, no violation) and sign-off; the repair stage's detailed routing ended by the out-of-memory killer, run again
     - -80.9
     - -1.62
     - +4.7 (met at sign-off)
     - 0
     - 0
     - 85,004
     - 11,615
     - run16_tree_repair.rst
   * - 17
     - 7075a82 (RTL with wrap bits, hash H1 and H2, walker W1 chase), 12 threads; repair stage of c4f37b3, then f50d155
     - detailed routing (4,949 s, no violation); first repair attempt ended at 4 M1 violations (split clock drivers off the rows), repair stage running again
     - -14.8
     - -0.07
     - -3.3
     - 0
     - 0
     - 82,894
     - 11,645
     - run17_head_rtl.rst
   * - 18
     - 7075a82, as run 17, 12 threads; repair stage of 3f62d91 with the reserve of 44a23a8 (leaf centering, 5 ps margin, the whole carry loop's reserve)
     - repair stage and finish; the stage's routing was killed by the OOM killer and its session run again by hand on the stage's saved database
     - +3.8
     - 0
     - -2.5
     - 0
     - 0
     - 83,160
     - 11,816 with taps
     - run18_rebuild.rst, eco18_label_type.rst
   * - 19
     - 7075a82, run 18's stages to detailed routing; repair stage of 01ef54a (SRAM inputs against 15 ps more hold uncertainty)
     - repair stage, finish and sign-off: SIGNOFF OPEN, 27 checks passed, hold -0.22 ps at one endpoint
     - +3.3
     - 0
     - -0.2
     - 0
     - 0
     - 83,216
     - not read
     - run19_sram_hold.rst
   * - 20
     - 7075a82, run 19's stages to the repair stage; hold touch-up stage of 714c777
     - hold touch-up, finish and sign-off: SIGNOFF PASS, 28 checks passed
     - +3.3
     - 0
     - +5.6
     - 0
     - 0
     - 83,230
     - 11,684.1
     - run20_hold_touchup.rst
   * - 20 ECO
     - 7075a82 with the customer's revision, on run 20's routed database; ECO stage of 5ac090e, threshold touch-up of 9bec763
     - ECO, touch-up, finish and sign-off: 28 checks passed, equivalence undecided on the CRC registers (tool row)
     - +3.3
     - 0
     - +5.4
     - 0
     - 0
     - 83,409
     - 11,705.5
     - eco20_label_type.rst
   * - 21
     - 7075a82, run 20's stages to the repair stage; hold stage with the clock skew trim of 2041161
     - hold stage with the trim, finish and own checks: clock skew 84.1 ps at SS and 79.2 ps at FF, worse than run 20; trim taken out of the flow
     - -7.1
     - -0.007
     - -19.5
     - 0
     - 0
     - 83,220
     - not read
     - run21_skew_trim.rst
   * - 22
     - 46a0de1 (register port and walker fixes), the flow of run 20 and the clock touch-up stage of 87e0fd0
     - hold touch-up, clock touch-up, finish and sign-off: SIGNOFF PASS, 28 checks passed
     - +4.7
     - 0
     - +4.7
     - 0
     - 0
     - 83,334
     - 11,673
     - run22_rtl_fixes.rst
   * - 22 ECO
     - 46a0de1 with the customer's revision, on run 22's finished database; ECO stage of c74b2f6, threshold touch-up as at 87e0fd0
     - ECO, touch-up, finish and sign-off: 28 checks passed, equivalence undecided on the CRC registers (tool row); 11,215 of 11,215 scan registers in the chains
     - +3.1
     - 0
     - +5.2
     - 0
     - 0
     - 83,501
     - 11,693
     - run22_rtl_fixes.rst
   * - 23
     - 46a0de1, run 22's stages to the tree with the tree trimmed on the measured clock wire model, run 22's flow after it (trial)
     - detailed routing; skew check 71.0 ps at SS and 56.0 ps at FF routed, 38.6 and 45.9 ps after a threshold-only trim; the repair stage stopped in global routing (GRT-0116)
     - -15.2
     - -0.083
     - -16.9
     - 0
     - 0
     - 83,191
     - 11,611
     - run23_tree_trim.rst

The stage-to-stage slack of run 6's worst endpoints is in
correlation_run06.rst.

Records of RTL changes and traces outside the flow runs: responder_line_rate.rst,
restructure_lookup_responder.rst, answer_rate_mixes.rst (the lost cycle of
two traffic mixes, with the review of its proposed fix),
responder_wrap_bit.rst (descriptor entries reused while the egress holds a
frame), restructure_hash_h1.rst (the hash unit's H1 sum and H2 bucket
paths) and restructure_walker_w2.rst (the label walker's W2 outputs and
carry loop, measured unit by unit before a layout run).
