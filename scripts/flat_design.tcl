# Load one level for sta at one corner: the top flat with its tiles, or the tile alone

source scripts/sta_setup.tcl

set corner [setting CORNER SS]
set level [setting LEVEL cmu]
if {$corner ni {SS FF}} {
  check_fail "unknown corner $corner"
}
if {$level ni {cmu cmu_tile}} {
  check_fail "unknown level $level"
}

# inputs
set tile_netlist [setting TILE_NETLIST build/cmu_tile/6_final.v]
set tile_spef [setting TILE_SPEF build/cmu_tile/6_final_$corner.spef]
set top_netlist [setting TOP_NETLIST build/cmu/6_final.v]
set top_spef [setting TOP_SPEF build/cmu/6_final_$corner.spef]
set sdc [setting SDC constraints/$level.sdc]
set inputs [list $tile_netlist $tile_spef $sdc]
if {$level eq "cmu"} {
  lappend inputs $top_netlist $top_spef
}
foreach file $inputs {
  if {![file exists $file]} {
    check_fail "missing $file"
  }
}

# libraries
read_cell_libraries $corner [expr {$level eq "cmu"}]

# design
read_verilog $tile_netlist
if {$level eq "cmu"} {
  read_verilog $top_netlist
}
link_design $level

# parasitics, each tile's under its instance, before the SDC, whose port budgets count from the
# registers' clock arrivals
if {$level eq "cmu"} {
  read_spef $top_spef
  set tiles [get_cells -filter "ref_name == cmu_tile" *]
  if {[llength $tiles] != 8} {
    check_fail "found [llength $tiles] cmu_tile instances in $top_netlist, expected 8"
  }
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $tile_spef
  }
} else {
  read_spef $tile_spef
}

# The SDC counts the port budgets from the register nearest the mean clock arrival. Flat, that mean
# would take in the tiles' registers too, which the top's own timing, with the tiles' views, does not
# see; so the top's ports count from the registers that the top's own timing picks, found in a session
# of its own (scripts/port_reference.tcl), and put in place of at_mean_arrival in a copy of the SDC.
if {$level eq "cmu"} {
  if {[catch {exec sta -no_init -exit scripts/port_reference.tcl 2>@1} output]} {
    check_fail "port reference session failed: [lindex [split $output \n] end]"
  }
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  set references 0
  foreach line [split $output \n] {
    if {![regexp {^port_reference (\S+) (\S+)$} $line -> clock pin]} continue
    set call "\[at_mean_arrival $clock\]"
    set uses 0
    set start 0
    while {[set found [string first $call $text $start]] >= 0} {
      incr uses
      set start [expr {$found + 1}]
    }
    if {$uses != 1} {
      check_fail "$call stands $uses times in $sdc, expected once"
    }
    # brackets in the pin's name are literal, not a pattern
    set pattern [string map {[ \\[ ] \\]} $pin]
    set text [string map [list $call "\[list -clock $clock -reference_pin \[get_pins {$pattern}\]\]"] $text]
    puts "Port budgets of $clock count from $pin"
    incr references
  }
  if {$references == 0 || [string first {[at_mean_arrival} $text] >= 0} {
    check_fail "no port reference for every clock of $sdc"
  }
  set sdc [file join [setting TMPDIR /tmp] flat_[pid].sdc]
  set handle [open $sdc w]
  puts -nonewline $handle $text
  close $handle
}

# Port budgets follow the propagated clocks, as in the routed stages.
set ::clock_tree_built 1
read_sdc $sdc
if {$level eq "cmu"} {
  file delete $sdc
}
set_propagated_clock [all_clocks]
report_parasitic_annotation
