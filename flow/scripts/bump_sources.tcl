# Supply feed points of the sign-off's drop analysis, from the bump array
# Prints the [power] sources of a sign-off configuration. Each bump feeds the
# M9 straps of its net whose centre lies under its pad (BUMP_PAD um across),
# at four points along each strap, 4 um apart and centred on the bump.
# BUMP_VDD and BUMP_VSS give each net's columns and rows in um, counted from
# the die's lower left corner, as {{x ...} {y ...}}.
#
#   DATABASE=.../2_6_power.odb BUMP_VDD={{11.3 61.3} {18 68}} BUMP_VSS=... \
#     SOURCES_OUT=sources.toml openroad -no_init -exit flow/scripts/bump_sources.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pad [expr {[info exists ::env(BUMP_PAD)] ? $::env(BUMP_PAD) : 16.0}]

# Centres of each net's M9 straps
proc strap_centres {net_name} {
  set centres {}
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      if {[$box getDY] > [$box getDX]} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  return [lsort -integer -unique $centres]
}

set out [open $::env(SOURCES_OUT) w]
foreach net {VDD VSS} {
  lassign $::env(BUMP_$net) columns rows
  set straps [strap_centres $net]
  if {[llength $straps] == 0} {
    error "$net has no upright M9 straps"
  }
  set points {}
  foreach y $rows {
    foreach x $columns {
      set under 0
      foreach centre $straps {
        set strap_x [expr {$centre / double($dbu)}]
        if {abs($strap_x - $x) <= $pad / 2.0} {
          incr under
          foreach step {-6 -2 2 6} {
            lappend points [format {["M9", %g, %.1f]} $strap_x [expr {$y + $step}]]
          }
        }
      }
      if {$under == 0} {
        error "the $net bump at ($x, $y) lands on no strap of its net"
      }
    }
  }
  puts $out "sources.$net = \["
  for {set index 0} {$index < [llength $points]} {incr index 4} {
    puts $out "  [join [lrange $points $index [expr {$index + 3}]] {, }],"
  }
  puts $out "\]"
}
close $out
puts "Wrote $::env(SOURCES_OUT)"
