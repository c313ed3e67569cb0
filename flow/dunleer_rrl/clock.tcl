# clock wires on M5 and above instead of the platform's average layer
set_wire_rc -clock -layer M5

set cts_options [list -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 60 -balance_levels -repair_clock_nets]

# gated branches, macro copies and leaves are brought within half the window of the free
# registers' mean arrival, leaving half of the 60 ps skew budget to the spread along a leaf
set clock_balance_window_ps 30
set clock_delay_buffer BUFx4_ASAP7_75t_L
# branch and leaf passes after the tree and on global-route parasitics; the second balancing is off,
# because its buffers inside the incremental global route stopped the repair after it (EST-0104, run 13)
set clock_balance_passes_tree {5 2}
set clock_balance_passes_groute {0 0}
set clock_copy_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# no setup margin after the tree: on the line-rate RTL each repair move costs a full timing update,
# and the repair took 80 minutes at 0 ps (run 13) while 20 ps had not ended its first pass in 80 (run 12)
set cts_setup_margin_ps 0
