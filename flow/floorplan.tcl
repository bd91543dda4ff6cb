set db [ord::get_db]
set block [ord::get_db_block]
set pad_width $::env(IO_WIDTH)
set pad_length $::env(IO_LENGTH)
set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
set filler_width [ord::dbu_to_microns [[$db findMaster sg13g2_Filler2000] getWidth]]
set ring_depth [expr {$io_offset + $pad_length + $::env(SUPPLY_RING_MARGIN)}]
foreach lib [$db getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# length of a pad column: signal pads by port prefix, supply pads by name, a filler each side of a supply pad
proc column_length {side prefix} {
  upvar pad_width pad_width filler_width filler_width
  set block [ord::get_db_block]
  set signals [llength [lsearch -all -glob [lmap port [$block getBTerms] {$port getName}] "$prefix*"]]
  set supplies 0
  foreach inst [$block getInsts] {
    if {[string match "sg13g2_IOPad*V*" [[$inst getMaster] getName]]
        && [string match "*_${side}_*" [$inst getName]]} {
      incr supplies
    }
  }
  return [expr {($signals + $supplies) * $pad_width + 2 * $supplies * $filler_width}]
}

# cell and macro area, without the buffers that floorplanning removes
foreach cell [get_lib_cells *] {
  if {[get_property $cell is_buffer]} {
    set buffer([get_name $cell]) 1
  }
}
set cell_area 0.0
set macro_area 0.0
set macro_width 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    set macro_width [expr {max($macro_width, [ord::dbu_to_microns [$master getWidth]])}]
  } elseif {[$master isCore] && ![info exists buffer([$master getName])]} {
    # registers are counted at the size of the scan twin that replaces them next
    set twin [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
    if {[regexp {^sg13g2_df} [$master getName]] && $twin ne "NULL"} {
      set area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
  }
}

if {[env_var_exists_and_non_empty DIE_AREA]} {
  utl::info FLW 910 "floorplan: outline fixed at DIE_AREA $::env(DIE_AREA), CORE_AREA $::env(CORE_AREA)"
} else {
  set column [expr {max([column_length west sym_], [column_length east out_])}]
  set die_height [expr {2 * ($io_offset + $pad_length) + $column}]
  set core_bottom [expr {ceil($ring_depth / $row_height) * $row_height}]
  set core_top [expr {floor(($die_height - $ring_depth) / $row_height) * $row_height}]

  # width from the target utilization, but never narrower than the bank columns with their halos, the gap
  # between two columns and some logic either side
  set halo [lindex $::env(MACRO_PLACE_HALO) 0]
  set columns [expr {[env_var_exists_and_non_empty BANK_COLUMNS] ? $::env(BANK_COLUMNS) : 1}]
  set column_gap [expr {$columns > 1 && [env_var_exists_and_non_empty BANK_COLUMN_GAP] ? $::env(BANK_COLUMN_GAP) : 0.0}]
  set target [expr {$::env(TARGET_UTILIZATION) / 100.0}]
  set core_width [expr {($cell_area + $macro_area) / $target / ($core_top - $core_bottom)}]
  set core_width [expr {max($core_width, $columns * ($macro_width + 2 * $halo) + $column_gap + 200.0)}]
  set die_width [expr {2 * ceil(($core_width + 2 * $ring_depth) / 2.0)}]
  set core_left [expr {ceil($ring_depth / $site_width) * $site_width}]
  set core_right [expr {floor(($die_width - $ring_depth) / $site_width) * $site_width}]

  set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
  set ::env(CORE_AREA) [list $core_left $core_bottom $core_right $core_top]
  utl::info FLW 911 [format "floorplan: die %.0f x %.0f um, core %.2f x %.2f um" $die_width $die_height [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]
}

lassign $::env(CORE_AREA) x0 y0 x1 y1
set utilization [expr {100.0 * ($cell_area + $macro_area) / (($x1 - $x0) * ($y1 - $y0))}]
utl::info FLW 912 [format "floorplan: cells %.0f um2, macros %.0f um2, utilization %.1f%%" $cell_area $macro_area $utilization]
