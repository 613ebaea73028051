# Hold buffers of a stage, by the class of path they serve

# Read a stage database of a run at the fast corner alone
# DB_DIR is the run's db folder, STAGE the database and OUT the prefix of the
# tables to write.
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. .. flow scripts settings.tcl]
source [file join $platform_dir liberty_suppressions.tcl]
foreach file [corner_liberty_files FF] {
  read_liberty $file
}
read_db [file join $::env(DB_DIR) $::env(STAGE).odb]
read_flow_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set block [ord::get_db_block]

# Hold buffers are named holdN, inside the module of their load where it has one
proc is_hold {inst} {
  return [regexp {(^|/)hold[0-9]+$} [$inst getName]]
}

proc sta_pin {inst name} {
  return [get_pins [string map {[ \[ ] \]} [$inst getName]]/$name]
}

# Collect the pins that a net reaches through hold buffers
proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_hold $inst]} {
      lappend found {*}[sinks [[$inst findITerm Y] getNet]]
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found "port [$bterm getName]"
  }
  return $found
}

# Walk back from a hold buffer to the driver of its chain
proc chain_source {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "port"
    }
    if {![is_hold [$driver getInst]]} {
      return $driver
    }
    set inst [$driver getInst]
  }
}

# Classify each buffer by the pins that its chain ends on
set counts {}
set total 0
set table [open $::env(OUT).buffers w]
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr total
  set classes {}
  foreach sink [sinks [[$inst findITerm Y] getNet]] {
    if {[string match "port *" $sink]} {
      dict set classes "output port" 1
      continue
    }
    set cell [$sink getInst]
    set master [$cell getMaster]
    set pin [[$sink getMTerm] getName]
    if {[$master isBlock]} {
      dict set classes "SRAM input" 1
    } elseif {$pin eq "SI"} {
      dict set classes "scan shift, Q to SI" 1
    } elseif {[$master isSequential]} {
      set clock [get_name [get_property [sta_pin $cell CLK] clocks]]
      dict set classes "register $pin, $clock" 1
    } else {
      dict set classes "other [$master getName]/$pin" 1
    }
  }
  set class [join [lsort [dict keys $classes]] " + "]
  if {[chain_source $inst] eq "port"} {
    append class ", from an input port"
  }
  dict incr counts $class
  puts $table "[$inst getName] $class"
}
close $table
puts "Hold buffers: $total"
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts [format "%6d  %s" $count $class]
}

# Write each scan hop's hold slack, with or without a buffer
# A hop is buffered when a hold buffer drives the SI pin.
set hops [open $::env(OUT).hops w]
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} {
    continue
  }
  set buffered 0
  foreach iterm [[$si getNet] getITerms] {
    if {[$iterm isOutputSignal] && [is_hold [$iterm getInst]]} {
      set buffered 1
    }
  }
  puts $hops "[$inst getName] $buffered [get_property [sta_pin $inst SI] slack_min]"
}
close $hops

# Write the clock skew across each buffered scan hop
set skews [open $::env(OUT).skew w]
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  set source [chain_source $inst]
  if {$source eq "port" || [[[$source getInst] getMaster] isBlock]
      || ![[[$source getInst] getMaster] isSequential]} {
    continue
  }
  set first 1
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [is_hold [$iterm getInst]]} {
      set first 0
    }
  }
  if {!$first} {
    continue
  }
  set launch [get_property [sta_pin [$source getInst] CLK] arrival_min_rise]
  foreach sink [sinks [[$inst findITerm Y] getNet]] {
    if {[string match "port *" $sink] || [[$sink getMTerm] getName] ne "SI"} {
      continue
    }
    set capture [get_property [sta_pin [$sink getInst] CLK] arrival_min_rise]
    puts $skews [format "%s %s %.2f" [[$source getInst] getName] [[$sink getInst] getName] [expr {$capture - $launch}]]
  }
}
close $skews
puts "Wrote $::env(OUT).buffers, $::env(OUT).hops and $::env(OUT).skew"
