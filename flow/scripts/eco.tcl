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

# Nets that the router's last markers name
# The route stage writes its markers to route_drc.rpt, one 'violation type'
# line and one 'srcs' line each. On the routed database of commit e2935a9 the
# router ended with a short and a spacing marker on one M4 wire, in the gap
# between sample bank 2 and the map bank above it. Every marker counts as a
# miss, so that the router runs.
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
  # Remember each cell's master
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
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
  # Every other cell is locked, so the global routes of its nets stay valid.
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
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "ECO cells new or resized: [llength $changed]"

  # Route every net again from its guides
  # The router cannot take over the route stage's wires here. On runs R5 and
  # R6 and in trial T1 on R6's database, it recomputed pin access for every
  # cell, kept the other wires, and its first pass over the die reported 80
  # to 128 markers at the same point of the pass, with or without the nets
  # beside the new cells rerouted. Both ECOs that got that far then stopped
  # in the third pass with DRT-1231 on the pin of a kept wire. A pass over
  # the routed die takes 20 minutes, as long as one of the route stage's
  # passes, so the ECO drops every wire and routes as the route stage does.
  global_route -end_incremental
  global_connect
  set dropped 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr dropped
    }
  }
  puts "ECO nets whose wires were dropped: $dropped"
  set route_arguments [list \
    -output_drc [file join $report_dir eco_drc.rpt] \
    -droute_end_iter 64 \
    -drc_report_iter_step 10 \
    -verbose 1]
  detailed_route {*}$route_arguments
  for {set round 1} {$round <= 3} {incr round} {
    if {[check_antennas] == 0} {
      break
    }
    puts "Antenna repair, round $round"
    repair_antennas
    detailed_route {*}$route_arguments
  }
  check_antennas -report_file [file join $report_dir eco_antennas.txt]
  if {![design_is_routed]} {
    error "the ECO left unrouted nets"
  }

  # Time the result on the route stage's parasitics
  # The final stage extracts the whole design again.
  puts "After the ECO"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
} elseif {!$skip && ![info exists reroute]} {
  puts "No timing miss to repair: the routed database passes unchanged"
}

save_stage 5_3_eco
