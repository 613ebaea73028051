# Macro row

source [file join [file dirname [info script]] settings.tcl]
open_stage 2_2_floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the banks by master name, in the order of their instance names
proc banks_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}
set sample_banks [banks_of fakeram7_256x256]
set map_banks [banks_of fakeram7_256x34]
if {[llength $sample_banks] != 4 || [llength $map_banks] != 4} {
  error "expected four fakeram7_256x256 and four fakeram7_256x34, found [llength $sample_banks] and [llength $map_banks]"
}
lassign $sample_banks B0 B1 B2 B3
lassign $map_banks M0 M1 M2 M3

# Measure the row
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set sample_width [expr {[[$B0 getMaster] getWidth] / double($dbu)}]
set map_width [expr {[[$M0 getMaster] getWidth] / double($dbu)}]
set map_height [expr {[[$M0 getMaster] getHeight] / double($dbu)}]

# Share the free width equally among channels A, B and C
set channel [expr {($core_right - $core_left - 4 * $sample_width - 2 * $map_width) / 3.0}]
puts [format "Channels A, B and C are %.2f um wide" $channel]

# Snap x to the sites and to the M5 tracks, 0.432 um, and keep the south edge
# The row sits on the core's south edge, whose y is a multiple of the M4 pitch,
# so every macro pin lies on an M4 track.
proc snap {x} {
  return [expr {ceil($x / 0.432 - 1e-6) * 0.432}]
}

# Place west to east: B0 (MY), channel A, B1 (R0), M0 over M1 (MY), channel C,
# M2 over M3 (R0), B2 (MY), channel B, B3 (R0)
# The pins of every macro are on its west edge, so MY turns them east. Each
# pair faces across its channel, and the backs of the others abut.
set x_b0 [snap $core_left]
set x_b1 [snap [expr {$x_b0 + $sample_width + $channel}]]
set x_m01 [snap [expr {$x_b1 + $sample_width}]]
set x_m23 [snap [expr {$x_m01 + $map_width + $channel}]]
set x_b2 [snap [expr {$x_m23 + $map_width}]]
set x_b3 [expr {floor(($core_right - $sample_width) / 0.432) * 0.432}]
set y_row $core_bottom
# The upper map banks stand 2.16 um (eight rows, 45 M4 pitches) above the
# lower ones. Abutted, the lowest read pin of each upper bank lay at the
# obstruction of the bank below, and run R2 kept an M4 spacing marker at each.
set map_gap 2.16
set y_upper [expr {$core_bottom + $map_height + $map_gap}]
set placements [list \
  $B0 $x_b0 $y_row MY \
  $B1 $x_b1 $y_row R0 \
  $M1 $x_m01 $y_row MY \
  $M0 $x_m01 $y_upper MY \
  $M3 $x_m23 $y_row R0 \
  $M2 $x_m23 $y_upper R0 \
  $B2 $x_b2 $y_row MY \
  $B3 $x_b3 $y_row R0]
set names {B0 B1 M1 M0 M3 M2 B2 B3}
set report [open [file join $report_dir macros.txt] w]
foreach {inst x y orientation} $placements name $names {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus LOCKED
  set line [format "%-3s %-32s %-16s %2s at %8.3f %8.3f" $name [$inst getName] \
    [[$inst getMaster] getName] $orientation $x $y]
  puts $line
  puts $report $line
}
close $report

# Keep cells off the macro edges
# The halo keeps the pins reachable, and the tap stage cuts the rows within it.
# An instance halo is stored as its four widths, not as a box.
set halo [expr {round($macro_halo * $dbu)}]
foreach {inst x y orientation} $placements {
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# Block routing in the slivers between abutted backs
# Snapping to the M5 tracks leaves up to 0.432 um between two backs that
# should touch. The global router counted the 0.142 um sliver beside sample
# bank 2 as free, and run R5's detailed router left a short and a spacing
# marker on an M4 wire that it threaded through it. The macros obstruct M1 to
# M4, so the sliver is closed on those layers too.
set tech [ord::get_db_tech]
set slivers 0
foreach left [concat $sample_banks $map_banks] {
  foreach right [concat $sample_banks $map_banks] {
    set a [$left getBBox]
    set b [$right getBBox]
    set gap [expr {[$b xMin] - [$a xMax]}]
    set bottom [expr {max([$a yMin], [$b yMin])}]
    set top [expr {min([$a yMax], [$b yMax])}]
    if {$gap <= 0 || $gap > round(0.432 * $dbu) || $top <= $bottom} {
      continue
    }
    foreach layer_name {M1 M2 M3 M4} {
      odb::dbObstruction_create $block [$tech findLayer $layer_name] \
        [$a xMax] $bottom [$b xMin] $top
    }
    incr slivers
    set line [format "sliver %.3f um wide between %s and %s, blocked on M1 to M4 from y %.3f to %.3f" \
      [expr {$gap / double($dbu)}] [$left getName] [$right getName] \
      [expr {$bottom / double($dbu)}] [expr {$top / double($dbu)}]]
    puts $line
    set report [open [file join $report_dir macros.txt] a]
    puts $report $line
    close $report
  }
}
puts "Routing blocked in $slivers slivers between macros"

save_stage 2_3_macros
