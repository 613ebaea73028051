# Final database, views and timing

set ::clock_tree_built 1
source [file join [file dirname [info script]] settings.tcl]
puts "Opening [stage_file 5_4_fill] at the slow and fast corners"
read_corner_views
read_db [stage_file 5_4_fill]
set final_dir [file join $build_dir $variant]

# Write the database and the views
# Extraction drops the router's patches, so everything is written before it.
# The logic netlist leaves out the fill and tap cells.
save_stage 6_final
write_def [file join $final_dir 6_final.def]
set physical_cells {}
foreach vt {L R SL} {
  lappend physical_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt TAPCELL_ASAP7_75t_$vt
}
write_verilog -remove_cells $physical_cells [file join $final_dir 6_final.v]
write_verilog -include_pwr_gnd [file join $final_dir 6_final_power.v]

# Extract the routed wires
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
set spef [file join $final_dir 6_final.spef]
write_spef $spef

# Read the wires, then the constraints
# The register that a port's budget counts from is chosen when the
# constraints are read, so the wires come first, as in the sign-off.
read_spef -corner slow $spef
read_spef -corner fast $spef
read_flow_constraints
set_propagated_clock [all_clocks]
write_sdc [file join $final_dir 6_final.sdc]

# Report timing at both corners
set out [file join $report_dir final_timing.txt]
sta::redirect_file_begin $out
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
  report_checks -corner $corner -path_delay min -group_path_count 5 -format full_clock_expanded
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
sta::redirect_file_end
puts [exec cat $out]
report_design_area

# Report the cell counts
read_module_paths
write_cell_tables [file join $report_dir final_cells.txt]
