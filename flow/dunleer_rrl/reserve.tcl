# carry loop reserve
# the walker carry loop keeps 100 ps of setup slack for the functional ECO, so the paths
# into its registers are repaired against a period 100 ps shorter
set carry_registers [get_cells {u_front.u_walker.carry*}]
set_max_delay 1011 -to $carry_registers
