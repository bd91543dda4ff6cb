define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(ODB_FILE)

# via resistance from the technology LEF; the flow's earlier stages stored the platform's wire
# estimate in the database, a tenth of it
set cut_resistance [dict create]
set lef [open $::env(TECH_LEF)]
set layer {}
set cut 0
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
    set cut 0
  } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    dict set cut_resistance $layer $ohms
  }
}
close $lef
if {[dict size $cut_resistance] == 0} {
  utl::error FLW 975 "eco: no via resistance found in $::env(TECH_LEF)"
}
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(DESIGN_HOME)/flow/route_layers.tcl
set block [ord::get_db_block]

# both modes at both corners, from the constraints that sign-off reads
# The flow's saved constraints lose the input ports' driving cell, which puts about 3 ns of slew
# delay on the scan inputs and hides their shift hold from repair.
set ::clock_tree_built 1
set_mode func
read_sdc $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)

set_mode func

# routed parasitics, as sign-off extracts them
# Placement and global-route estimates put about 0.2 ns more wire delay on the short paths into the
# banks than extraction does, so hold is repaired here on extracted parasitics. The extraction takes
# the technology's via resistance, and each corner scales the capacitance as sign-off's minimum and
# maximum RC corners do (ECO_CAP_SCALE). With the platform's via resistance and nominal capacitance,
# paths launched at a port read up to 0.15 ns more hold slack at the fast corner than sign-off finds.
# The extraction also puts about 1.5 pF on the pin shape of each pad cell, which sign-off's does not,
# and that slows every port by up to 3 ns. The nets between ports and pads are left out of the files
# that are read back, so they keep their pin capacitance alone.
proc read_extracted {name} {
  dict for {layer ohms} $::cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  set spef $::env(ECO_REPORTS)/$name.spef
  write_spef $spef.all
  set source [open $spef.all]
  set target [open $spef w]
  set net {}
  set port_nets 0
  while {[gets $source line] >= 0} {
    if {[string match {[*]D_NET *} $line]} {
      set net [list $line]
    } elseif {[llength $net] > 0} {
      lappend net $line
      if {[string match {[*]END*} $line]} {
        if {[lsearch -glob $net {[*]P *}] < 0} {
          puts $target [join $net \n]
        } else {
          incr port_nets
        }
        set net {}
      }
    } else {
      puts $target $line
    }
  }
  close $source
  close $target

  # one file for each corner, differing only in the capacitance unit
  foreach {corner scale} $::env(ECO_CAP_SCALE) {
    set source [open $spef]
    set target [open $spef.$corner w]
    while {[gets $source line] >= 0} {
      if {[regexp {^[*]C_UNIT\s+(\S+)\s+(\S+)} $line -> unit units]} {
        set line "*C_UNIT [expr {$unit * $scale}] $units"
      }
      puts $target $line
    }
    close $source
    close $target
    read_spef -name extracted_$corner $spef.$corner
    if {![info exists ::extracted_scenes]} {
      foreach mode {func shift} {
        define_scene ${mode}_$corner -mode $mode -liberty [lmap library [get_libs *_${corner}_*] {get_name $library}] \
          -spef extracted_$corner
      }
    }
  }
  set ::extracted_scenes 1
  set_mode func
  utl::info FLW 967 "eco: $name parasitics read without $port_nets port nets, capacitance scaled by corner ($::env(ECO_CAP_SCALE))"
}

# the corners that define_corners made stay as scenes without parasitics, so reports name the four
proc report_worst {label} {
  set scenes {func_fast shift_fast func_slow shift_slow}
  utl::info FLW 964 "eco $label: worst setup and hold"
  report_checks -path_delay min -scenes $scenes -group_path_count 10 -format end
  report_checks -path_delay max -scenes $scenes -group_path_count 3 -format end
}

# worst slack of the checks at one pin in one scene, from the end report
proc pin_slack {pin scene path_delay} {
  with_output_to_variable report {
    report_checks -path_delay $path_delay -scenes $scene -to $pin -format end
  }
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

read_extracted eco_before
report_worst before

# terminals of every net, to find the nets that the edits change
proc net_terminals {block} {
  set terminals [dict create]
  foreach net [$block getNets] {
    set names {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      lappend names [list [$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    dict set terminals [$net getName] [lsort $names]
  }
  return $terminals
}

# chain heads: the scan data pins behind the sym_data pads, directly or through a scan-in latch,
# with the pin that carries each scan input's functional bound
set heads {}
foreach port [get_ports {sym_data[*]}] {
  set port_net [[$block findBTerm [get_full_name $port]] getNet]
  foreach term [$port_net getITerms] {
    set pad_output [[$term getInst] findITerm p2c]
    if {$pad_output eq "NULL" || [$pad_output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$pad_output getNet] getITerms] {
      set pin [[$load getMTerm] getName]
      if {[$load isInputSignal] && $pin eq "SCD"} {
        lappend heads [list [get_full_name $port] $load $load]
      } elseif {[$load isInputSignal] && $pin eq "D" && [string match sg13g2_dlhq_* [[[$load getInst] getMaster] getName]]} {
        foreach head [[[[$load getInst] findITerm Q] getNet] getITerms] {
          if {[$head isInputSignal] && [[$head getMTerm] getName] eq "SCD"} {
            lappend heads [list [get_full_name $port] $head $load]
          }
        }
      }
    }
  }
}
if {[llength $heads] == 0} {
  utl::error FLW 968 "eco: no chain head found behind the sym_data pads"
}

# hold in both modes at both corners
# Each end under the margin gets one delay cell sized to what it still misses, placed ahead of all
# the ends on its net that miss too, and the round repeats until no end is left. A cell that would
# take an end's setup below the setup margin at the slow corner is not placed, and the end is
# reported.
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
set cell_delay [dict create \
  sg13g2_dlygate4sd3_1 {fast 0.24 slow 0.58} sg13g2_dlygate4sd2_1 {fast 0.13 slow 0.30} \
  sg13g2_dlygate4sd1_1 {fast 0.09 slow 0.20} sg13g2_buf_1 {fast 0.04 slow 0.10}]
set margin $::env(ECO_HOLD_MARGIN)
set scenes {}
foreach corner $::env(CORNERS) {
  lappend scenes func_$corner shift_$corner
}

# pins of the ends under a slack, in one scene, from the end report
proc ends_under {scene limit {path_delay min}} {
  with_output_to_variable report {
    report_checks -path_delay $path_delay -scenes $scene -slack_max $limit -group_path_count 100000 \
      -endpoint_path_count 1 -format end
  }
  set ends {}
  foreach line [split $report \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields end] in {(MET) (VIOLATED)}} {
      set fields [lrange $fields 0 end-1]
    }
    set numbers [lrange $fields end-2 end]
    if {[llength $fields] >= 4 && [llength [lsearch -all -not -regexp $numbers {^-?[0-9]+\.[0-9]+$}]] == 0} {
      lappend ends [lindex $fields 0] [lindex $numbers end]
    }
  }
  return $ends
}

# the pin to delay for an end: the end itself, or for an output port the input of its pad
proc load_term {block name} {
  if {[string first / $name] < 0} {
    set port [$block findBTerm $name]
    foreach term [[$port getNet] getITerms] {
      foreach pin [[$term getInst] getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ni [list NULL [$port getNet]] && [[$pin getNet] getSigType] eq "SIGNAL"} {
          return $pin
        }
      }
    }
    return NULL
  }
  return [sta::sta_to_db_pin [get_pins $name]]
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

# what each end under the margin misses, by corner
# ECO_BANK_HOLD_MARGIN holds the bank inputs to a margin of their own: where the bank clocks branch off
# early over long wires, this extraction reads their clock earlier at the fast corner than sign-off's does
proc ends_missing {block scenes margin} {
  set bank_margin [expr {[info exists ::env(ECO_BANK_HOLD_MARGIN)] && $::env(ECO_BANK_HOLD_MARGIN) ne "" ? $::env(ECO_BANK_HOLD_MARGIN) : $margin}]
  set missing [dict create]
  foreach scene $scenes {
    set corner [lindex [split $scene _] end]
    foreach {name slack} [ends_under $scene [expr {max($margin, $bank_margin)}]] {
      set term [load_term $block $name]
      if {$term eq "NULL"} {
        utl::error FLW 971 "eco: no pin to delay for $name"
      }
      set end_margin [expr {[[[$term getInst] getMaster] isBlock] ? $bank_margin : $margin}]
      if {$slack > $end_margin} {
        continue
      }
      set need [expr {$end_margin - $slack}]
      if {![dict exists $missing $term $corner] || [dict get $missing $term $corner] < $need} {
        dict set missing $term $corner $need
      }
    }
  }
  return $missing
}

proc cell_count {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      incr count
    }
  }
  return $count
}

# The cells are placed, routed and extracted in passes, since an end's slack on the nets that a
# pass has changed is known only once they are routed again.
set cells_at_start [cell_count $block]
set hold_added 0
set head_terms [lmap head $heads {lindex $head 1}]
set head_cells 0
set held_back {}
set scan_enable_built 0
for {set pass 1} {$pass <= $::env(ECO_PASSES)} {incr pass} {
  if {$pass > 1} {
    read_extracted eco_pass$pass
  }
  set missing [ends_missing $block $scenes $margin]
  utl::info FLW 973 "eco: pass $pass finds [dict size $missing] ends under the hold margin of $margin ns"
  if {[dict size $missing] == 0 && $scan_enable_built} {
    break
  }
  set terminals_before [net_terminals $block]

  # decoupling cells are taken out with the fillers and put back where no new cell lands
  set decaps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(DECAP_CELLS)} {
      lappend decaps [list [$inst getName] [$inst getMaster] [$inst getOrient] {*}[$inst getLocation]]
    }
  }
  remove_fillers
  global_route -start_incremental
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getPlacementStatus]
  }

  # scan_en delay at its pad, in the first pass; the rounds below add what the measure still asks
  if {!$scan_enable_built} {
    # In shift the tester drives scan_en at the core_clk pad edge, and the scan enable pins that it
    # reaches early miss hold by a few hundredths of a nanosecond. Its setup is a whole shift
    # period, so one delay at the pad, sized to the largest shortfall, serves every pin.
    set scan_enable_needs [dict create]
    dict for {term needs} $missing {
      if {[[$term getMTerm] getName] eq "SCE"} {
        dict for {corner need} $needs {
          if {![dict exists $scan_enable_needs $corner] || [dict get $scan_enable_needs $corner] < $need} {
            dict set scan_enable_needs $corner $need
          }
        }
      }
    }
    set scan_enable_net NULL
    foreach term [[[$block findBTerm scan_en] getNet] getITerms] {
      set pad_output [[$term getInst] findITerm p2c]
      if {$pad_output ne "NULL"} {
        set scan_enable_net [$pad_output getNet]
      }
    }
    if {$scan_enable_net eq "NULL"} {
      utl::error FLW 978 "eco: no pad drives the core from scan_en"
    }
    set scan_enable_loads [lmap load [$scan_enable_net getITerms] {expr {[$load isInputSignal] ? [sta::db_to_sta_pin $load] : [continue]}}]
    set scan_enable_cells 0
    while {[dict size $scan_enable_needs] > 0 && [tcl::mathfunc::max {*}[dict values $scan_enable_needs]] > 0} {
      set chosen [lindex $delay_cells end]
      foreach cell $delay_cells {
        set fits 0
        dict for {corner need} $scan_enable_needs {
          if {$need > 0 && [dict get $cell_delay $cell $corner] <= $need + 0.02} {
            set fits 1
          }
        }
        if {$fits} {
          set chosen $cell
          break
        }
      }
      insert_buffer -buffer_cell $chosen -load_pins $scan_enable_loads -buffer_name eco_scan_en_ -net_name eco_scan_en_
      dict for {corner need} $scan_enable_needs {
        dict set scan_enable_needs $corner [expr {$need - [dict get $cell_delay $chosen $corner]}]
      }
      incr scan_enable_cells
    }
    incr hold_added $scan_enable_cells
    utl::info FLW 977 "eco: $scan_enable_cells delay cells at the scan_en pad"
    set scan_enable_built 1

    # Measure again on top of the scan_en cell. The shortfalls above were taken without it, and
    # gave the scan enable pins 33 cells that the pad's cell already covered.
    set missing [ends_missing $block $scenes $margin]
  }

  for {set round 0} {$round < 16} {incr round} {
    if {$round > 0} {
      set missing [ends_missing $block $scenes $margin]
    }
    if {[dict size $missing] == 0} {
      break
    }

    # setup at the slow corner of the ends that have less than 1 ns of it
    set setup_slack [dict create]
    foreach mode {func shift} {
      foreach {name slack} [ends_under ${mode}_slow 1.0 max] {
        if {[string first / $name] >= 0} {
          set term [sta::sta_to_db_pin [get_pins $name]]
          if {![dict exists $setup_slack $term] || [dict get $setup_slack $term] > $slack} {
            dict set setup_slack $term $slack
          }
        }
      }
    }

    # what each pin to delay needs at each corner, and the setup it has at the slow corner
    set items [dict create]
    dict for {term needs} $missing {
      if {$term in $held_back} {
        continue
      }
      set room 1e9
      if {[dict exists $setup_slack $term]} {
        set room [expr {[dict get $setup_slack $term] - $::env(ECO_SETUP_MARGIN)}]
      }
      dict set items $term [list $needs $room]
    }
    if {[dict size $items] == 0} {
      break
    }

    # pins on one net share a cell, and a net whose loads all need delay hands it up to the
    # buffer or inverter that drives it, so that one cell serves a whole fanout
    set lifted 1
    while {$lifted} {
      set lifted 0
      set groups [dict create]
      dict for {term item} $items {
        dict lappend groups [[$term getNet] getName] $term
      }
      dict for {name terms} $groups {
        set net [[lindex $terms 0] getNet]
        set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
        set driver [net_driver $net]
        if {[llength $loads] != [llength $terms] || $driver eq "NULL" || [llength [$net getBTerms]] > 0} {
          continue
        }
        set cell [lindex [get_lib_cells [[[$driver getInst] getMaster] getName]] 0]
        if {!([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
          continue
        }
        set upper [[$driver getInst] findITerm A]
        if {$upper eq "NULL" || [$upper getNet] eq "NULL"} {
          continue
        }
        set needs [dict create]
        set room 1e9
        foreach corner $::env(CORNERS) {
          set need 1e9
          foreach term $terms {
            set term_needs [lindex [dict get $items $term] 0]
            set need [expr {min($need, [dict exists $term_needs $corner] ? [dict get $term_needs $corner] : 0)}]
          }
          if {$need > 0} {
            dict set needs $corner $need
          }
        }
        if {[dict size $needs] == 0} {
          continue
        }
        foreach term $terms {
          set room [expr {min($room, [lindex [dict get $items $term] 1])}]
          dict unset items $term
        }
        dict set items $upper [list $needs $room]
        set lifted 1
      }
    }

    dict for {name terms} $groups {
      set needs [dict create]
      set setup_room 1e9
      foreach corner $::env(CORNERS) {
        set need 1e9
        foreach term $terms {
          set term_needs [lindex [dict get $items $term] 0]
          set need [expr {min($need, [dict exists $term_needs $corner] ? [dict get $term_needs $corner] : 0)}]
        }
        dict set needs $corner $need
      }
      foreach term $terms {
        set setup_room [expr {min($setup_room, [lindex [dict get $items $term] 1])}]
      }

      # the largest cell that does not overshoot the corner that needs most
      set chosen [lindex $delay_cells end]
      foreach cell $delay_cells {
        set fits 0
        dict for {corner need} $needs {
          if {$need > 0 && [dict get $cell_delay $cell $corner] <= $need + 0.02} {
            set fits 1
          }
        }
        if {$fits} {
          set chosen $cell
          break
        }
      }
      if {[dict get $cell_delay $chosen slow] > $setup_room} {
        lappend held_back {*}$terms
        continue
      }
      set load_pins [lmap term $terms {sta::db_to_sta_pin $term}]
      insert_buffer -buffer_cell $chosen -load_pins $load_pins -buffer_name eco_hold_ -net_name eco_hold_
      incr hold_added
      if {[llength [lsearch -all -inline -exact $head_terms [lindex $terms 0]]] > 0} {
        incr head_cells
      }
    }
  }

  # only the new cells move
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      $inst setPlacementStatus [dict get $before [$inst getName]]
    }
  }

  # decoupling cells back where they stood, unless a cell now stands there: a new cell, or an
  # antenna diode that the router's repair put over one
  set taken_spans [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      set box [$inst getBBox]
      dict lappend taken_spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set restored 0
  foreach decap $decaps {
    lassign $decap name master orient x y
    set right [expr {$x + [$master getWidth]}]
    set taken 0
    if {[dict exists $taken_spans $y]} {
      foreach span [dict get $taken_spans $y] {
        if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
          set taken 1
          break
        }
      }
    }
    if {!$taken} {
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr restored
    }
  }
  utl::info FLW 970 "eco: pass $pass puts back $restored of [llength $decaps] decoupling cells, [expr {[llength $decaps] - $restored}] gave way to other cells"
  check_placement -verbose
  global_connect

  # reroute the nets whose pins changed
  set terminals_after [net_terminals $block]
  set touched 0
  foreach net [$block getNets] {
    set name [$net getName]
    set changed [expr {![dict exists $terminals_before $name] || [dict get $terminals_before $name] ne [dict get $terminals_after $name]}]
    if {!$changed} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  utl::info FLW 965 "eco: pass $pass reroutes $touched nets"
  global_route -end_incremental
  set drc_report $::env(ECO_REPORTS)/eco_drc.rpt
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  if {[file size $drc_report] > 0} {
    utl::error FLW 961 "eco: the router left violations, see $drc_report"
  }
  set antennas [check_antennas -report_file $::env(ECO_REPORTS)/eco_antennas.log]
  if {$antennas > 0} {
    utl::error FLW 962 "eco: $antennas antenna violations"
  }

  # fillers back into the gaps
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}

foreach term $held_back {
  set pin [sta::db_to_sta_pin $term]
  utl::warn FLW 972 "eco: [get_full_name $pin] keeps hold [format %.3f [pin_slack $pin shift_fast min]] ns (shift, fast), since delay would cost its setup"
}
set added [expr {[cell_count $block] - $cells_at_start}]
utl::info FLW 963 "eco: $added cells added, $hold_added for hold, $head_cells of them at the chain heads and $scan_enable_cells at the scan_en pad"

read_extracted eco_after
report_worst after
set missing [ends_missing $block $scenes $margin]
if {[dict size $missing] > 0} {
  utl::warn FLW 974 "eco: [dict size $missing] ends stay under the hold margin after $::env(ECO_PASSES) passes"
}
foreach head $heads {
  lassign $head port term input
  set pin [sta::db_to_sta_pin $term]
  set figures [lmap scene $scenes {format "%s %.3f" $scene [pin_slack $pin $scene min]}]
  utl::info FLW 969 "eco: $port chain head [[$term getInst] getName], hold [join $figures {, }] ns, functional setup [format %.3f [pin_slack [sta::db_to_sta_pin $input] func_slow max]] ns"
}

write_db $::env(ECO_ODB_FILE)
