# Hold buffers by class and stage

source [file join [file dirname [info script]] settings.tcl]

# Stop with a failed check
proc fail {message} {
  puts "CHECK FAIL: $message"
  exit 1
}

# Pick the database
set stage 6_final
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
set database [stage_file $stage]
if {[info exists ::env(DATABASE)]} {
  set database [file normalize $::env(DATABASE)]
  set stage [file rootname [file tail $database]]
}
if {![file isfile $database]} {
  fail "database $database is missing"
}
set report_file [file join $report_dir hold_buffers.txt]
if {[info exists ::env(HOLD_REPORT)]} {
  set report_file $::env(HOLD_REPORT)
}

# Recognize the hold repair's buffers
# repair_timing -hold names each buffer that it inserts holdN, inside the
# module of its load where it has one. The other buffers of the resizer carry
# other prefixes (wire, max_length, load_slew and place in run R10), and the
# hold counts of the repair logs match the holdN names stage by stage. The
# ECO names the buffers that it puts ahead of endpoints that the repair left
# eco_hold_ROUND_N.
proc is_hold_buffer {inst} {
  return [regexp {(^|/)(hold[0-9]+|eco_hold_[0-9]+_[0-9]+)$} [$inst getName]]
}

# Read the hold buffers of the earlier stages
# Each buffer belongs to the first repair stage whose database holds it. Those
# databases are looked for beside the one under study and read into databases
# of their own, so the flow's databases give each buffer its stage. A buffer
# found in none of them counts under the database's own stage.
set stage_order {3_3_repair 4_1_cts 5_1_grt 5_2_route 5_3_eco 5_4_fill 6_final}
set repair_stages {4_1_cts 5_1_grt 5_3_eco}
set own_index [lsearch $stage_order $stage]
set earlier {}
set stage_notes {}
foreach repair_stage $repair_stages {
  if {$repair_stage eq $stage} {
    break
  }
  if {$own_index >= 0 && [lsearch $stage_order $repair_stage] > $own_index} {
    break
  }
  set file [file join [file dirname $database] $repair_stage.odb]
  if {![file isfile $file]} {
    lappend stage_notes "$repair_stage.odb is not beside the database, so its buffers count under a later stage"
    continue
  }
  puts "Reading the hold buffer names of $file"
  set other [odb::dbDatabase_create]
  odb::read_db $other $file
  set names {}
  foreach inst [[[$other getChip] getBlock] getInsts] {
    if {[is_hold_buffer $inst]} {
      dict set names [$inst getName] 1
    }
  }
  odb::dbDatabase_destroy $other
  puts "  [dict size $names] hold buffers"
  lappend earlier $repair_stage $names
}

puts "Reading $database"
read_db $database
set block [ord::get_db_block]

# Clock port of a register or clock gate
# Follow its clock pin back through the tree and the gates to the port.
proc register_clock {inst} {
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    return unknown
  }
  set id [$net getId]
  if {![info exists ::clock_of($id)]} {
    set port [lindex [clock_source $net] 0]
    if {$port eq ""} {
      set port unknown
    }
    set ::clock_of($id) $port
  }
  return $::clock_of($id)
}

proc is_register {master} {
  return [expr {[$master findMTerm CLK] ne "NULL"}]
}

# Endpoints that a net reaches through combinational cells
# Each result is a list of kinds: sram, port, "scan CLOCK", "register CLOCK"
# or "clock pin". Results are kept per net, and a net in progress counts as
# empty, so a loop ends.
proc endpoint_kinds {net} {
  set id [$net getId]
  if {[info exists ::endpoint_cache($id)]} {
    return $::endpoint_cache($id)
  }
  set ::endpoint_cache($id) {}
  set kinds {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      dict set kinds sram 1
    } elseif {[is_register $master]} {
      set clock [register_clock $inst]
      switch $pin {
        CLK { dict set kinds "clock pin" 1 }
        SI { dict set kinds "scan $clock" 1 }
        default { dict set kinds "register $clock" 1 }
      }
    } else {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          foreach kind [endpoint_kinds [$output getNet]] {
            dict set kinds $kind 1
          }
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      dict set kinds port 1
    }
  }
  set ::endpoint_cache($id) [dict keys $kinds]
  return $::endpoint_cache($id)
}

# Startpoints that drive a net through combinational cells
# Kinds are sram, port and "register CLOCK".
proc start_kinds {net} {
  set id [$net getId]
  if {[info exists ::start_cache($id)]} {
    return $::start_cache($id)
  }
  set ::start_cache($id) {}
  set kinds {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      dict set kinds port 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict set kinds sram 1
    } elseif {[is_register $master]} {
      dict set kinds "register [register_clock $inst]" 1
    } else {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          foreach kind [start_kinds [$input getNet]] {
            dict set kinds $kind 1
          }
        }
      }
    }
  }
  set ::start_cache($id) [dict keys $kinds]
  return $::start_cache($id)
}

# Classes of a buffer, in the order of precedence
# SRAM pins, ports and the fabric clock come first because their buffers stay
# whatever is done to the scan chains. A buffer with any functional endpoint
# counts as functional, so scan hop holds only the buffers that serve scan
# shift alone.
set classes {"SRAM pin" "port" "fabric clock" "functional clk_ch" "scan hop"}

proc buffer_classes {starts ends} {
  set found {}
  if {"sram" in $starts || "sram" in $ends} {
    lappend found "SRAM pin"
  }
  if {"port" in $starts || "port" in $ends} {
    lappend found "port"
  }
  if {[lsearch -glob $starts "* clk_fab"] >= 0 || [lsearch -glob $ends "* clk_fab"] >= 0} {
    lappend found "fabric clock"
  }
  set clock_ch_start [expr {"register clk_ch" in $starts}]
  if {$clock_ch_start && "register clk_ch" in $ends} {
    lappend found "functional clk_ch"
  }
  if {$clock_ch_start && "scan clk_ch" in $ends} {
    lappend found "scan hop"
  }
  return $found
}

# Classify every hold buffer
puts "Classifying the hold buffers"
set columns [concat [dict keys $earlier] [list $stage]]
set counts {}
set scan_counts {}
set total 0
set several 0
set unclassified {}
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  incr total
  set name [$inst getName]
  set buffer_stage $stage
  dict for {repair_stage names} $earlier {
    if {[dict exists $names $name]} {
      set buffer_stage $repair_stage
      break
    }
  }

  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  if {$input_net eq "NULL" || $output_net eq "NULL"} {
    lappend unclassified "$name (unconnected)"
    continue
  }
  set starts [start_kinds $input_net]
  set ends [endpoint_kinds $output_net]
  set found [buffer_classes $starts $ends]
  if {[llength $found] == 0} {
    lappend unclassified "$name (from [join $starts ,] to [join $ends ,])"
    continue
  }
  if {[llength $found] > 1} {
    incr several
  }
  dict incr counts "[lindex $found 0],$buffer_stage"
  if {[lsearch -glob $ends "scan *"] >= 0} {
    dict incr scan_counts $buffer_stage
  }
  if {$total % 2000 == 0} {
    puts "  $total buffers"
  }
}
puts "  $total buffers, [llength $unclassified] unclassified"

# Write the table
proc count {table key} {
  if {[dict exists $table $key]} {
    return [dict get $table $key]
  }
  return 0
}

set stage_totals {}
set out [open $report_file w]
puts $out "Hold buffers of $database"
puts $out ""
puts $out [format "%-20s" class][join [lmap column $columns {format "%12s" $column}] ""][format "%10s" total]
foreach class $classes {
  set row [format "%-20s" $class]
  set sum 0
  foreach column $columns {
    set value [count $counts "$class,$column"]
    dict incr stage_totals $column $value
    incr sum $value
    append row [format "%12d" $value]
  }
  puts $out "$row[format "%10d" $sum]"
}
set row [format "%-20s" unclassified]
foreach column $columns {
  append row [format "%12s" ""]
}
puts $out "$row[format "%10d" [llength $unclassified]]"
set row [format "%-20s" total]
foreach column $columns {
  append row [format "%12d" [count $stage_totals $column]]
}
puts $out "$row[format "%10d" $total]"
puts $out ""

set row [format "%-20s" "reach a scan input"]
set sum 0
foreach column $columns {
  set value [count $scan_counts $column]
  incr sum $value
  append row [format "%12d" $value]
}
puts $out "$row[format "%10d" $sum]"
puts $out ""
puts $out "A buffer counts in the first of its classes in the order of the table."
puts $out "$several buffers serve more than one class."
puts $out "A buffer's stage is the first database of the columns that holds it."
foreach note $stage_notes {
  puts $out $note
}
foreach entry [lrange $unclassified 0 19] {
  puts $out "Unclassified: $entry"
}
close $out
puts "Wrote $report_file"
puts [exec cat $report_file]

# Fail on a database without classes
if {$total == 0} {
  fail "no hold buffer in $database"
}
if {[llength $unclassified] > 0} {
  fail "[llength $unclassified] of $total hold buffers unclassified"
}

# Hold the count to its target
# Release 1.0 (run R10) had 10,530 hold buffers, and 1.1 may keep half.
set limit 5265
if {[info exists ::env(HOLD_BUFFER_LIMIT)]} {
  set limit $::env(HOLD_BUFFER_LIMIT)
}
if {$total > $limit} {
  fail "$total hold buffers, over the target of $limit"
}
puts "$total hold buffers classified, within the target of $limit"
puts "CHECK PASS"
