set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]

# pad masters, the core supply pin that each one feeds and the other core supply pin
set fed_pins {sg13g2_IOPadVdd vdd sg13g2_IOPadVss vss}
set other_pins {sg13g2_IOPadVdd vss sg13g2_IOPadVss vdd}
set supply_pins {vdd vss iovdd iovss}
set top_layers [list [$tech findLayer TopMetal1] [$tech findLayer TopMetal2]]

# via rule between the two top metals
set via_rule NULL
foreach rule [$tech getViaGenerateRules] {
  set layers {}
  for {set i 0} {$i < [$rule getViaLayerRuleCount]} {incr i} {
    set layer_rule [$rule getViaLayerRule $i]
    dict set layers [[$layer_rule getLayer] getName] $layer_rule
  }
  if {[dict exists $layers TopVia2]} {
    set via_rule $rule
    break
  }
}
if {$via_rule eq "NULL"} {
  utl::error FLW 970 "pad straps: the technology has no via rule for TopVia2"
}
set cut_size [[$tech findLayer TopVia2] getWidth]
set cut_pitch [lindex [[dict get $layers TopVia2] getSpacing] 0]
set via_settings [dict create rule $via_rule cut_size $cut_size cut_pitch $cut_pitch \
  bottom_enclosure [lindex [[dict get $layers TopMetal1] getEnclosure] 0] \
  top_enclosure [lindex [[dict get $layers TopMetal2] getEnclosure] 0]]
set cut_spacing [expr {$cut_pitch - $cut_size}]
set enclosure [expr {max([dict get $via_settings bottom_enclosure], [dict get $via_settings top_enclosure])}]

# a point of a master turned to an orientation about its origin
proc orient_point {orient x y} {
  switch $orient {
    R0 { return [list $x $y] }
    R90 { return [list [expr {-$y}] $x] }
    R180 { return [list [expr {-$x}] [expr {-$y}]] }
    R270 { return [list $y [expr {-$x}]] }
    MX { return [list $x [expr {-$y}]] }
    MY { return [list [expr {-$x}] $y] }
    MXR90 { return [list $y $x] }
    MYR90 { return [list [expr {-$y}] [expr {-$x}]] }
  }
}

# a box of a master in the chip's coordinates, shifted so that the outline meets the instance's box
proc place_box {inst x1 y1 x2 y2} {
  set orient [$inst getOrient]
  set master [$inst getMaster]
  set outline [list {*}[orient_point $orient 0 0] {*}[orient_point $orient [$master getWidth] [$master getHeight]]]
  set corners [list {*}[orient_point $orient $x1 $y1] {*}[orient_point $orient $x2 $y2]]
  set box [$inst getBBox]
  set dx [expr {[$box xMin] - min([lindex $outline 0], [lindex $outline 2])}]
  set dy [expr {[$box yMin] - min([lindex $outline 1], [lindex $outline 3])}]
  return [list [expr {min([lindex $corners 0], [lindex $corners 2]) + $dx}] \
    [expr {min([lindex $corners 1], [lindex $corners 3]) + $dy}] \
    [expr {max([lindex $corners 0], [lindex $corners 2]) + $dx}] \
    [expr {max([lindex $corners 1], [lindex $corners 3]) + $dy}]]
}

# pin shapes of a pad on one layer, in the chip's coordinates
proc pin_boxes {inst pin layer} {
  set boxes {}
  foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] eq $layer} {
        lappend boxes [place_box $inst [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $boxes
}

# parts of the span from low to high left free by the blocked spans
proc free_spans {low high blocked} {
  set spans {}
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span start end
    if {min($start, $high) > $low} {
      lappend spans [list $low [expr {min($start, $high)}]]
    }
    set low [expr {max($low, $end)}]
  }
  if {$low < $high} {
    lappend spans [list $low $high]
  }
  return $spans
}

# the largest TopVia2 array that fits in a box, placed at its centre
proc add_via_array {swire settings x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  dict with settings {}
  set cut_spacing [expr {$cut_pitch - $cut_size}]
  set enclosure [expr {max($bottom_enclosure, $top_enclosure)}]
  set columns [expr {($x2 - $x1 - 2 * $enclosure + $cut_spacing) / $cut_pitch}]
  set rows [expr {($y2 - $y1 - 2 * $enclosure + $cut_spacing) / $cut_pitch}]
  if {$columns < 1 || $rows < 1} {
    return 0
  }
  set name "pad_strap_via_${columns}x${rows}"
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $block $name]
    set params [odb::dbViaParams]
    $params setBottomLayer [$tech findLayer TopMetal1]
    $params setCutLayer [$tech findLayer TopVia2]
    $params setTopLayer [$tech findLayer TopMetal2]
    $params setXCutSize $cut_size
    $params setYCutSize $cut_size
    $params setXCutSpacing $cut_spacing
    $params setYCutSpacing $cut_spacing
    $params setXBottomEnclosure $bottom_enclosure
    $params setYBottomEnclosure $bottom_enclosure
    $params setXTopEnclosure $top_enclosure
    $params setYTopEnclosure $top_enclosure
    $params setNumCutCols $columns
    $params setNumCutRows $rows
    $via setViaParams $params
    $via setViaGenerateRule $rule
  }
  set grid [$tech getManufacturingGrid]
  set x [expr {($x1 + $x2) / 2 / $grid * $grid}]
  set y [expr {($y1 + $y2) / 2 / $grid * $grid}]
  odb::dbSBox_create $swire $via $x $y STRIPE
  return [expr {$columns * $rows}]
}

# shapes of other nets on a layer that overlap a height range, as spans in x
proc blocked_spans {net layer y1 y2 margin} {
  set spans {}
  foreach other [[ord::get_db_block] getNets] {
    if {$other eq $net} {
      continue
    }
    foreach swire [$other getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
          set on_layer [expr {$layer in [list [$via getBottomLayer] [$via getTopLayer]]}]
        } else {
          set on_layer [expr {[$box getTechLayer] eq $layer}]
        }
        if {$on_layer && [$box yMax] + $margin > $y1 && [$box yMin] - $margin < $y2} {
          lappend spans [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
        }
      }
    }
  }
  return $spans
}

# obstructions of the other cells in a pad's row on a layer that overlap a height range, as spans in x
proc obstruction_spans {pad layer y1 y2} {
  set row [$pad getBBox]
  set spans {}
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    if {$inst eq $pad || [$box yMax] <= [$row yMin] || [$box yMin] >= [$row yMax]} {
      continue
    }
    foreach shape [[$inst getMaster] getObstructions] {
      if {[$shape getTechLayer] ne $layer} {
        continue
      }
      lassign [place_box $inst [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x1 shape_y1 x2 shape_y2
      if {$shape_y2 > $y1 && $shape_y1 < $y2} {
        lappend spans [list $x1 $x2]
      }
    }
  }
  return $spans
}

# ends of a span moved until neither lies short of a spacing from a blocked span that it does not reach
proc clear_ends {low high blocked spacing} {
  set moved 1
  while {$moved && $low < $high} {
    set moved 0
    foreach span $blocked {
      lassign $span start end
      if {$low > $end && $low - $end < $spacing} {
        set low [expr {$end + $spacing}]
        set moved 1
      }
      if {$high < $start && $start - $high < $spacing} {
        set high [expr {$start - $spacing}]
        set moved 1
      }
    }
  }
  return [list $low $high]
}

# A top metal wider than 30 um needs slits (the kit's rule Slt.c), so a wide strap is drawn as
# parallel fingers of at most 25 um, 3 um apart.
proc fingers {low high} {
  set widest [ord::microns_to_dbu 25.0]
  set gap [ord::microns_to_dbu 3.0]
  set count [expr {int(ceil(double($high - $low + $gap) / ($widest + $gap)))}]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set width [expr {($high - $low - ($count - 1) * $gap) / $count / $grid * $grid}]
  set spans {}
  for {set index 0} {$index < $count} {incr index} {
    set start [expr {$low + $index * ($width + $gap)}]
    lappend spans [list $start [expr {$index == $count - 1 ? $high : $start + $width}]]
  }
  return $spans
}

# shapes of the net itself on a layer that overlap a height range, as spans in x
proc own_spans {net layer y1 y2} {
  set spans {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer && [$box yMax] > $y1 && [$box yMin] < $y2} {
        lappend spans [list [$box xMin] [$box xMax]]
      }
    }
  }
  return $spans
}

# A grid stripe of the same net that ends inside or just beside a slit leaves a notch under the
# spacing rule, so the span is cut at the stripe's edge and each part gets fingers of its own.
proc strap_fingers {low high own spacing} {
  set gap [ord::microns_to_dbu 3.0]
  set pieces [fingers $low $high]
  for {set index 1} {$index < [llength $pieces]} {incr index} {
    set slit_low [lindex $pieces [expr {$index - 1}] 1]
    set slit_high [lindex $pieces $index 0]
    foreach span $own {
      lassign $span start end
      if {$end > $slit_low - $spacing && $end < $slit_high + $spacing && $end > $low && $end + $gap < $high} {
        return [concat [strap_fingers $low $end $own $spacing] [strap_fingers [expr {$end + $gap}] $high $own $spacing]]
      }
      if {$start > $slit_low - $spacing && $start < $slit_high + $spacing && $start - $gap > $low && $start < $high} {
        return [concat [strap_fingers $low [expr {$start - $gap}] $own $spacing] [strap_fingers $start $high $own $spacing]]
      }
    }
  }
  return $pieces
}

# TopVia2 arrays already placed in a height range, as spans in x
proc via_spans {y1 y2 margin} {
  set spans {}
  foreach net [[ord::get_db_block] getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
        if {[$via getTopLayer] eq [[ord::get_db_tech] findLayer TopMetal2]
            && [$box yMax] + $margin > $y1 && [$box yMin] - $margin < $y2} {
          lappend spans [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
        }
      }
    }
  }
  return $spans
}

# ring wires of a net that run along the whole core side of a pad, nearest first
proc ring_wires {net pad toward} {
  set box [$pad getBBox]
  set pad_edge [expr {$toward < 0 ? [$box yMin] : [$box yMax]}]
  set wires {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set distance [expr {$toward * ([$wire yMin] + [$wire yMax]) / 2 - $toward * $pad_edge}]
      if {![$wire isVia] && [$wire getWireShapeType] eq "RING"
          && [$wire xMin] <= [$box xMin] && [$wire xMax] >= [$box xMax] && $distance > 0} {
        lappend wires [list $distance $wire]
      }
    }
  }
  return [lmap entry [lsort -integer -index 0 $wires] {lindex $entry 1}]
}

# straps from the north and south pads, which the ring does not reach along its own layers
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $fed_pins $master]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] >= [$core yMax]} {
    set side north
    set toward -1
  } elseif {[$box yMax] <= [$core yMin]} {
    set side south
    set toward 1
  } else {
    continue
  }
  set pin [dict get $fed_pins $master]
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 971 "pad straps: [$inst getName] has no net on $pin"
  }

  # the pad's own ring wire on this side, and the ring wires of the other supply in front of it
  set ring [lindex [ring_wires $net $inst $toward] 0]
  if {$ring eq ""} {
    utl::error FLW 972 "pad straps: no [$net getName] ring wire faces [$inst getName]"
  }
  set ring_layer [$ring getTechLayer]
  set other [[$inst findITerm [dict get $other_pins $master]] getNet]
  set crossed 0
  foreach wire [ring_wires $other $inst $toward] {
    if {[$wire getTechLayer] eq $ring_layer && $toward * [$wire yMin] < $toward * [$ring yMin]} {
      incr crossed
    }
  }

  # The strap leaves on a layer where the pad's pin nearest the core has no pin of another net
  # between it and the core side, and on the ring's own layer where no other ring is in the way.
  set strap_layer NULL
  foreach layer $top_layers {
    set nearest {}
    foreach shape [pin_boxes $inst $pin $layer] {
      set front [expr {$toward < 0 ? [lindex $shape 1] : [lindex $shape 3]}]
      if {$nearest eq "" || $toward * $front > $toward * [lindex $nearest 0]} {
        set nearest [list $front $shape]
      }
    }
    if {$nearest eq "" || ($layer eq $ring_layer && $crossed > 0)} {
      continue
    }
    set covered 0
    foreach other_pin [lsearch -all -inline -not $supply_pins $pin] {
      foreach shape [pin_boxes $inst $other_pin $layer] {
        set front [expr {$toward < 0 ? [lindex $shape 1] : [lindex $shape 3]}]
        if {$toward * $front > $toward * [lindex $nearest 0]} {
          set covered 1
        }
      }
    }
    if {!$covered && ($strap_layer eq "NULL" || $layer eq $ring_layer)} {
      set strap_layer $layer
      set pin_box [lindex $nearest 1]
    }
  }
  if {$strap_layer eq "NULL"} {
    utl::error FLW 973 "pad straps: no pin of [$inst getName] on a top metal can reach its ring"
  }

  # strap from the far edge of the pin to the core side of the ring, clear of other nets
  if {$toward < 0} {
    set y1 [$ring yMin]
    set y2 [lindex $pin_box 3]
  } else {
    set y1 [lindex $pin_box 1]
    set y2 [$ring yMax]
  }
  set x1 [expr {max([lindex $pin_box 0], [$box xMin])}]
  set x2 [expr {min([lindex $pin_box 2], [$box xMax])}]
  set spacing [$strap_layer getSpacing]
  set narrowest [expr {max([$strap_layer getWidth], $cut_size + 2 * $enclosure)}]

  # The kit's I/O fillers obstruct 80 um of TopMetal1 whatever their own width, so the obstruction
  # reaches into the pad beside them. The router measures spacing to its edge, so no strap ends near one.
  set obstructions [obstruction_spans $inst $strap_layer $y1 $y2]
  set own [own_spans $net $strap_layer $y1 $y2]
  set swire [odb::dbSWire_create $net ROUTED]
  set widths {}
  set cuts 0
  foreach span [free_spans $x1 $x2 [blocked_spans $net $strap_layer $y1 $y2 $spacing]] {
    lassign [clear_ends {*}$span $obstructions $spacing] low high
    if {$high - $low < $narrowest} {
      continue
    }
    foreach finger [strap_fingers $low $high $own $spacing] {
      lassign $finger low high
      odb::dbSBox_create $swire $strap_layer $low $y1 $high $y2 STRIPE
      lappend widths [format %.2f [ord::dbu_to_microns [expr {$high - $low}]]]

      # vias onto the ring where the strap changes layer, clear of the grid's own vias
      if {$strap_layer ne $ring_layer} {
        foreach via_span [free_spans $low $high [via_spans [$ring yMin] [$ring yMax] $cut_spacing]] {
          lassign $via_span via_low via_high
          incr cuts [add_via_array $swire $via_settings $via_low [$ring yMin] $via_high [$ring yMax]]
        }
      }
    }
  }
  if {$widths eq "" || ($strap_layer ne $ring_layer && $cuts == 0)} {
    utl::error FLW 974 "pad straps: no room for a strap from [$inst getName]"
  }
  utl::info FLW 975 "pad straps: [$inst getName] $side [$net getName] on [$strap_layer getName],\
    [join $widths { and }] um wide, [ord::dbu_to_microns [expr {$y2 - $y1}]] um long, $cuts TopVia2 cuts"
}
