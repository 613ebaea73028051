# Abstract and timing views

source [file join [file dirname [info script]] settings.tcl]

# Pick the stage, the corner and the output folder
set stage 6_final
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
switch $corner {
  slow { set library_corner SS }
  fast { set library_corner FF }
  default {
    error "unknown corner $corner (slow or fast)"
  }
}
set views_dir [file join $build_dir $variant views]
if {[info exists ::env(VIEWS_DIR)]} {
  set views_dir $::env(VIEWS_DIR)
}
file mkdir $views_dir

# Read one corner's libraries and the database
# Each corner is written in a session of its own. With both corners loaded,
# the fast view gets the slow corner's clock-to-output.
set database [stage_file $stage]
if {![file exists $database]} {
  error "$database is missing"
}
puts "Reading the $library_corner libraries and $database"
source [file join $platform_dir liberty_suppressions.tcl]
foreach file [corner_liberty_files $library_corner] {
  read_liberty $file
}
read_db $database

# Read the stage's parasitics, or estimate them
# They come ahead of the constraints, because the register that a port's
# budget counts from is chosen when the constraints are read.
source [file join $platform_dir setRC.tcl]
set spef [file join $build_dir $variant $stage.spef]
if {[file exists $spef]} {
  puts "Reading the parasitics of $spef"
  read_spef $spef
} else {
  puts "No $spef, so the parasitics are estimated from placement"
  set_wire_rc -clock -layer $::clock_wire_layer
  estimate_parasitics -placement
}

# Read the constraints without their input drivers
# write_timing_model counts a port's driving cell into every arc from it, the
# clock ports' too, and the top adds its own driver again. OpenSTA has no
# command that removes a driving cell, so set_driving_cell is skipped while the
# constraints are read.
set ::skipped_drivers 0
rename ::set_driving_cell ::views_set_driving_cell
proc ::set_driving_cell {args} {
  incr ::skipped_drivers
}
# Read the functional constraints, with scan_en held at 0, as a top reads them.
set ::clock_tree_built 1
unset -nocomplain ::env(SRD_FLOW)
read_sdc [file join $project_dir constraints srd.sdc]
rename ::set_driving_cell {}
rename ::views_set_driving_cell ::set_driving_cell
puts "Left out $::skipped_drivers set_driving_cell command(s) of the constraints"
set_propagated_clock [all_clocks]

# Write the abstract once
# Only the slow session writes it, so that the two sessions can run together.
if {$corner eq "slow"} {
  set lef [file join $views_dir srd.lef]
  puts "Writing $lef"
  write_abstract_lef -bloat_occupied_layers $lef
}

# Write the timing model
set liberty [file join $views_dir srd_$corner.lib]
puts "Writing $liberty"
write_timing_model -library_name srd_$corner -cell_name srd $liberty
puts "Views of $stage at the $corner corner written to $views_dir"
