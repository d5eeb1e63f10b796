# ------------------------------------------------------------------
# supply_pads.tcl      Straps from the core ring to the supply pads
# ------------------------------------------------------------------

# pdngen's connection to pads finds no pin here: the supply bars of the
# kit's pads run through the ring below the core edge, under the pads'
# obstructions. Each core supply pad therefore gets a strap from its bar
# to its net's ring segment, on a top metal that crosses no other net,
# with vias where that metal is not the ring's.
#
# Metal wider than 30 um needs slits, so a strap is drawn as fingers of at
# most 28 um at the layer's spacing between full-width joints over the pad
# bar and over the ring. The gaps end on the joints, which leaves no notch.

source $::env(FLOW_DIR)/setup.tcl

set block [flow_block]
set core [$block getCoreArea]
set tech [[ord::get_db] getTech]
set clearance [dbu 2.0]
set finger_limit [dbu 28.0]
set grid [expr {max(1, [$tech getManufacturingGrid])}]

proc overlap {a0 a1 b0 b1} {
  return [expr {$a0 < $b1 && $b0 < $a1}]
}

# Supply shapes on one layer as {net x0 y0 x1 y1}
proc layer_shapes {layer} {
  set shapes {}
  foreach net [[flow_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getTechLayer] eq $layer} {
          lappend shapes [list [$net getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
      }
    }
  }
  return $shapes
}

# Widest span of [x0, x1] that no shape of another net covers in [y0, y1]
proc free_span {x0 x1 y0 y1 blockers margin} {
  set spans [list [list $x0 $x1]]
  foreach blocker $blockers {
    lassign $blocker bx0 by0 bx1 by1
    if {![overlap $by0 $by1 $y0 $y1]} {
      continue
    }
    set cut {}
    foreach span $spans {
      lassign $span s0 s1
      if {![overlap [expr {$bx0 - $margin}] [expr {$bx1 + $margin}] $s0 $s1]} {
        lappend cut $span
        continue
      }
      if {$bx0 - $margin > $s0} {
        lappend cut [list $s0 [expr {$bx0 - $margin}]]
      }
      if {$bx1 + $margin < $s1} {
        lappend cut [list [expr {$bx1 + $margin}] $s1]
      }
    }
    set spans $cut
  }
  set best {}
  foreach span $spans {
    if {$best eq "" || [lindex $span 1] - [lindex $span 0] > [lindex $best 1] - [lindex $best 0]} {
      set best $span
    }
  }
  return $best
}

proc cut_via {tech lower upper} {
  foreach via [$tech getVias] {
    if {[$via getBottomLayer] eq $lower && [$via getTopLayer] eq $upper} {
      return $via
    }
  }
  utl::error FLW 970 "No via from [$lower getName] to [$upper getName]."
}

proc cut_boxes {via layer x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $layer} {
      lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $boxes
}

# Cuts of a layer that a net already holds as {x0 y0 x1 y1}
proc net_cuts {net layer} {
  set cuts {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        continue
      }
      set via [$wire getBlockVia]
      if {$via eq "NULL"} {
        set via [$wire getTechVia]
      }
      lassign [$wire getViaXY] x y
      lappend cuts {*}[cut_boxes $via $layer $x $y]
    }
  }
  return $cuts
}

# Array of single-cut vias over a rectangle
# pdngen has already placed vias where the net's stripes cross the ring,
# so a cut closer than the layer's spacing to one of those is left out.
proc via_array {swire via x0 y0 x1 y1 cuts} {
  set cut_layer [$via getTopLayer]
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getType] eq "CUT"} {
      set cut_layer [$box getTechLayer]
    }
  }
  set half 0
  foreach box [$via getBoxes] {
    set half [expr {max($half, [$box xMax], [$box yMax])}]
  }
  set spacing [$cut_layer getSpacing]
  set pitch [expr {[$cut_layer getWidth] + $spacing}]
  set taken {}
  foreach cut $cuts {
    lassign $cut cx0 cy0 cx1 cy1
    if {[overlap [expr {$x0 - $spacing}] [expr {$x1 + $spacing}] $cx0 $cx1] &&
        [overlap [expr {$y0 - $spacing}] [expr {$y1 + $spacing}] $cy0 $cy1]} {
      lappend taken $cut
    }
  }
  set count 0
  for {set x [expr {$x0 + $half}]} {$x + $half <= $x1} {incr x $pitch} {
    for {set y [expr {$y0 + $half}]} {$y + $half <= $y1} {incr y $pitch} {
      set clear 1
      foreach cut [cut_boxes $via $cut_layer $x $y] {
        lassign $cut cx0 cy0 cx1 cy1
        foreach other $taken {
          lassign $other ox0 oy0 ox1 oy1
          if {[overlap [expr {$ox0 - $spacing}] [expr {$ox1 + $spacing}] $cx0 $cx1] &&
              [overlap [expr {$oy0 - $spacing}] [expr {$oy1 + $spacing}] $cy0 $cy1]} {
            set clear 0
          }
        }
      }
      if {$clear} {
        odb::dbSBox_create $swire $via $x $y STRIPE
        incr count
      }
    }
  }
  return $count
}

# Pads on the south and north edges face the core upwards or downwards
foreach pad [concat [insts_matching * sg13g2_IOPadVdd] [insts_matching * sg13g2_IOPadVss]] {
  set pin [expr {[string match *Vdd [[$pad getMaster] getName]] ? "vdd" : "vss"}]
  set net [[$pad findITerm $pin] getNet]
  set pad_box [$pad getBBox]
  set south [expr {[$pad_box yMax] <= [$core yMin]}]
  if {!$south && [$pad_box yMin] < [$core yMax]} {
    utl::error FLW 971 "Supply pad [plain_name [$pad getName]] is not on a long edge."
  }

  # The net's ring segment between this pad and the core
  set ring ""
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getWireShapeType] ne "RING" || [$wire getDX] < [$wire getDY]} {
        continue
      }
      if {($south && [$wire yMax] <= [$core yMin]) || (!$south && [$wire yMin] >= [$core yMax])} {
        set ring $wire
      }
    }
  }
  if {$ring eq ""} {
    utl::error FLW 972 "No [$net getName] ring segment beside pad [plain_name [$pad getName]]."
  }

  # First top metal, the ring's own first, that reaches the ring freely
  set strap ""
  set ring_layer [$ring getTechLayer]
  set layers [list $ring_layer]
  foreach name {TopMetal2 TopMetal1} {
    if {[$tech findLayer $name] ne $ring_layer} {
      lappend layers [$tech findLayer $name]
    }
  }
  foreach layer $layers {
    set pin_shapes {}
    set blockers {}
    foreach geometry [[$pad findITerm $pin] getGeometries] {
      lassign $geometry pin_layer box
      if {$pin_layer eq $layer && [overlap [$box xMin] [$box xMax] [$pad_box xMin] [$pad_box xMax]] &&
          [$box dy] < [$pad_box getDY] / 4 &&
          (($south && [$box yMin] > [$pad_box yMin] + [$pad_box getDY] / 2) ||
           (!$south && [$box yMax] < [$pad_box yMax] - [$pad_box getDY] / 2))} {
        lappend pin_shapes $box
      }
    }
    foreach iterm [$pad getITerms] {
      if {[$iterm getNet] ne $net} {
        foreach geometry [$iterm getGeometries] {
          lassign $geometry other_layer box
          if {$other_layer eq $layer} {
            lappend blockers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    foreach shape [layer_shapes $layer] {
      lassign $shape name x0 y0 x1 y1
      if {$name ne [$net getName]} {
        lappend blockers [list $x0 $y0 $x1 $y1]
      }
    }
    foreach box $pin_shapes {
      set y0 [expr {$south ? [$box yMin] : [$ring yMin]}]
      set y1 [expr {$south ? [$ring yMax] : [$box yMax]}]
      set span [free_span [$box xMin] [$box xMax] $y0 $y1 $blockers $clearance]
      if {$span ne "" && [lindex $span 1] - [lindex $span 0] >= [dbu 10.0]} {
        set strap [list $layer [lindex $span 0] $y0 [lindex $span 1] $y1 [$box yMin] [$box yMax]]
        break
      }
    }
    if {$strap ne ""} {
      break
    }
  }
  if {$strap eq ""} {
    utl::error FLW 973 "No free top metal from pad [plain_name [$pad getName]] to its ring."
  }

  # Joints over the pad bar and the ring, fingers between
  # Only the bar's joint overlaps the pin, so the feed point that the
  # floorplan checks take from it stays in the middle of the strap.
  lassign $strap layer x0 y0 x1 y1 bar_y0 bar_y1
  set finger_y0 [expr {$south ? $bar_y1 : [$ring yMax]}]
  set finger_y1 [expr {$south ? [$ring yMin] : $bar_y0}]
  set gap [$layer getSpacing]
  set count [expr {int(ceil(double($x1 - $x0 + $gap) / ($finger_limit + $gap)))}]
  set finger [expr {($x1 - $x0 - ($count - 1) * $gap) / $count / $grid * $grid}]
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $layer $x0 $bar_y0 $x1 $bar_y1 STRIPE
  odb::dbSBox_create $swire $layer $x0 [$ring yMin] $x1 [$ring yMax] STRIPE
  for {set index 0} {$index < $count} {incr index} {
    set left [expr {$x0 + $index * ($finger + $gap)}]
    set right [expr {$index == $count - 1 ? $x1 : $left + $finger}]
    odb::dbSBox_create $swire $layer $left $finger_y0 $right $finger_y1 STRIPE
  }

  set vias 0
  if {$layer ne $ring_layer} {
    set lower [expr {[$layer getRoutingLevel] < [$ring_layer getRoutingLevel] ? $layer : $ring_layer}]
    set upper [expr {$lower eq $layer ? $ring_layer : $layer}]
    set vias [via_array $swire [cut_via $tech $lower $upper] $x0 [$ring yMin] $x1 [$ring yMax] \
      [net_cuts $net [$lower getUpperLayer]]]
  }
  utl::info FLW 974 [format "Pad %s joins the %s ring on %s, %d fingers %.1f um wide, %d vias." \
    [plain_name [$pad getName]] [$net getName] [$layer getName] $count [um $finger] $vias]
}
