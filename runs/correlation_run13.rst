Correlation of estimates, run 13
================================

Slack of the worst 200 endpoints of run 13 (RTL 90e281e) at placement,
after the tree, after global routing with its repair and after detailed
routing, from ``make slack-table``: ``scripts/endpoint_slack.tcl`` on
placement parasitics for the first two stages, global-route parasitics
for the third and extracted parasitics for the routed database, with
clock reconvergence pessimism removal on. The first three stages were
run while detailed routing ran, the routed column once it had ended, and
the endpoints are those worst on the routed database. The table is the output of
``scripts/slack_table.py``.

::

  Setup at SS, worst 200 endpoints of route (ps), under 0 counted over all endpoints

  ======  ======  =====  =====  =====  ====  ===========  =======
  stage    worst   10th  100th  200th  mean  mean change  under 0
  ======  ======  =====  =====  =====  ====  ===========  =======
  place    -33.0   -7.2   24.0  273.9  78.6                    20
  cts      -69.4  -36.6   10.7  109.0  20.7        -57.9       34
  groute   -92.4  -57.5   13.6   84.9   8.1        -12.6       85
  route   -104.5  -68.7    4.6   22.1  -7.6        -15.6       88
  ======  ======  =====  =====  =====  ====  ===========  =======

  Mean change of each part of the setup slack, which is capture clock plus the rest of required, minus launch clock and data path (ps), cells added per path, and paths with a new startpoint

  ===============  ============  =============  =========  ================  =====  ==============
  stages           launch clock  capture clock  data path  rest of required  cells  new startpoint
  ===============  ============  =============  =========  ================  =====  ==============
  place to cts           +350.8         +388.6     +121.5             +25.8  +0.47             100
  cts to groute           +13.1          +20.8      +21.7              +1.3  +0.55              53
  groute to route         -15.5          -26.4       +2.9              -1.9  -0.45              41
  ===============  ============  =============  =========  ================  =====  ==============

  Hold at FF, worst 200 endpoints of route (ps), under 0 counted over all endpoints

  ======  =====  =====  =====  =====  =====  ===========  =======
  stage   worst   10th  100th  200th   mean  mean change  under 0
  ======  =====  =====  =====  =====  =====  ===========  =======
  place    17.7   28.2   32.8   51.6   33.7                    11
  cts      10.2   11.6   20.5   35.6   22.1        -11.6        0
  groute  -20.5  -17.8  -10.3   -1.0  -10.4        -32.5      302
  route   -23.8  -20.1  -14.0   -7.8  -13.9         -3.5      367
  ======  =====  =====  =====  =====  =====  ===========  =======

  Mean change of each part of the hold slack, which is launch clock plus data path, minus capture clock and the rest of required (ps), cells added per path, and paths with a new startpoint

  ===============  ============  =============  =========  ================  =====  ==============
  stages           launch clock  capture clock  data path  rest of required  cells  new startpoint
  ===============  ============  =============  =========  ================  =====  ==============
  place to cts           +256.8         +283.1       +8.4              -6.3  +0.12              29
  cts to groute           +15.3          +49.6       +2.5              +0.7  +0.00              12
  groute to route         -27.9          -28.9       -3.8              +0.7  +0.00               5
  ===============  ============  =============  =========  ================  =====  ==============


From the tree to global routing the mean setup slack of these endpoints
fell by 12.6 ps, against 54 ps in run 6, and the worst by 23 ps after the
repair at global routing. Hold fell by 32.5 ps on average and 302
endpoints missed after global routing, because the capture clock of the
worst hold endpoints grew by 49.6 ps against 15.3 ps for the launch
clock. The tree's branches are balanced on placement parasitics, and the
clock wires of the gated branches came out slower once routed (for
example ``u_response.u_egress.skid_second`` captured 62 ps after
``u_response.beat_data`` launched at FF). The second balancing on
global-route parasitics, which was meant for this, is off since it
stopped the repair (run 12 record), so the repair stage on the routed
database must take these hold misses.

From placement to the tree the data path of the worst 200 setup endpoints
grew by 121.5 ps on average with 0.47 cells per path added, and 100 of them
changed startpoint. The cause was not traced in this run.

From global routing to the extracted database the worst 200 endpoints
lost another 15.6 ps of setup on average. Both clocks read faster on
extracted parasitics, the capture clock by 26.4 ps and the launch clock
by 15.5 ps, while the data paths grew by 2.9 ps. Hold lost 3.5 ps on
average, and 367 endpoints miss hold on the routed database before its
repair stage. Global routing is thus a good estimate of the data paths
but not of the clock. The repair margins are not yet set from this
table, because the largest term, the skew between branches, is a fault
of the tree (runs/run13_routed.rst) and not a wire estimate.
