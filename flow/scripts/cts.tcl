# Clock tree and post-tree timing repair

source [file join [file dirname [info script]] settings.tcl]
open_stage_corners 3_3_repair
set block [ord::get_db_block]

# Clock wires on M5
# The platform estimates clock wires at 51 ohm/um; the tree is routed on M4 to
# M7, and M5 has about 19.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree builder's nets
# The tree builder puts macros on a tree of their own, whose arrivals differ
# from the registers'. The SRAMs are hung on the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  lappend sram_clocks [list $inst [$net getName] [clock_source $net]]
  $pin disconnect
}
puts "SRAM clock pins taken off the tree: [llength $sram_clocks]"

# Build the trees for both clocks
# Strong SLVT buffers keep the insertion delay and the clock-pin slew low.
repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -balance_levels \
  -repair_clock_nets

# Hang each SRAM's clock pin on the leaf net of the nearest register
# that the same clock reaches without a gate
set register_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]] || [$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend register_clocks [list $iterm $net]
      }
      break
    }
  }
}

foreach entry $sram_clocks {
  lassign $entry inst old_name source
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set ranked {}
  foreach candidate $register_clocks {
    lassign $candidate iterm net
    lassign [[$iterm getInst] getLocation] cx cy
    lappend ranked [list [expr {abs($cx - $x) + abs($cy - $y)}] $net]
  }
  set best ""
  foreach candidate [lsort -integer -index 0 $ranked] {
    lassign $candidate best_distance net
    if {[clock_source $net] eq $source} {
      set best $net
      break
    }
  }
  if {$best eq ""} {
    error "no register on the clock of [$inst getName] ($old_name)"
  }
  $pin connect $best
  puts [format "SRAM %s clock on %s, %.1f um from its register" [$inst getName] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Re-source the constraints on the built tree
# With the tree built, the port budgets count from the registers' mean clock
# arrival at each corner (a reference pin), as the sign-off reads them.
set ::clock_tree_built 1
read_flow_constraints
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# Legalize the tree buffers
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
puts "After the tree"
report_worst_slack -max
report_worst_slack -min
report_clock_skew

# Repair setup at the slow corner and hold at the fast corner
# The hold margin leaves room for the change from estimated to extracted wires.
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 15

# Legalize and check
detailed_placement
check_placement
optimize_mirroring
estimate_parasitics -placement
puts "After repair"
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew

# Connect the supplies of the new cells
global_connect

save_stage 4_1_cts
