# Hand-off constraints of one mode at one corner

source [file join [file dirname [info script]] settings.tcl]

# Pick the stage, the mode, the corner and the output file
set stage 6_final
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}
switch $mode {
  func { set sdc_file [file join $project_dir constraints srd.sdc] }
  shift { set sdc_file [file join $project_dir constraints srd_shift.sdc] }
  default {
    error "unknown mode $mode (func or shift)"
  }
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
set output [file join $build_dir $variant handoff srd_${mode}_$corner.sdc]
if {[info exists ::env(SDC_OUT)]} {
  set output $::env(SDC_OUT)
}
file mkdir [file dirname $output]

# Read one corner's libraries, the database and its parasitics
set database [stage_file $stage]
if {![file exists $database]} {
  error "$database is missing"
}
set spef [file join $build_dir $variant $stage.spef]
if {![file exists $spef]} {
  error "$spef is missing"
}
puts "Reading the $library_corner libraries and $database"
source [file join $platform_dir liberty_suppressions.tcl]
foreach file [corner_liberty_files $library_corner] {
  read_liberty $file
}
read_db $database

# Read the extracted wires, then the mode's constraints as a top reads them
# The register that a port's budget counts from is chosen when the
# constraints are read, so the wires come first, as in the sign-off.
read_spef $spef
set ::clock_tree_built 1
unset -nocomplain ::env(SRD_FLOW)
puts "Reading $sdc_file"
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Write the constraints as the tool holds them
set raw [file join [file dirname $output] .srd_${mode}_$corner.raw.sdc]
write_sdc -no_timestamp $raw
set in [open $raw]
set text [regsub -all {\\\n\s*} [read $in] " "]
close $in
file delete $raw

# Resolve the port budgets to numbers
# A budget counts from the clock arrival at its reference register. The
# reference is dropped and its arrival at this corner is added to an input
# delay and taken from an output delay, late arrival for -max and early for
# -min, which is how the tool applies the reference pin.
set lines {}
set resolved 0
set references {}
foreach line [split $text \n] {
  if {![regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$} \
      $line -> command value before reference after]} {
    if {[string match "*-reference_pin*" $line]} {
      error "cannot resolve the reference pin of: $line"
    }
    lappend lines $line
    continue
  }
  set pin [get_pins -quiet $reference]
  if {[llength $pin] != 1} {
    error "reference pin $reference not found"
  }
  set sides {}
  if {[regexp {(^| )-max( |$)} "$before $after"]} {
    lappend sides max
  }
  if {[regexp {(^| )-min( |$)} "$before $after"]} {
    lappend sides min
  }
  set rest [string trim [regsub -all {(^| )-(max|min)(?= |$)} "$before$after" ""]]
  if {[llength $sides] == 0} {
    set sides {max min}
    if {![string match "*-add_delay*" $rest]} {
      set rest "-add_delay $rest"
    }
  }
  foreach side $sides {
    set arrival [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "no $side arrival at $reference"
    }
    if {$command eq "set_input_delay"} {
      set number [expr {$value + $arrival}]
    } else {
      set number [expr {$value - $arrival}]
    }
    lappend lines [format "%s %.4f -%s %s" $command $number $side $rest]
    dict set references $reference $side $arrival
  }
  incr resolved
}
if {$resolved == 0} {
  error "no port budget with a reference pin in $sdc_file"
}

# Write the hand-off file
set out [open $output w]
puts $out "# Detector constraints, $mode mode, $corner corner"
puts $out ""
puts $out "# Port budgets count from the clock arrival at these registers at the $corner"
puts $out "# corner, already added into every input and output delay below (ps)."
dict for {reference arrivals} $references {
  puts $out [format "#   %-60s late %8.2f  early %8.2f" $reference [dict get $arrivals max] [dict get $arrivals min]]
}
puts $out ""
foreach line $lines {
  if {[regexp {^#+$} $line] || [string match "# Created by*" $line]} {
    continue
  }
  puts $out $line
}
close $out
puts "Resolved $resolved budget(s) against [dict size $references] reference register(s)"
puts "Wrote $output"
