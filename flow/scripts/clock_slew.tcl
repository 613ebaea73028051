# Slew at the clock pins at the typical corner
# The sign-off holds every clock pin to 60 ps at the typical corner. This
# lists the worst pins of a stage with the net that drives them, its driver,
# its load count and the half perimeter of its pins, so that a tree can be
# judged before routing. The final stage reads its extracted wires; earlier
# stages estimate them, clock wires on the level's clock layer as the tree
# stage does.
#
#   STAGE=4_1_cts openroad -no_init -exit flow/scripts/clock_slew.tcl

source [file join [file dirname [info script]] settings.tcl]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set count [expr {[info exists ::env(CLOCK_SLEW_COUNT)] ? $::env(CLOCK_SLEW_COUNT) : 25}]
source [file join $platform_dir liberty_suppressions.tcl]
foreach file [corner_liberty_files TT] {
  read_liberty $file
}
read_db [stage_file $stage]
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set spef [file join $build_dir $variant $stage.spef]
if {[file exists $spef]} {
  read_spef $spef
  set wires "extracted ($spef)"
} else {
  set_wire_rc -clock -layer $::clock_wire_layer
  estimate_parasitics -placement
  set wires "estimated from the placement, clock wires on $::clock_wire_layer"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows {}
foreach pin [all_registers -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $master]} {
    continue
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  set name [get_full_name $pin]
  set cut [string last / $name]
  # The database escapes the brackets of bus bits in its names
  set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$cut - 1}]]]]
  if {$inst eq "NULL"} {
    error "no instance for the clock pin $name"
  }
  set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
  lappend rows [list $slew $name [$iterm getNet] $master]
}
if {[llength $rows] == 0} {
  error "no clock pins were found"
}
set rows [lsort -real -decreasing -index 0 $rows]
puts "Clock pin slew at the typical corner, stage $stage, wires $wires"
puts [format "%d clock pins; worst %.1f ps" [llength $rows] [lindex $rows 0 0]]
puts [format "%8s  %-60s %-34s %-24s %5s %8s" "slew ps" pin net driver loads "hpwl um"]
foreach row [lrange $rows 0 [expr {$count - 1}]] {
  lassign $row slew name net master
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
    } else {
      incr loads
    }
  }
  set box [$net getTermBBox]
  puts [format "%8.1f  %-60s %-34s %-24s %5d %8.1f" $slew $name [$net getName] $driver $loads \
    [expr {([$box dx] + [$box dy]) / double($dbu)}]]
}
