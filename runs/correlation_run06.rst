Stage-to-stage slack of run 6
=============================

The setup figures of runs 6 and 8 fell by about 100 ps between the clock
tree and global routing, and the routed extraction differed again. The
table below follows the 200 worst endpoints of run 6's routed database
(at SS for setup, FF for hold) back through its placed, tree and
global-route databases. It was made with ``make slack-table
RUN=build/run6`` (``scripts/endpoint_slack.tcl`` on each stage, then
``scripts/slack_table.py``), with the routed database of run 6 and the
constraints of 41d03a2. The global-route row comes from a fresh global
route of the stage's database, not from the stage's incremental one, and
reads setup -113.8 ps where the stage reported -106.4 ps, and hold
-36.6 ps where the stage reported +7.6 ps.

The routed row equals sign-off's setup figure (-133.9 ps, 221 endpoints
under zero). Reading it found that the routing stage had reported without
wire parasitics, because extraction does not annotate the timer (see the
run 6 record).

.. include:: correlation_run06_table.rst

Between placement and the tree the loss is clock skew: on the worst
paths the launching register is clocked about 53 ps later than the
capturing one. Between the tree and global routing it is mostly wire RC
(the data path is 44 ps slower than the placement estimate on average)
with 16 ps more skew. Routing then gives back about 11 ps of skew.

For example, ``u_precompute.stage1_port_words[8]``, sign-off's worst
endpoint, reads +72.7, +29.8, -73.2 and -133.9 ps at the four stages. Its
20-cell data path grows from 978 to 994, 1,097 and 1,128 ps, and launch
leads capture by 61 to 78 ps. The hold endpoint
``u_ingress.p1_write_addr[4]`` reads +72.0, +15.7, -9.1 and -17.3 ps:
hold repair after the tree worked against 64 ps of capture-late skew, which
became 90 ps after global routing.

Consequences for the flow, not yet applied in a run:

* Repair after the tree should hold about 50 ps of setup margin (the
  44 ps of wire RC and the skew growth), and hold repair after the tree
  about 25 ps, or the wire RC of the placement estimate should be raised to
  what global routing reads.
* Skew, not the data path, is the first loss on the worst paths, which is
  why runs 9 and 10 work on the tree first.
* The routed database reads about 7 ps better than global routing on
  setup, and 19 ps better on hold.

Run 8's routed database did not exist when the table was made, so the
same table for run 8 is not in this record.
