Correlation of estimates, run 13
================================

Slack of the worst 200 endpoints of run 13 (RTL 90e281e) at placement,
after the tree and after global routing with its repair, from
``make slack-table`` (the first three stages, run by hand while detailed
routing ran; ``scripts/endpoint_slack.tcl`` on placement parasitics for
the first two stages and global-route parasitics for the third, with
clock reconvergence pessimism removal on). The table is the output of
``scripts/slack_table.py``.

::

  Setup at SS, worst 200 endpoints of groute (ps), under 0 counted over all endpoints
  
  ======  =====  =====  =====  =====  ====  ===========  =======
  stage   worst   10th  100th  200th  mean  mean change  under 0
  ======  =====  =====  =====  =====  ====  ===========  =======
  place   -33.0   -7.2   18.0  273.9  55.8                    20
  cts     -69.4  -36.6    6.9  103.8  13.5        -42.3       34
  groute  -92.4  -57.5    9.2   35.7   1.1        -12.4       85
  ======  =====  =====  =====  =====  ====  ===========  =======
  
  Mean change of each part of the setup slack, which is capture clock plus the rest of required, minus launch clock and data path (ps), cells added per path, and paths with a new startpoint
  
  =============  ============  =============  =========  ================  =====  ==============
  stages         launch clock  capture clock  data path  rest of required  cells  new startpoint
  =============  ============  =============  =========  ================  =====  ==============
  place to cts         +387.9         +385.6      +69.7             +29.7  +0.40             119
  cts to groute         +15.2          +20.4      +18.7              +1.2  +0.74              75
  =============  ============  =============  =========  ================  =====  ==============
  
  Hold at FF, worst 200 endpoints of groute (ps), under 0 counted over all endpoints
  
  ======  =====  =====  =====  =====  =====  ===========  =======
  stage   worst   10th  100th  200th   mean  mean change  under 0
  ======  =====  =====  =====  =====  =====  ===========  =======
  place    16.9   23.0   33.0   58.3   34.1                    11
  cts      10.2   11.6   20.2   58.0   21.5        -12.6        0
  groute  -20.5  -17.8  -10.6   -5.8  -11.0        -32.5      302
  ======  =====  =====  =====  =====  =====  ===========  =======
  
  Mean change of each part of the hold slack, which is launch clock plus data path, minus capture clock and the rest of required (ps), cells added per path, and paths with a new startpoint
  
  =============  ============  =============  =========  ================  =====  ==============
  stages         launch clock  capture clock  data path  rest of required  cells  new startpoint
  =============  ============  =============  =========  ================  =====  ==============
  place to cts         +253.0         +284.1      +13.0              -5.5  +0.20              37
  cts to groute         +15.3          +49.7       +1.9              -0.1  +0.01               4
  =============  ============  =============  =========  ================  =====  ==============
  

From the tree to global routing the mean setup slack of these endpoints
fell by 12.4 ps, against 54 ps in run 6, and the worst by 23 ps after the
repair at global routing. Hold fell by 32.5 ps on average and 302
endpoints missed after global routing, because the capture clock of the
worst hold endpoints grew by 49.7 ps against 15.3 ps for the launch
clock. The tree's branches are balanced on placement parasitics, and the
clock wires of the gated branches came out slower once routed (for
example ``u_response.u_egress.skid_second`` captured 62 ps after
``u_response.beat_data`` launched at FF). The second balancing on
global-route parasitics, which was meant for this, is off since it
stopped the repair (run 12 record), so the repair stage on the routed
database must take these hold misses.

From placement to the tree the data path of the worst 200 setup endpoints
grew by 69.7 ps on average with 0.40 cells per path added, and 119 of them
changed startpoint. The cause was not traced in this run.

The routed column and the margins of each repair set from this table are
not yet done.
