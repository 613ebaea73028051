# ECO trial with kept wires

set ::clock_tree_built 1
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] wire_access.tcl]
open_stage_corners 5_2_route
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_thread_count 12

# Read the routed wires at both corners
read_spef -corner slow [file join $stage_dir 5_2_route.spef]
read_spef -corner fast [file join $stage_dir 5_2_route.spef]

# Remember each cell's master and each net's pins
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

# Find the routed wires that meet a pin away from its access points
set off_access [off_access_nets $block]

# Swap the two drivers that run R10's ECO swapped
# These swaps leave one slew miss, so the repair below adds one buffer, as
# in run R10's ECO.
foreach {name faster} {
  u_llr_out/place8551 BUFx10_ASAP7_75t_SL
  {gen_bank\[1\].u_sample_bank/_0858_} INVx1_ASAP7_75t_L
} {
  set cell [get_cells $name]
  if {[llength $cell] != 1} {
    error "no single cell matches $name"
  }
  if {![replace_cell $cell $faster]} {
    error "replace_cell refused $faster for $name"
  }
  puts "Swapped $name to $faster"
}

# Add the buffer
global_route -start_incremental
repair_design

# Legalize only the new cells
set changed {}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[llength $changed] == 0} {
  error "the repair added no cell"
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $changed {
  puts "New cell [$inst getName] ([[$inst getMaster] getName]) at [$inst getLocation]"
}

# Drop the wires of the changed nets and of those away from access points
set nets $off_access
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set nets $name $net
  }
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
puts "Trial cells new: [llength $changed], nets whose wires were dropped: $dropped ([dict size $off_access] away from access points)"
global_route -end_incremental
global_connect

# Route the dropped nets and keep the other wires
# tee expands its command as a list, without substitution, so the command
# is built as one. The log is kept to count the markers of each pass, and
# the markers of every pass are written, because the kept-wire router of
# runs R6 and R7 met 58 to 128 markers in its first pass whose cause is not
# known.
set router_log [file join $report_dir eco_trial_route.log]
set router_command [list detailed_route \
  -output_drc [file join $report_dir eco_trial_drc.rpt] \
  -droute_end_iter 64 \
  -drc_report_iter_step 1 \
  -verbose 1]
set start [clock seconds]
set failed [catch {tee -file $router_log $router_command} message]
puts "Router ran [expr {[clock seconds] - $start}] s"

# Report the markers of each pass
set channel [open $router_log]
set text [read $channel]
close $channel
set passes [regexp -all -inline {Number of violations = (\d+)} $text]
if {[llength $passes] == 0 && !$failed} {
  error "no marker count was read from $router_log"
}
set pass 0
foreach {whole count} $passes {
  puts "Pass $pass: $count markers"
  incr pass
}
if {$failed} {
  if {[regexp {Pin (\S+) does not have access point} $text whole pin]} {
    set iterm [$block findITerm $pin]
    set net_name [expr {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? "none" : [[$iterm getNet] getName]}]
    puts "Router stopped at pin $pin of net $net_name, [expr {[dict exists $off_access $net_name] ? "one" : "not one"}] of the nets away from access points"
  }
  error "the router stopped: $message"
}

# Check the result
check_antennas -report_file [file join $report_dir eco_trial_antennas.txt]
if {![design_is_routed]} {
  error "the trial left unrouted nets"
}
write_db [file join $stage_dir 5_3_eco_trial.odb]
