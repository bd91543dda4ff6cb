set block [ord::get_db_block]
set db [ord::get_db]

# chain k shifts in on sym_data[k] and out on out_data[k]
# spi_sck takes chain 0 and sym_clk chain 8, and the core_clk chains take the
# other indices in order, each on a band of the core from the bottom up
set chain_count 16
set special_chains {0 spi_sck 8 sym_clk}
set core_chains {}
for {set index 0} {$index < $chain_count} {incr index} {
  if {![dict exists $special_chains $index]} {
    lappend core_chains $index
  }
}

# core side of a pad
proc pad_net {port_name pin} {
  set block [ord::get_db_block]
  foreach term [[[$block findBTerm $port_name] getNet] getITerms] {
    set core_term [[$term getInst] findITerm $pin]
    if {[[$term getMTerm] getName] eq "pad" && $core_term ne "NULL"} {
      return [$core_term getNet]
    }
  }
  utl::error FLW 950 "scan: port $port_name reaches no pad"
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock pad of a flop in test mode, and whether it takes the falling edge
proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  set falling 0
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    switch -regexp -- [[$inst getMaster] getName] {
      {^sg13g2_(buf|dlygate)} { set net [[$inst findITerm A] getNet] }
      {^sg13g2_inv_} { set net [[$inst findITerm A] getNet]; set falling [expr {!$falling}] }
      {^sg13g2_slgcp_} { set net [[$inst findITerm CLK] getNet] }
      {^sg13g2_mux2_} { set net [[$inst findITerm A1] getNet] }
      {^sg13g2_IOPadIn$} {
        foreach port [[[$inst findITerm pad] getNet] getBTerms] {
          return [list [$port getName] $falling]
        }
      }
      default { break }
    }
  }
  utl::error FLW 951 "scan: no clock pad found for [$flop getName]"
}

# scan flops by clock, as units {x y falling flops}
# both stages of a synchronizer form one unit, first stage first, so that the
# first stage drives its second stage alone and never ends a chain
set units {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set first [$block findInst [string range $name 0 end-1]1]
  if {[string match *.u_stage2 $name] && $first ne "NULL" && [string match sg13g2_sdfrbp* [[$first getMaster] getName]]} {
    continue
  }
  set members [list $inst]
  set second [$block findInst [string range $name 0 end-1]2]
  if {[string match *.u_stage1 $name] && $second ne "NULL"} {
    lappend members $second
  }
  set root [clock_root $inst]
  foreach member $members {
    if {![string match sg13g2_sdfrbp* [[$member getMaster] getName]] || [clock_root $member] ne $root} {
      utl::error FLW 952 "scan: [$member getName] cannot follow [$inst getName] in a chain"
    }
  }
  lassign $root clock falling
  if {$clock ni {core_clk sym_clk spi_sck}} {
    utl::error FLW 953 "scan: [$inst getName] is clocked from $clock"
  }
  dict lappend units $clock [list {*}[center $inst] $falling $members [[[$inst findITerm CLK] getNet] getName]]
}

# core units cut into bands of equal flop count
set chain_units {}
dict for {index clock} $special_chains {
  dict set chain_units $index [dict get $units $clock]
}
set core_units [lsort -integer -index 1 [dict get $units core_clk]]
set core_flops 0
foreach unit $core_units {
  incr core_flops [llength [lindex $unit 3]]
}
set band 0
set taken 0
foreach unit $core_units {
  dict lappend chain_units [lindex $core_chains $band] $unit
  incr taken [llength [lindex $unit 3]]
  if {$taken * [llength $core_chains] >= ($band + 1) * $core_flops} {
    incr band
  }
}

# falling-edge units lead, each group in nearest-neighbour order from the scan input
# a falling-edge flop behind a rising-edge one would take the bit that flop
# took on the same pulse, and one bit would be lost per shift
# The order stays on one clock net, a clock gate's or the root's, until its units are used up:
# flops behind one gate share a branch of the tree, while a step between branches can meet a
# clock up to a gate's delay later and then needs hold delay.
proc chain_order {units x y} {
  set order {}
  foreach edge {1 0} {
    set left [lsearch -all -inline -index 2 $units $edge]
    set net {}
    while {[llength $left] > 0} {
      set best 0
      set best_distance inf
      set position 0
      set same_net [expr {[lsearch -index 4 -exact $left $net] >= 0}]
      foreach unit $left {
        if {$same_net && [lindex $unit 4] ne $net} {
          incr position
          continue
        }
        set distance [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
        if {$distance < $best_distance} {
          set best $position
          set best_distance $distance
        }
        incr position
      }
      lassign [lindex $left $best] x y
      set net [lindex $left $best 4]
      lappend order {*}[lindex $left $best 3]
      set left [lreplace $left $best $best]
    }
  }
  return $order
}

# stitch and describe the chains
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# chain k shifts in on sym_data\[k\] and out on out_data\[k\]"
puts $chain_file "# index clock length first_flop last_flop head_edge"
set lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
  set clock [expr {[dict exists $special_chains $index] ? [dict get $special_chains $index] : "core_clk"}]
  set scan_in [pad_net "sym_data\[$index\]" p2c]
  set pad [[driver_of $scan_in] getInst]
  set flops [chain_order [dict get $chain_units $index] {*}[center $pad]]

  # scan-in latch
  # The tester changes a scan input at its clock pad's edge, while a rising-edge head sits up to
  # 2.3 ns down its clock tree. A latch beside the head, open while the head's clock is high, holds
  # the bit until that edge has passed, so the head needs no hold delay, and the functional bound
  # on the scan input ends at the latch. A falling-edge head samples half a period later and takes
  # its input directly, and the sym_clk head, 0.5 ns down its tree, needs only a short delay.
  set previous $scan_in
  set head [lindex $flops 0]
  if {$clock eq "core_clk" && ![lindex [clock_root $head] 1]} {
    set latch [odb::dbInst_create $block [$db findMaster sg13g2_dlhq_1] scan_in_latch_$index]
    $latch setLocation [[$head getBBox] xMin] [[$head getBBox] yMin]
    $latch setPlacementStatus PLACED
    [$latch findITerm D] connect $scan_in
    [$latch findITerm GATE] connect [[$head findITerm CLK] getNet]
    set previous [odb::dbNet_create $block scan_in_$index]
    [$latch findITerm Q] connect $previous
  }
  foreach flop $flops {
    [$flop findITerm SCD] connect $previous
    set previous [[$flop findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName].scan_q"]
      [$flop findITerm Q] connect $previous
    }
  }

  # chain end in place of the tie on the scan output mux
  set mux_input [[$block findInst "u_core.u_scan_out.g_bit\[$index\].u_mux"] findITerm A1]
  set tie_net [$mux_input getNet]
  $mux_input disconnect
  $mux_input connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [[driver_of $tie_net] getInst]
    odb::dbNet_destroy $tie_net
  }

  set ends [lmap flop [list [lindex $flops 0] [lindex $flops end]] {string map {\\ {}} [$flop getName]}]
  set edge [expr {[lindex [clock_root $head] 1] ? "fall" : "rise"}]
  puts $chain_file "$index $clock [llength $flops] [join $ends] $edge"
  lappend lengths [llength $flops]
}
close $chain_file
utl::info FLW 954 "scan: $chain_count chains stitched, lengths $lengths"

# timing-driven placement buffers scan_en about 20 levels deep, so that buffering is taken out
set scan_en_net [pad_net scan_en p2c]
set sinks {}
set old_cells {}
set old_nets {}
set waiting [list $scan_en_net 0]
while {[llength $waiting] > 0} {
  set waiting [lassign $waiting net inverted]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} {
      set output [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
      lappend old_cells $inst
      lappend old_nets $output
      lappend waiting $output [expr {$inverted ^ ($kind eq "inv")}]
    } elseif {$inverted} {
      utl::error FLW 955 "scan: [$inst getName] takes scan_en inverted"
    } else {
      lappend sinks $term
    }
  }
}
foreach inst $old_cells {
  odb::dbInst_destroy $inst
}
set loads {}
foreach term $sinks {
  $term disconnect
  $term connect $scan_en_net
  lappend loads [list {*}[center [$term getInst]] $term]
}
foreach net $old_nets {
  odb::dbNet_destroy $net
}

# groups of at most size items, by halving along the longer side
proc split_groups {items size} {
  set count [llength $items]
  if {$count <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set items [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {int(ceil($count / double($size) / 2.0)) * $size}]
  return [concat [split_groups [lrange $items 0 $half-1] $size] [split_groups [lrange $items $half end] $size]]
}

# scan_en tree, 8 loads at most on each driver as the library allows
set level 0
set buffer_count 0
while {[llength $loads] > 8} {
  set master [$db findMaster [expr {$level == 0 ? "sg13g2_buf_2" : "sg13g2_buf_4"}]]
  set next_loads {}
  set group_index 0
  foreach group [split_groups $loads 8] {
    set net [odb::dbNet_create $block "scan_en_${level}_$group_index"]
    set buffer [odb::dbInst_create $block $master "scan_en_buffer_${level}_$group_index"]
    set x 0
    set y 0
    foreach load $group {
      [lindex $load 2] disconnect
      [lindex $load 2] connect $net
      incr x [lindex $load 0]
      incr y [lindex $load 1]
    }
    [$buffer findITerm X] connect $net
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend next_loads [list {*}[center $buffer] [$buffer findITerm A]]
    incr group_index
    incr buffer_count
  }
  set loads $next_loads
  incr level
}
foreach load $loads {
  [lindex $load 2] connect $scan_en_net
}
global_connect

utl::info FLW 956 "scan: scan_en reaches [llength $sinks] pins through $buffer_count buffers in $level levels, in place of [llength $old_cells] from placement"
