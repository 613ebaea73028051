# Clock insertion delay and skew

source [file join [file dirname [info script]] settings.tcl]

# Pick the stage, the corner and the limits
set stage 6_final
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
switch $corner {
  slow { set library_corner SS }
  fast { set library_corner FF }
  default {
    puts "CHECK FAIL: unknown corner $corner (slow or fast)"
    exit 1
  }
}
set insertion_limit 350.0
if {[info exists ::env(CLOCK_INSERTION_LIMIT_PS)]} {
  set insertion_limit $::env(CLOCK_INSERTION_LIMIT_PS)
}
set skew_limit 80.0
if {[info exists ::env(CLOCK_SKEW_LIMIT_PS)]} {
  set skew_limit $::env(CLOCK_SKEW_LIMIT_PS)
}
set clock_names {clk_ch clk_fab}

# Write each line to the log and to the report
set report_file [file join $report_dir clock_$corner.txt]
set out [open $report_file w]
set failures 0

proc record {line} {
  puts $line
  puts $::out $line
}

proc result {ok message} {
  if {$ok} {
    record "  pass  $message"
  } else {
    record "  FAIL  $message"
    incr ::failures
  }
}

# Close the report with the verdict
proc finish {} {
  if {$::failures > 0} {
    record "CHECK FAIL: $::failures item(s)"
  } else {
    record "CHECK PASS"
  }
  close $::out
  puts "Wrote $::report_file"
  exit [expr {$::failures > 0}]
}

record "Clock insertion delay and skew at the $corner corner"
record ""

# Read one corner's libraries and the database
# With both corners loaded, a pin's arrival is the worse of the two, so each
# corner is measured in a session of its own.
set database [stage_file $stage]
record "stage        $stage ($database)"
if {![file exists $database]} {
  result 0 "$database is missing"
  finish
}
source [file join $platform_dir liberty_suppressions.tcl]
foreach file [corner_liberty_files $library_corner] {
  read_liberty $file
}
read_db $database
record "libraries    $library_corner cells, fakeram views"

# Read the constraints on the built tree
# The driving cells are held back until the clock ports' first loads have been
# timed without them (see the driver line below).
set ::clock_tree_built 1
set held_drivers {}
rename ::set_driving_cell ::report_set_driving_cell
proc ::set_driving_cell {args} {
  lappend ::held_drivers $args
}
read_flow_constraints
rename ::set_driving_cell {}
rename ::report_set_driving_cell ::set_driving_cell
set_propagated_clock [all_clocks]

# Read the stage's parasitics, or estimate them
# The estimate takes the clock wires on the level's clock layer, as the clock
# tree stage does.
set spef [file join $build_dir $variant $stage.spef]
if {[file exists $spef]} {
  read_spef $spef
  record "parasitics   extracted, $spef"
} else {
  set_wire_rc -clock -layer $::clock_wire_layer
  estimate_parasitics -placement
  record "parasitics   estimated from placement, no $spef"
}

# Find the latest arrival at the first cells of each clock tree
proc first_stage_arrival {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set latest ""
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
    if {[get_property $pin direction] eq "input"} {
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
        set latest [expr {$latest eq "" ? $arrival : max($latest, $arrival)}]
      }
    }
  }
  return $latest
}

# Time the first stage without and with the port drivers
# Every arrival of this report counts the driver. A timing model written
# without input drivers starts at the bare port, so the driver's share is
# given apart: the first stage's arrival with the driver less that without.
set bare {}
foreach name $clock_names {
  dict set bare $name [first_stage_arrival $name]
}
foreach arguments $held_drivers {
  set_driving_cell {*}$arguments
}
record "drivers      [llength $held_drivers] set_driving_cell command(s) of the constraints"
record "arrivals     late arrival of the rising edge at each clock pin, from the clock port, with the late derate"
record "skew         latest less earliest of these arrivals, so the early and late derates do not widen it"
record [format "limits       insertion delay %.0f ps, skew %.0f ps" $insertion_limit $skew_limit]
record ""

# Find the clock edge that triggers a library cell
proc triggering_edge {lib_cell} {
  foreach arc_set [concat {*}[get_timing_edges -of_objects $lib_cell]] {
    if {[$arc_set role] eq "Reg Clk to Q"} {
      return [[lindex [$arc_set timing_arcs] 0] from_edge_name]
    }
  }
  return ""
}

# Measure every register and SRAM clock pin
# OpenSTA counts the SRAMs among the registers, because their Liberty has
# clock-to-output arcs. The clock gates are not sinks and are left out.
set arrivals {}
set edges {}
set unclocked {}
set unmeasured {}
set other_edge {}
set sram_count 0
foreach pin [all_registers -clock_pins] {
  set inst [$pin instance]
  set cell [get_property $inst ref_name]
  set kind register
  if {[[[ord::get_db] findMaster $cell] isBlock]} {
    set kind SRAM
    incr sram_count
  }
  if {![dict exists $edges $cell]} {
    dict set edges $cell [triggering_edge [get_property $inst liberty_cell]]
  }
  if {[dict get $edges $cell] ne "rise"} {
    lappend other_edge [get_full_name $pin]
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    lappend unclocked "[get_full_name $pin] ([llength $clocks] clocks)"
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
    lappend unmeasured [get_full_name $pin]
    continue
  }
  dict lappend arrivals [get_name $clocks] [list $arrival $kind [get_full_name $pin]]
}

# Check that every pin was measured
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
result [expr {$sram_count == $macro_count && $macro_count > 0}] \
  "$sram_count SRAM clock pins among the sinks, $macro_count macros in the design"
result [expr {[llength $unclocked] == 0}] \
  "[llength $unclocked] clock pins reached by no clock or by several [lrange $unclocked 0 4]"
result [expr {[llength $unmeasured] == 0}] \
  "[llength $unmeasured] clock pins without an arrival [lrange $unmeasured 0 4]"
result [expr {[llength $other_edge] == 0}] \
  "[llength $other_edge] clock pins of cells not triggered on the rising edge [lrange $other_edge 0 4]"
record ""

# Summarize a set of arrivals
proc summary {label entries} {
  if {[llength $entries] == 0} {
    return [format "%-10s %6d" $label 0]
  }
  set values [lmap entry $entries {lindex $entry 0}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%-10s %6d %8.1f %8.1f %8.1f %8.1f" $label [llength $values] $low $high $mean [expr {$high - $low}]]
}

# Report each clock against the limits
foreach name $clock_names {
  record $name
  set clock [get_clocks -quiet $name]
  if {[llength $clock] == 0} {
    result 0 "$name is not defined by the constraints"
    record ""
    continue
  }
  if {![get_property $clock is_propagated]} {
    result 0 "$name is not propagated"
    record ""
    continue
  }
  set entries {}
  if {[dict exists $arrivals $name]} {
    set entries [dict get $arrivals $name]
  }
  if {[llength $entries] == 0} {
    result 0 "$name reaches no register or SRAM clock pin"
    record ""
    continue
  }
  set driven [first_stage_arrival $name]
  if {$driven eq "" || [dict get $bare $name] eq ""} {
    result 0 "$name has no arrival at the first cells of its tree"
  } else {
    record [format "%-10s %8.1f ps, the port driver's share of every arrival below (first stage %.1f ps, %.1f ps without the driver)" \
      driver [expr {$driven - [dict get $bare $name]}] $driven [dict get $bare $name]]
  }
  record [format "%-10s %6s %8s %8s %8s %8s" sinks count "min ps" "max ps" "mean ps" "skew ps"]
  record [summary registers [lsearch -all -inline -exact -index 1 $entries register]]
  record [summary SRAMs [lsearch -all -inline -exact -index 1 $entries SRAM]]
  record [summary all $entries]
  record ""

  # List the latest and the earliest pins
  set sorted [lsort -real -index 0 $entries]
  record "latest pins"
  foreach entry [lrange [lreverse $sorted] 0 9] {
    lassign $entry arrival kind pin
    record [format "  %8.1f  %-8s  %s" $arrival $kind $pin]
  }
  record "earliest pins"
  foreach entry [lrange $sorted 0 9] {
    lassign $entry arrival kind pin
    record [format "  %8.1f  %-8s  %s" $arrival $kind $pin]
  }

  # Judge the latest pin and the spread of all sinks
  set latest [lindex $sorted end 0]
  set skew [expr {$latest - [lindex $sorted 0 0]}]
  result [expr {$latest <= $insertion_limit}] \
    [format "%s insertion delay %.1f ps (limit %.0f ps)" $name $latest $insertion_limit]
  result [expr {$skew <= $skew_limit}] \
    [format "%s skew %.1f ps over %d sinks (limit %.0f ps)" $name $skew [llength $entries] $skew_limit]
  record ""
}

finish
