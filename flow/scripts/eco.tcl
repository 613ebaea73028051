# Timing ECO on the routed database

set ::clock_tree_built 1
source [file join [file dirname [info script]] settings.tcl]
open_stage_corners 5_2_route
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Route with 12 threads
# The count is fixed so that a rebuild routes exactly alike.
set_thread_count 12

# Read the routed wires at both corners
# The route stage extracted them after writing its database, because
# extraction drops the router's patches. The kit has one set of extraction
# rules, so both corners read the same SPEF.
read_spef -corner slow [file join $stage_dir 5_2_route.spef]
read_spef -corner fast [file join $stage_dir 5_2_route.spef]

# Hold target
# The SoC times two copies flat from its own tree, where a block's inner hold
# reads a few ps worse than alone, so the block keeps 5 ps of hold at the fast
# corner. With both corners loaded this session reads hold about 1 ps below
# the sign-off's single-corner figure (run R6: +2.0 against +3.1 ps), so the
# target here is the same 5 ps, and the repair aims 2 ps above it.
set hold_target 5.0
set hold_repair_margin 7.0

# Count the misses
proc timing_misses {} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  puts [format "Worst setup %.1f ps, worst hold %.1f ps (target %.1f ps), %d slew and %d capacitance misses" \
    [sta::time_sta_ui $setup] [sta::time_sta_ui $hold] $::hold_target $slews $caps]
  return [expr {$setup < 0 || [sta::time_sta_ui $hold] < $::hold_target || $slews > 0 || $caps > 0}]
}
puts "Before the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns

# Pins of a net, for finding the nets that the repair changed
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Nets that the router's last markers name
# The route stage writes its markers to route_drc.rpt, one 'violation type'
# line and one 'srcs' line each. On the routed database of commit e2935a9 the
# router ended with a short and a spacing marker on one M4 wire, in the gap
# between sample bank 2 and the map bank above it. Rerouting those nets
# from their guides clears such markers; a marker that names no net counts
# as a miss all the same, so that the router runs.
proc marker_nets {file} {
  if {![file exists $file]} {
    error "the router's report $file is missing"
  }
  set markers 0
  set names {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^violation type:} $line]} {
      incr markers
    } elseif {[regexp {^\s*srcs:} $line]} {
      foreach {whole name} [regexp -all -inline {net:(\S+)} $line] {
        dict set names $name 1
      }
    } elseif {[string trim $line] ne "" && ![regexp {^\s*bbox = } $line]} {
      close $channel
      error "unparsed line in $file: $line"
    }
  }
  close $channel
  return [list $markers [dict keys $names]]
}
lassign [marker_nets [file join $report_dir route_drc.rpt]] markers marker_names
puts "Router markers after detailed route: $markers, on [llength $marker_names] nets"

# Load pins that miss the slew limit, from the checker's report
proc slew_violators {} {
  tee -quiet -variable text [list report_check_types -max_slew -violators]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line whole name]} {
      dict set pins $name 1
    }
  }
  set count [sta::max_slew_violation_count]
  if {$count > 0 && [dict size $pins] == 0} {
    error "$count slew misses are counted but none was read from report_check_types"
  }
  return [dict keys $pins]
}

# Swap the drivers of slew misses to the next faster Vt
# The flavors of a cell share its footprint and pin shapes, so its wires stay
# valid. Returns the number of swaps, or -1 when a driver has no faster
# flavor or its load pin cannot be found.
proc swap_slew_drivers {} {
  set swaps 0
  foreach round {1 2} {
    set drivers {}
    foreach name [slew_violators] {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      if {[llength $pin] != 1} {
        puts "No single pin matches $name"
        return -1
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        dict set drivers [get_full_name $driver] $driver
      }
    }
    dict for {name driver} $drivers {
      set inst [get_cells -of_objects $driver]
      set master [get_property $inst ref_name]
      if {[regexp {^(.*_ASAP7_75t_)R$} $master whole stem]} {
        set faster ${stem}L
      } elseif {[regexp {^(.*_ASAP7_75t_)L$} $master whole stem]} {
        set faster ${stem}SL
      } else {
        puts "The driver $name ($master) has no faster flavor"
        return -1
      }
      if {![replace_cell $inst $faster]} {
        error "replace_cell refused $faster for [get_full_name $inst] ($master)"
      }
      puts "Driver $name: $master swapped to $faster"
      incr swaps
    }
  }
  return $swaps
}

# Signal nets of the cells beside a set of cells
# A cell counts as beside another when its outline lies within the given
# distance sideways and one row up or down. Clock and supply nets keep their
# wires.
proc neighbour_nets {block insts distance} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($distance * $dbu)}]
  set row [expr {round($::row_height * $dbu)}]
  set boxes {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $row}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $row}]]
  }
  set nets {}
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} {
      continue
    }
    set box [$other getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
        continue
      }
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        dict set nets [$net getName] $net
      }
      break
    }
  }
  return $nets
}

set skip [expr {[info exists ::env(ECO_SKIP)] && $::env(ECO_SKIP) eq "1"}]
if {$skip} {
  # Run R5's ECO stopped with DRT-1231 in the router's third pass, after 40
  # minutes, and a second try would not have left time for its sign-off;
  # that sign-off judged the routed design as it stood.
  puts "ECO skipped (ECO_SKIP=1): the routed database passes unchanged, with the misses above"
  timing_misses
} elseif {[timing_misses] || $markers > 0} {
  # Mend slew misses by faster flavors first
  # Run R6's routed design missed the slew limit by 0.3 ps at two loads of
  # one net, and its ECO router, rerouting five buffers, stopped with
  # DRT-1231 on a pin of a net that the ECO had not touched. A swap needs no
  # router, so the rest of the ECO runs only if misses remain.
  set swaps [swap_slew_drivers]
  puts "Vt swaps for slew misses: $swaps"
  set reroute [expr {$markers > 0 || $swaps <= 0 || [timing_misses]}]
  if {!$reroute} {
    puts "ECO mended every miss by Vt swaps alone: no cell moved and no wire changed"
  }
}
if {!$skip && [info exists reroute] && $reroute} {
  # Remember each cell's master and each net's pins
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set pins_before {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins_before [$net getName] [net_pins $net]
    }
  }

  # Repair on the extracted wires
  global_route -start_incremental
  # Repair only the slew and capacitance limits, without margins or a wire
  # length bound, because every buffer that the ECO adds moves cells and
  # wires that were clean. On run R5 the margins and the bound added 35
  # buffers to a design with no such miss, and its router then stopped
  # with DRT-1231 on a pin of a net that the ECO had not touched.
  repair_design
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin $hold_repair_margin
  # A round of hold repair can leave a few endpoints (RSZ-0064), so a
  # second round takes what the first left; it changes nothing on a clean
  # design.
  repair_timing -hold -hold_margin $hold_repair_margin

  # Legalize only the new and resized cells
  # Every other cell is locked, so its wires stay valid.
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # Keep two sites free beside each new or resized cell
  # Abutted to a routed cell, a new cell's pins sit next to the vias and M2
  # wires of its neighbour's pins. On run R6 the ECO router met 28 M1 and 55
  # M2 spacing markers around five new cells that it could not clear in two
  # passes.
  set padded {}
  foreach inst $changed {
    lappend padded [get_cells [string map {[ \[ ] \]} [$inst getName]]]
  }
  if {[llength $padded] > 0} {
    set_placement_padding -instances $padded -left 2 -right 2
  }
  detailed_placement
  if {[llength $padded] > 0} {
    set_placement_padding -instances $padded -left 0 -right 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "ECO cells new or resized: [llength $changed]"

  # Drop the wires of every net whose pins changed or moved
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      dict set nets $name $net
    }
  }
  # Route the nets of the cells beside them afresh as well
  # Both ECOs that rerouted on this block (runs R5 and R6) stopped with
  # DRT-1231 on a pin whose wire the router had kept, in a pass that ripped up
  # wires near the new cells. Nets routed afresh take their access points from
  # this session's pin access.
  set beside [neighbour_nets $block $changed 1.0]
  puts "ECO nets of cells beside the changed ones: [dict size $beside]"
  set nets [dict merge $nets $beside]

  # The nets of the router's markers lose their wires too, so that the
  # router draws them again from their guides.
  foreach name $marker_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "the router's marker names net $name, which the database does not hold"
    }
    dict set nets $name $net
  }
  set destroyed 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  foreach name $marker_names {
    if {[[$block findNet $name] getWire] ne "NULL"} {
      error "net $name of the router's markers still has its wires"
    }
  }
  puts "ECO nets whose wires were dropped: $destroyed"
  puts "ECO nets rerouted: [dict size $nets]"
  global_route -end_incremental
  global_connect

  # Route the changed nets
  # Ten iterations are enough: on run R2 the markers fell to the two that the
  # floorplan causes by the fourth, and each further iteration over the whole
  # routed block took a minute.
  # The router can stop with DRT-1231 (a pin without an access point) on a
  # net that the ECO did not touch: run R5's ECO stopped so on
  # gen_lane[1].u_lane/u_residual/flags_partial[4]$_DFF_P_/SE in its third
  # pass. The net of that pin then loses its wires too, and the router runs
  # again, at most three times.
  # The error carries only its code, so the router's log is kept in a file
  # to find the pin.
  # tee expands its command as a list, without substitution, so the command
  # is built as one.
  set router_log [file join $report_dir eco_route.log]
  set router_command [list detailed_route \
    -output_drc [file join $report_dir eco_drc.rpt] \
    -droute_end_iter 10 \
    -verbose 1]
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {tee -file $router_log $router_command} message]} {
      break
    }
    set channel [open $router_log]
    set text [read $channel]
    close $channel
    if {$attempt >= 3 || $message ne "DRT-1231"
        || ![regexp {Pin (\S+) does not have access point} $text whole pin]} {
      error "ECO routing failed: $message"
    }
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "ECO routing failed on pin $pin, which has no net in the database: $message"
    }
    set net [$iterm getNet]
    set more [dict merge [dict create [$net getName] $net] [neighbour_nets $block [list [$iterm getInst]] 2.0]]
    puts "Router attempt $attempt stopped at pin $pin: rerouting net [$net getName] and [expr {[dict size $more] - 1}] nets beside it as well"
    dict for {name other} $more {
      set wire [$other getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -start_incremental
    global_route -end_incremental
  }
  check_antennas -report_file [file join $report_dir eco_antennas.txt]
  if {![design_is_routed]} {
    error "the ECO left unrouted nets"
  }

  # Time the result on estimated wires for the changed nets
  # The final stage extracts the whole design again.
  puts "After the ECO"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
} elseif {!$skip && ![info exists reroute]} {
  puts "No timing miss to repair: the routed database passes unchanged"
}

save_stage 5_3_eco
