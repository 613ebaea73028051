# Global route and repair on routed wires

set ::clock_tree_built 1
source [file join [file dirname [info script]] settings.tcl]
open_stage_corners 4_1_cts
set_propagated_clock [all_clocks]

# Log the time of each step
set step_start [clock seconds]
proc step_time {step} {
  puts [format "Step time: %-28s %5d s" $step [expr {[clock seconds] - $::step_start}]]
  set ::step_start [clock seconds]
}

# Route globally
pin_access
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file [file join $report_dir congestion_grt.rpt]
step_time "global route"

# Report timing on the routed wires before repair
estimate_parasitics -global_routing
puts "At global route, before repair"
report_worst_slack -max
report_worst_slack -min

# Repair slews and capacitances on the routed wires
# The margins hold the slews to 80% of the limit on the global route's wires.
# On run R4, two 139 um repeater hops of the capture bus passed here and
# reached 351 and 328 ps (limit 320 ps) on the extracted wires, too late for
# the ECO to mend. No wire may run over 100 um, as in placement repair.
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 100
global_route -start_incremental
detailed_placement
global_route -end_incremental
step_time "slew repair"

# Repair setup and hold on the routed wires
# The setup margin of 10 ps keeps the single path that set run R6's setup
# figure (+11.9 ps after routing, +5.1 ps here) clear of it. The hold margins
# cover the change from this estimate to the extracted wires, which on run
# R10 was at most 7 ps for paths within one leaf net and 12 ps between
# leaves, so 13 and 16 ps leave the 5 ps target about 1 ps to spare.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10
step_time "setup repair"
repair_hold_by_class 13 16
step_time "hold repair"

# Repair the slews again after the timing repair
# On run R7 this stage's setup repair and 2,284 hold buffers came after its
# slew repair, and the routed design missed the slew limit by up to 9.9 ps at
# 29 loads behind one BUFx10 of the output unit, which no Vt swap could mend.
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 100
global_route -start_incremental
detailed_placement
global_route -end_incremental \
  -congestion_report_file [file join $report_dir congestion_grt_repair.rpt]
step_time "second slew repair"

# Repair setup once more
# On the first global route of commit a025c32, setup fell from +14.5 ps after
# the setup repair to -18.3 ps at the end of the stage, on lane 0's branch
# metric to add-compare-select paths. A last setup repair on that database
# brought it back to +13.3 ps without a hold or slew miss.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 10
detailed_placement
global_route -end_incremental
step_time "last setup repair"

# Repair antennas with diodes before detailed routing
repair_antennas -iterations 5 -ratio_margin 20
check_placement
check_antennas
step_time "antenna repair"

# Report the result
estimate_parasitics -global_routing
puts "At global route, after repair"
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Connect the supplies of the new cells
global_connect

save_stage 5_1_grt
