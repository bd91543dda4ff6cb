foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0

# targets come from the product's flow settings, the last file first, or from the environment where a
# run overrides them
proc setting {name {default ""}} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  set files [expr {[info exists ::env(FLOW_CONFIG_FILES)] ? $::env(FLOW_CONFIG_FILES) : "flow/config.mk"}]
  foreach path [lreverse $files] {
    set file [open $path]
    set text [read $file]
    close $file
    if {[regexp -line "^export $name *= *(.*)\$" $text -> value]} {
      return [string trim $value]
    }
  }
  if {$default ne ""} {
    return $default
  }
  error "[join $files { and }] set no $name"
}

proc result {item ok text} {
  global failures
  puts [format "%-14s %s  %s" $item [expr {$ok ? "PASS" : "FAIL"}] $text]
  if {!$ok} {
    incr failures
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

set core [$block getCoreArea]
lassign [setting MACRO_PLACE_HALO] halo_x halo_y
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}

# utilization counted as the floorplan counts it: macros and cells, buffers, delay cells, fill and decap aside
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && ![regexp {^sg13g2_(buf|dlygate|fill|decap|antennanp)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set target [setting TARGET_UTILIZATION]
set band 2.0
result utilization [expr {abs($utilization - $target) <= $band}] \
  [format "%.1f%% of a %.0f x %.0f um core, target %s%% within %.1f points" \
    $utilization [microns [$core dx]] [microns [$core dy]] $target $band]

# outline as the product's settings fix it
set die [$block getDieArea]
set die_box [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
set outline [setting DIE_AREA]
set same_outline [expr {[llength $outline] == 4}]
foreach actual $die_box wanted $outline {
  if {$wanted eq "" || abs($actual - $wanted) > 0.005} {
    set same_outline 0
  }
}
result outline $same_outline [format "die %.2f x %.2f um (%.3f mm2), settings give %s" \
  [microns [$die dx]] [microns [$die dy]] [expr {[microns [$die dx]] * [microns [$die dy]] / 1e6}] $outline]

# banks inside the core, apart, and no cell inside a halo
set intruders 0
set example ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - [ord::microns_to_dbu $halo_x] + 1
        && [$box xMin] < [$keep xMax] + [ord::microns_to_dbu $halo_x] - 1
        && [$box yMax] > [$keep yMin] - [ord::microns_to_dbu $halo_y] + 1
        && [$box yMin] < [$keep yMax] + [ord::microns_to_dbu $halo_y] - 1} {
      incr intruders
      set example [$inst getName]
    }
  }
}
result halos [expr {$intruders == 0}] "$intruders cells within $halo_x x $halo_y um of a bank $example"

set outside 0
set overlaps 0
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      incr overlaps
    }
  }
}
result banks [expr {[llength $macros] >= 6 && [llength $macros] <= 10 && $outside == 0 && $overlaps == 0}] \
  "[llength $macros] banks, $outside outside the core, [expr {$overlaps / 2}] overlapping pairs"

# pins face a channel: the next bank across the pin edge faces back, or there is none
proc pin_edge {macro} {
  set box [$macro getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  set above 0
  set below 0
  foreach term [$macro getITerms] {
    if {[$term getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$term getBBox]
    if {([$pin yMin] + [$pin yMax]) / 2 > $middle} {
      incr above
    } else {
      incr below
    }
  }
  return [expr {$above > $below ? "top" : "bottom"}]
}

set least_channel [expr {2 * $halo_y + 20.0}]
set wrong {}
foreach macro $macros {
  set box [$macro getBBox]
  set edge [pin_edge $macro]
  set facing NULL
  set gap [expr {$edge eq "top" ? [microns [expr {[$core yMax] - [$box yMax]}]] : [microns [expr {[$box yMin] - [$core yMin]}]]}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $macro || [$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax]} {
      continue
    }
    set distance [expr {$edge eq "top" ? [$other_box yMin] - [$box yMax] : [$box yMin] - [$other_box yMax]}]
    if {$distance >= 0 && [microns $distance] < $gap} {
      set gap [microns $distance]
      set facing $other
    }
  }
  set back [expr {$edge eq "top" ? "bottom" : "top"}]
  if {$gap < $least_channel || ($facing ne "NULL" && [pin_edge $facing] ne $back)} {
    lappend wrong "[$macro getName] ([$macro getOrient], pins $edge, channel [format %.1f $gap] um)"
  }
}
result orientation [expr {[llength $wrong] == 0}] \
  "pins of every bank face a channel of at least $least_channel um shared only with a mirrored bank [join $wrong {, }]"

# every pad on its side of the pinout
proc expected_side {name} {
  switch -regexp -- $name {
    {^sym_} { return west }
    {^out_} { return east }
    {^spi_} { return south }
    {^(core_clk|rst_n|test_mode|scan_en)$} { return north }
    {_(west|east|north|south)_[0-9]+$} { regexp {_(west|east|north|south)_[0-9]+$} $name -> side; return $side }
  }
  return unknown
}

proc actual_side {inst} {
  set box [$inst getBBox]
  set core [[ord::get_db_block] getCoreArea]
  if {[$box xMax] <= [$core xMin]} { return west }
  if {[$box xMin] >= [$core xMax]} { return east }
  if {[$box yMax] <= [$core yMin]} { return south }
  if {[$box yMin] >= [$core yMax]} { return north }
  return core
}

set misplaced {}
set pads 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    continue
  }
  incr pads
  set name [$inst getName]
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getName] eq "pad" && [$term getNet] ne "NULL"} {
      foreach port [[$term getNet] getBTerms] {
        set name [$port getName]
      }
    }
  }
  set side [actual_side $inst]
  if {$side ne [expected_side $name]} {
    lappend misplaced "$name on $side"
  }
}
result pads [expr {$pads > 0 && [llength $misplaced] == 0}] "$pads pads, [llength $misplaced] off their side [join $misplaced {, }]"

# signals on Metal5 and below, by setting and by wire
set top_layer [$tech findLayer [setting MAX_ROUTING_LAYER]]
set limit [[$tech findLayer Metal5] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  for {set op [$decoder peek]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
      incr high_wires
      break
    }
  }
}
result layers [expr {$top_layer ne "NULL" && [$top_layer getRoutingLevel] <= $limit && $high_wires == 0}] \
  "top signal layer [setting MAX_ROUTING_LAYER], $high_wires nets with wires above Metal5"

# supplies: every supply net in one piece, reaching every instance's supply pins
foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net} message]}]
  set unconnected 0
  foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
      if {[$pin getSigType] eq [expr {$net eq "VDD" ? "POWER" : "GROUND"}] && [$pin getNet] eq "NULL"
          && ![string match sg13g2_IOPad*IO* [[$inst getMaster] getName]]} {
        incr unconnected
      }
    }
  }
  result "grid $net" [expr {$ok && $unconnected == 0}] "$unconnected supply pins left unconnected[expr {$ok ? "" : ", $message"}]"
}

# scan chains: from a scan input through the scan data pins of flops to an output
set chain_of [dict create]
set chain_length [dict create]
set chains_expected [setting SCAN_CHAINS 0]
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
# repair may put buffers and delay cells into a chain, so walks pass through them
proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc scan_input_driver {flop} {
  set term [$flop findITerm SCD]
  while {$term ne "NULL" && [$term getNet] ne "NULL"} {
    set driver NULL
    foreach pin [[$term getNet] getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL" || ![is_repeater $driver]} {
      return $driver
    }
    set term NULL
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal]} {
        set term $pin
      }
    }
  }
  return NULL
}

proc next_scan_flop {net} {
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "SCD" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      return $inst
    }
    if {[$load isInputSignal] && [is_repeater $inst]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          set found [next_scan_flop [$pin getNet]]
          if {$found ne "NULL"} {
            return $found
          }
        }
      }
    }
  }
  return NULL
}

if {$chains_expected == 0} {
  puts [format "%-14s %s  %s" scan "WAIT" "no chains are planned before scan insertion ([llength $scan_flops] scan flops)"]
} else {
  set heads 0
  set lengths {}
  foreach flop $scan_flops {
    set driver [scan_input_driver $flop]
    if {$driver eq "NULL" || ![string match sg13g2_sdf* [[$driver getMaster] getName]]} {
      incr heads
      set length 1
      set current $flop
      set head [$flop getName]
      dict set chain_of $head $head
      while {[set next [next_scan_flop [[$current findITerm Q] getNet]]] ne "NULL"} {
        set current $next
        dict set chain_of [$current getName] $head
        incr length
      }
      lappend lengths $length
      dict set chain_length $head $length
    }
  }
  result scan [expr {$heads == $chains_expected}] "$heads chains of $chains_expected, lengths [lsort -integer $lengths]"
}

# spare cells
# Names read spare_<region>_<cluster>_<type>_<index>. Every cluster holds the same kit, clear of the
# keep-outs, with each input of a spare on a tie cell and each spare flop in a chain on core_clk.
proc net_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return NULL
}

# port at the head of a clock net through repeaters, or "gated" behind a clock gate
proc clock_port {net} {
  while {$net ne "NULL" && [set driver [net_driver $net]] ne "NULL"} {
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
      return gated
    }
    if {[string match sg13g2_IOPadIn $master]} {
      foreach port [[[$driver findITerm pad] getNet] getBTerms] {
        return [$port getName]
      }
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return none
}

proc reset_source {net} {
  while {$net ne "NULL" && [set driver [net_driver $net]] ne "NULL" && [regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
    set net [[$driver findITerm A] getNet]
  }
  return [expr {$net eq "NULL" ? "none" : [$net getName]}]
}

set clusters_expected [setting SPARE_CLUSTERS 0]
set spares {}
set kits [dict create]
set table [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([a-z]+)_([0-9]+)_(.+)_([0-9]+)$} [$inst getName] -> region cluster kind]} {
    lappend spares $inst
    dict lappend kits ${region}_$cluster $kind
    dict incr table $kind,$region
  }
}
set regions [lsort -unique [lmap key [dict keys $table] {lindex [split $key ,] 1}]]
set kinds [lsort -dictionary -unique [lmap key [dict keys $table] {lindex [split $key ,] 0}]]
puts [format "%-14s %-20s %s" "spare cells" type [join [lmap column [concat $regions total] {format %9s $column}] ""]]
foreach kind $kinds {
  set row {}
  set sum 0
  foreach region $regions {
    set count [expr {[dict exists $table $kind,$region] ? [dict get $table $kind,$region] : 0}]
    lappend row $count
    incr sum $count
  }
  puts [format "%-14s %-20s %s" "" $kind [join [lmap column [concat $row $sum] {format %9s $column}] ""]]
}
set clusters_by_region [lmap region $regions {
  format "%s %d" $region [llength [lsearch -all [lmap key [dict keys $kits] {lindex [split $key _] 0}] $region]]
}]
set kit_forms [lsort -unique [lmap {key kit} $kits {lsort $kit}]]
result spares [expr {$clusters_expected > 0 && [dict size $kits] == $clusters_expected && [llength $kit_forms] == 1}] \
  "[llength $spares] cells in [dict size $kits] clusters of $clusters_expected ([join $clusters_by_region {, }]),\
 [llength $kit_forms] kit[expr {[llength $kit_forms] == 1 ? " of [llength [lindex $kit_forms 0]] cells" : "s"}]"

set intruders {}
foreach inst $spares {
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - [ord::microns_to_dbu $halo_x] && [$box xMin] < [$keep xMax] + [ord::microns_to_dbu $halo_x]
        && [$box yMax] > [$keep yMin] - [ord::microns_to_dbu $halo_y] && [$box yMin] < [$keep yMax] + [ord::microns_to_dbu $halo_y]} {
      lappend intruders [$inst getName]
    }
  }
}
result "spare halos" [expr {[llength $spares] > 0 && [llength $intruders] == 0}] \
  "[llength $intruders] of [llength $spares] spares within $halo_x x $halo_y um of a bank [join [lrange $intruders 0 4] {, }]"

set inputs 0
set loose {}
foreach inst $spares {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_tie* $master]} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {![$pin isInputSignal] || ([string match sg13g2_sdf* $master] && [[$pin getMTerm] getName] ne "D")} {
      continue
    }
    incr inputs
    set driver [expr {[$pin getNet] eq "NULL" ? "NULL" : [net_driver [$pin getNet]]}]
    if {$driver eq "NULL" || ![string match sg13g2_tie* [[$driver getMaster] getName]]} {
      lappend loose "[$inst getName]/[[$pin getMTerm] getName]"
    }
  }
}
result "spare ties" [expr {$inputs > 0 && [llength $loose] == 0}] \
  "$inputs spare inputs and flop D pins, [llength $loose] not on a tie cell [join [lrange $loose 0 4] {, }]"

# chains as the flow described them, by first flop
set chain_file [expr {[info exists ::env(SCAN_CHAIN_FILE)] ? $::env(SCAN_CHAIN_FILE) : "[file dirname $::env(DEF_FILE)]/scan_chains.txt"}]
set described [dict create]
if {![catch {open $chain_file} file]} {
  foreach line [split [read $file] \n] {
    if {[llength $line] == 6 && ![string match #* $line]} {
      lassign $line index clock length first
      dict set described $first [list $clock $length]
    }
  }
  close $file
}
set reset_votes [dict create]
foreach flop $scan_flops {
  if {![string match spare_* [$flop getName]]} {
    dict incr reset_votes [reset_source [[$flop findITerm RESET_B] getNet]]
  }
}
set core_reset [lindex [lsort -integer -decreasing -stride 2 -index 1 $reset_votes] 0]
set flops 0
set wrong {}
foreach inst $spares {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  incr flops
  set name [$inst getName]
  set head [expr {[dict exists $chain_of $name] ? [string map {\\ {}} [dict get $chain_of $name]] : ""}]
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $described $head] || [lindex [dict get $described $head] 0] ne "core_clk"
      || [lindex [dict get $described $head] 1] != [dict get $chain_length [dict get $chain_of $name]]} {
    lappend wrong "$name in no core_clk chain of [file tail $chain_file]"
  } elseif {$clock ne "core_clk"} {
    lappend wrong "$name clocked from $clock"
  } elseif {[reset_source [[$inst findITerm RESET_B] getNet]] ne $core_reset} {
    lappend wrong "$name reset from [reset_source [[$inst findITerm RESET_B] getNet]]"
  }
}
result "spare flops" [expr {$flops > 0 && [llength $wrong] == 0}] \
  "$flops spare flops, [expr {$flops - [llength $wrong]}] in core_clk chains on the ungated clock and the core reset [join [lrange $wrong 0 4] {, }]"

if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: passed"
