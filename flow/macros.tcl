set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set site [[lindex [$block getRows] 0] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

proc snap {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

# banks in name order
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
set count [llength $banks]
if {$count < 6 || $count > 10} {
  utl::error FLW 920 "macros: $count banks, the floorplan takes 6 to 10"
}
set master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [ord::dbu_to_microns [$master getWidth]]
set bank_height [ord::dbu_to_microns [$master getHeight]]

# BANK_COLUMNS = 2 sets the banks in two columns side by side, with the channels of both in line, so that
# writes enter each channel at its west mouth and reads leave at its east mouth; BANK_COLUMN_GAP is the
# width between the two columns' keep-outs
set columns [expr {[env_var_exists_and_non_empty BANK_COLUMNS] ? $::env(BANK_COLUMNS) : 1}]
set column_gap [expr {[env_var_exists_and_non_empty BANK_COLUMN_GAP] ? $::env(BANK_COLUMN_GAP) : 0.0}]
if {$columns ni {1 2} || $count % $columns != 0} {
  utl::error FLW 924 "macros: $count banks do not fill $columns columns"
}
set per_column [expr {$count / $columns}]

# channels and gaps
# Mirrored pairs share a channel and an odd bank gets one of its own. Back-to-back edges carry no pins,
# so the gap between groups stays small and the room goes to the channels.
set pairs [expr {$per_column / 2}]
set single [expr {$per_column % 2}]
set groups [expr {$pairs + $single}]
set gap 10.0
set least_margin 60.0
set free [expr {$core_top - $core_bottom - $per_column * $bank_height - ($groups - 1) * $gap - 2 * $least_margin}]
set channel_height [expr {[env_var_exists_and_non_empty BANK_CHANNEL_HEIGHT] ? $::env(BANK_CHANNEL_HEIGHT) : 120.0}]
set channel [expr {min($channel_height, $free / $groups)}]
if {$channel < 2 * $halo_y + 20.0} {
  utl::error FLW 921 "macros: channels of $channel um are too narrow for $count banks"
}
set column [expr {$per_column * $bank_height + $groups * $channel + ($groups - 1) * $gap}]

# BANK_COLUMN_WEST sets the share of the spare width west of the column (the parent: 0.7, east of
# centre), and BANK_COLUMN_SOUTH the share of the spare height south of it (centred if unset)
set spare [expr {$core_right - $core_left - $columns * ($bank_width + 2 * $halo_x) - ($columns - 1) * $column_gap}]
set west_share [expr {[env_var_exists_and_non_empty BANK_COLUMN_WEST] ? $::env(BANK_COLUMN_WEST) : 0.7}]
set x [snap [expr {$core_left + $west_share * $spare + $halo_x}] $core_left $site_width]
if {[env_var_exists_and_non_empty BANK_COLUMN_SOUTH]} {
  set y [snap [expr {$core_bottom + $least_margin + $::env(BANK_COLUMN_SOUTH) * ($core_top - $core_bottom - 2 * $least_margin - $column)}] \
    $core_bottom $row_height]
} else {
  set y [snap [expr {($core_bottom + $core_top - $column) / 2.0}] $core_bottom $row_height]
}

set column_x [list $x]
if {$columns == 2} {
  lappend column_x [snap [expr {$x + $bank_width + 2 * $halo_x + $column_gap}] $core_left $site_width]
}

set y_first $y

# pins of the lower bank of a pair face up (MX), those of the upper one down (R0); in two columns the
# banks go by rows of pairs, west pair first
set index 0
for {set group 0} {$group < $groups} {incr group} {
  foreach column_left $column_x {
    set lower [lindex $banks $index]
    place_macro -macro_name $lower -location [list $column_left $y] -orientation MX
    incr index
    if {$group < $pairs} {
      set upper [lindex $banks $index]
      place_macro -macro_name $upper -location [list $column_left [expr {$y + $bank_height + $channel}]] -orientation R0
      incr index
    }
  }
  if {$group < $pairs} {
    set y [expr {$y + 2 * $bank_height + $channel + $gap}]
  } else {
    set y [expr {$y + $bank_height + $channel + $gap}]
  }
}
foreach name $banks {
  [$block findInst $name] setPlacementStatus FIRM
}
utl::info FLW 922 [format "macros: %d banks at x %s, channels %.1f um" $count [join [lmap left $column_x {format %.2f $left}] " and "] $channel]

# halos are kept free of cells, and so is the gap between two columns, a routing channel for the
# nets that pass between the rows of channels
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
if {$columns == 2 && $column_gap > 0} {
  set gap_left [expr {[lindex $column_x 0] + $bank_width + $halo_x}]
  set gap_right [expr {[lindex $column_x 1] - $halo_x}]
  create_blockage -region [list $gap_left [expr {$y_first - $halo_y}] $gap_right [expr {$y - $gap + $halo_y}]]

  # BANK_MOUTH_MAX_DENSITY: the channel rows on either side of the central channel, which the west column's
  # read word crosses, take cells at a lower density
  if {[env_var_exists_and_non_empty BANK_MOUTH_MAX_DENSITY]} {
    set channel_bottom [expr {$y_first + $bank_height + $halo_y}]
    for {set group 0} {$group < $pairs} {incr group} {
      set bottom [expr {$channel_bottom + $group * (2 * $bank_height + $channel + $gap)}]
      create_blockage -region [list [expr {$gap_left - 60.0}] $bottom [expr {$gap_right + 60.0}] \
        [expr {$bottom + $channel - 2 * $halo_y}]] -max_density $::env(BANK_MOUTH_MAX_DENSITY)
    }
  }
}
foreach name $banks {
  set box [[$block findInst $name] getBBox]
  create_blockage -region [list \
    [expr {max($core_left, [ord::dbu_to_microns [$box xMin]] - $halo_x)}] \
    [expr {max($core_bottom, [ord::dbu_to_microns [$box yMin]] - $halo_y)}] \
    [expr {min($core_right, [ord::dbu_to_microns [$box xMax]] + $halo_x)}] \
    [expr {min($core_top, [ord::dbu_to_microns [$box yMax]] + $halo_y)}]]
}

# the correlator's adder trees gather at mid-height by the west pads, so the density is held down there,
# short of the strip that the pad registers take; CORRELATOR_REGION gives the area where the floorplan differs
if {[env_var_exists_and_non_empty CORRELATOR_REGION]} {
  create_blockage -region $::env(CORRELATOR_REGION) -max_density $::env(CORRELATOR_MAX_DENSITY)
} else {
  set west_edge [expr {$x - $halo_x}]
  set pad_strip 20.0
  set middle [expr {($core_bottom + $core_top) / 2.0}]
  set reach [expr {($core_top - $core_bottom) / 4.0}]
  create_blockage -region [list [expr {$core_left + $pad_strip}] [expr {$middle - $reach}] $west_edge [expr {$middle + $reach}]] \
    -max_density $::env(CORRELATOR_MAX_DENSITY)
}

# boundary registers beside their pads
proc signal_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return NULL
}

proc is_register {inst} {
  return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

proc port_cells {port} {
  foreach term [[$port getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$term getInst] getMaster] getName]]} {
      set pad [$term getInst]
    }
  }
  set cells {}
  foreach term [$pad getITerms] {
    set name [[$term getMTerm] getName]
    set net [$term getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] > 3} {
      continue
    }
    if {$name eq "p2c"} {
      foreach load [$net getITerms] {
        if {[[$load getMTerm] getName] eq "D" && [is_register [$load getInst]]} {
          lappend cells [$load getInst]
        }
      }
    } elseif {$name eq "c2p"} {
      set driver [signal_driver $net]
      if {$driver eq "NULL"} {
        continue
      }
      lappend cells $driver
      if {![is_register $driver]} {
        foreach input [$driver getITerms] {
          set inner [$input getNet]
          if {[$input isInputSignal] && $inner ne "NULL" && [llength [$inner getITerms]] == 2} {
            set source [signal_driver $inner]
            if {$source ne "NULL" && [is_register $source]} {
              lappend cells $source
            }
          }
        }
      }
    }
  }
  return [list $pad $cells]
}

proc row_orientation {y} {
  foreach row [[ord::get_db_block] getRows] {
    if {abs([ord::dbu_to_microns [lindex [$row getOrigin] 1]] - $y) < 0.01} {
      return [$row getOrient]
    }
  }
  return R0
}

set placed 0
foreach port [$block getBTerms] {
  set name [$port getName]
  if {![regexp {^(sym_data|sym_valid|out_data|out_valid|out_sof|out_err|out_stream|out_ready)} $name]} {
    continue
  }
  lassign [port_cells $port] pad cells
  set pad_box [$pad getBBox]
  set center [ord::dbu_to_microns [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]]
  set row_y [snap [expr {$center - $row_height / 2.0}] $core_bottom $row_height]
  set row_y [expr {min(max($row_y, $core_bottom), $core_top - $row_height)}]
  set east [expr {[ord::dbu_to_microns [$pad_box xMin]] > $core_right}]
  set position [expr {$east ? $core_right - 2.0 : $core_left + 2.0}]
  foreach inst $cells {
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set cell_x [expr {$east ? $position - $width : $position}]
    set cell_x [expr {$core_left + floor(($cell_x - $core_left) / $site_width) * $site_width}]
    place_inst -name [$inst getName] -location [list $cell_x $row_y] -orientation [row_orientation $row_y] -status FIRM
    set position [expr {$east ? $cell_x - $site_width : $cell_x + $width + $site_width}]
    incr placed
  }
}
utl::info FLW 923 "macros: $placed boundary cells fixed beside their pads"

