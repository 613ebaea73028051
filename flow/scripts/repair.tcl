# Placement repair

source [file join [file dirname [info script]] settings.tcl]
open_stage 3_2_stitch

# Estimate the wires from the global placement
estimate_parasitics -placement

# Bound the fanout of signal nets
# Keep every net to 64 loads, because the global route underestimates the slew
# of larger nets by more than its repair margin. On run R10 one BUFx10 of the
# output unit drove 94 loads over 11 by 20 um. The router chained them on M2
# and M3 through 288 vias, and the extracted slew at its far loads was 333 ps
# against 246 ps estimated at global route (limit 320 ps).
set_max_fanout 64 [current_design]

# Repair slew, capacitance, fanout and long wires
# No wire may run over 100 um. Without a bound, 139 um repeater hops of the
# capture bus to the sample banks passed here on the placement estimate, and
# on routed wires they reached 351 ps (run R4, extracted) and 408 ps (the
# global route of commit eefa6b7), over the 320 ps limit.
repair_design -max_wire_length 100

# Repair setup at the slow corner, with OCV and uncertainty from the constraints
repair_timing -setup

# Repair the slews of the cells that timing repair cloned or moved
repair_design -max_wire_length 100

# Legalize and check
detailed_placement
check_placement
step_check legalized

# Report the result, before mirroring
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

# Connect the supplies of the new cells
global_connect

# Mirror cells in a fresh session, where the result repeats, and write the stage
save_stage_mirrored 3_3_repair
