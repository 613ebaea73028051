# Hold margin at the fast corner

source [file join [file dirname [info script]] settings.tcl]

# Pick the stage, the mode and the target
set stage 6_final
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}
switch $mode {
  func { set sdc [file join $project_dir constraints srd.sdc] }
  shift { set sdc [file join $project_dir constraints srd_shift.sdc] }
  default {
    puts "CHECK FAIL: unknown mode $mode (func or shift)"
    exit 1
  }
}
set hold_target 5.0
if {[info exists ::env(HOLD_TARGET_PS)]} {
  set hold_target $::env(HOLD_TARGET_PS)
}

# Write each line to the log and to the report
# HOLD_REPORT names another report file, as the ECO stage does for the
# routed database.
set report_file [file join $report_dir hold_$mode.txt]
if {[info exists ::env(HOLD_REPORT)]} {
  set report_file $::env(HOLD_REPORT)
}
set out [open $report_file w]
set failures 0

proc record {line} {
  puts $line
  puts $::out $line
}

proc result {ok message} {
  if {$ok} {
    record "  pass  $message"
  } else {
    record "  FAIL  $message"
    incr ::failures
  }
}

# Close the report with the verdict
proc finish {} {
  if {$::failures > 0} {
    record "CHECK FAIL: $::failures item(s)"
  } else {
    record "CHECK PASS"
  }
  close $::out
  puts "Wrote $::report_file"
  exit [expr {$::failures > 0}]
}

record "Hold margin at the fast corner, $mode mode"
record ""

# Check the inputs
# Only extracted wires count here, so a missing SPEF fails.
set database [stage_file $stage]
set spef [file join $build_dir $variant $stage.spef]
if {[info exists ::env(HOLD_SPEF)]} {
  set spef $::env(HOLD_SPEF)
}
record "stage        $stage ($database)"
record "parasitics   $spef"
record "constraints  $sdc"
record [format "target       worst hold slack at least %.1f ps" $hold_target]
record ""
foreach file [list $database $spef $sdc] {
  if {![file exists $file]} {
    result 0 "$file is missing"
    finish
  }
}

# Read the fast corner alone, as the sign-off does
# With the slow corner loaded too, hold reads about 1 ps worse here.
source [file join $platform_dir liberty_suppressions.tcl]
foreach file [corner_liberty_files FF] {
  read_liberty $file
}
read_db $database

# Read the extracted wires, then the constraints
# A port's budget counts from the register nearest the mean clock arrival,
# chosen when the constraints are read. Read before the wires, that choice
# gave scan_in[4] on run R18's final database a register 1.64 ps later than
# the sign-off's, and this check read +6.40 ps where the sign-off read
# +4.76 ps. In this order both read +4.76 ps.
read_spef $spef
set ::clock_tree_built 1
unset -nocomplain ::env(SRD_FLOW)
read_sdc $sdc
source [file join $platform_dir setRC.tcl]
set_propagated_clock [all_clocks]

# Report the worst hold paths
set paths [find_timing_paths -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  result 0 "no hold path was found"
  finish
}
record [format "%10s  %-8s  %s" "slack ps" clock endpoint]
foreach path $paths {
  set endpoint [get_full_name [get_property [lindex [get_property $path points] end] pin]]
  set clock [get_property [get_property $path endpoint_clock] full_name]
  record [format "%10.2f  %-8s  %s" [get_property $path slack] $clock $endpoint]
}
record ""

# Judge the worst slack
set slacks {}
foreach path $paths {
  set slack [get_property $path slack]
  if {![string is double -strict $slack]} {
    result 0 "a hold slack '$slack' is not a number"
    finish
  }
  lappend slacks $slack
}
set worst [tcl::mathfunc::min {*}$slacks]
result [expr {$worst >= $hold_target}] [format "worst hold slack %.2f ps in $mode mode (target %.1f ps)" $worst $hold_target]
finish
