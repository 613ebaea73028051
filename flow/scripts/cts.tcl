# Clock tree and post-tree timing repair

source [file join [file dirname [info script]] settings.tcl]
open_stage_corners 3_3_repair
set block [ord::get_db_block]

# Clock wires on the level's clock layer
# The platform estimates clock wires at 51 ohm/um. The trunks above the leaves
# are routed on the level's clock layers (settings): srd's on M4 to M7,
# estimated as M5 (about 19 ohm/um), srd4's on M6 and M7, estimated as M6
# (about 12).
set_wire_rc -clock -layer $::clock_wire_layer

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
step_check sram_pins_off

# Give the registers near the clock entry a subtree of their own
# clk_ch enters on the west edge, and the H-tree reached the capture registers
# there through long wires, 60 ps after the rest. Behind a buffer of their own
# they form a subtree that the tree builder balances against the others.
# The subtree takes the registers west of the level's west_subtree_limit
# (settings).
set dbu [$block getDbUnitsPerMicron]
set west_limit [expr {round($west_subtree_limit * $dbu)}]
set channel_clock [$block findNet clk_ch]
set west_pins {}
foreach iterm [$channel_clock getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$iterm isOutputSignal] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  if {[lindex [$inst getLocation] 0] < $west_limit} {
    lappend west_pins $iterm
  }
}
set sum_x 0
set sum_y 0
foreach iterm $west_pins {
  lassign [[$iterm getInst] getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set west_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] clock_west_buffer]
set west_net [odb::dbNet_create $block clock_west]
$west_net setSigType CLOCK
[$west_buffer findITerm A] connect $channel_clock
[$west_buffer findITerm Y] connect $west_net
foreach iterm $west_pins {
  $iterm disconnect
  $iterm connect $west_net
}
$west_buffer setLocation [expr {$sum_x / [llength $west_pins]}] [expr {$sum_y / [llength $west_pins]}]
$west_buffer setPlacementStatus PLACED
detailed_placement
puts "Registers on the west subtree: [llength $west_pins]"
step_check west_subtree

# Build the trees for both clocks
# Strong SLVT buffers and clusters of up to 30 sinks keep the tree shallow.
# Clusters of at most 30 um keep the leaf wires short. With 40 um, run R4's
# leaf nets on the lanes' gated clocks reached 113 um of half perimeter, and
# one of 86 um gave 61 ps of clock slew at the typical corner (limit 60 ps).
# On R4's placement, 30 um brings the widest leaf to 88 um and the leaves
# over 60 um from 18 to 11, with the estimated insertion delay 3 ps longer.
repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 30 \
  -repair_clock_nets
step_check tree

# Move registers far from their leaf buffer onto a nearer leaf of the same tree
# The tree builder can leave registers on a leaf whose buffer stands far away.
# On srd4's first tree (commit 3393005), one leaf of lane 0 spread its 30
# registers over 110 um of half perimeter, and its farthest register had
# 63.2 ps of slew at the typical corner (limit 60 ps) and the latest arrival
# of the tree; moving 79 registers in all brought the worst to 45.9 ps. A leaf of the same tree
# has the same gate above it, so a register moved to the nearest leaf of its
# own tree keeps its clock and gating. Leaves take at most 32 registers. The
# level's far_sink_limit (settings) sets the distance; srd leaves it at 0.
proc move_far_sinks {max_distance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {round($max_distance * $dbu)}]
  set trees {}
  set loads {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> root]} {
      continue
    }
    set driver ""
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr count
      }
    }
    if {$driver eq ""} {
      continue
    }
    set box [$driver getBBox]
    dict lappend trees $root [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict set loads [$net getName] $count
  }
  set moved 0
  set kept 0
  set left {}
  dict for {root leaves} $trees {
    foreach leaf $leaves {
      lassign $leaf net x y
      set far {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
          continue
        }
        set box [[$iterm getInst] getBBox]
        set ix [expr {([$box xMin] + [$box xMax]) / 2}]
        set iy [expr {([$box yMin] + [$box yMax]) / 2}]
        if {abs($ix - $x) + abs($iy - $y) > $limit} {
          lappend far [list $iterm $ix $iy [expr {abs($ix - $x) + abs($iy - $y)}]]
        }
      }
      foreach entry $far {
        lassign $entry iterm ix iy distance
        set best ""
        set best_distance $distance
        foreach other $leaves {
          lassign $other other_net ox oy
          set d [expr {abs($ix - $ox) + abs($iy - $oy)}]
          if {$other_net ne $net && $d < $best_distance && [dict get $loads [$other_net getName]] < 32} {
            set best $other_net
            set best_distance $d
          }
        }
        if {$best eq "" || $best_distance > $limit} {
          dict lappend left [$net getName] [list $iterm $ix $iy]
          incr kept
          continue
        }
        $iterm disconnect
        $iterm connect $best
        dict incr loads [$best getName]
        dict incr loads [$net getName] -1
        incr moved
      }
    }
  }
  puts "Registers moved to a nearer leaf of their tree: $moved; left on a far leaf with no nearer one: $kept"

  # Give the registers that no leaf of their tree reaches a leaf of their own
  # On run R16 (srd4), 17 registers stayed on a far leaf, and two of lane 0's
  # u_scale registers, 20 ps of wire behind their leaf at SS, read 61.95 ps
  # of clock slew at the typical corner (limit 60 ps) after routing. Those of
  # one leaf that lie within the distance of each other share a new buffer of
  # the leaf's master, placed among them and driven from the leaf's own input
  # net, so they keep their gate and their level in the tree.
  set added 0
  dict for {name entries} $left {
    set net [$block findNet $name]
    set leaf ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf [$iterm getInst]
      }
    }
    set input [[$leaf findITerm A] getNet]
    while {[llength $entries] > 0} {
      lassign [lindex $entries 0] seed sx sy
      set group {}
      set rest {}
      foreach entry $entries {
        lassign $entry iterm ix iy
        if {abs($ix - $sx) + abs($iy - $sy) <= $limit} {
          lappend group $entry
        } else {
          lappend rest $entry
        }
      }
      set entries $rest
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        lassign $entry iterm ix iy
        incr sum_x $ix
        incr sum_y $iy
      }
      set buffer [odb::dbInst_create $block [$leaf getMaster] clock_far_leaf_$added]
      set far_net [odb::dbNet_create $block clock_far_$added]
      $far_net setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $far_net
      foreach entry $group {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $far_net
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      puts "Leaf buffer [$buffer getName] for [llength $group] register(s) of [$net getName], beside [$leaf getName]"
      incr added
    }
  }
  puts "Leaf buffers added for registers left on a far leaf: $added"
}
if {$far_sink_limit > 0} {
  move_far_sinks $far_sink_limit
  step_check far_sinks_moved
}

# Give a register left on a branch of the tree a buffer of its own
# The tree builder can leave a register that it clustered alone on a branch net
# between tree levels. On run R4, u_capture/beat_sample[7] hung on
# clknet_2_2__leaf_clock_west, a net that drives six leaf buffers across about
# 60 by 80 um, and the long branch wire gave its clock pin 67.8 ps of slew at
# the typical corner (the limit is 60 ps) and an arrival 30 ps before the other
# registers. A small buffer beside the register gives it a short leaf wire and
# moves its arrival towards the rest. Gates (ICG) on a branch are left as they
# are, since they drive a tree of their own.
set branch_index 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set tree_buffers 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend registers $iterm
    } elseif {[string match clkbuf_* [$inst getName]]} {
      incr tree_buffers
    }
  }
  if {$tree_buffers < 2} {
    continue
  }
  foreach iterm $registers {
    set inst [$iterm getInst]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] clock_branch_buffer_$branch_index]
    set branch_net [odb::dbNet_create $block clock_branch_$branch_index]
    $branch_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch_net
    $iterm disconnect
    $iterm connect $branch_net
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "Register [$inst getName] on the branch net [$net getName] ($tree_buffers tree buffers) now has a buffer of its own"
    incr branch_index
  }
}
puts "Registers given a buffer of their own on a branch net: $branch_index"
step_check branch_buffers

# Hang each SRAM's clock pin on the register tree
# Each SRAM gets a buffer of its own beside the leaf buffer of the nearest
# register that the same clock reaches without a gate, driven from the same
# net, so that the SRAM adds no load to the registers' leaf.
set register_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]] || [$master isBlock]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    lappend register_clocks [list $iterm [$iterm getNet]]
  }
}

set index 0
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
  set leaf_net ""
  foreach candidate [lsort -integer -index 0 $ranked] {
    lassign $candidate distance net
    if {[clock_source $net] eq $source} {
      set leaf_net $net
      break
    }
  }
  if {$leaf_net eq ""} {
    error "no register on the clock of [$inst getName] ($old_name)"
  }
  set leaf ""
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [$iterm getInst]
    }
  }
  if {$leaf eq "" || [$leaf findITerm A] eq "NULL"} {
    error "the leaf net [$leaf_net getName] of [$inst getName] has no buffer driver"
  }
  set buffer [odb::dbInst_create $block [$leaf getMaster] sram_clock_buffer_$index]
  set sram_net [odb::dbNet_create $block sram_clock_$index]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $sram_net
  $pin connect $sram_net
  $buffer setLocation [expr {max(0, $x - 2 * $dbu)}] [expr {$y + 2 * $dbu}]
  $buffer setPlacementStatus PLACED
  puts [format "SRAM %s clocked beside %s, whose nearest register is %.1f um away" \
    [$inst getName] [$leaf getName] [expr {$distance / double($dbu)}]]
  incr index
}
step_check srams_on_tree

# Reorder each chain leaf by leaf
# Stitching ordered each band of flops by x before the tree existed, so on
# run R10 three fifths of the scan hops under 40 ps of hold slack joined flops
# on different leaf nets. The estimate's skew between two leaves is off by up
# to 12 ps against extraction, and within one leaf by at most 6 ps on scan
# hops, so the hold repair below gives same-leaf hops a smaller margin. Each chain keeps its
# flops and its first and last flop, and takes the others one leaf at a time,
# the leaves from west to east and the flops of a leaf by nearest neighbour.
set chains {}
set listing [open [file join $report_dir scan_chains.txt]]
foreach line [split [read $listing] \n] {
  if {[regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
    dict lappend chains $chain $name
  }
}
close $listing
if {[dict size $chains] != 16} {
  error "scan_chains.txt lists [dict size $chains] chains, not 16"
}

proc flop_leaf {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc flop_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set hops_before 0
set hops_after 0
set detached {}
set tree_listing [open [file join $report_dir scan_chains_tree.txt] w]
puts $tree_listing "# chain position instance (SI takes the previous stage's QN, so each stage inverts)"
dict for {chain names} $chains {
  set flops {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan flop $name of chain $chain is not in the database"
    }
    lappend flops $inst
  }
  for {set index 1} {$index < [llength $flops]} {incr index} {
    if {[flop_leaf [lindex $flops $index]] ne [flop_leaf [lindex $flops [expr {$index - 1}]]]} {
      incr hops_before
    }
  }

  # Group the inner flops by leaf
  set first [lindex $flops 0]
  set last [lindex $flops end]
  set groups {}
  foreach inst [lrange $flops 1 end-1] {
    dict lappend groups [flop_leaf $inst] $inst
  }
  set ranked {}
  dict for {leaf members} $groups {
    set sum 0
    foreach inst $members {
      incr sum [lindex [flop_center $inst] 0]
    }
    set rank [expr {$sum / [llength $members]}]
    if {$leaf eq [flop_leaf $first]} {
      set rank -1
    } elseif {$leaf eq [flop_leaf $last]} {
      set rank 1e12
    }
    lappend ranked [list $rank $leaf]
  }

  # Walk each leaf from the flop nearest the previous one
  set order [list $first]
  lassign [flop_center $first] x y
  foreach entry [lsort -real -index 0 $ranked] {
    set members [dict get $groups [lindex $entry 1]]
    while {[llength $members] > 0} {
      set best 0
      set best_distance -1
      for {set index 0} {$index < [llength $members]} {incr index} {
        lassign [flop_center [lindex $members $index]] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      set inst [lindex $members $best]
      set members [lreplace $members $best $best]
      lappend order $inst
      lassign [flop_center $inst] x y
    }
  }
  lappend order $last

  # Connect each scan input to its new predecessor
  for {set index 1} {$index < [llength $order]} {incr index} {
    set inst [lindex $order $index]
    set previous [[[lindex $order [expr {$index - 1}]] findITerm QN] getNet]
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne $previous} {
      lappend detached [$scan_input getNet]
      $scan_input disconnect
      $scan_input connect $previous
    }
    if {[flop_leaf $inst] ne [flop_leaf [lindex $order [expr {$index - 1}]]]} {
      incr hops_after
    }
  }
  set position 0
  foreach inst $order {
    puts $tree_listing "$chain $position [$inst getName]"
    incr position
  }
}
close $tree_listing
puts "Scan hops between leaves: $hops_before before reordering, $hops_after after"
step_check chains_reordered

# Remove buffers left without loads
# Placement repair buffered some scan hops, and a buffer that fed only the
# scan input that moved now drives nothing.
set removed 0
while {[llength $detached] > 0} {
  set net [lindex $detached 0]
  set detached [lrange $detached 1 end]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "" || [[$driver getMaster] isSequential]} {
    continue
  }
  set input [$driver findITerm A]
  if {$input eq "NULL"} {
    error "[$driver getName] drives nothing and is not a buffer"
  }
  lappend detached [$input getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
}
puts "Buffers removed with their scan hops: $removed"
step_check hop_buffers_removed

# Re-source the constraints on the built tree
# With the tree built, the port budgets count from the registers' mean clock
# arrival at each corner (a reference pin), as the sign-off reads them.
set ::clock_tree_built 1
read_flow_constraints
set_wire_rc -clock -layer $::clock_wire_layer
set_propagated_clock [all_clocks]

# Legalize the tree buffers
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
puts "After the tree"
report_worst_slack -max
report_worst_slack -min
report_clock_skew
step_check tree_legalized

# Repair setup at the slow corner and hold at the fast corner
# The hold margins are a step under global route's, which tops them up on its
# closer estimate.
repair_design -max_wire_length 100
step_check repair_design
repair_timing -setup -setup_margin 10
step_check repair_setup
repair_hold_by_class 12 15
step_check repair_hold

# Legalize and check
detailed_placement
check_placement
step_check legalized
estimate_parasitics -placement
puts "After repair, before mirroring"
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew

# Connect the supplies of the new cells
global_connect

# Mirror cells in a fresh session, where the result repeats, and write the stage
save_stage_mirrored 4_1_cts
