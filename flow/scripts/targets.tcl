# Utilization and Vt targets

source [file join [file dirname [info script]] settings.tcl]

# Pick the stage and the limit
set stage 6_final
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
set slvt_limit 35.0
if {[info exists ::env(SLVT_LIMIT_PCT)]} {
  set slvt_limit $::env(SLVT_LIMIT_PCT)
}

# Write each line to the log and to the report
set report_file [file join $report_dir targets.txt]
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

record "Utilization and Vt targets"
record ""

# Check the databases
set floorplan [stage_file 2_6_power]
set database [stage_file $stage]
record "floorplan    2_6_power ($floorplan)"
record "stage        $stage ($database)"
record "Standard cells are the logic, buffer, clock tree and tie cells. Taps, fill and decap cells are left out."
record ""
set missing 0
foreach file [list $floorplan $database] {
  if {![file exists $file]} {
    result 0 "$file is missing"
    set missing 1
  }
}
if {$missing} {
  finish
}

# Add up the areas and the Vt counts of one database
# The rows are the core less the macros and their halos.
proc measure {file_name} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file_name
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set figures [dict create core [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}] \
    rows 0.0 macros 0.0 cells 0.0 taps 0.0 fill 0.0 count 0 L 0 R 0 SL 0 other {} unknown {}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set figures rows [expr {[dict get $figures rows] + [$box dx] * double([$box dy]) / ($dbu * $dbu)}]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    switch -glob [$master getType] {
      BLOCK* { set kind macros }
      CORE_WELLTAP - ENDCAP* { set kind taps }
      CORE_SPACER { set kind fill }
      CORE - CORE_TIEHIGH - CORE_TIELOW - CORE_ANTENNACELL { set kind cells }
      default {
        dict lappend figures other [$inst getName]
        continue
      }
    }
    dict set figures $kind [expr {[dict get $figures $kind] + $area}]
    if {$kind ne "cells"} {
      continue
    }
    dict incr figures count
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      dict incr figures $vt
    } else {
      dict lappend figures unknown [$inst getName]
    }
  }
  odb::dbDatabase_destroy $db

  # Count the macros with the cells, as the outline was sized
  dict set figures utilization \
    [expr {100.0 * ([dict get $figures cells] + [dict get $figures macros]) / [dict get $figures core]}]
  dict set figures density [expr {100.0 * [dict get $figures cells] / [dict get $figures rows]}]
  return $figures
}

puts "Reading $floorplan"
set start [measure $floorplan]
puts "Reading $database"
set final [measure $database]

# Tabulate both databases
proc row {label format key} {
  set values {}
  foreach figures [list $::start $::final] {
    lappend values [format $format [dict get $figures $key]]
  }
  record [format "%-36s %12s %12s" $label {*}$values]
}
record [format "%-36s %12s %12s" "" 2_6_power $stage]
row "core area, um2" %.1f core
row "row area, um2" %.1f rows
row "macro area, um2" %.1f macros
row "standard cells" %d count
row "standard cell area, um2" %.1f cells
row "tap cell area, um2" %.1f taps
row "fill and decap area, um2" %.1f fill
row "utilization, cells and macros, %" %.2f utilization
row "standard cells in the rows, %" %.2f density
record ""

# Report the Vt mix of the stage
set count [dict get $final count]
record [format "%-36s %12s %12s" "Vt at $stage" cells %]
foreach {vt label} {L LVT R RVT SL SLVT} {
  record [format "%-36s %12d %12.2f" $label [dict get $final $vt] [expr {100.0 * [dict get $final $vt] / max($count, 1)}]]
}
record ""

# Judge the measurements and the SLVT share
# A floorplan rebuilt after the stage would mix two netlists in one table.
result [expr {[file mtime $database] >= [file mtime $floorplan]}] "$stage is newer than 2_6_power"
result [expr {[dict get $start core] == [dict get $final core]}] "$stage has the floorplan's core"
foreach {name figures} [list 2_6_power $start $stage $final] {
  set other [dict get $figures other]
  result [expr {[llength $other] == 0}] "[llength $other] instances of an unknown kind at $name [lrange $other 0 4]"
}
set unknown [dict get $final unknown]
result [expr {[llength $unknown] == 0}] "[llength $unknown] standard cells without a Vt in their name [lrange $unknown 0 4]"
set share [expr {100.0 * [dict get $final SL] / max($count, 1)}]
result [expr {$count > 0 && $share <= $slvt_limit}] \
  [format "SLVT %.2f%% of %d standard cells (limit %.0f%%)" $share $count $slvt_limit]

finish
