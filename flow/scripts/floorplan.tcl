# Floorplan outline

source [file join [file dirname [info script]] settings.tcl]
open_stage 2_1_scan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Add up the scan netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Scan netlist: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Size the die for the target utilization and aspect ratio
# The core sits core_margin inside the die on every side, so the die height h
# solves (aspect_ratio h - 2 margin) (h - 2 margin) = core area.
set core_target [expr {($cell_area + $macro_area) / $target_utilization}]
set a $aspect_ratio
set b [expr {-2.0 * $core_margin * ($aspect_ratio + 1.0)}]
set c [expr {4.0 * $core_margin * $core_margin - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

# Round the core to whole rows and sites
set rows [expr {round(($die_height - 2.0 * $core_margin) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2.0 * $core_margin}]
set sites [expr {round(($aspect_ratio * $die_height - 2.0 * $core_margin) / $site_width)}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2.0 * $core_margin}]
set rule_line [format "rule's die       %.3f x %.3f um (%d rows of %d sites)" $die_width $die_height $rows $sites]

# Take the level's given outline, where it has one
if {[llength $fixed_outline] == 4} {
  lassign $fixed_outline given_width given_height rows sites
  set core_height [expr {$rows * $row_height}]
  set core_width [expr {$sites * $site_width}]
  set die_height [expr {$core_height + 2.0 * $core_margin}]
  set die_width [expr {$core_width + 2.0 * $core_margin}]
  if {abs($die_width - $given_width) > 1e-6 || abs($die_height - $given_height) > 1e-6} {
    error [format "the given die %.3f x %.3f um is not %d rows of %d sites inside the margin (%.3f x %.3f um)" \
      $given_width $given_height $rows $sites $die_width $die_height]
  }
}

# Create the rows and tracks
set die [list 0 0 [format %.3f $die_width] [format %.3f $die_height]]
set core [list $core_margin $core_margin \
  [format %.3f [expr {$core_margin + $core_width}]] \
  [format %.3f [expr {$core_margin + $core_height}]]]
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source [file join $platform_dir openRoad make_tracks.tcl]

# Record the outline
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set report [open [file join $report_dir floorplan.txt] w]
foreach line [list \
  [format "die              %.3f x %.3f um" $die_width $die_height] \
  [format "core             %.3f x %.3f um (%d rows of %d sites)" $core_width $core_height $rows $sites] \
  [format "core margin      %.3f um" $core_margin] \
  [format "aspect ratio     %.4f" [expr {$die_width / $die_height}]] \
  [format "cell area        %.1f um2" $cell_area] \
  [format "macro area       %.1f um2" $macro_area] \
  [format "utilization      %.2f %%" [expr {100.0 * $utilization}]] \
  [expr {[llength $fixed_outline] == 4 ? "outline          given for level $level" : "outline          by the rule"}] \
  $rule_line] {
  puts $line
  puts $report $line
}
close $report

# Give every constant load its own tie cell
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}

save_stage 2_2_floorplan
