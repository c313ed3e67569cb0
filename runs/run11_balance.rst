Run 11: gated branches and SRAM copies balanced after the tree
==============================================================

Run 10's tree read 109.3 ps of ``clk`` skew at SS and 68.2 ps at FF
(placement estimate), against the specification's 60 and 40 ps. Its
latest pins were the SRAM clock copies and the ingress bus stages behind
``u_gate_p2``, and its earliest a register behind a ``u_gate_w1`` clone.
The tree builder balances each gated branch coarsely against the free
registers, so whole branches come early or late.

``flow/lib/balance.tcl`` (3b7e6d9) takes the clock gates and the SRAM
clock copies as branch heads and the free registers' latency as the
target. A late gated branch is lifted (its gate's clock moved to the net
that drives its driver), a late SRAM copy is upsized through
``clock_copy_sizes`` and lifted at the largest size, and an early branch
gets a ``BUFx4`` delay buffer in front. Leaf passes only delay or upsize.
It runs after the tree (five branch passes and two leaf passes) and again
on global-route parasitics (three and one).

Tried alone on run 10's tree with a 40 ps window, it gave:

==========  ==============  ==============
Corner      Run 10 tree     balanced
==========  ==============  ==============
SS          109.3 ps        67.2 ps
FF          68.2 ps         52.8 ps
==========  ==============  ==============

Run 11 took run 10's placement with a 30 ps window at 4 threads. The
balancing added 206 delay buffers and made 9 lifts, and the repair after
the tree started from -132.6 ps (run 10 -134.4 ps). It was stopped in that
repair when run 12 started on the new responder RTL, so there are no
figures after the tree's repair.
