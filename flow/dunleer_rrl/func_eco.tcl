# worst setup slack before and after the edit
set eco_timing_groups {
  carry_loop {u_front.u_walker.carry* u_front.u_walker.phase*}
  walker_record {u_front.u_walker.reported* u_front.u_hash.walk_*}
  lookup_queue {u_lookup.queue_* u_lookup.read_*}
  status {u_registers.status*}
}
