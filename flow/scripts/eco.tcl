# Timing ECO on the routed database

set ::clock_tree_built 1
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] wire_access.tcl]

# Rounds
# The Makefile runs this script up to three times (ECO_ROUND 1 to 3), each in
# a session of its own. Round 1 starts from the routed database and the route
# stage's extraction; a later round starts from the previous round's database
# and its own extraction, and runs only when the previous round changed the
# design. On run R16 (srd4) the ECO read its fast-corner hold as +7.02 ps
# after the repair, where the extracted result read +3.26 ps at the fast
# corner alone, on a path that the repair had not changed: after the repair
# the session timed the path's launching register's output net at 6.22 fF,
# where the extraction gives 4.78 fF, so the launch read 3.5 ps slower in
# the session only. Each round therefore ends by extracting its result, and
# the next round judges that extraction.
set eco_round 1
if {[info exists ::env(ECO_ROUND)]} {
  set eco_round $::env(ECO_ROUND)
}
if {$eco_round == 1} {
  set eco_input 5_2_route
  set eco_markers [file join $report_dir route_drc.rpt]
} else {
  set eco_input 5_3_eco
  set eco_markers [file join $report_dir eco_drc.rpt]
}
# Open the routed stage with its wires at both corners
# The route stage (or the previous round) extracted them after writing its
# database, because extraction drops the router's patches. The kit has one
# set of extraction rules, so both corners read the same SPEF.
set eco_spef [file join $stage_dir $eco_input.spef]
puts "ECO round $eco_round, from $eco_input"
open_stage_corners $eco_input $eco_spef
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Route with 12 threads
# The count is fixed so that a rebuild routes exactly alike.
set_thread_count 12

# Hold target
# The SoC times two copies flat from its own tree, where a block's inner hold
# reads a few ps worse than alone, so the block keeps 5 ps of hold at the fast
# corner. The target is judged at the fast corner alone, as the sign-off
# judges it (signoff_hold below). With both corners loaded this session
# reads hold 1 to 1.2 ps lower (run R6: +2.0 against +3.1 ps), so its repair
# aims 2 ps above the target.
set hold_target 5.0
set hold_repair_margin 7.0

# Hold trigger
# hold_margin.tcl reads the extracted wires before the constraints, as the
# sign-off does, so that a port's budget counts from the sign-off's register,
# and on run R18's final database it reads the sign-off's +4.76 ps. The ECO
# therefore repairs hold when that reading is below the target itself.
set hold_trigger $hold_target

# Setup target
# The block keeps 10 ps of setup at the slow corner. Routing takes up to
# 9 ps off the global route's estimate on lane 0's branch-metric paths (run
# R11: +13.26 estimated, +4.10 routed and extracted), so the ECO repairs
# setup on the extracted wires when the routed design reads below the
# target, and aims 2 ps above it for the changed nets' new wires.
set setup_target 10.0
set setup_repair_margin 12.0

# Read hold as the sign-off does
# The sign-off reads each mode at the fast corner alone. This session loads
# both corners and leaves scan_en free, and on run R11's routed database it
# read hold 1.2 ps below the single-corner figure (+4.71 against +5.89 ps,
# shift mode), so R11's ECO added two hold buffers to a design that met the
# target and routed every net again. The hold trigger is therefore the worst
# of the two modes read by hold_margin.tcl, each in a session of its own, on
# the routed database and its extracted wires; the repair, when it runs,
# still aims 2 ps above the target in this session.
proc signoff_hold {} {
  set script [file join $::project_dir flow scripts hold_margin.tcl]
  set spef $::eco_spef
  set commands {}
  foreach mode {func shift} {
    set report [file join $::report_dir eco_hold_${mode}_$::eco_round.txt]
    file delete -force $report
    lappend commands "env STAGE=$::eco_input MODE=$mode HOLD_SPEF=$spef HOLD_REPORT=$report\
      [info nameofexecutable] -no_init -exit $script > [file join $::report_dir eco_hold_${mode}_$::eco_round.log] 2>&1 &"
  }
  exec sh -c "[join $commands "\n"]\nwait"
  set worst {}
  foreach mode {func shift} {
    set report [file join $::report_dir eco_hold_${mode}_$::eco_round.txt]
    if {![file exists $report]} {
      error "the hold reading $report was not written"
    }
    set channel [open $report]
    set text [read $channel]
    close $channel
    if {![regexp {(?n)^  (?:pass|FAIL)  worst hold slack (\S+) ps in \S+ mode} $text whole slack]
        || ![string is double -strict $slack]} {
      error "no worst hold slack in $report"
    }
    puts [format "Hold at the fast corner alone, %s mode: %.2f ps" $mode $slack]
    lappend worst $slack
  }
  return [tcl::mathfunc::min {*}$worst]
}
set signoff_hold [signoff_hold]

# Count the misses
proc timing_misses {} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  puts [format "Worst setup %.1f ps (target %.1f ps), worst hold %.1f ps in this session and %.2f ps at the fast corner alone (target %.1f ps, repaired below %.1f ps), %d slew and %d capacitance misses" \
    [sta::time_sta_ui $setup] $::setup_target [sta::time_sta_ui $hold] $::signoff_hold $::hold_target $::hold_trigger $slews $caps]
  return [expr {[sta::time_sta_ui $setup] < $::setup_target || $::signoff_hold < $::hold_trigger || $slews > 0 || $caps > 0}]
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

# Whether two masters share outline, pin shapes and obstructions
# The Vt flavors of a cell do on the routing and cut layers, where they
# differ only in their Vt layers' obstructions, so a swap between them keeps
# its wires valid.
proc master_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getType] in {ROUTING CUT}} {
      lappend shapes [list OBS [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}
proc same_footprint {a b} {
  return [expr {[master_shapes $a] eq [master_shapes $b]}]
}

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
lassign [marker_nets $eco_markers] markers marker_names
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

# Buffer each hold endpoint left under the repair margin
# A BUFx2 goes ahead of the endpoint's pin when its setup slack leaves room
# for it (the setup repair margin and 30 ps for the buffer and its wire);
# ports and endpoints without that room are listed and left.
proc mend_hold_left {} {
  set paths [find_timing_paths -path_delay min -corner fast -slack_max $::hold_repair_margin \
    -group_path_count 1000 -endpoint_path_count 1]
  set pins {}
  foreach path $paths {
    lappend pins [get_property [lindex [get_property $path points] end] pin]
  }
  puts "Hold endpoints under $::hold_repair_margin ps after the repair, on the extracted wires: [llength $pins]"
  set index 0
  foreach pin $pins {
    set name [get_full_name $pin]
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {[string first / $name] < 0} {
      puts [format "Hold endpoint %s (%.2f ps) is a port: left" $name $hold]
      continue
    }
    if {$setup < $::setup_repair_margin + 30.0} {
      puts [format "Hold endpoint %s (%.2f ps) has %.2f ps of setup: left" $name $hold $setup]
      continue
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] \
      -buffer_name eco_hold_${::eco_round}_$index -net_name eco_hold_net_${::eco_round}_$index
    puts [format "Hold endpoint %s (%.2f ps, setup %.2f ps): buffer eco_hold_%d_%d" $name $hold $setup $::eco_round $index]
    incr index
  }
  puts "Hold buffers ahead of endpoints left by the repair: $index"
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
  set repair [expr {$markers > 0 || $swaps <= 0 || [timing_misses]}]
  if {!$repair} {
    puts "ECO mended every miss by Vt swaps alone: no cell moved and no wire changed"
  }
}
set route 0
if {!$skip && [info exists repair] && $repair} {
  # Remember each cell's master and place, and each net's pins
  set masters {}
  set places {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
  set pins_before {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins_before [$net getName] [net_pins $net]
    }
  }

  # Find the routed wires that meet a pin away from its access points
  set off_access [off_access_nets $block]

  # Repair on the extracted wires
  global_route -start_incremental
  # Repair the slew and capacitance limits without margins or a wire
  # length bound, because every buffer that the ECO adds moves cells and
  # wires that were clean: on run R5 the margins and the bound added 35
  # buffers to a design with no such miss. Setup and hold are repaired,
  # each only when it reads below its target, to its margin on the
  # extracted wires, and only the nets that the repair changes are routed
  # again.
  repair_design
  if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_target} {
    repair_timing -setup -setup_margin $setup_repair_margin
  }
  if {$signoff_hold < $hold_trigger} {
    repair_timing -hold -hold_margin $hold_repair_margin
    # A round of hold repair can leave a few endpoints (RSZ-0064), so a
    # second round takes what the first left.
    repair_timing -hold -hold_margin $hold_repair_margin
    # Read the extracted wires again, and buffer what the repair left
    # The repair can leave a net that it did not change timed on an estimate
    # (above: R16), and then counts a path as mended that is not. Read
    # again, the extraction restores every net that the repair left as it
    # was; the nets that it changed have no extracted wires and are timed
    # without wire load. On R16's routed database this found two endpoints
    # under the repair margin after the repair (+3.54 and +6.88 ps, with
    # 163 and 512 ps of setup), and a BUFx2 ahead of each raised them to
    # +14.9 and +33.8 ps.
    read_spef -corner slow $eco_spef
    read_spef -corner fast $eco_spef
    mend_hold_left
  }

  # Sort the changes
  # A cell that changed only its Vt flavor keeps its outline, pin shapes
  # and place, so it stays where it is; any other change is legalized. The
  # nets of both kinds are routed again: in run R13 the one Vt swap that
  # the ECO made in place, with no net routed, left both nets of the
  # swapped buffer without their wires after the incremental global route,
  # and the sign-off found them open.
  set changed {}
  set swapped 0
  set swapped_insts {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      puts "ECO new cell: $name [[$inst getMaster] getName]"
      lappend changed $inst
      continue
    }
    set before [[ord::get_db] findMaster [dict get $masters $name]]
    set place [list {*}[$inst getLocation] [$inst getOrient]]
    if {[$before getName] ne [[$inst getMaster] getName]} {
      if {[same_footprint $before [$inst getMaster]] && $place eq [dict get $places $name]} {
        puts "ECO Vt swap in place: $name [$before getName] to [[$inst getMaster] getName]"
        incr swapped
        lappend swapped_insts $inst
      } else {
        puts "ECO resized or moved: $name [$before getName] to [[$inst getMaster] getName]"
        lappend changed $inst
        continue
      }
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set rewired {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      dict set rewired $name $net
    }
  }
  puts "ECO changes: [llength $changed] cells new, resized or moved, $swapped Vt swaps in place,\
    [dict size $rewired] nets with other pins"
  set route [expr {$markers > 0 || [llength $changed] > 0 || $swapped > 0 || [dict size $rewired] > 0}]
  if {!$route} {
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    puts "ECO changed nothing: no cell moved and no wire changed"
  }
}
if {$route} {
  # Legalize only the new and resized cells
  # Every other cell is locked, so the global routes of its nets stay valid.
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Drop the wires of the changed nets
  # The router keeps every other wire. The nets whose wires meet a pin away
  # from its access points are dropped as well, because the kept-wire router
  # stops with DRT-1231 on them. Run R6's ECO stopped at such a pin, which is
  # one of 71 in run R10's routed database.
  set nets [dict merge $off_access $rewired]
  foreach inst [concat $changed $swapped_insts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach name $marker_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "the router's marker names net $name, which the database does not hold"
    }
    dict set nets $name $net
  }
  set dropped 0
  dict for {name net} $nets {
    if {[$block findNet $name] eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr dropped
    }
  }
  puts "ECO nets whose wires were dropped: $dropped ([dict size $off_access] away from access points)"
  global_route -end_incremental
  global_connect

  # Route the dropped nets and keep the other wires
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
} elseif {!$skip && ![info exists repair]} {
  puts "No timing miss to repair: the routed database passes unchanged"
}

save_stage 5_3_eco

# End the round
# The Makefile reads the last line: a round that changed the design is
# followed by another, which judges this round's extraction.
if {$route} {
  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
  write_spef [file join $stage_dir 5_3_eco.spef]
  puts "ECO round $eco_round: changed the design"
} else {
  puts "ECO round $eco_round: unchanged"
}
