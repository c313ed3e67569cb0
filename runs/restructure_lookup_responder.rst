Restructuring of the bucket loop and the responder
==================================================

Both rewrites keep the trial RTL's cycle behaviour and were measured in a
module flow before they reach a full placement (run 3): Yosys
``synth -flatten``, ``dfflibmap`` and ``abc -D 1111`` on the ASAP7 LVT SS
libraries, then OpenSTA at 1,111 ps with 5% derates and no wire load,
with the macro read data arriving at 240 ps.

Bucket loop (``lookup_unit``, revision 3551f16)
-----------------------------------------------

L1 now registers the forwarded word and the selected half, since the
word that L2 forwards cannot change between a slot's L1 and L2 cycles.
The refill is a carry-save sum of the shifted elapsed time, one copy per
set mantissa bit, and the saturating shift became an overflow test of
the elapsed time against a mask taken from the shift. Three adders then
give the sum, the carry over the cap and the carry at 256 together, and
the limit decision no longer waits for the cap.

========================  ============  ============
Endpoint                  Trial (ps)    Now (ps)
========================  ============  ============
``l2_word``               -102.7        +86.7
``slip``                  -88.4         +161.5
``verdict_over_limit``    -54.5         +197.5
``verdict_action``        -116.3        +162.5
worst, TNS                -116.3, -1.9  +86.7, 0
========================  ============  ============

The placed trial missed L2 by 439 ps (run 2), about 320 ps worse than the
module flow, so L2 may still miss by about 230 ps at placement before
timing repair and SLVT.

The register set changed, so the rewrite was checked by simulation: the
trial and the new lookup unit ran side by side for 200 M cycles (six seeds
at 24 queries in flight, 10 M each at 16 and 32), with every output
compared every cycle. Three deliberately wrong versions (a wrong margin
constant, a 10-bit forward compare, an overflow mask off by one) each
failed within 25,000 cycles.

Responder (``answer_precompute``, ``responder``, revision 955ca40)
------------------------------------------------------------------

The address and port sums are built for each of the four frame layouts
and selected late, kept in carry-save form with the carry out of bit 15
wrapped into bit 0, and each checksum ends in one end-around add. The
last beat and lane of both answer kinds are computed before the verdict.

==============================  ==========  ==========
Endpoint group                  Trial (ps)  Now (ps)
==============================  ==========  ==========
precompute stage 1 sums         -1,114.6    +88.4
precompute stage 2 checksums    -473.9      +156.4
``beat_data``                   -504.6      +241.0
``r1_record_sum``               -315.2      +74.6
buffer read address and enable  -76.6       +120.4
==============================  ==========  ==========

The trial and new response paths ran side by side in 72 runs (16, 24 and
32 queries in flight, egress ready from 30 to 100%, sinkhole entries and
TTL rewritten at random), about 60,000 rewritten frames with no mismatch.
A copy with one wrong checksum constant failed at its first affected
AAAA answer.

Port traces
-----------

``tclsh scripts/port_traces.tcl trial-rtl`` built the trial RTL and
revision 955ca40 with the same bench, ran all ten bench runs with
``+trace`` and compared the ``PORTS`` checkpoints, a running CRC of every
port in every ``clk`` cycle, printed every 256 cycles::

    run '+test=resets': 341 checkpoints equal
    run '+test=random +seed=3 +trace': 67 checkpoints equal
    PORT TRACES PASS: 10 runs equal to trial-rtl

The script was seen to fail on a deliberately changed copy of 955ca40, in
which the ingress keeps four beats of buffer in reserve instead of three.
Every bench run still passed there, but the traces differed::

    run '+test=resets': first difference: now 'PORTS 60159 21d34f3c', reference 'PORTS 60159 9038ce54'
    PORT TRACES FAIL: 7 runs differ from trial-rtl

Not yet done
------------

Neither rewrite has been placed yet. The first placement of 955ca40 is not
yet recorded.
