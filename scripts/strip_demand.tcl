read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# usable share of each layer after the global router's adjustment
set usable [dict create Metal2 0.35 Metal4 0.85]
set usable_across [dict create Metal3 0.85 Metal5 0.85]

# the bank columns and their strips, a central one where the columns stand apart
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend banks $inst
  }
}
set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $banks]
set core [$block getCoreArea]
set halo [ord::microns_to_dbu $halo_x]
set column_edges {}
foreach bank $banks {
  set box [$bank getBBox]
  set edges [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
  if {$edges ni $column_edges} {
    lappend column_edges $edges
  }
}
set column_edges [lsort -integer -index 0 $column_edges]
set column_left [lindex $column_edges 0 0]
set column_right [lindex $column_edges end 1]
set strips [dict create west [list [$core xMin] $column_left] east [list $column_right [$core xMax]]]
if {[llength $column_edges] == 2 && [lindex $column_edges 1 0] - [lindex $column_edges 0 1] > [ord::microns_to_dbu 1]} {
  dict set strips centre [list [lindex $column_edges 0 1] [lindex $column_edges 1 0]]
}

# what a net carries between the column and the logic
proc net_kind {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return clock
  }
  foreach term [$net getITerms] {
    if {[[[$term getInst] getMaster] getType] eq "BLOCK"} {
      return [expr {[$term isOutputSignal] ? "read" : "write"}]
    }
  }
  return other
}

set nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set guides [$net getGuides]
  if {[llength $guides] > 0} {
    dict set nets $net [list [net_kind $net] $guides]
  }
}

# one cut across each row of banks at mid-height
set rows {}
foreach bank $banks {
  set box [$bank getBBox]
  set cut [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$cut ni $rows} {
    lappend rows $cut
  }
}
puts [format "%-8s %-5s %9s %9s %9s %9s %7s   %s" cut strip Metal2 Metal4 demand capacity use "read / write / clock / other"]
set worst 0.0
foreach cut $rows {
  dict for {strip span} $strips {
    lassign $span x0 x1
    set count [dict create Metal2 0 Metal4 0]
    set kinds [dict create read 0 write 0 clock 0 other 0]
    dict for {net entry} $nets {
      lassign $entry kind guides
      set seen {}
      foreach guide $guides {
        set layer [[$guide getLayer] getName]
        set area [$guide getBox]
        if {![dict exists $count $layer] || [$area yMin] > $cut || [$area yMax] < $cut
            || [$area xMax] <= $x0 || [$area xMin] >= $x1 || $layer in $seen} {
          continue
        }
        lappend seen $layer
        dict incr count $layer
      }
      if {[llength $seen] > 0} {
        dict incr kinds $kind
      }
    }
    set width [microns [expr {$x1 - $x0}]]
    set capacity 0.0
    dict for {layer share} $usable {
      set capacity [expr {$capacity + floor($width / 0.48) * $share}]
    }
    set demand [expr {[dict get $count Metal2] + [dict get $count Metal4]}]
    set use [expr {100.0 * $demand / max($capacity, 1.0)}]
    set worst [expr {max($worst, $use)}]
    puts [format "%-8.1f %-5s %9d %9d %9d %9.0f %6.1f%%   %s" [microns $cut] $strip [dict get $count Metal2] [dict get $count Metal4] \
      $demand $capacity $use [join [dict values $kinds] { / }]]
  }
}
puts [format "worst strip use %.1f%% of the usable vertical tracks (Metal2 at %.0f%%, Metal4 at %.0f%%)" $worst \
  [expr {100 * [dict get $usable Metal2]}] [expr {100 * [dict get $usable Metal4]}]]

# two columns: horizontal demand in each channel, cut at the middle of each column and at the seam
if {[llength $column_edges] == 2} {
  set channels {}
  foreach lower $banks {
    foreach upper $banks {
      set low [$lower getBBox]
      set high [$upper getBBox]
      set gap [expr {[$high yMin] - [$low yMax]}]
      if {[$low xMin] == [$high xMin] && $gap > 2 * $halo && $gap < [ord::microns_to_dbu 200]} {
        set span [list [$low yMax] [$high yMin]]
        if {$span ni $channels} {
          lappend channels $span
        }
      }
    }
  }
  set seams [list west [expr {([lindex $column_edges 0 0] + [lindex $column_edges 0 1]) / 2}] \
    seam [expr {([lindex $column_edges 0 1] + [lindex $column_edges 1 0]) / 2}] \
    east [expr {([lindex $column_edges 1 0] + [lindex $column_edges 1 1]) / 2}]]
  puts [format "%-8s %-5s %9s %9s %9s %9s %7s   %s" channel at Metal3 Metal5 demand capacity use "read / write / clock / other"]
  set worst_channel 0.0
  foreach span [lsort -integer -index 0 $channels] {
    lassign $span y0 y1
    foreach {place x} $seams {
      set count [dict create Metal3 0 Metal5 0]
      set kinds [dict create read 0 write 0 clock 0 other 0]
      dict for {net entry} $nets {
        lassign $entry kind guides
        set seen {}
        foreach guide $guides {
          set layer [[$guide getLayer] getName]
          set area [$guide getBox]
          if {![dict exists $count $layer] || [$area xMin] > $x || [$area xMax] < $x
              || [$area yMax] <= $y0 || [$area yMin] >= $y1 || $layer in $seen} {
            continue
          }
          lappend seen $layer
          dict incr count $layer
        }
        if {[llength $seen] > 0} {
          dict incr kinds $kind
        }
      }
      set height [microns [expr {$y1 - $y0}]]
      set capacity 0.0
      dict for {layer share} $usable_across {
        set capacity [expr {$capacity + floor($height / 0.48) * $share}]
      }
      set demand [expr {[dict get $count Metal3] + [dict get $count Metal5]}]
      set use [expr {100.0 * $demand / max($capacity, 1.0)}]
      set worst_channel [expr {max($worst_channel, $use)}]
      puts [format "%-8.1f %-5s %9d %9d %9d %9.0f %6.1f%%   %s" [microns [expr {($y0 + $y1) / 2}]] $place [dict get $count Metal3] \
        [dict get $count Metal5] $demand $capacity $use [join [dict values $kinds] { / }]]
    }
  }
  puts [format "worst channel use %.1f%% of the usable horizontal tracks (Metal3 and Metal5 at %.0f%%)" $worst_channel \
    [expr {100 * [dict get $usable_across Metal3]}]]
}
