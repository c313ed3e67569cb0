Answer rate in the traffic mixes
================================

Two of the four mixes of the ``answer_rate`` bench run are slower than the
ingress. The two mixes are a minimum A answer, a NODATA answer and a policy
drop in turn, and an A answer, a forwarded frame and a drop in turn. They
take 7 cycles for every three queries, against the 6 cycles in which the
ingress delivers them. The egress is not the limit, because these queries
need only five egress beats in those six cycles. The figures below come from
``signoff run signoff/dunleer_rrl.toml --only design,bench -j 2`` at e3f24fa
(design 14 of 14 items, bench 15 of 15, SIGNOFF PARTIAL)::

    mix answer_nodata_drop: 384 queries, 768 beats in over 896 cycles (128 waiting), 640 beats out over 894 cycles
    mix answer_forward_drop: 384 queries, 768 beats in over 896 cycles (128 waiting), 640 beats out over 894 cycles
    mix nodata_drop: 384 queries, 768 beats in over 768 cycles (0 waiting), 384 beats out over 766 cycles
    mix over_limit: 384 queries, 768 beats in over 768 cycles (0 waiting), 384 beats out over 766 cycles

Cause
-----

The cycle log below comes from a copy of the bench with a monitor that
prints the responder's state at every falling clock edge. It covers one
round of the A, N, D mix in steady state. Head 11 is the A answer, head 12
the NODATA answer, head 13 the drop and head 14 the next A answer. The
columns give the head's action (3 answer, 1 drop), whether it is taken,
whether its beat 0 is staged and its result is ready, the start, drop and
release (``pop``) of the head, whether a frame is being sent and its next
beat, the precompute pointer and its issue, the buffer read of the cycle,
and ``s_axis_tready``::

    13656  head 11 act 3 taken 0 beat0 1 pre 1  st1 dr0 pop0  r1 0 b2  ptr 12 issue 1  read q13 beat 0  tready 0
    13657  head 11 act 3 taken 1 beat0 0 pre 0  st0 dr0 pop1  r1 1 b1  ptr 13 issue 0  read q13 beat 1  tready 1
    13658  head 12 act 3 taken 0 beat0 1 pre 1  st0 dr0 pop0  r1 1 b2  ptr 13 issue 1  read -           tready 1
    13659  head 12 act 3 taken 0 beat0 1 pre 1  st1 dr0 pop0  r1 0 b3  ptr 14 issue 0  read q14 beat 0  tready 1
    13660  head 12 act 3 taken 1 beat0 0 pre 0  st0 dr0 pop1  r1 1 b1  ptr 14 issue 0  read q14 beat 1  tready 1
    13661  head 13 act 1 taken 0 beat0 1 pre 1  st0 dr1 pop0  r1 0 b2  ptr 14 issue 1  read q15 beat 0  tready 1
    13662  head 13 act 1 taken 1 beat0 0 pre 0  st0 dr0 pop1  r1 0 b2  ptr 15 issue 0  read q15 beat 1  tready 1
    13663  head 14 act 3 taken 0 beat0 1 pre 1  st1 dr0 pop0  r1 0 b2  ptr 15 issue 1  read q0 beat 0   tready 1

The A answer starts in cycle 13656 and sends three beats, and the NODATA
answer starts in 13659, when the responder is free. Cycle 13662 is the lost
cycle. The next A answer could start there, but two conditions hold it back
until 13663, and each alone costs the same cycle.

The first is the release of the head. A head leaves the queue only in the
cycle after it is taken, because the release reads the registered taken
flag. A drop therefore holds the head for two cycles (13661 and 13662),
while the two-beat frame before it leaves no time to hide them.

The second is the staging bank of the next answer. Descriptor 14 uses the
same bank as descriptor 12, two places ahead. Its beat 0 can be read only
from the start of frame 12 (13659) and its beat 1 only from the cycle in
which frame 12 sends its beat 1 (13660). The precompute issues in 13661,
when beat 1 leaves the read port, and its two stages make the result ready
in 13663. With one read port and both beats behind frame 12, the result is
ready four cycles after the start of frame 12, where the round leaves three.

The N, D and over-limit mixes also run at this bound, at one frame every two
cycles, which the ingress gives anyway. Only a three-beat answer followed by
a two-beat frame and a drop needs the drop to take one cycle.

Proposed change
---------------

Both conditions must go, so the proposed change has two parts:

* A dropped head leaves the queue in the cycle of its drop when its frame
  has ended at the ingress and its drop verdict was known in the cycle
  before. The responder registers that verdict for the head from the
  descriptor behind it, so the lookup's verdict path does not reach the
  release. A drop decided on a verdict of the same cycle leaves one cycle
  later, as now.
* The precompute takes beat 0 in its first stage (staged or as it leaves the
  read port) and beat 1 in its second, where the descriptor waits until beat
  1 is staged or leaves the read port. The result is then ready one cycle
  after beat 1 leaves the read port instead of two, so a frame can start
  three cycles after the frame two places ahead of it.

A debug copy of the RTL with both parts, outside the repository, gives 2.000
cycles per query in both mixes and passes all 11 bench runs. Built with
``QUERIES_IN_FLIGHT`` 24 and 32, it gives the same mix figures and passes
``answer_rate`` and ``workload``. In its log the drop (head 12) is released
in the cycle of its drop, and the next answer (head 13) enters the first
precompute stage on beat 0 at the read port in 13649 and starts in 13651,
six cycles after the answer before it::

    13645  head 10 act 3 taken 0 beat0 1 pre 1  st1 dr0 pop0  r1 0 b2  ptr 11 issue 1  read q11 beat 1  tready 1
    13648  head 11 act 3 taken 0 beat0 1 pre 1  st1 dr0 pop0  r1 0 b3  ptr 13 issue 0  read q13 beat 0  tready 1
    13649  head 11 act 3 taken 1 beat0 0 pre 0  st0 dr0 pop1  r1 1 b1  ptr 13 issue 1  read q13 beat 1  tready 1
    13650  head 12 act 1 taken 0 beat0 1 pre 1  st0 dr1 pop1  r1 0 b2  ptr 14 issue 0  read q14 beat 0  tready 1
    13651  head 13 act 3 taken 0 beat0 1 pre 1  st1 dr0 pop0  r1 0 b2  ptr 14 issue 1  read q14 beat 1  tready 1

Three more debug copies tested the parts apart. The first released a dropped
head in its drop cycle also on a verdict of the same cycle, and failed the
over-limit mix (``egress frame differs from the model``), because the
verdict write and the release of one entry in one cycle left the freed entry
marked as decided. The second gave the release precedence over that write,
passed ``answer_rate`` and left both mixes at 2.333. This release is at
least as early as the proposed one, so the release alone does not help. The
third split the precompute stages alone and also left both mixes at 2.333.

====================================  ==========  ==========  =========  ==========
Figure                                Before      Drop        Stages     Both parts
                                                  release     split
                                                  alone       alone
====================================  ==========  ==========  =========  ==========
A N D cycles per query                2.333       2.333       2.333      2.000
A F D cycles per query                2.333       2.333       2.333      2.000
A N D, A F D ingress beats per cycle  0.857       0.857       0.857      1.000
A N D, A F D egress beats per cycle   0.716       0.716       0.716      0.834
N D, O cycles per query               2.000       2.000       2.000      2.000
answer egress beats per cycle         1.000       1.000       1.000      1.000
workload cycles per verdict           2.000       not run     not run    2.000
workload latency (cycles)             10          not run     not run    10
====================================  ==========  ==========  =========  ==========

With both parts the ``FIGURE`` lines of the other ten runs are equal to
those of e3f24fa. The egress beats of ``answer_rate`` keep their spacing up
to the first of the two mixes and again in the N D and O mixes, and the
back-to-back forwarded phase of ``workload`` is unchanged, as are all beats
of ``buckets``, ``malformed`` and ``tables``. In the other runs, which mix
drops and answers under a backlog, the first beat that moves leaves one
cycle earlier. The bench then sends its traffic in other cycles, so the rest
of those runs cannot be compared beat for beat.

Timing of the change
--------------------

The release adds one register in the responder and one signal from the
descriptor queue (a drop verdict for the descriptor behind the head), and it
keeps the verdict path of the lookup off ``head_pop``. The risk is the
second precompute stage. It now takes beat 1 straight from the read port, as
the first stage does today, and adds the carry-save tree of up to 13 address
words, two levels to merge the pair of the first stage and the UDP term sum
behind it. The first stage's sum from the read port had +388 ps in the
module flow of the design review (ideal wires, LVT at SS). The new path is
about six carry-save levels longer for the UDP terms, and the IPv4 header
checksum takes at most three words of beat 1 before its end-around add. This
is an estimate from the structure, and no synthesis of the change has been
run.

Review
------

The proposal, written as a new section Responder, was reviewed before any
RTL by a reviewer who had no part in it, with the requirements and the
changed section (findings RR-12 to RR-16 in the design review). Two findings
must be fixed before it can be built. RR-13: the second stage's sums from
the read port do not fit the period. In the module flow (ideal wires, LVT
at SS) the IPv4 checksum would have at most +151 ps and the UDP pair about
-270 ps, against +273 ps for today's first stage, which was already run
13's worst endpoint at global routing. Everything that does not depend on
beat 1 must first move into the first stage. RR-14: the section leaves open
which rule wins when the second-stage descriptor is taken in its completion
cycle, and one reading stops the queue. RR-12 is a fault already in the
RTL, found while reviewing the release (a descriptor entry reused while its
old frame is held at the egress), and is fixed separately.

The change is therefore not built, and the specification keeps the present
section Responder. The mixes stay a listed miss at 2.333 cycles per query.

Not run
-------

The debug copies are not committed. No synthesis, timing,
gate-level simulation, coverage, mutants, port-trace comparison or frame
comparison was run on them. At sizes 24 and 32 only ``answer_rate`` and
``workload`` were run. The interface description and the integration notes
still give the rates of the present RTL.
