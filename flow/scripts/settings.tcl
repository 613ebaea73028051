# Flow settings

# Paths
set project_dir [file normalize [file join [file dirname [info script]] .. ..]]
if {[info exists ::env(FLOW_HOME)]} {
  set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
} else {
  set platform_dir /opt/orfs/flow/platforms/asap7
}
set variant base
if {[info exists ::env(FLOW_VARIANT)]} {
  set variant $::env(FLOW_VARIANT)
}
# The Makefile names the level's build folder (SRD_BUILD, relative to the
# project); without it the flow builds the product srd in build/flow.
set level srd
if {[info exists ::env(SRD_LEVEL)] && $::env(SRD_LEVEL) ne ""} {
  set level $::env(SRD_LEVEL)
}
if {[info exists ::env(SRD_BUILD)] && $::env(SRD_BUILD) ne ""} {
  set build_dir [file join $project_dir $::env(SRD_BUILD)]
} else {
  set build_dir [file join $project_dir build flow]
}
set netlist [file join $build_dir orfs results asap7 srd $variant 1_2_yosys.v]
set stage_dir [file join $build_dir $variant db]
set report_dir [file join $build_dir $variant reports]
file mkdir $stage_dir $report_dir

# Threads
if {[info exists ::env(NUM_CORES)]} {
  set_thread_count $::env(NUM_CORES)
} else {
  set_thread_count 8
}

# Slow corner libraries, the flops' Vt first
set liberty_files {}
foreach vt {LVT RVT SLVT} {
  lappend liberty_files \
    $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
lappend liberty_files \
  $platform_dir/lib/NLDM/fakeram7_256x256.lib \
  $platform_dir/lib/NLDM/fakeram7_256x34.lib

# Physical views
set lef_files [list \
  $platform_dir/lef/asap7_tech_1x_201209.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/fakeram7_256x256.lef \
  $platform_dir/lef/fakeram7_256x34.lef]

# Cells the flow never picks
# These are the platform's list and synthesis's, with DFFHQx4, which has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Floorplan targets
set target_utilization 0.46
set aspect_ratio 1.6
set core_margin 2.16
set macro_halo 2.16
set row_height 0.27
set site_width 0.054

# Outline given as numbers
# srd's die follows from its scan netlist by the rule in the floorplan stage.
# srd4 takes the die and core that the same rule gave for its four-lane scan
# netlist (14,815.7 um2 of cells, 12,672.2 um2 of macros): one row more or
# less moves the die by about 170 um2, and its outline is a goal of its
# limits, so it is not computed afresh from each synthesis.
set fixed_outline {}

# Clock tree settings of the level
# far_sink_limit: after the tree is built, a register more than this many um
# from its leaf buffer moves to the nearest leaf of the same tree within it
# (0 leaves the tree builder's leaves as they are). srd keeps 1.1's tree,
# since the SoC is balanced to its insertion delay.
set far_sink_limit 0
# west_subtree_limit: registers west of this x (um) form the west subtree
# behind clock_west_buffer. srd's 80 um takes the column of registers between
# the first two sample banks (the second starts at x = 82.9 um). srd4's second
# sample bank starts at x = 89.0 um, so that column stood at x = 82 to 83 um,
# past 80: the register tree's taps nearest to it lay east of the second
# sample and map banks, 60 to 76 um away, and run R16's latest clock pins
# (355.6 ps at SS against the 350 ps limit) were these registers. srd4's
# limit is the bank's west edge.
set west_subtree_limit 80
# clock_layers: the layers of the clock nets above the leaves (the leaf nets
# take the signal layers); clock_wire_layer: the layer whose resistance and
# capacitance the tree builder and the estimates give those nets. srd keeps
# M4 to M7, estimated as M5 (19 ohm/um). srd4's trunks run farther: on run
# R16's global route the trunks took M4 and M5, and the same tree routed
# globally on M6 and M7 (12 ohm/um) read a mean clock arrival 26 ps earlier
# at SS (runs/tree_srd4.rst).
set clock_layers M4-M7
set clock_wire_layer M5
switch $level {
  srd {}
  srd4 {
    # die width and height, then rows and sites of the core
    set fixed_outline {314.928 196.830 713 5752}
    set far_sink_limit 30
    set west_subtree_limit 89
    set clock_layers M6-M7
    set clock_wire_layer M6
  }
  default {
    error "unknown level $level"
  }
}

# Signal layers
# Signals may use M1 to M7. M1 carries the cell pins and rails, so global
# routing starts at M2, and M8 and M9 carry power only.
set signal_layers M2-M7

# Stage databases
proc stage_file {name} {
  return [file join $::stage_dir $name.odb]
}

# Read the libraries and the constraints that the flow uses
# SRD_FLOW leaves scan_en and test_mode free in the functional constraints.
proc read_timing_views {} {
  source [file join $::platform_dir liberty_suppressions.tcl]
  foreach file $::liberty_files {
    read_liberty $file
  }
}

# Slow and fast corners, for the stages from the clock tree on
# Hold is repaired at the fast corner and setup at the slow one. The SRAMs have
# one view, read at both corners; the constraints widen their derate.
proc corner_liberty_files {corner} {
  set files {}
  foreach vt {LVT RVT SLVT} {
    lappend files \
      $::platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
      $::platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $::platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $::platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $::platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  }
  lappend files \
    $::platform_dir/lib/NLDM/fakeram7_256x256.lib \
    $::platform_dir/lib/NLDM/fakeram7_256x34.lib
  return $files
}

proc read_corner_views {} {
  source [file join $::platform_dir liberty_suppressions.tcl]
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    foreach file [corner_liberty_files $tag] {
      read_liberty -corner $corner $file
    }
  }
}

proc read_flow_constraints {} {
  set ::env(SRD_FLOW) 1
  read_sdc [file join $::project_dir constraints srd.sdc]
  source [file join $::platform_dir setRC.tcl]

  # Give M8 and M9 the extraction rules' resistance
  # The platform leaves them at zero, which stops power grid analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  set_dont_use $::dont_use_cells
  if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_global_routing_layer_adjustment $::signal_layers 0.25
  }
}

proc open_stage {name} {
  puts "Opening [stage_file $name]"
  read_timing_views
  read_db [stage_file $name]
  read_flow_constraints
}

# Open a stage with both corners loaded
# A routed stage's extracted wires are read ahead of the constraints. A port's
# budget counts from the register nearest the mean clock arrival, and that
# register is chosen when the constraints are read, so it is the sign-off's
# register only once the wires are in.
proc open_stage_corners {name {spef ""}} {
  puts "Opening [stage_file $name] at the slow and fast corners"
  read_corner_views
  read_db [stage_file $name]
  if {$spef ne ""} {
    read_spef -corner slow $spef
    read_spef -corner fast $spef
  }
  read_flow_constraints
}

# Write the database after a step when SRD_STEP_DIR names a folder
# Two runs of a stage from one database can then be compared step by step, to
# find the first command whose result differs.
set ::step_index 0
proc step_check {label} {
  if {![info exists ::env(SRD_STEP_DIR)] || $::env(SRD_STEP_DIR) eq ""} {
    return
  }
  file mkdir $::env(SRD_STEP_DIR)
  incr ::step_index
  set file_name [file join $::env(SRD_STEP_DIR) [format "%02d_%s.odb" $::step_index $label]]
  write_db $file_name
  puts "Step $::step_index ($label) written to $file_name"
}

proc save_stage {name} {
  puts "Writing [stage_file $name]"
  write_db [stage_file $name]
}

# Write a stage's database with its cells mirrored in a fresh session
# optimize_mirroring visits the nets in the order of a hash table keyed by
# their addresses in memory, and sorts them by half perimeter, so nets of
# equal length keep that order. After the tree builder and repair have made
# cells and nets in a session, those addresses differ from run to run: two
# runs of the tree stage from one placed database wrote the same database
# after every step up to mirroring and differed after it, with 29,993 cells
# mirrored in each. Reading the unmirrored database afresh gives the nets the
# same order: eight sessions on one database, some with another environment
# or with address randomization off, mirrored the same cells.
proc save_stage_mirrored {name} {
  set unmirrored [stage_file ${name}_unmirrored]
  puts "Writing $unmirrored"
  write_db $unmirrored
  puts "Mirroring cells in a session of its own"
  exec env MIRROR_IN=$unmirrored MIRROR_OUT=[stage_file $name] [info nameofexecutable] \
    -no_init -exit [file join $::project_dir flow scripts mirror.tcl] >@ stdout 2>@ stderr
  if {![file exists [stage_file $name]] || [file mtime [stage_file $name]] < [file mtime $unmirrored]} {
    error "the mirroring session did not write [stage_file $name]"
  }
  file delete $unmirrored
  puts "Wrote [stage_file $name]"
}

# Module of each hierarchical path in the synthesized netlist
# Synthesis keeps every instance as a module of its own, named after its path
# (srd_lane$srd.lane[0].u_lane), and the flat database names each cell by that
# path with / between levels. The scan stage keeps the list beside the
# databases, so later stages need no netlist.
proc netlist_module_paths {} {
  set paths {}
  foreach line [split [exec grep {^module } $::netlist] \n] {
    if {[regexp {^module \\?([A-Za-z0-9_]+)\$srd\.(\S+)} $line -> module path]} {
      dict set paths $path $module
    }
  }
  return $paths
}

proc write_module_paths {} {
  set out [open [file join $::stage_dir module_paths.txt] w]
  dict for {path module} $::module_paths {
    puts $out "$path $module"
  }
  close $out
}

proc read_module_paths {} {
  set ::module_paths {}
  set in [open [file join $::stage_dir module_paths.txt]]
  foreach line [split [string trim [read $in]] \n] {
    dict set ::module_paths {*}$line
  }
  close $in
}

proc module_of {instance_name} {
  set name [string map {\\ {}} $instance_name]
  set cut [string last / $name]
  if {$cut < 0} {
    return srd
  }
  set path [string map {/ .} [string range $name 0 [expr {$cut - 1}]]]
  if {[dict exists $::module_paths $path]} {
    return [dict get $::module_paths $path]
  }
  return srd
}

# First-level unit of an instance (the top's own cells are srd)
proc unit_of {instance_name} {
  set name [string map {\\ {}} $instance_name]
  set cut [string first / $name]
  if {$cut < 0} {
    return srd
  }
  return [string range $name 0 [expr {$cut - 1}]]
}

# Drawing group of a first-level unit
proc group_of {unit} {
  set module srd
  if {[dict exists $::module_paths $unit]} {
    set module [dict get $::module_paths $unit]
  }
  switch $module {
    srd_lane {
      regexp {\[([0-9]+)\]} $unit -> index
      return "lane $index"
    }
    srd_crossbar { return crossbar }
    srd_capture { return capture }
    srd_sample_bank - srd_map_bank { return banks }
    srd_update { return update }
    srd_llr_out { return output }
    srd_ahb_regs - srd_cdc { return registers }
    default { return other }
  }
}

# Write cell counts and areas by unit, by module and by Vt
# Physical cells (taps, end caps, fill) are left out, and macros are counted apart.
proc write_cell_tables {file_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set units {}
  set unit_area {}
  set modules {}
  set module_area {}
  set vts {}
  set totals {cells 0 area 0.0 flops 0 scan 0 macros 0 macro_area 0.0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      dict incr totals macros
      dict set totals macro_area [expr {[dict get $totals macro_area] + $area}]
      continue
    }
    if {[$master getType] ne "CORE"} {
      continue
    }
    set name [$inst getName]
    set unit [string map {\\ {}} [unit_of $name]]
    set module [module_of $name]
    dict incr units $unit
    dict set unit_area $unit [expr {([dict exists $unit_area $unit] ? [dict get $unit_area $unit] : 0.0) + $area}]
    dict incr modules $module
    dict set module_area $module [expr {([dict exists $module_area $module] ? [dict get $module_area $module] : 0.0) + $area}]
    regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt
    dict incr vts $vt
    dict incr totals cells
    dict set totals area [expr {[dict get $totals area] + $area}]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      dict incr totals flops
      if {[string match SDF* [$master getName]]} {
        dict incr totals scan
      }
    }
  }
  set out [open $file_name w]
  puts $out [format "%-34s %-18s %8s %10s" unit module cells "area um2"]
  foreach unit [lsort -dictionary [dict keys $units]] {
    set module [expr {[dict exists $::module_paths $unit] ? [dict get $::module_paths $unit] : "srd (own cells)"}]
    puts $out [format "%-34s %-18s %8d %10.1f" $unit $module [dict get $units $unit] [dict get $unit_area $unit]]
  }
  puts $out ""
  puts $out [format "%-34s %8s %10s" module cells "area um2"]
  foreach module [lsort [dict keys $modules]] {
    puts $out [format "%-34s %8d %10.1f" $module [dict get $modules $module] [dict get $module_area $module]]
  }
  puts $out ""
  set cells [dict get $totals cells]
  foreach {vt label} {L LVT R RVT SL SLVT} {
    set count [expr {[dict exists $vts $vt] ? [dict get $vts $vt] : 0}]
    puts $out [format "%-34s %8d %9.1f%%" $label $count [expr {100.0 * $count / max($cells, 1)}]]
  }
  puts $out ""
  puts $out [format "%-34s %8d %10.1f" "standard cells" $cells [dict get $totals area]]
  puts $out [format "%-34s %8d" "registers" [dict get $totals flops]]
  puts $out [format "%-34s %8d" "scan registers" [dict get $totals scan]]
  puts $out [format "%-34s %8d %10.1f" "macros" [dict get $totals macros] [dict get $totals macro_area]]
  close $out
  puts "Wrote $file_name"
  return $totals
}

# Follow a clock net back through gates and buffers to its port
# Returns the port's name and whether a clock gate lies on the way.
proc clock_source {net} {
  set gated 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gated]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list "" $gated]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated 1
      set inputs [list [$inst findITerm CLK]]
    } else {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }
    if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
      return [list "" $gated]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [list "" $gated]
}

# Repair hold by class of path
# The estimate's hold error against extraction comes mostly from the skew
# between leaf nets. In run R10, paths whose launch and capture registers
# share a leaf read at most 7 ps more hold at global route than extracted,
# and other paths up to 12 ps more. Every path is first repaired to the
# same-leaf margin, and a second pass repairs all but the same-leaf paths to
# the wider margin.
proc repair_hold_by_class {same_leaf_margin other_margin} {
  puts "Hold repair, every path to $same_leaf_margin ps"
  repair_timing -hold -hold_margin $same_leaf_margin

  # Leave out same-leaf paths
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set registers {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isOutputSignal] && [$master isSequential] && ![$master isBlock]
          && ![string match ICG* [$master getName]]} {
        dict set registers [string map {\\ {}} [[$iterm getInst] getName]] 1
      }
    }
    if {[dict size $registers] < 2} {
      continue
    }
    set cells {}
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      set cell [get_cells -of_objects $pin]
      if {[dict exists $registers [get_full_name $cell]]} {
        lappend cells $cell
      }
    }
    if {[llength $cells] != [dict size $registers]} {
      error "[llength $cells] of the [dict size $registers] registers on [$net getName] were found"
    }
    set_false_path -hold -from $cells -to $cells
    lappend leaves $cells
  }
  puts "Hold repair, paths between leaves, ports and SRAMs to $other_margin ps ([llength $leaves] leaves left out)"
  repair_timing -hold -hold_margin $other_margin

  # Restore the hold checks
  foreach cells $leaves {
    unset_path_exceptions -hold -from $cells -to $cells
  }
}
