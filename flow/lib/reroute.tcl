set reroute_dir [file dirname [info script]]

# detailed routing of a repaired database in sessions of its own
# A routed pin can keep no access point among the wires that stay, and the router then stops
# (DRT-1231 on u_registers.g_entry[3].ipv6_value[91]/SE in run 13, with no cell near it changed).
# The stopped session cannot go on, so that pin's net loses its wires and the route is run again.
proc route_in_sessions {name stage} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    write_db $::stage_dir/${stage}_groute.odb
    set log $::stage_dir/${name}_route_$attempt.log
    if {![catch {exec env INPUT=$::stage_dir/${stage}_groute.odb ROUTE_NAME=$name ROUTE_STAGE=$stage \
                   openroad -no_init -exit $::reroute_dir/eco_route.tcl > $log 2>@1}]} {
      break
    }
    set handle [open $log]
    set pins [lsort -unique [lmap {- pin} [regexp -all -inline -line {Pin (\S+) does not have access point} [read $handle]] {set pin}]]
    close $handle
    if {![llength $pins] || $attempt >= 4} {
      error "detailed routing failed, see $log"
    }
    foreach pin $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      puts "$name: [$net getName] routed again for $pin"
    }
    global_route -congestion_report_file $::stage_dir/reports/${name}_congestion_$attempt.rpt -verbose
  }
  file delete $::stage_dir/${stage}_groute.odb
}
