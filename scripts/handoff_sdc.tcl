# Constraints of one mode as the timer holds them on the final database, for the hand-off SDC

read_db $::env(BUILD_DIR)/6_final.odb
set mode $::env(SIGNOFF_MODE)
set raw_sdc $::env(HANDOFF_RAW_SDC)
set corners {ss tt ff}
source flow/common.tcl
set ::clock_tree_built 1

# HANDOFF_CONSTRAINTS can name the SDC of an earlier run, for a hand-off set of that run's database.
set constraints constraints/$level.sdc
if {[info exists ::env(HANDOFF_CONSTRAINTS)] && $::env(HANDOFF_CONSTRAINTS) ne ""} {
  set constraints $::env(HANDOFF_CONSTRAINTS)
}

# The parasitics are read again after the SDC, because a load set after them is not timed until they are.
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_final_[string toupper $corner].spef
}
read_sdc $constraints
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_final_[string toupper $corner].spef
}

# port references
# With all three corners in the session, at_mean_arrival takes the register nearest the mean at every
# corner, so one file serves each corner. Its arrivals go into the SDC's comments.
set references [open $raw_sdc.references w]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]*),(.*)$} $key -> clock pin
  lassign [::clock_arrival::measure $clock] name sinks means
  set arrivals [dict get [::clock_arrival::at_vertex [lindex [$::clock_arrival::chosen($key) vertices] 0] rise 1] $clock]
  foreach corner $corners {
    puts $references [format "reference %s %s %s %d %.1f %.1f" $clock $pin $corner [dict size $sinks] \
      [sta::time_sta_ui [dict get $means $corner]] [sta::time_sta_ui [dict get $arrivals $corner]]]
  }
}
close $references
if {![array size ::clock_arrival::chosen]} {
  error "at_mean_arrival picked no register"
}

write_sdc -no_timestamp -digits 4 $raw_sdc
puts "handoff_sdc: $level $mode from $constraints written to $raw_sdc"
