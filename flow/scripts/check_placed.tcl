# Constraint, macro and supply check on the placed database

source [file join [file dirname [info script]] settings.tcl]

# Pick the constraints of a sign-off mode (func, shift)
# The flow reads the functional file with scan_en and test_mode free, which
# leaves the SE pins untimed on purpose, so the modes are checked instead.
set mode func
if {[info exists ::env(CHECK_MODE)]} {
  set mode $::env(CHECK_MODE)
}
switch $mode {
  func {
    set sdc [file join $project_dir constraints srd.sdc]
  }
  shift {
    set sdc [file join $project_dir constraints srd_shift.sdc]
  }
  default {
    puts "CHECK FAIL: unknown mode $mode"
    exit 1
  }
}
if {[info exists ::env(CHECK_SDC)]} {
  set sdc $::env(CHECK_SDC)
}
set placed [stage_file 3_3_repair]
if {[info exists ::env(CHECK_DB)]} {
  set placed $::env(CHECK_DB)
}
foreach file [list $placed $sdc] {
  if {![file exists $file]} {
    puts "CHECK FAIL: $file is missing"
    exit 1
  }
}
puts "Checking $placed with $sdc ($mode)"
read_timing_views
read_db $placed
set block [ord::get_db_block]
set failures 0

proc result {ok message} {
  if {$ok} {
    puts "  pass  $message"
  } else {
    puts "  FAIL  $message"
    incr ::failures
  }
}

# Read the constraints and catch every name that matches nothing
puts "Constraints"
tee -variable sdc_messages -quiet [list read_sdc $sdc]
set warnings [lsearch -all -inline [split $sdc_messages \n] *WARNING*]
foreach line $warnings {
  puts "        $line"
}
result [expr {[llength $warnings] == 0}] "the constraints read without a warning"

# Look for unconstrained endpoints and the other setup faults
# OpenSTA passes no clock through a clock gate whose SE is held at 1, so in
# the shift mode the registers behind the lane and update gates read as
# unclocked, and so do the pins that only those registers feed. Sign-off
# times them. In that mode an unconstrained endpoint is tolerated only when
# it is a pin of such a register or when every startpoint of its fan-in is
# one; every other one fails, as in the functional mode.
source [file join $platform_dir setRC.tcl]
estimate_parasitics -placement
tee -variable setup_messages -quiet {check_setup -verbose}
set lines [split [string trim $setup_messages] \n]

# Sort the report into its warnings and the pins listed under each
set faults {}
set section ""
set unconstrained {}
set unconstrained_count -1
foreach line $lines {
  if {[string match Warning* $line]} {
    set section $line
    if {[regexp {^Warning: There (?:are|is) ([0-9]+) unconstrained endpoints?\.$} $line -> count]} {
      set unconstrained_count $count
    } else {
      lappend faults $line
    }
  } elseif {[string match "  *" $line] && [string match "*unconstrained endpoint*" $section]} {
    lappend unconstrained [string trim $line]
  } elseif {[string trim $line] ne "" && ![string match "  *" $line]} {
    lappend faults "unread line: $line"
  }
}
foreach line $faults {
  puts "        $line"
}
result [expr {[llength $faults] == 0}] "check_setup finds no fault apart from unconstrained endpoints"

# Find the registers behind the clock gates
set gated {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      dict set gated [string map {\\ {}} [[$iterm getInst] getName]] 1
    }
  }
}

# Judge each unconstrained endpoint
proc gated_pin {name} {
  set slash [string last / $name]
  return [expr {$slash > 0 && [dict exists $::gated [string range $name 0 [expr {$slash - 1}]]]}]
}
if {$unconstrained_count >= 0} {
  puts "        $unconstrained_count unconstrained endpoints, [dict size $gated] registers behind the clock gates"
}
result [expr {$unconstrained_count < 0 || $unconstrained_count == [llength $unconstrained]}] \
  "[llength $unconstrained] unconstrained endpoints listed"
set own 0
set fed 0
set other {}
foreach name $unconstrained {
  if {$mode ne "shift"} {
    lappend other $name
  } elseif {[gated_pin $name]} {
    incr own
  } else {
    if {[string first / $name] >= 0} {
      set object [get_pins $name]
    } else {
      set object [get_ports $name]
    }
    set starts [get_fanin -to $object -startpoints_only -flat]
    set behind [expr {[llength $starts] > 0}]
    foreach start $starts {
      if {![gated_pin [get_full_name $start]]} {
        set behind 0
        break
      }
    }
    if {$behind} {
      incr fed
    } else {
      lappend other $name
    }
  }
}
foreach name [lrange $other 0 19] {
  puts "        unconstrained: $name"
}
if {$mode eq "shift"} {
  puts "        $own pins of gated registers, $fed pins fed only by them"
  result [expr {[llength $other] == 0}] "[llength $other] unconstrained endpoints apart from the gated registers"
} else {
  result [expr {[llength $other] == 0}] "[llength $other] unconstrained endpoints"
}

# Macros
puts "Macros"
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
result [expr {[llength $macros] == 8}] "[llength $macros] macros"
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED FIXED}}]
  set on_track [expr {[$box yMin] % 48 == 0}]
  set overlaps {}
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] &&
        [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      lappend overlaps [$other getName]
    }
  }
  result [expr {$inside && $fixed && $on_track && [llength $overlaps] == 0}] \
    "[$inst getName] inside the core, [$inst getPlacementStatus], pins on M4 tracks, overlapping [llength $overlaps]"
}

# Standard cell legality
set legal [expr {![catch {check_placement} message]}]
result $legal "check_placement is clean"

# Supplies
puts "Supplies"
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr loose
    }
  }
}
result [expr {$loose == 0}] "$loose supply pins off their supply net"
foreach net {VDD VSS} {
  set connected [expr {![catch {check_power_grid -net $net} message]}]
  result $connected "every shape and cell of $net reaches the grid"
}

# Verdict
if {$failures > 0} {
  puts "CHECK FAIL: $failures item(s)"
  exit 1
}
puts "CHECK PASS"
