# Hold paths at the fast corner, one line per endpoint

# Read a stage database of a run at the fast corner alone
# DB_DIR is the run's db folder, STAGE the database, OUT the table to write,
# and PARASITICS either a SPEF file or "placement" for the flow's estimate.
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. .. flow scripts settings.tcl]
source [file join $platform_dir liberty_suppressions.tcl]
foreach file [corner_liberty_files FF] {
  read_liberty $file
}
read_db [file join $::env(DB_DIR) $::env(STAGE).odb]
read_flow_constraints
set_propagated_clock [all_clocks]
if {$::env(PARASITICS) eq "placement"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $::env(PARASITICS)
}
report_worst_slack -min

# Write endpoint, startpoint, slack, launch clock arrival and data arrival
set out [open $::env(OUT) w]
foreach path [find_timing_paths -path_delay min -group_path_count 4000 -endpoint_path_count 1 -sort_by_slack] {
  set points [get_property $path points]
  set first [lindex $points 0]
  set last [lindex $points end]
  puts $out [format "%s %s %.3f %.3f %.3f" \
    [get_full_name [get_property $last pin]] [get_full_name [get_property $first pin]] \
    [get_property $path slack] [get_property $first arrival] [get_property $last arrival]]
}
close $out
puts "Wrote $::env(OUT)"
