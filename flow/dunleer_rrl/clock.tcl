# clock wires on M5 and above instead of the platform's average layer
set_wire_rc -clock -layer M5

set cts_options [list -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 60 -balance_levels -repair_clock_nets]
