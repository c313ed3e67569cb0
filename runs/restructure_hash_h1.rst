Restructuring of the hash unit's H1 sum and H2 bucket
=====================================================

In run 16 (global routing, global-route parasitics at SS) the worst setup
groups outside the walker's W2 were in the hash unit, whose RTL has not
changed from 448f59c to 1ecc44d:

=========================================  ==========  =========
Group                                      Worst (ps)  Endpoints
=========================================  ==========  =========
``beat_base`` to ``h1_sum``                -54.6       6
``crc_state`` to ``request_bucket``        -26.8       11
``crc_state`` to ``request_tag``           -18.3       3
``crc_state`` to ``frame_bucket``          -7.9        2
``crc_state`` to ``pending``               -7.5        3
=========================================  ==========  =========

About 15 ps more is lost from global to detailed routing, so each group
was to gain at least 60 ps in the unit estimate below.

Cause
-----

In H1 the ID lanes of the header sum came from ``id_offset``, the DNS
offset minus the beat base (a 10-bit subtract). Its 64 lane compares then
masked the bytes into the four-level adder tree, so the subtract and the
compares lay in series ahead of the tree.

In H2 the bucket bits went through three XOR matrix steps in series, each
followed by a select: the first correction step (four options by the low
two bits of the trailing lane count), the second (eight options by the
high three bits), which gives the name CRC, and then the CRC over the zero
bytes of the client prefix (IPv4 or IPv6). The frame and record selects
followed. The unit's worst path ran through all of them, 29 gates deep,
mostly XNOR2 and XOR2 with AND, OR and OA gates at each select::

   72.1   72.1 ^ crc_state[25]$_DFFE_PP_/QN (DFFHQNx1_ASAP7_75t_L)
   22.6 1071.4 ^ request_bucket[8]$_DFFE_PP_/D (DFFHQNx1_ASAP7_75t_L)
         -6.3   slack (VIOLATED)

Change
------

The first ID lane is now decoded from the low five bits of the DNS offset
and a compare of its two beat bits with ``walk_beat``. The second ID lane
is the first shifted up by one, or lane 0 when the first ID byte lies in
lane 31 of the beat before. Every input is a registered W2 output, so the
masks no longer wait for a subtract. A first version that compared
``{walk_beat, lane}`` with the offset and the offset plus one gained only
42 ps in the query front (h1_sum -20.4 ps), because the increment and the
10-bit compares stayed ahead of the tree.

Advancing the CRC over zero bytes and undoing it are powers of the same
matrix, so they commute. The bucket and tag bits now skip the second
correction step. One 17-bit matrix for each pair of address family and
high step is applied to the first step's result and selected by
``{h1_ipv6, h1_trailing[4:2]}``. Of the 16 pairs, 9 are distinct, because
an IPv6 prefix of seven bytes after four more trailing lanes equals an
IPv4 prefix of three bytes. The name CRC and the fingerprint keep both
steps. No register was added, removed or renamed.

Proof
-----

``make prove-hash`` (77 s) reads the unit of 1ecc44d and the changed unit as
synthesis reads them, turns every register into an input for its output
and outputs for its next value and its clock, and fails unless the two
register sets are the same by name. The bucket CRC is then cut in both
units. ABC's ``iprove`` proves the unit miter with the cut bucket CRC as a
shared input, and the bucket CRC alone is proved through BDDs
(``collapse``). Without the cut, ``iprove`` on the whole miter was still
undecided after 15 minutes, and Yosys ``equiv_simple`` after 30::

  unit with the bucket CRC cut: PASS
  bucket CRC: PASS
  PROVE_HASH PASS: .../rtl/hash_unit.sv matches the reference in all outputs and the next values and clocks of 44 registers

The check was seen to fail on two deliberately wrong copies. With a
six-byte IPv6 prefix, SAT found the difference in the bucket CRC. With the
second ID lane at lane 0 after lane 30 instead of 31, it was found in the
unit miter::

  PROVE_HASH FAIL: unit PASS, bucket CRC DIFFERS
  PROVE_HASH FAIL: unit DIFFERS, bucket CRC PASS

Port traces (``make port-traces``) are equal to the trial RTL with the
response path substituted in all 11 runs::

  run '+test=resets': 394 checkpoints equal
  PORT TRACES PASS: 11 runs equal to d69f656 with 7 files from the checkout

``signoff run signoff/dunleer_rrl.toml --only lock,design,bench,coverage``
passed lock, design (14 of 14), bench (15 of 15) and coverage.

Figures
-------

``make unit-timing`` synthesizes one unit with the flow's synthesis and
times it in OpenSTA at SS with the SDC's period, 30 ps of setup uncertainty
and 5% late derates, no wire load, and the unit's ports at zero delay. The
hash unit was timed alone and inside the query front, where the walker
registers drive it.

==================  ==========  ==========  ==========  ==========
Endpoint group      Alone,      Alone,      Front,      Front,
                    1ecc44d     now         1ecc44d     now
==================  ==========  ==========  ==========  ==========
``h1_sum``          +52.1       +187.5      -62.8       +19.3
``request_bucket``  -6.3        +126.4      -88.2       +67.1
``request_tag``     +20.9       +116.7      -70.6       +78.6
``frame_bucket``    +7.1        +150.6      -63.1       +91.1
``pending``         +7.8        +160.9      -60.7       +87.7
==================  ==========  ==========  ==========  ==========

All figures are in ps. Each group gains at least 95.8 ps alone and
82.1 ps in the query front. ABC maps the whole query front in one run, so
its figures also move with the mapping of unchanged logic. The walker, which
did not change, reads -128.6 and -29.7 ps into its W2 outputs and +110.4
and +63.0 ps in its carry loop in the two runs.

The unit alone has 273 more cells (13,243 to 13,516) with the same 592
flops.

In the design's synthesis with the units kept apart (``make unit-sizes``)
the hash unit grows by 267 cells, as nine 17-bit matrices replace the two
of the prefix. The other rows move by up to 89 cells, because ABC maps the
whole design in one run.

==================  ===============  ===============
Row                 1ecc44d          Now
==================  ===============  ===============
hash unit cells     13,138           13,405
hash unit area      1,648.5 um2      1,678.5 um2
hash unit flops     589              589
standard cells      89,563           89,888
standard area       10,697.8 um2     10,732.5 um2
==================  ===============  ===============

Not run
-------

The change has not been placed or routed, so the figures above are unit
estimates and the run 16 groups have not been timed again. Mutants and the
netlist simulations of sign-off were not run.
