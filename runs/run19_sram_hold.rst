Run 19: run 18's repair stage with more hold at the SRAM inputs
================================================================

Run 18 missed hold at sign-off by 2.5 ps at two SRAM data inputs of
``u_qbuf3``, which its repair stage had left at +10 ps before the repaired
nets were routed again. Run 19 starts from run 18's routed database (the
stages from synthesis to detailed routing are copied, with their stamps)
and runs the repair stage of 01ef54a, which repairs paths into the SRAMs
against the SDC's 8 ps of hold uncertainty and 15 ps more. On run 18's
finished database 93 of 1,060 SRAM inputs read under +25 ps.

A first try set a hold margin of 20 ps on every endpoint. Its hold repair
inserted 3,463 buffers, changed 6,160 cells and took the wires of 12,988
nets, and it was stopped before routing.

Repair stage
------------

The stage repaired as run 18's up to hold: 8 leaves split, 49 leaf drivers
and 8 dummy loads moved, 92 slew buffers, 296 cells resized and setup at
+5.0 ps against its margin. Hold repair inserted 219 buffers (run 18: 163)
and ended at +10.0 ps. In all 456 cells changed and 1,728 nets were routed
again. The first routing attempt stopped on DRT-1231 at
``u_front.u_descriptors.g_info[11].stored[29]/D``, as in runs 17 and 18,
and the second attempt routed the rest.

Sign-off
--------

``signoff run signoff/dunleer_rrl.toml -D run=run19 --record -j 8``::

  SIGNOFF OPEN dunleer_rrl (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup reads +3.3 ps and hold -0.2 ps at sign-off.

The failing items::

  fail hold/func/FF: -0.000218 ns (at least 0), u_response.u_responder.u_precompute.result[179]$_DFFE_PP_/QN to u_response.u_responder.output_last_lane[4]$_DFFE_PP_/D; 1 of 23558 endpoints miss, by 0.000218 ns in all [open: hold -2.5 ps at FF in func and shift (2 of 23,558 endpoints, qbuf_write_data[217] to u_qbuf3.u_ram/wdata_in[25] and one more SRAM data input of u_qbuf3) at sign-off on run 18 (RT
  fail hold/shift/FF: -0.000218 ns (at least 0), u_response.u_responder.u_precompute.result[179]$_DFFE_PP_/QN to u_response.u_responder.output_last_lane[4]$_DFFE_PP_/D; 1 of 23558 endpoints miss, by 0.000218 ns in all [open: hold -2.5 ps at FF in func and shift (2 of 23,558 endpoints, qbuf_write_data[217] to u_qbuf3.u_ram/wdata_in[25] and one more SRAM data input of u_qbuf3) at sign-off on run 18 (R

Every other check passes, clock slew and the SRAM inputs' hold among
them, and the mutants leave the same five survivors. The flow's own
report after routing read the same miss (-0.2 ps), so the repaired hold of
+10 ps was again lost in the routing of the repaired nets, this time at a
register of the responder.

``make own-checks OUT=build/run19`` passes the layout, scan shift (8
chains, 11,203 of 11,203 registers), four-state reset and walker density
(54.5%) checks, and fails clock skew at 72.4 ps at SS and 64.4 ps at FF
against 60 and 40 (run 18: 69.1 and 61.3 ps).

The pending row that this sign-off read still named run 18's miss, as the
bracketed text shows; the row now names run 19's.
