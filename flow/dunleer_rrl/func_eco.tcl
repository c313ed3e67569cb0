# worst setup slack before and after the edit
set eco_timing_groups {
  carry_loop {u_front.u_walker.carry* u_front.u_walker.phase*}
  walker_record {u_front.u_walker.reported* u_front.u_hash.walk_*}
  lookup_queue {u_lookup.queue_* u_lookup.read_*}
  status {u_registers.status*}
}

# base RTL signals kept through the probe synthesis, so that the patch can find their nets
# A kept wire that only renames a register output would rename the register too, so none is listed.
set eco_probe_wires {
  u_front.u_walker {lane_limit too_long ended}
  u_front.u_hash {hold_valid send_valid}
  u_lookup {incoming_query drain_error issue_cycle queue_push queue_ready stored}
  u_registers {register_write status_set}
}

# The revision's patch, written over base signals: probe: a kept RTL wire, reg: a register's value,
# d: a register's D net, sig: a signal line, old: the net a rectified point had before.
set walker u_front.u_walker
set eco_patch {}

# A label byte (top bits not 00) in a reached lane: the chase stops there. In the revision the walk's
# too_long is cleared when the chase stops at such a byte in a lane below the length limit, because the
# byte's own lane is held against the limit instead of its jump target. Each lane's term is built on
# its own, as in the revised RTL, so the patch is equal to it for any register state, not only for
# those that the chase reaches.
lappend eco_patch "group walker_label_stop"
for {set lane 0} {$lane < 32} {incr lane} {
  set byte [expr {8 * (31 - $lane)}]
  lappend eco_patch "cell label$lane OR2x2_ASAP7_75t_L A=reg:$walker.w1_bytes\[[expr {$byte + 7}]\] B=reg:$walker.w1_bytes\[[expr {$byte + 6}]\]"
}

# 32 lane terms, each an early term and its reached lane (the length-lanes register's D), in an OR
# tree with an inverted output, or four inverted quarters for the AND that clears too_long. The reached
# lanes come last out of the chase, so each is one AO222 and one or two levels from the output, in SLVT
# (run 18 at global routing: an OA21 and OR4 tree put four levels and 244 ps behind them, and the
# patched walker record missed by 224 ps).
proc or_tree {prefix terms {inverted 0}} {
  set lines {}
  set vt _ASAP7_75t_SL
  set level {}
  set lanes {{0 1 2} {3 4 5} {6 7 8} {9 10 11} {12 13 14} {15 16 17} {18 19 20} {21 22 23} {24 25 26} {27 28 29} {30 31}}
  foreach group $lanes {
    set name ${prefix}_[lindex $group 0]
    if {[llength $group] == 3} {
      lassign $group a b c
      lappend lines "cell $name AO222x2$vt A1=[lindex $terms $a] A2=d:u_front.u_hash.walk_length_lanes\[$a\] B1=[lindex $terms $b] B2=d:u_front.u_hash.walk_length_lanes\[$b\] C1=[lindex $terms $c] C2=d:u_front.u_hash.walk_length_lanes\[$c\]"
    } else {
      lassign $group a b
      lappend lines "cell $name AO22x2$vt A1=[lindex $terms $a] A2=d:u_front.u_hash.walk_length_lanes\[$a\] B1=[lindex $terms $b] B2=d:u_front.u_hash.walk_length_lanes\[$b\]"
    }
    lappend level $name
  }
  if {$inverted} {
    # four active-low quarters, for an AND with the point that they clear
    foreach quarter {0 1 2 3} {
      set inputs [lrange $level [expr {3 * $quarter}] [expr {3 * $quarter + 2}]]
      if {[llength $inputs] == 3} {
        lappend lines "cell ${prefix}_n$quarter NOR3x2$vt A=[lindex $inputs 0] B=[lindex $inputs 1] C=[lindex $inputs 2]"
      } else {
        lappend lines "cell ${prefix}_n$quarter NOR2x2$vt A=[lindex $inputs 0] B=[lindex $inputs 1]"
      }
    }
  } else {
    lappend lines "cell ${prefix}_a OR4x1$vt A=[lindex $level 0] B=[lindex $level 1] C=[lindex $level 2] D=[lindex $level 3]"
    lappend lines "cell ${prefix}_b OR4x1$vt A=[lindex $level 4] B=[lindex $level 5] C=[lindex $level 6] D=[lindex $level 7]"
    lappend lines "cell ${prefix}_c OR3x1$vt A=[lindex $level 8] B=[lindex $level 9] C=[lindex $level 10]"
    lappend lines "cell ${prefix}_n NOR3x1$vt A=${prefix}_a B=${prefix}_b C=${prefix}_c"
  }
  return $lines
}
set lanes {}
for {set lane 0} {$lane < 32} {incr lane} {
  lappend lanes $lane
}
lappend eco_patch {*}[or_tree label_stop [lmap lane $lanes {string cat label $lane}]]

# each lane below the limit: not lane_limit. Lanes 1, 11 and 23 have no base net of lane_limit, so theirs is
# built from the frame's beat against the limit's beat (lane_limit[31] is beat >= limit beat) and the
# limit's lane. The limit is the name start plus 255, at most 394 (the DNS offset has 7 bits), so bit 4
# of its beat is 0.
set beat u_front.frame_beat
lappend eco_patch "group walker_lane_limit"
for {set bit 0} {$bit < 4} {incr bit} {
  lappend eco_patch "signal beat_same$bit XNOR2xp5_ASAP7_75t_L A=reg:$beat\[$bit\] B=reg:$walker.limit_high\[$bit\]"
}
lappend eco_patch "signal beat_equal AND5x1_ASAP7_75t_L A=sig:beat_same0 B=sig:beat_same1 C=sig:beat_same2 D=sig:beat_same3 E=!reg:$beat\[4\]"
# lane 1 is below the limit's lane when that lane is 2 or more, lane 11 when it is 12 or more, lane 23
# when it is 24 or more
lappend eco_patch "signal limit_lane_above1 OR4x1_ASAP7_75t_L A=reg:$walker.limit_low\[4\] B=reg:$walker.limit_low\[3\] C=reg:$walker.limit_low\[2\] D=reg:$walker.limit_low\[1\]"
lappend eco_patch "signal limit_lane_above11 AO21x1_ASAP7_75t_L A1=reg:$walker.limit_low\[3\] A2=reg:$walker.limit_low\[2\] B=reg:$walker.limit_low\[4\]"
lappend eco_patch "signal limit_lane_above23 AND2x2_ASAP7_75t_L A=reg:$walker.limit_low\[4\] B=reg:$walker.limit_low\[3\]"
foreach lane {1 11 23} {
  lappend eco_patch "signal below_limit$lane AO21x1_ASAP7_75t_L A1=sig:beat_equal A2=sig:limit_lane_above$lane B=!probe:$walker.lane_limit\[31\]"
}
for {set lane 0} {$lane < 32} {incr lane} {
  set byte [expr {8 * (31 - $lane)}]
  set below [expr {$lane in {1 11 23} ? "sig:below_limit$lane" : "!probe:$walker.lane_limit\[$lane\]"}]
  lappend eco_patch "cell early$lane OA21x2_ASAP7_75t_L A1=reg:$walker.w1_bytes\[[expr {$byte + 7}]\] A2=reg:$walker.w1_bytes\[[expr {$byte + 6}]\] B=$below"
}
lappend eco_patch {*}[or_tree short_stop [lmap lane $lanes {string cat early $lane}] 1]
lappend eco_patch "rectify probe:$walker.too_long|!probe:$walker.too_long too_long"
lappend eco_patch "cell too_long AND5x2_ASAP7_75t_SL A=old:too_long B=short_stop_n0 C=short_stop_n1 D=short_stop_n2 E=short_stop_n3 when=too_long:0"
lappend eco_patch "cell short_none AND4x1_ASAP7_75t_SL A=short_stop_n0 B=short_stop_n1 C=short_stop_n2 D=short_stop_n3 when=too_long:1"
lappend eco_patch "cell too_long NAND2x1_ASAP7_75t_SL A=!old:too_long B=short_none when=too_long:1"

# walk phase 3 when the chase stops at a label byte and no name end, and phase 2 when the name is also
# too long, which the base already gives through the rectified too_long
lappend eco_patch "group walker_phase_status"
lappend eco_patch "cell beat_taken NOR2x1_ASAP7_75t_L A=!reg:u_front.frame_valid B=!reg:u_reset.rst_n_clk"
lappend eco_patch "cell label_open NOR2x1_ASAP7_75t_SL A=probe:$walker.ended B=too_long when=too_long:0"
lappend eco_patch "cell label_open AND2x2_ASAP7_75t_SL A=!probe:$walker.ended B=too_long when=too_long:1"
lappend eco_patch "rectify d:$walker.phase\[0\] phase0"
lappend eco_patch "cell phase0 AO31x2_ASAP7_75t_SL A1=beat_taken A2=!label_stop_n A3=label_open B=old:phase0"
lappend eco_patch "rectify d:$walker.phase\[1\] phase1"
lappend eco_patch "cell phase1 AO31x2_ASAP7_75t_SL A1=beat_taken A2=!label_stop_n A3=!probe:$walker.ended B=old:phase1"
# in the label phase, or stopped at a label byte in this beat, in both polarities
lappend eco_patch "cell label_phase AO32x1_ASAP7_75t_SL A1=!reg:u_front.frame_first A2=reg:$walker.phase\[0\] A3=reg:$walker.phase\[1\] B1=!label_stop_n B2=!probe:$walker.ended"
lappend eco_patch "cell waiting_n NAND3x1_ASAP7_75t_L A=!reg:u_front.frame_first B=reg:$walker.phase\[0\] C=reg:$walker.phase\[1\]"
lappend eco_patch "cell label_phase_n OA21x2_ASAP7_75t_SL A1=label_stop_n A2=probe:$walker.ended B=waiting_n"

# walker record status 4 in place of 2: bit 1 kept only where bit 0 is set or not in the label phase
lappend eco_patch "alias malformed d:u_front.u_hash.walk_record_status\[1\]"
lappend eco_patch "cell label_status_n NAND2x2_ASAP7_75t_SL A=malformed B=label_phase"
lappend eco_patch "cell label_status NOR2x2_ASAP7_75t_SL A=d:u_front.u_hash.walk_record_status\[0\] B=label_status_n"
lappend eco_patch "rectify d:u_front.u_hash.walk_record_status\[1\] malformed_status"
lappend eco_patch "cell malformed_status OA21x2_ASAP7_75t_SL A1=d:u_front.u_hash.walk_record_status\[0\] A2=label_phase_n B=old:malformed_status"
lappend eco_patch "register u_front.u_hash.walk_record_status\[2\] DFFHQNx1_ASAP7_75t_L u_front.u_hash.walk_record_status\[1\] D=label_status QN=walk_status_n"

# record status bit 2 through H1, the pending and request records
set hash u_front.u_hash
lappend eco_patch "group hash_records"
lappend eco_patch "register $hash.h1_record_status\[2\] DFFHQNx1_ASAP7_75t_L $hash.h1_record_status\[1\] D=!walk_status_n QN=h1_status_n"
lappend eco_patch "register $hash.pending\[140\] DFFHQNx1_ASAP7_75t_L $hash.pending\[139\] D=pending_status QN=pending_status_n"
lappend eco_patch "cell hold_status_n AO21x1_ASAP7_75t_L A1=reg:$hash.pending_valid A2=reg:$hash.h1_cut_valid B=h1_status_n"
lappend eco_patch "cell pending_status AOI22x1_ASAP7_75t_L A1=probe:$hash.hold_valid A2=hold_status_n B1=!probe:$hash.hold_valid B2=pending_status_n"
lappend eco_patch "register request_status\[2\] DFFHQNx1_ASAP7_75t_L request_status\[1\] D=request_status QN=request_status_n"
lappend eco_patch "cell send_status_n AO222x2_ASAP7_75t_L A1=reg:$hash.pending_valid A2=pending_status_n B1=!reg:$hash.pending_valid B2=reg:$hash.h1_cut_valid C1=!reg:$hash.pending_valid C2=h1_status_n"
lappend eco_patch "cell request_status AOI22x1_ASAP7_75t_L A1=probe:$hash.send_valid A2=send_status_n B1=!probe:$hash.send_valid B2=request_status_n"

# lookup queue entries, head status and the verdict
set lookup u_lookup
lappend eco_patch "group lookup_queue_verdict"
foreach entry {0 1 2 3} {
  set high [expr {$entry >> 1 ? "reg" : "!reg"}]
  set low [expr {$entry & 1 ? "reg" : "!reg"}]
  lappend eco_patch "cell write$entry AND3x1_ASAP7_75t_L A=probe:$lookup.queue_push B=$high:$lookup.queue_write\[1\] C=$low:$lookup.queue_write\[0\]"
  lappend eco_patch "register $lookup.queue_entry\[$entry\]\[59\] DFFHQNx1_ASAP7_75t_L $lookup.queue_entry\[$entry\]\[58\] D=queue_status$entry QN=queue_status${entry}_n"
  lappend eco_patch "cell queue_status$entry AOI22x1_ASAP7_75t_L A1=write$entry A2=request_status_n B1=!write$entry B2=queue_status${entry}_n"
}
lappend eco_patch "cell entry_high_n AO22x1_ASAP7_75t_L A1=reg:$lookup.queue_read\[0\] A2=queue_status3_n B1=!reg:$lookup.queue_read\[0\] B2=queue_status2_n"
lappend eco_patch "cell entry_low_n AO22x1_ASAP7_75t_L A1=reg:$lookup.queue_read\[0\] A2=queue_status1_n B1=!reg:$lookup.queue_read\[0\] B2=queue_status0_n"
lappend eco_patch "cell stored_status_n AO22x1_ASAP7_75t_L A1=reg:$lookup.queue_read\[1\] A2=entry_high_n B1=!reg:$lookup.queue_read\[1\] B2=entry_low_n"
lappend eco_patch "cell head_status_n AO22x1_ASAP7_75t_L A1=probe:$lookup.queue_ready A2=stored_status_n B1=!probe:$lookup.queue_ready B2=request_status_n"
lappend eco_patch "cell head_error OA211x2_ASAP7_75t_L A1=probe:$lookup.queue_ready A2=reg:request_valid B=!reg:lookahead_valid C=!reg:init_active"
lappend eco_patch "register $lookup.verdict_status\[2\] DFFHQNx1_ASAP7_75t_L $lookup.verdict_status\[1\] D=verdict_status QN=verdict_status_n"
lappend eco_patch "cell verdict_status NOR2x1_ASAP7_75t_L A=reg:lookahead_valid B=head_status_n"
lappend eco_patch "rectify probe:$lookup.incoming_query incoming"
lappend eco_patch "cell incoming AND2x2_ASAP7_75t_L A=old:incoming B=request_status_n"
lappend eco_patch "signal stored_open AND3x1_ASAP7_75t_L A=probe:$lookup.issue_cycle B=probe:$lookup.queue_ready C=!probe:$lookup.stored\[57\]"
lappend eco_patch "rectify !sig:stored_open stored_closed"
lappend eco_patch "cell stored_closed OR2x2_ASAP7_75t_L A=old:stored_closed B=!stored_status_n"
lappend eco_patch "rectify probe:$lookup.drain_error drain"
lappend eco_patch "cell drain AO21x1_ASAP7_75t_L A1=head_error A2=!head_status_n B=old:drain"

# status register bit 4, its clear and read, and no other status bit on a status of 4 to 7
set registers u_registers
lappend eco_patch "group status_register"
set address {u_registers.address_q[15] u_registers.address_q[14] u_registers.address_q[13] u_registers.address_q[12]}
for {set bit 11} {$bit >= 0} {incr bit -1} {
  lappend address "table_address\[$bit\]"
}
lappend eco_patch "signal upper_high AND3x1_ASAP7_75t_L A=!reg:[lindex $address 0] B=!reg:[lindex $address 1] C=!reg:[lindex $address 2]"
lappend eco_patch "signal upper_mid AND3x1_ASAP7_75t_L A=!reg:[lindex $address 3] B=!reg:[lindex $address 4] C=!reg:[lindex $address 5]"
lappend eco_patch "signal upper_low AND3x1_ASAP7_75t_L A=!reg:[lindex $address 6] B=!reg:[lindex $address 7] C=!reg:[lindex $address 8]"
lappend eco_patch "signal upper AND3x1_ASAP7_75t_L A=sig:upper_high B=sig:upper_mid C=sig:upper_low"
lappend eco_patch "signal lower_high NOR3x1_ASAP7_75t_L A=reg:[lindex $address 9] B=reg:[lindex $address 10] C=reg:[lindex $address 11]"
lappend eco_patch "signal lower_low NOR3x1_ASAP7_75t_L A=reg:[lindex $address 12] B=reg:[lindex $address 13] C=reg:[lindex $address 15]"
lappend eco_patch "signal status_address AND3x1_ASAP7_75t_L A=sig:lower_high B=sig:lower_low C=reg:[lindex $address 14]"
lappend eco_patch "signal status_write AND2x2_ASAP7_75t_L A=sig:status_address B=probe:$registers.register_write"
lappend eco_patch "signal decode NOR2x1_ASAP7_75t_L A=reg:$registers.access_state\[1\] B=!reg:$registers.access_state\[0\]"
lappend eco_patch "rectify probe:$registers.status_set\[0\] set0"
lappend eco_patch "cell set0 AND2x2_ASAP7_75t_L A=old:set0 B=verdict_status_n"
foreach bit {1 2} {
  lappend eco_patch "rectify !probe:$registers.status_set\[$bit\] set${bit}_n"
  lappend eco_patch "cell set${bit}_n OR2x2_ASAP7_75t_L A=old:set${bit}_n B=!verdict_status_n"
}
lappend eco_patch "cell set4 AND4x1_ASAP7_75t_L A=reg:u_front.u_descriptors.verdict_valid B=!verdict_status_n C=!reg:$lookup.verdict_status\[1\] D=!reg:$lookup.verdict_status\[0\]"
lappend eco_patch "register $registers.status\[4\] DFFHQNx1_ASAP7_75t_L $registers.status\[3\] D=status4 QN=status4_n"
lappend eco_patch "cell kept4 AOI21x1_ASAP7_75t_L A1=sig:status_write A2=reg:table_write_data\[4\] B=status4_n"
lappend eco_patch "cell status4 OA21x2_ASAP7_75t_L A1=set4 A2=kept4 B=reg:u_reset.rst_n_clk"
lappend eco_patch "rectify d:response_data\[4\] read4"
lappend eco_patch "signal read_window AND2x2_ASAP7_75t_L A=sig:upper B=sig:decode"
lappend eco_patch "cell status_select AND2x2_ASAP7_75t_L A=sig:read_window B=sig:status_address"
lappend eco_patch "cell read4 AO21x1_ASAP7_75t_L A1=status_select A2=!status4_n B=old:read4"
