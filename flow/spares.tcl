set block [ord::get_db_block]
set db [ord::get_db]

# kit of every cluster, as master and count
set kit {
  sg13g2_inv_1 2 sg13g2_inv_2 1 sg13g2_inv_4 1
  sg13g2_buf_1 1 sg13g2_buf_2 1 sg13g2_buf_4 1 sg13g2_buf_8 1
  sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_and2_1 1 sg13g2_or2_1 1
  sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_dlygate4sd3_1 1 sg13g2_sdfrbpq_1 2
}
set flop_master sg13g2_sdfrbpq_1
set high_masters {sg13g2_nand2_1 sg13g2_and2_1}
# the Liberty's default_max_fanout of 8 also binds the tie outputs
set tie_fanout 8
set rows_per_cluster 4

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc grow {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

proc pad_net {port_name} {
  set block [ord::get_db_block]
  foreach term [[[$block findBTerm $port_name] getNet] getITerms] {
    set core_term [[$term getInst] findITerm p2c]
    if {[[$term getMTerm] getName] eq "pad" && $core_term ne "NULL"} {
      return [$core_term getNet]
    }
  }
  utl::error FLW 945 "spares: port $port_name reaches no input pad"
}

# net at the head of a chain of repeaters, and whether a clock gate lies on the way
proc source_of {net} {
  set gated 0
  while {$net ne "NULL"} {
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match sg13g2_slgcp_* $master]} {
      set gated 1
      set net [[$driver findITerm CLK] getNet]
    } else {
      break
    }
  }
  return [list $net $gated]
}

# floorplan: the bank column, the keep-outs around it and the core
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set column_box {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {$column_box eq ""} {
    set column_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign $column_box x0 y0 x1 y1
  set column_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}
lassign $column_box column_left column_bottom column_right column_top
set keepouts {}
set sparse_boxes {}
set west_edge $column_left
set top_edge $column_top
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$blockage getMaxDensity] > 0} {
    lappend sparse_boxes $box
    continue
  }
  lappend keepouts $box
  if {[overlaps $box $column_box]} {
    set west_edge [expr {min($west_edge, [lindex $box 0])}]
    set top_edge [expr {max($top_edge, [lindex $box 3])}]
  }
}

# core_clk trunk
# The trunk runs from the north pad along the top of the core to the column's north-west corner,
# and down the column's west side to its first branching, at or above mid-height. The tree
# builder has run the west leg up to 71 um west of the keep-out, so clusters keep 80 um clear.
set trunk_clearance [dbu 80]
foreach term [[[$block findBTerm core_clk] getNet] getITerms] {
  if {[[$term getMTerm] getName] eq "pad"} {
    set clock_pad [$term getInst]
  }
}
set pad_x [lindex [center $clock_pad] 0]
set middle [expr {($column_bottom + $column_top) / 2}]
set trunk_boxes [list \
  [list [expr {min($pad_x, $west_edge) - $trunk_clearance}] [expr {$top_edge - $trunk_clearance}] \
    [expr {max($pad_x, $west_edge) + $trunk_clearance}] [$core yMax]] \
  [list [expr {$west_edge - $trunk_clearance}] [expr {$middle - $trunk_clearance}] \
    [expr {$west_edge + $trunk_clearance}] $top_edge]]
# SPARE_TRUNK = pad: where logic fills the core's full width north of the column, the trunk drops
# straight from the pad, so only a band below the pad is kept clear
if {[env_var_exists_and_non_empty SPARE_TRUNK] && $::env(SPARE_TRUNK) eq "pad"} {
  set trunk_boxes [list [list [expr {$pad_x - $trunk_clearance}] [expr {$top_edge - $trunk_clearance}] \
    [expr {$pad_x + $trunk_clearance}] [$core yMax]]]
}

# bins led by the registers of the SPI, the register file and the reset synchronizers
set bin [dbu 50]
set bin_votes [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]] || ![regexp {^u_core\.(u_[a-z_]+)\.} [$inst getName] -> unit]} {
    continue
  }
  lassign [center $inst] x y
  set key [expr {$x / $bin}],[expr {$y / $bin}]
  dict incr bin_votes $key [expr {$unit in {u_spi u_reg_file u_core_reset u_sym_reset} ? 1 : -1}]
}

# With SPARE_NORTH_SOUTH set, the logic fields north and south of the column count apart, as where the
# column leaves full-width fields at its ends
set ::split_rows [expr {[env_var_exists_and_non_empty SPARE_NORTH_SOUTH] && $::env(SPARE_NORTH_SOUTH)}]
set ::column_rows [list $column_bottom $column_top]

proc field_of {x column_left column_right {y ""}} {
  if {$::split_rows && $y ne ""} {
    lassign $::column_rows bottom top
    if {$y > $top} {
      return north
    } elseif {$y < $bottom} {
      return south
    }
  }
  if {$x > $column_right} {
    return east
  } elseif {$x >= $column_left} {
    return channel
  }
  return west
}

# placed logic cells by region, buffers, delay cells and ties aside
set points [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || ![$inst isPlaced]
      || [regexp {^sg13g2_(buf|dlygate|tie|fill|decap|antenna)} [$master getName]]} {
    continue
  }
  lassign [center $inst] x y
  set region [field_of $x $column_left $column_right $y]
  set key [expr {$x / $bin}],[expr {$y / $bin}]
  if {$region eq "west" && [dict exists $bin_votes $key] && [dict get $bin_votes $key] > 0} {
    set region control
  }
  dict lappend points $region [list $x $y]
}
set total 0
dict for {region list} $points {
  incr total [llength $list]
}

# clusters shared out by largest remainder, at least one a region
set cluster_count $::env(SPARE_CLUSTERS)
set shares [dict create]
set remainders {}
set given 0
dict for {region list} $points {
  set exact [expr {double($cluster_count) * [llength $list] / $total}]
  set share [expr {max(1, int($exact))}]
  dict set shares $region $share
  incr given $share
  lappend remainders [list $region [expr {$exact - int($exact)}]]
}
foreach pair [lsort -real -decreasing -index 1 $remainders] {
  if {$given >= $cluster_count} {
    break
  }
  dict incr shares [lindex $pair 0]
  incr given
}

# k-means on the cells of one region, started from evenly spaced ranks along its longer side
proc centroids {points count} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width > $height ? 0 : 1}] $points]
  set size [llength $sorted]
  set centers {}
  for {set index 0} {$index < $count} {incr index} {
    lappend centers [lindex $sorted [expr {int(($index + 0.5) * $size / $count)}]]
  }
  for {set pass 0} {$pass < 30} {incr pass} {
    set sums [lrepeat $count {0 0 0}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance inf
      set index 0
      foreach center $centers {
        set distance [expr {abs($x - [lindex $center 0]) + abs($y - [lindex $center 1])}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lassign [lindex $sums $best] sum_x sum_y members
      lset sums $best [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$members + 1}]]
    }
    set moved {}
    foreach center $centers sum $sums {
      lassign $sum sum_x sum_y members
      lappend moved [expr {$members ? [list [expr {$sum_x / $members}] [expr {$sum_y / $members}] $members] : $center}]
    }
    if {[lmap center $moved {lrange $center 0 1}] eq [lmap center $centers {lrange $center 0 1}]} {
      set centers $moved
      break
    }
    set centers $moved
  }
  return $centers
}

# cluster footprint: the kit dealt into rows, widest cells first, each to the shortest row
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set cells {}
foreach {name count} $kit {
  for {set index 0} {$index < $count} {incr index} {
    lappend cells $name
  }
}
set high_loads 0
set low_loads 0
foreach name $cells {
  foreach term [[$db findMaster $name] getMTerms] {
    if {[$term getIoType] ne "INPUT" || [$term getSigType] ne "SIGNAL" || ($name eq $flop_master && [$term getName] ne "D")} {
      continue
    }
    if {$name in $high_masters} {
      incr high_loads
    } else {
      incr low_loads
    }
  }
}
set tie_counts [list sg13g2_tiehi [expr {($high_loads + $tie_fanout - 1) / $tie_fanout}] \
  sg13g2_tielo [expr {($low_loads + $tie_fanout - 1) / $tie_fanout}]]
foreach {name count} $tie_counts {
  for {set index 0} {$index < $count} {incr index} {
    lappend cells $name
  }
}
set row_cells [lrepeat $rows_per_cluster {}]
set row_widths [lrepeat $rows_per_cluster 0]
foreach name [lsort -command {apply {{a b} {
    expr {[[[ord::get_db] findMaster $b] getWidth] - [[[ord::get_db] findMaster $a] getWidth]}}}} $cells] {
  set row [lsearch -exact $row_widths [tcl::mathfunc::min {*}$row_widths]]
  lset row_cells $row [concat [lindex $row_cells $row] $name]
  lset row_widths $row [expr {[lindex $row_widths $row] + [[$db findMaster $name] getWidth] + $site_width}]
}
set cluster_width [tcl::mathfunc::max {*}$row_widths]
set cluster_height [expr {$rows_per_cluster * $row_height}]

# cluster sites: the free spot nearest each centroid in the centroid's own field, clear of the
# keep-outs, the trunk, the pad strips and other clusters; the low-density area costs a detour
set step [dbu 5]
set reach [dbu 400]
set edge_margin [dbu 25]
set keepout_margin [dbu 5]
set cluster_spacing [dbu 30]
set sparse_penalty [dbu 300]
set inner [grow $core_box -$edge_margin]
set taken {}
set clusters {}
dict for {region share} $shares {
  set centers [lsort -integer -index 1 [centroids [dict get $points $region] $share]]
  set number 0
  foreach center $centers {
    lassign $center center_x center_y
    set field [field_of $center_x $column_left $column_right $center_y]
    set best {}
    set best_cost inf
    for {set dx -$reach} {$dx <= $reach} {incr dx $step} {
      for {set dy -$reach} {$dy <= $reach} {incr dy $step} {
        set x [expr {$center_x + $dx - $cluster_width / 2}]
        set y [expr {[$core yMin] + round(double($center_y + $dy - $cluster_height / 2 - [$core yMin]) / $row_height) * $row_height}]
        set box [list $x $y [expr {$x + $cluster_width}] [expr {$y + $cluster_height}]]
        set cost [expr {abs($dx) + abs($y + $cluster_height / 2 - $center_y)}]
        if {$cost >= $best_cost || $x < [lindex $inner 0] || $y < [lindex $inner 1]
            || [lindex $box 2] > [lindex $inner 2] || [lindex $box 3] > [lindex $inner 3]
            || [field_of $x $column_left $column_right $y] ne $field
            || [field_of [lindex $box 2] $column_left $column_right [lindex $box 3]] ne $field} {
          continue
        }
        set clear 1
        foreach keepout [concat $keepouts $trunk_boxes] {
          if {[overlaps [grow $box $keepout_margin] $keepout]} {
            set clear 0
            break
          }
        }
        foreach other $taken {
          if {$clear && [overlaps [grow $box $cluster_spacing] $other]} {
            set clear 0
          }
        }
        if {!$clear} {
          continue
        }
        foreach sparse $sparse_boxes {
          if {[overlaps $box $sparse]} {
            set cost [expr {$cost + $sparse_penalty}]
          }
        }
        if {$cost < $best_cost} {
          set best $box
          set best_cost $cost
        }
      }
    }
    if {$best eq ""} {
      utl::error FLW 946 "spares: no free site within 400 um of the $region centroid at [ord::dbu_to_microns $center_x] [ord::dbu_to_microns $center_y]"
    }
    lappend taken $best
    lappend clusters [list $region $number $best [lindex $center 2]]
    incr number
  }
}

# ungated core_clk registers under the core reset, as neighbours for the spare flops
set clock_net [pad_net core_clk]
set neighbours {}
set reset_votes [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_term [$inst findITerm CLK]
  set reset_term [$inst findITerm RESET_B]
  if {[$clock_term getNet] eq "NULL" || [$reset_term getNet] eq "NULL" || [source_of [$clock_term getNet]] ne [list $clock_net 0]} {
    continue
  }
  set reset_root [lindex [source_of [$reset_term getNet]] 0]
  dict incr reset_votes [$reset_root getName]
  lappend neighbours [list {*}[center $inst] [$clock_term getNet] [$reset_term getNet] [$reset_root getName]]
}
set core_reset [lindex [lsort -integer -decreasing -stride 2 -index 1 $reset_votes] 0]
set neighbours [lsearch -all -inline -exact -index 4 $neighbours $core_reset]
set scan_enable [pad_net scan_en]

# instances, ties and connections
set spare_count 0
set flop_count 0
set fixed_names {}
set tie_names {}
foreach cluster $clusters {
  lassign $cluster region number box
  lassign $box x0 y0
  set prefix spare_${region}_$number
  set kinds [dict create]
  set high_terms {}
  set low_terms {}
  set flops {}
  set ties {}
  for {set row 0} {$row < $rows_per_cluster} {incr row} {
    set y [expr {$y0 + $row * $row_height}]
    set orient R0
    foreach db_row [$block getRows] {
      if {[lindex [$db_row getOrigin] 1] == $y} {
        set orient [$db_row getOrient]
        break
      }
    }
    set x [expr {[$core xMin] + (($x0 - [$core xMin]) / $site_width) * $site_width}]
    foreach name [lindex $row_cells $row] {
      set kind [string range $name 7 end]
      dict incr kinds $kind
      set inst [odb::dbInst_create $block [$db findMaster $name] ${prefix}_${kind}_[expr {[dict get $kinds $kind] - 1}]]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [[$inst getMaster] getWidth] + $site_width}]
      incr spare_count
      if {[string match sg13g2_tie* $name]} {
        lappend ties $inst
        continue
      }
      if {$name eq $flop_master} {
        lappend flops $inst
        lappend low_terms [$inst findITerm D]
        continue
      }
      lappend fixed_names [$inst getName]
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
          if {$name in $high_masters} {
            lappend high_terms $term
          } else {
            lappend low_terms $term
          }
        }
      }
    }
  }

  # each tie takes up to tie_fanout inputs of its own kind
  foreach {level terms pin} [list high $high_terms L_HI low $low_terms L_LO] {
    set index 0
    foreach tie $ties {
      if {[$tie findITerm $pin] eq "NULL"} {
        continue
      }
      set net [odb::dbNet_create $block ${prefix}_${level}_$index]
      [$tie findITerm $pin] connect $net
      foreach term [lrange $terms [expr {$index * $tie_fanout}] [expr {($index + 1) * $tie_fanout - 1}]] {
        $term connect $net
      }
      lappend fixed_names [$tie getName]
      lappend tie_names [$net getName]
      incr index
    }
  }

  # flops on the nearest ordinary core_clk register's clock and reset nets, D low, scan data left to the stitch
  lassign [center [lindex $flops 0]] x y
  set nearest {}
  set nearest_distance inf
  foreach neighbour $neighbours {
    set distance [expr {abs([lindex $neighbour 0] - $x) + abs([lindex $neighbour 1] - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $neighbour
      set nearest_distance $distance
    }
  }
  foreach flop $flops {
    [$flop findITerm CLK] connect [lindex $nearest 2]
    [$flop findITerm RESET_B] connect [lindex $nearest 3]
    [$flop findITerm SCE] connect $scan_enable
    incr flop_count
  }
  utl::info FLW 947 [format "spares: %s at %.1f %.1f for %d cells" $prefix \
    [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [lindex $cluster 3]]
}
global_connect

# repair and buffer removal leave the spares alone; the flops stay open to the tree builder
set_dont_touch [get_cells $fixed_names]
set_dont_touch [get_nets $tie_names]
foreach name $fixed_names {
  if {![[$block findInst $name] isDoNotTouch]} {
    utl::error FLW 948 "spares: $name is not marked dont_touch"
  }
}

set summary {}
dict for {region share} $shares {
  lappend summary "$region [llength [dict get $points $region]] cells, $share clusters"
}
utl::info FLW 949 "spares: $spare_count cells in [llength $clusters] clusters of [expr {$spare_count / [llength $clusters]}], $flop_count flops on core_clk under $core_reset; [join $summary {; }]"
