# Detailed route

set ::clock_tree_built 1
source [file join [file dirname [info script]] settings.tcl]
open_stage_corners 5_1_grt

# Route with 12 threads
# The count is fixed so that a rebuild routes exactly alike. The router's
# memory follows how much of the design its first pass has routed, not the
# thread count: on srd4's routing of commit 3393005 it held 14.7 GB at 10%
# of that pass and 28.3 GB at 20% with 12 threads, 13.7 and 27.2 GB with 6,
# and 40.1 GB at 90% with 12 (3.9 GB before the pass). So the count stays
# at 12 for both levels, and a detailed route runs alone on the machine.
set_thread_count 12

# Route along the global routes
# The routing layers (M2 to M7, with M1 for pin access) come from the
# settings, and M8 and M9 carry the supplies only.
set route_arguments [list \
  -output_drc [file join $report_dir route_drc.rpt] \
  -droute_end_iter 64 \
  -drc_report_iter_step 10 \
  -verbose 1]
detailed_route {*}$route_arguments

# Repair the antennas that routing left and route again
for {set round 1} {$round <= 3} {incr round} {
  if {[check_antennas] == 0} {
    break
  }
  puts "Antenna repair, round $round"
  repair_antennas
  detailed_route {*}$route_arguments
}
check_antennas -report_file [file join $report_dir route_antennas.txt]

# Stop on unrouted nets
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
report_design_area

save_stage 5_2_route

# Extract the routed wires for the ECO stage
# Extraction drops the router's patches from the database in memory, so it
# comes after the database is written.
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $stage_dir 5_2_route.spef]
