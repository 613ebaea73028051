# Wire estimates against extraction

set ::clock_tree_built 1
source [file join [file dirname [info script]] settings.tcl]

set corner $::env(CORNER)
set database $::env(DATABASE)
set spef $::env(SPEF)
set out_dir $::env(CORRELATION_DIR)
file mkdir $out_dir
foreach file [list $database $spef] {
  if {![file exists $file]} {
    error "$file is missing"
  }
}

# Read one corner alone, as the sign-off does
source [file join $platform_dir liberty_suppressions.tcl]
switch $corner {
  slow { set tag SS }
  fast { set tag FF }
  default { error "unknown corner $corner" }
}
foreach file [corner_liberty_files $tag] {
  read_liberty $file
}
read_db $database
read_flow_constraints
set_propagated_clock [all_clocks]

# Register clock pins, whose arrivals show the tree's estimate
set clock_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin is_clock]} {
    lappend clock_pins $pin
  }
}
foreach pin [get_pins -hierarchical */clk] {
  lappend clock_pins $pin
}
set endpoints [sta::endpoints]
puts "Endpoints: [llength $endpoints], clock pins: [llength $clock_pins]"

# Write every endpoint's slacks and every clock pin's arrival
proc dump {model} {
  set file [file join $::out_dir ${model}_$::corner.tsv]
  set out [open $file w]
  foreach pin $::endpoints {
    puts $out "E\t[get_full_name $pin]\t[get_property $pin slack_max]\t[get_property $pin slack_min]"
  }
  foreach pin $::clock_pins {
    puts $out "C\t[get_full_name $pin]\t[get_property $pin arrival_max_rise]\t[get_property $pin arrival_min_rise]"
  }
  close $out
  puts "Wrote $file"
  report_worst_slack -max
  report_worst_slack -min
}

# Write the leaf net of every clock pin
set file [file join $out_dir leaves.tsv]
set out [open $file w]
foreach pin $clock_pins {
  puts $out "[get_full_name $pin]\t[get_full_name [get_nets -of_objects $pin]]"
}
close $out

# Estimate from placement, as the tree stage does
set_wire_rc -clock -layer $::clock_wire_layer
estimate_parasitics -placement
dump placement

# Estimate from global route, as the global route stage does
source [file join $platform_dir setRC.tcl]
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set start [clock seconds]
pin_access
global_route -congestion_iterations 30
puts "Global route took [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
dump global

# Estimate again with the calibrated layers
if {[info exists ::env(LAYER_RC)]} {
  source $::env(LAYER_RC)
  estimate_parasitics -global_routing
  dump calibrated

  # Try the fitted means for placement estimates
  # rc_fit.py gives these for signal and clock nets. They were not taken
  # into the flow, because they widen the placement estimate's hold error.
  set_wire_rc -signal -resistance 2.432E-02 -capacitance 1.709E-01
  set_wire_rc -clock -resistance 2.733E-02 -capacitance 1.494E-01
  estimate_parasitics -placement
  dump calibrated_placement
}

# Read the extracted wires
read_spef $spef
dump extracted

# Name the start and clock of each endpoint near a hold miss
set file [file join $out_dir classes_$corner.tsv]
set out [open $file w]
foreach pin $endpoints {
  set slack [get_property $pin slack_min]
  if {![string is double -strict $slack] || $slack > 40.0} {
    continue
  }
  set path [find_timing_paths -to $pin -path_delay min]
  if {$path eq ""} {
    continue
  }
  set start [get_full_name [get_property [lindex [get_property $path points] 0] pin]]
  set clock [get_property [get_property $path endpoint_clock] full_name]
  set start_clock ""
  catch {set start_clock [get_property [get_property $path startpoint_clock] full_name]}
  puts $out "[get_full_name $pin]\t$start\t$clock\t$start_clock"
}
close $out
puts "Wrote $file"
