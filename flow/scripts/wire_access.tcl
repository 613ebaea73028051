# Wires that meet a pin away from its access points

# Find the nets whose wires meet a pin away from its access points
# The route stage can leave an M2 wire that ends on a gcell line over the M2
# pin of a scan flop (D, SI or SE), short of the pin's access points, with
# the pin metal closing the gap. On run R10's routed database 71 nets end so,
# all on vertical gcell lines. A later router pass whose worker edge lies on
# that line finds the wire end in its box and none of the pin's access
# points, and stops with DRT-1231. Access points are taken from every class
# of the master pin, since the database gives them per pin and not per cell.
proc off_access_nets {block} {
  # Access points of each master pin, from the cell origin
  set points {}
  foreach ap [$block getAccessPoints] {
    set mpin [$ap getMPin]
    if {$mpin ne "NULL"} {
      dict set points $mpin [$ap getPoint] 1
    }
  }
  if {[dict size $points] == 0} {
    error "the database holds no access points"
  }

  set nets {}
  set compared 0
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }

    # Collect the wire ends and vias
    set touches {}
    set run {}
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
        if {[llength $run] > 0} {
          lappend touches [lindex $run 0] [lindex $run end]
        }
        set run {}
        set layer [[$decoder getLayer] getName]
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
        lappend run [list $x $y $layer]
      } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
        if {[llength $run] > 0} {
          lappend touches [lindex $run 0] [lindex $run end]
        }
        set run {}
        if {$op == $odb::dbWireDecoder_TECH_VIA} {
          set via [$decoder getTechVia]
        } else {
          set via [$decoder getVia]
        }
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        lappend touches [list $x $y $bottom] [list $x $y $top]
        set layer [expr {$layer eq $bottom ? $top : $bottom}]
        lappend run [list $x $y $layer]
      }
    }
    if {[llength $run] > 0} {
      lappend touches [lindex $run 0] [lindex $run end]
    }

    # Compare each touch on a pin shape with the pin's access points
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      lassign [$inst getLocation] ix iy
      set box [$inst getBBox]
      set left [$box xMin]
      set bottom_edge [$box yMin]
      set width [$master getWidth]
      set height [$master getHeight]
      set orient [$inst getOrient]
      set mpins [[$iterm getMTerm] getMPins]
      foreach mpin $mpins {
        foreach shape [$mpin getGeometry] {
          set shape_layer [$shape getTechLayer]
          if {$shape_layer eq "NULL" || [$shape_layer getName] ni {M1 M2}} {
            continue
          }
          set x0 [$shape xMin]
          set y0 [$shape yMin]
          set x1 [$shape xMax]
          set y1 [$shape yMax]
          switch $orient {
            R0 { }
            MX { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
            MY { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
            R180 {
              lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
              lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
            }
            default { error "cell [$inst getName] has orientation $orient" }
          }
          foreach touch $touches {
            lassign $touch x y layer
            if {$layer ne [$shape_layer getName]
                || $x < $left + $x0 || $x > $left + $x1 || $y < $bottom_edge + $y0 || $y > $bottom_edge + $y1} {
              continue
            }
            incr compared
            set relative [list [expr {$x - $ix}] [expr {$y - $iy}]]
            set known 0
            foreach other $mpins {
              if {[dict exists $points $other $relative]} {
                set known 1
              }
            }
            if {!$known} {
              dict set nets [$net getName] $net
            }
          }
        }
      }
    }
  }
  if {$compared == 0} {
    error "no wire meets a pin, so the wires were not read"
  }
  puts "Wire ends and vias on pins: $compared, on [dict size $nets] nets away from every access point"
  return $nets
}
