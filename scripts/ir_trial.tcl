# Static drop of a trial database with OpenROAD's own grid analysis, for judging grid and clock-tree
# changes before routing. It estimates; sign-off's ir check decides.
#
# openroad -no_init -no_splash -exit scripts/ir_trial.tcl with
#   IR_ODB    database (placed, clock tree or routed)
#   IR_POWER  instances.tsv of a sign-off power run (instance, cell, ..., total_w)
#   IR_NET    VDD or VSS
#   IR_OUT    voltage file to write (instance terminals, as analyze_power_grid writes it)
#   IR_SOURCES  optional: a sign-off configuration whose sources.NET list gives the feed points;
#               without it the net is fed over its pins
#   IR_ADD_MW   optional: pairs of master and mW added to each instance of that master, as sign-off
#               adds the SRAMs' access power and a hardened block's own power
#
# Instances that the power run does not name (new buffers of a trial) take the mean power of the
# run's instances of the same cell, or nothing if the run has none.

read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net_name $::env(IR_NET)
set net [$block findNet $net_name]
if {$net eq "NULL"} {
  error "no net $net_name in $::env(IR_ODB)"
}

# Cells added since the floorplan reach the supply nets only once connected.
global_connect

# sheet and cut resistances in ohms, as sign-off takes them from the kit, so that a trial on a signed
# database gives sign-off's figure
set ohms {V0 0.0 M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463
  V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3 Pad 0.401}
dict for {layer value} $ohms {
  [$tech findLayer $layer] setResistance $value
}

# instance power
set stream [open $::env(IR_POWER)]
gets $stream header
set watts {}
set cell_total {}
set cell_count {}
while {[gets $stream line] >= 0} {
  lassign [split $line "\t"] name cell internal switching leakage total
  dict set watts $name $total
  dict incr cell_count $cell
  dict set cell_total $cell [expr {[dict exists $cell_total $cell] ? [dict get $cell_total $cell] + $total : $total}]
}
close $stream
set given 0
set by_cell 0
set total_watts 0.0
set scene [sta::cmd_scene]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set cell [[$inst getMaster] getName]
  if {[dict exists $watts $name]} {
    psm::set_inst_power $inst $scene [dict get $watts $name]
    set total_watts [expr {$total_watts + [dict get $watts $name]}]
    incr given
  } elseif {[dict exists $cell_count $cell]} {
    set mean [expr {[dict get $cell_total $cell] / [dict get $cell_count $cell]}]
    psm::set_inst_power $inst $scene $mean
    set total_watts [expr {$total_watts + $mean}]
    incr by_cell
  }
}
puts [format "Instance power: %d named in the power run, %d from their cell's mean, %.3f mW" $given \
  $by_cell [expr {$total_watts * 1e3}]]
if {[info exists ::env(IR_ADD_MW)]} {
  foreach {master mw} $::env(IR_ADD_MW) {
    set added 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master} continue
      set name [string map {\\ {}} [$inst getName]]
      set base [expr {[dict exists $watts $name] ? [dict get $watts $name] : 0.0}]
      psm::set_inst_power $inst $scene [expr {$base + $mw * 1e-3}]
      incr added
    }
    if {$added == 0} {
      error "no instance of $master for IR_ADD_MW"
    }
    puts "Added $mw mW to each of $added instances of $master"
  }
}

foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0.63 }
  if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}

# feed points
# The analysis feeds a net over its pins, so the pins become plain wires and a new pin holds the feed
# points: the old pins' shapes, or a 2 um square at each point of the sources list.
set scale [$block getDbUnitsPerMicron]
set feeds {}
if {[info exists ::env(IR_SOURCES)] && $::env(IR_SOURCES) ne ""} {
  set stream [open $::env(IR_SOURCES)]
  set text [read $stream]
  close $stream
  if {![regexp "sources\\.$net_name = \\\[(.*?)\\n\\\]" $text -> list_text]} {
    error "no sources.$net_name list in $::env(IR_SOURCES)"
  }
  foreach {all layer x y} [regexp -all -inline {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $list_text] {
    set cx [expr {round($x * $scale)}]
    set cy [expr {round($y * $scale)}]
    lappend feeds [list $layer [expr {$cx - $scale}] [expr {$cy - $scale}] [expr {$cx + $scale}] [expr {$cy + $scale}]]
  }
}
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      odb::dbSBox_create $wire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      if {![info exists list_text]} {
        lappend feeds [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $pin
  }
}
if {[llength $feeds] == 0} {
  error "no feed point for $net_name"
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
  set port [odb::dbBTerm_create $net trial_source]
}
set pin [odb::dbBPin_create $port]
foreach feed $feeds {
  odb::dbBox_create $pin [$tech findLayer [lindex $feed 0]] {*}[lrange $feed 1 end]
}
$pin setPlacementStatus FIRM
puts "Feed points: [llength $feeds]"

analyze_power_grid -net $net_name -voltage_file $::env(IR_OUT)
