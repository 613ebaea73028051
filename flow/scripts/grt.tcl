# Global route and repair on routed wires

set ::clock_tree_built 1
source [file join [file dirname [info script]] settings.tcl]
open_stage_corners 4_1_cts
set_propagated_clock [all_clocks]

# Route globally
pin_access
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file [file join $report_dir congestion_grt.rpt]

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

# Repair setup and hold on the routed wires
# The margins cover the change from these estimates to the extracted wires.
# On run R6 the worst hold fell from +10.1 ps here to +3.1 ps extracted at the
# fast corner, because the extracted clock branches are 10 to 15 ps faster
# than estimated and not evenly so, while the data paths changed by under
# 1 ps. A hold margin of 16 ps leaves the 5 ps target with about 3 ps to
# spare. The setup margin of 10 ps keeps the single path that set run R6's
# setup figure (+11.9 ps after routing, +5.1 ps here) clear of it.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 16

# Repair the slews again after the timing repair
# On run R7 this stage's setup repair and 2,284 hold buffers came after its
# slew repair, and the routed design missed the slew limit by up to 9.9 ps at
# 29 loads behind one BUFx10 of the output unit, which no Vt swap could mend.
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 100
global_route -start_incremental
detailed_placement
global_route -end_incremental \
  -congestion_report_file [file join $report_dir congestion_grt_repair.rpt]

# Repair antennas with diodes before detailed routing
repair_antennas -iterations 5 -ratio_margin 20
check_placement
check_antennas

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
