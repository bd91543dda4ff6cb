set block [ord::get_db_block]

# constraints again, with propagated clocks, as the functional mode
set ::clock_tree_built 1
set_mode func
read_sdc $::env(TIMING_SDC)

# nets that carry each clock into the core: a pad's output for a clock port, else the source pin's net
proc clock_root_nets {clock} {
  set block [ord::get_db_block]
  set nets {}
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port eq "NULL"} {
      lappend nets [[$block findITerm [get_full_name $source]] getNet]
      continue
    }
    foreach term [[$port getNet] getITerms] {
      set inst [$term getInst]
      if {![string match PAD* [[$inst getMaster] getType]]} {
        continue
      }
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ni [list NULL [$port getNet]]} {
          lappend nets [$pin getNet]
        }
      }
    }
  }
  return $nets
}

proc is_repeater {inst} {
  set cell [lindex [get_lib_cells [[$inst getMaster] getName]] 0]
  return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

proc drives_repeater {net} {
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [is_repeater [$term getInst]]} {
      return 1
    }
  }
  return 0
}

# small clocks
# The tree builder may leave a clock of ten registers or fewer on its source net, which sign-off counts as
# no tree, so such a net gets one buffer.
foreach clock [all_clocks] {
  foreach net [clock_root_nets $clock] {
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads < 1 || [drives_repeater $net]} {
      continue
    }
    set name [get_name $clock]
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -buffer_name ${name}_root -net_name ${name}_root
    utl::info FLW 930 "clock tree: $name had no tree, one buffer added before its $loads loads"
  }
}

# core_clk trunk
# The pad net and the unbranched chain of repeaters below it, down to the first net that fans out,
# are routed at double width and spacing.
proc repeater_outputs {net} {
  set outputs {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && [is_repeater $inst]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend outputs [$pin getNet]
        }
      }
    }
  }
  return $outputs
}

create_ndr -name CLOCK_TRUNK -width *2 -spacing *2
set trunk {}
set frontier [clock_root_nets [get_clocks core_clk]]
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    lappend trunk $net
    if {[llength $trunk] == 1 || [llength [$net getITerms]] == 2} {
      lappend next {*}[repeater_outputs $net]
    }
  }
  set frontier $next
}
foreach net $trunk {
  assign_ndr -ndr CLOCK_TRUNK -net [$net getName]
}
utl::info FLW 931 "clock tree: [llength $trunk] core_clk trunk nets on CLOCK_TRUNK"

# bank clocks ahead of the registers that launch into them
# A bank holds its inputs 0.34 ns (fast) and 0.77 ns (slow) past its clock, against 0.14 ns and
# 0.39 ns of clock-to-output of the registers that drive it, so with the two clocks in step every
# bank input needs hold delay. Each bank's clock pins are moved to a buffer of their own, fed from
# the latest tree level that leaves the bank inputs BANK_HOLD_TARGET of hold slack at both corners.
# The read data then launch earlier too, which their capture registers gain at the slow corner; the
# bank inputs give up as much setup, of which they keep more than 1.8 ns.
estimate_parasitics -placement
set bank_clock_cell sg13g2_buf_8
set buffer_delay [dict create fast 0.06 slow 0.13]

# worst slack of the checks at or from a set of pins at one corner
proc worst_slack_line {report} {
  set worst 1e9
  foreach line [split $report \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields end] in {(MET) (VIOLATED)}} {
      set fields [lrange $fields 0 end-1]
    }
    set numbers [lrange $fields end-2 end]
    if {[llength $fields] >= 4 && [llength [lsearch -all -not -regexp $numbers {^-?[0-9]+\.[0-9]+$}]] == 0} {
      set worst [expr {min($worst, [lindex $numbers end])}]
    }
  }
  return $worst
}

proc corner_slack {pins corner path_delay} {
  with_output_to_variable report {
    report_checks -path_delay $path_delay -corner $corner -to $pins -format end -group_path_count 1000
  }
  return [worst_slack_line $report]
}

proc from_pins {pins corner {path_delay max}} {
  with_output_to_variable report {
    report_checks -path_delay $path_delay -corner $corner -from $pins -format end -group_path_count 1000
  }
  return [worst_slack_line $report]
}

proc tap_bank {buffer_input net} {
  if {[$buffer_input getNet] ne "NULL"} {
    $buffer_input disconnect
  }
  $buffer_input connect $net
  estimate_parasitics -placement
}

proc clock_arrival {pin corner} {
  return [get_property $pin [expr {$corner eq "fast" ? "arrival_min_rise" : "arrival_max_rise"}]]
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      return [$term getNet]
    }
  }
  return NULL
}

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks $inst
  }
}
set bank_rows {}
set index 0
foreach bank $banks {
  set name [$bank getName]
  set clock_terms {}
  set data_pins {}
  set output_pins {}
  foreach term [$bank getITerms] {
    set mterm [$term getMTerm]
    if {[$term getNet] eq "NULL" || [$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [sta::db_to_sta_pin $term]
    if {[$mterm getSigType] eq "CLOCK"} {
      lappend clock_terms $term
    } elseif {[$term isInputSignal]} {
      lappend data_pins $pin
    } elseif {[$term isOutputSignal]} {
      lappend output_pins $pin
    }
  }
  set clock_pin [sta::db_to_sta_pin [lindex $clock_terms 0]]
  set needed [dict create]
  foreach corner {fast slow} {
    dict set needed $corner [expr {$::env(BANK_HOLD_TARGET) - [corner_slack $data_pins $corner min]}]
  }

  # nets of the same sense up the tree, latest first
  set candidates {}
  set net [[lindex $clock_terms 0] getNet]
  set inverted 0
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      break
    }
    if {!$inverted} {
      lappend candidates $net
    }
    if {[get_property [lindex [get_lib_cells [[[$driver getInst] getMaster] getName]] 0] is_inverter]} {
      set inverted [expr {!$inverted}]
    }
    set net [input_net [$driver getInst]]
  }
  set arrivals [lmap corner {fast slow} {clock_arrival $clock_pin $corner}]

  # skip the nets that the estimate already rules out
  set start 0
  foreach candidate $candidates {
    set driver [sta::db_to_sta_pin [net_driver $candidate]]
    set reaches 1
    foreach corner {fast slow} arrival $arrivals {
      if {$arrival - [clock_arrival $driver $corner] - [dict get $buffer_delay $corner] < [dict get $needed $corner]} {
        set reaches 0
      }
    }
    if {$reaches} {
      break
    }
    incr start
  }

  # the bank's own buffer, moved up the tree until both corners meet the target as measured
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $bank_clock_cell] bank_clock_buffer_$index]
  set bank_net [odb::dbNet_create $block bank_clock_$index]
  $bank_net setSigType CLOCK
  foreach term [$buffer getITerms] {
    if {[$term isInputSignal]} {
      set buffer_input $term
    } elseif {[$term isOutputSignal]} {
      $term connect $bank_net
    }
  }
  foreach term $clock_terms {
    $term disconnect
    $term connect $bank_net
  }
  # The bank's hold time grows with the slew at its clock pin (0.34 to 0.89 ns at the fast corner
  # behind 600 um of wire), so the buffer sits in the channel beside the pin, outside the keep-out.
  set pin_box [[lindex $clock_terms 0] getBBox]
  set bank_box [$bank getBBox]
  set halo [$bank getHalo]
  set step [expr {($halo eq "NULL" ? 0 : [$halo yMax]) + [ord::microns_to_dbu 5]}]
  if {[$pin_box yMin] - [$bank_box yMin] > [$bank_box yMax] - [$pin_box yMax]} {
    set buffer_y [expr {[$bank_box yMax] + $step}]
  } else {
    set buffer_y [expr {[$bank_box yMin] - $step - [[$buffer getMaster] getHeight]}]
  }
  $buffer setLocation [$pin_box xMin] $buffer_y
  $buffer setPlacementStatus PLACED
  set tap NULL
  foreach candidate [lrange $candidates $start end] {
    if {[$buffer_input getNet] ne "NULL"} {
      $buffer_input disconnect
    }
    $buffer_input connect $candidate
    estimate_parasitics -placement
    set met 1
    foreach corner {fast slow} {
      if {[corner_slack $data_pins $corner min] < $::env(BANK_HOLD_TARGET)} {
        set met 0
      }
    }
    if {$met} {
      set tap $candidate
      break
    }
  }
  if {$tap eq "NULL"} {
    utl::error FLW 933 "clock tree: no tree level gives $name [dict get $needed fast] ns of lead at fast and [dict get $needed slow] ns at slow"
  }

  # BANK_LEAD = balance: from the level that hold chose, earlier levels while the worse of read and input
  # setup at slow still improves and the read data keep BANK_HOLD_TARGET of hold at fast
  if {[env_var_exists_and_non_empty BANK_LEAD] && $::env(BANK_LEAD) eq "balance"} {
    set balance [expr {min([from_pins $output_pins slow], [corner_slack $data_pins slow max])}]
    foreach candidate [lrange $candidates [expr {[lsearch -exact $candidates $tap] + 1}] end] {
      tap_bank $buffer_input $candidate
      set worse [expr {min([from_pins $output_pins slow], [corner_slack $data_pins slow max])}]
      if {$worse <= $balance || [from_pins $output_pins fast min] < $::env(BANK_HOLD_TARGET)} {
        tap_bank $buffer_input $tap
        break
      }
      set balance $worse
      set tap $candidate
    }
  }
  # BANK_LEAD = trunk: the bank's buffer branches off where the bank's path leaves the core_clk trunk,
  # the earliest tap, and moves to later levels only while the bank inputs are short of
  # BANK_INPUT_SETUP_TARGET at slow; the read then gains the rest from its capture registers' lag below
  if {[env_var_exists_and_non_empty BANK_LEAD] && $::env(BANK_LEAD) eq "trunk"} {
    set branch [expr {[llength $candidates] - 1}]
    foreach net $trunk {
      set position [lsearch -exact $candidates $net]
      if {$position >= 0} {
        set branch [expr {min($branch, $position)}]
      }
    }
    for {set level $branch} {$level >= 0} {incr level -1} {
      tap_bank $buffer_input [lindex $candidates $level]
      set tap [lindex $candidates $level]
      if {[corner_slack $data_pins slow max] >= $::env(BANK_INPUT_SETUP_TARGET)} {
        break
      }
    }
  }
  lappend bank_rows [list $name [sta::db_to_sta_pin [$buffer findITerm X]] $data_pins $output_pins $arrivals [$tap getName]]
  incr index
}
global_connect

# BANK_LEAD = trunk: the banks that branch off at one tree net share a buffer per column there, so the
# net keeps its fanout and carries one short stub for each column instead of a wire to every bank
if {[env_var_exists_and_non_empty BANK_LEAD] && $::env(BANK_LEAD) eq "trunk"} {
  set branches [dict create]
  foreach row $bank_rows {
    lassign $row name clock_pin data_pins output_pins arrivals tap
    set bank [$block findInst $name]
    set column [[$bank getBBox] xMin]
    set bank_buffer [[sta::sta_to_db_pin $clock_pin] getInst]
    dict lappend branches [list $tap $column] [$bank_buffer findITerm A]
  }
  set branch_index 0
  dict for {key inputs} $branches {
    lassign $key tap column
    set loads [lmap term $inputs {sta::db_to_sta_pin $term}]
    insert_buffer -net $tap -load_pins $loads -buffer_cell sg13g2_buf_16 -buffer_name bank_clock_branch_$branch_index \
      -net_name bank_clock_branch_$branch_index
    incr branch_index
  }
  estimate_parasitics -placement
  utl::info FLW 941 "clock tree: $branch_index bank clock branches, one for each column at its tree net"
}

# measured against the tree as built
estimate_parasitics -placement
foreach row $bank_rows {
  lassign $row name clock_pin data_pins output_pins arrivals tap
  set figures {}
  foreach corner {fast slow} arrival $arrivals {
    lappend figures [format "%s: %.3f ns earlier, input hold %.3f ns, input setup %.3f ns, read setup %.3f ns" $corner \
      [expr {$arrival - [clock_arrival $clock_pin $corner]}] [corner_slack $data_pins $corner min] \
      [corner_slack $data_pins $corner max] [from_pins $output_pins $corner]]
  }
  utl::info FLW 934 "clock tree: $name fed from $tap; [join $figures {; }]"
}

# read capture, clocked late
# With BANK_CAPTURE_LAG set, each bank's read capture registers take their clock through delay cells ahead
# of their clock gate, one at a time while the read setup at slow is short of BANK_READ_SETUP_TARGET and
# the least of the three stages (read setup and capture-to-mux setup at slow, capture hold at fast) still
# grows. The gate's enable and the scan path into the registers give up as much hold, which the hold ECO
# mends.
if {[env_var_exists_and_non_empty BANK_CAPTURE_LAG]} {
  set lag_cell $::env(BANK_CAPTURE_LAG)
  set lag_index 0
  foreach row $bank_rows {
    lassign $row name clock_pin data_pins output_pins arrivals tap
    set bank_path [regsub {\.u_sram$} $name {}]
    set gate_pin [get_pins "${bank_path}.u_capture_gate.u_gate/CLK"]
    set capture_registers [get_cells "${bank_path}.read_data*"]
    set capture_inputs [get_pins -of_objects $capture_registers -filter "name == D"]
    set capture_clocks [get_pins -of_objects $capture_registers -filter "is_clock == 1"]
    if {[llength $gate_pin] != 1 || [llength $capture_registers] != 64} {
      utl::error FLW 937 "clock tree: $bank_path has [llength $gate_pin] capture gates and [llength $capture_registers] capture registers, 1 and 64 expected"
    }
    set gate_term [sta::sta_to_db_pin $gate_pin]
    # BANK_CAPTURE_LAG_AFTER_GATE: the delay cells sit on the gate's output, where they switch only in the
    # cycles that capture a read, instead of ahead of its clock pin, where they switch every cycle
    if {[env_var_exists_and_non_empty BANK_CAPTURE_LAG_AFTER_GATE] && $::env(BANK_CAPTURE_LAG_AFTER_GATE)} {
      set gate_output [get_pins -of_objects [get_cells -of_objects $gate_pin] -filter "direction == output"]
      set gate_term [sta::sta_to_db_pin $gate_output]
    }
    set cells 0
    set least [expr {min([from_pins $output_pins slow], [from_pins $capture_registers slow], [corner_slack $capture_inputs fast min])}]
    while {[from_pins $output_pins slow] < $::env(BANK_READ_SETUP_TARGET) && $cells < 8} {
      set tree_net [$gate_term getNet]
      if {[$gate_term isOutputSignal]} {
        # after the gate the cell drives every load of the gated net, and the gate drives the cell
        insert_buffer -net [$tree_net getName] -buffer_cell $lag_cell -buffer_name bank_capture_delay_$lag_index \
          -net_name bank_capture_clock_$lag_index
      } else {
        insert_buffer -buffer_cell $lag_cell -load_pins $gate_pin -buffer_name bank_capture_delay_$lag_index \
          -net_name bank_capture_clock_$lag_index
      }
      estimate_parasitics -placement
      set now [expr {min([from_pins $output_pins slow], [from_pins $capture_registers slow], [corner_slack $capture_inputs fast min])}]
      if {$now <= $least} {
        # the last cell cost another stage more than the read gained, so it is taken out again
        if {[$gate_term isOutputSignal]} {
          foreach term [$tree_net getITerms] {
            if {[$term isInputSignal]} {
              set delay_inst [$term getInst]
            }
          }
          set delay_net [[$delay_inst findITerm X] getNet]
          foreach term [$delay_net getITerms] {
            if {[$term isInputSignal]} {
              $term disconnect
              $term connect $tree_net
            }
          }
        } else {
          set delay_net [$gate_term getNet]
          set delay_inst [[net_driver $delay_net] getInst]
          $gate_term disconnect
          $gate_term connect $tree_net
        }
        odb::dbInst_destroy $delay_inst
        odb::dbNet_destroy $delay_net
        estimate_parasitics -placement
        break
      }
      set least $now
      incr lag_index
      incr cells
    }
    set lag [expr {[get_property [lindex $capture_clocks 0] arrival_max_rise] - [lindex $arrivals 1]}]
    utl::info FLW 938 [format "clock tree: %s read capture through %d delay cells, %.3f ns after the tree's arrival at the bank at slow; read setup %.3f ns, capture to mux %.3f ns at slow, capture hold %.3f ns at fast" \
      [string map {\\ {}} $bank_path] $cells $lag [from_pins $output_pins slow] [from_pins $capture_registers slow] \
      [corner_slack $capture_inputs fast min]]
  }
}

# ready capture, clocked late
# out_ready arrives 8.0 ns after out_clk leaves its pad, and the capture registers sit at the end of the
# same divided clock without the pad's delay, which leaves them short of setup at 13.912 ns. Each takes
# its clock through delay cells, added one at a time until its setup at slow reaches READY_SETUP_TARGET.
# Test mode blocks the pads, so only the functional hold at fast gives up what setup gains.
set ready_delay_cell sg13g2_dlygate4sd3_1
set ready_registers [get_cells -hierarchical {u_core.u_out_port.ready_capture*}]
if {[llength $ready_registers] != 4} {
  utl::error FLW 935 "clock tree: [llength $ready_registers] ready capture registers found, 4 expected"
}
set index 0
foreach register $ready_registers {
  set clock_pin [get_pins -of_objects $register -filter "is_clock == 1"]
  set data_pin [get_pins -of_objects $register -filter "name == D"]
  set cells 0
  estimate_parasitics -placement
  while {[corner_slack $data_pin slow max] < $::env(READY_SETUP_TARGET) && $cells < 4} {
    insert_buffer -buffer_cell $ready_delay_cell -load_pins $clock_pin \
      -buffer_name ready_clock_delay_$index -net_name ready_clock_$index
    incr index
    incr cells
    estimate_parasitics -placement
  }
  utl::info FLW 936 [format "clock tree: %s clocked late through %d delay cells, setup %.3f ns at slow, hold %.3f ns at fast" \
    [get_full_name $register] $cells [corner_slack $data_pin slow max] [corner_slack $data_pin fast min]]
}

# DIVIDER_CLOCK_ONLY: the divider register drives the clock mux alone, and its data loads (the next-slot
# flag and the scan path) take a buffer, since their wire slowed the divided clock's edge by about 1 ns
if {[env_var_exists_and_non_empty DIVIDER_CLOCK_ONLY] && $::env(DIVIDER_CLOCK_ONLY)} {
  set divider_pin [get_pins -hierarchical {u_core.u_out_port.divider*/Q}]
  set divider_net [[sta::sta_to_db_pin $divider_pin] getNet]

  # Placement's repair can leave buffers or an inverter pair between the divider and the clock mux. The
  # mux input is joined to the divider's own net again, since an even number of inversions lies between.
  set mux_input [[[ord::get_db_block] findInst u_core.u_out_port.u_clock_mux.u_mux] findITerm A0]
  set net [$mux_input getNet]
  set inversions 0
  while {$net ne $divider_net} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      utl::error FLW 945 "clock tree: the clock mux input [$net getName] is not driven from the divider through buffers"
    }
    set cell [lindex [get_lib_cells [[[$driver getInst] getMaster] getName]] 0]
    if {[get_property $cell is_inverter]} {
      incr inversions
    } elseif {![get_property $cell is_buffer]} {
      utl::error FLW 945 "clock tree: [[$driver getInst] getName] between the divider and the clock mux is no buffer"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$inversions % 2 != 0} {
    utl::error FLW 945 "clock tree: an odd number of inverters lies between the divider and the clock mux"
  }
  if {[$mux_input getNet] ne $divider_net} {
    $mux_input disconnect
    $mux_input connect $divider_net
    utl::info FLW 946 "clock tree: clock mux input joined to the divider past $inversions inverters"
  }

  set data_loads {}
  foreach term [$divider_net getITerms] {
    if {[$term isInputSignal] && ![string match *u_clock_mux* [[$term getInst] getName]]} {
      lappend data_loads [sta::db_to_sta_pin $term]
    }
  }
  insert_buffer -net [$divider_net getName] -load_pins $data_loads -buffer_cell sg13g2_buf_2 \
    -buffer_name divider_data_buffer -net_name divider_data
  estimate_parasitics -placement
  utl::info FLW 942 "clock tree: divider drives the clock mux alone, [llength $data_loads] data loads behind a buffer"

  # DIVIDER_CLOCK_DRIVER: the divider sits among its data loads, far from the clock mux, and its own output
  # edge slows to over 1 ns on that wire, so a strong buffer beside the divider drives the wire instead
  if {[env_var_exists_and_non_empty DIVIDER_CLOCK_DRIVER]} {
    set mux_pins {}
    foreach term [$divider_net getITerms] {
      if {[$term isInputSignal] && [string match *u_clock_mux* [[$term getInst] getName]]} {
        lappend mux_pins [sta::db_to_sta_pin $term]
      }
    }
    insert_buffer -net [$divider_net getName] -load_pins $mux_pins -buffer_cell $::env(DIVIDER_CLOCK_DRIVER) \
      -buffer_name divider_clock_buffer -net_name divider_clock
    set driver [[net_driver [[sta::sta_to_db_pin [lindex $mux_pins 0]] getNet]] getInst]
    set divider_location [[[sta::sta_to_db_pin $divider_pin] getInst] getLocation]
    $driver setLocation {*}$divider_location
    $driver setPlacementStatus PLACED
    set_dont_touch [get_cells [$driver getName]]
    estimate_parasitics -placement
    utl::info FLW 944 "clock tree: [$driver getName] ([[$driver getMaster] getName]) beside the divider drives the clock mux"
  }
}

# setup repair behind the tree
source $::env(DESIGN_HOME)/flow/repair_setup.tcl
repair_timing_helper

detailed_placement
check_placement -verbose
