# sourced by the layout checks once they have set name

proc fail {reason} {
  puts "$::name FAIL: $reason"
  exit 1
}

# unset or empty variables take their defaults, and the named inputs must be files
proc environment_defaults {defaults inputs} {
  foreach {variable value} $defaults {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
      set ::env($variable) $value
    }
  }
  foreach variable $inputs {
    if {![file isfile $::env($variable)]} {
      fail "$variable $::env($variable) is missing"
    }
  }
}

proc read_block {odb} {
  if {[catch {read_db $odb} message]} {
    fail "cannot read $odb: $message"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    fail "$odb holds no block"
  }
  return $block
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}
