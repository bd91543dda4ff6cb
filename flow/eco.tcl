define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(ODB_FILE)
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

# the out_ready delay chains below set the shift hold of those paths by themselves
set_mode shift
set_false_path -hold -from [get_ports {out_ready[*]}]

# Sign-off's extraction puts 5 to 7% more delay on the clock tree at the fast corner. That takes about
# 0.02 ns of hold from a path between two registers, which the hold margin covers, and up to 0.07 ns
# from a scan input, whose launch clock is ideal. For this repair alone the scan inputs arrive
# 0.05 ns earlier than the constraints say.
set_input_delay -clock sym_clk -min -0.05 [get_ports {sym_data[*]}]
foreach corner $::env(CORNERS) {
  set libraries [lmap library [get_libs *_${corner}_*] {get_name $library}]
  define_scene func_$corner -mode func -liberty $libraries
  define_scene shift_$corner -mode shift -liberty $libraries
}
set_mode func

# routed parasitics
# Placement and global-route estimates put about 0.2 ns more wire delay on the short paths into the
# banks than extraction does, so hold is repaired here on extracted parasitics.
# The extraction also puts about 1.5 pF on the pin shape of each pad cell, which sign-off's does not,
# and that slows every port by up to 3 ns. The nets between ports and pads are left out of the file
# that is read back, so they keep their pin capacitance alone.
proc read_extracted {name} {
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
  read_spef $spef
  utl::info FLW 967 "eco: $name parasitics read without $port_nets port nets"
}

proc report_worst {label} {
  utl::info FLW 964 "eco $label: worst setup and hold"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_checks -path_delay min -group_path_count 10 -format end
  report_checks -path_delay max -group_path_count 3 -format end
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
set terminals_before [net_terminals $block]

# In shift the tester may drive out_ready at the core_clk pad edge, while ready_q sits
# 2.3 ns down the core_clk tree. Four of the longest delay gates add about 2.2 ns of
# hold delay at the slow corner and 0.9 ns at the fast one, and take 2.6 ns of the
# 3.4 ns of functional setup on the same paths.
set delay_cell sg13g2_dlygate4sd3_1
set chain_length 4

# the core side of each out_ready pad and the pins it drives
set targets {}
foreach port [get_ports {out_ready[*]}] {
  set port_net [[$block findBTerm [get_full_name $port]] getNet]
  foreach term [$port_net getITerms] {
    set pad_output [[$term getInst] findITerm p2c]
    if {$pad_output eq "NULL" || [$pad_output getNet] eq "NULL"} {
      continue
    }
    set net [$pad_output getNet]
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    regexp {\[(\d+)\]} [get_full_name $port] -> bit
    lappend targets [list eco_ready$bit $net $loads]
  }
}
if {[llength $targets] != 4} {
  utl::error FLW 960 "eco: [llength $targets] out_ready pad nets found, 4 expected"
}

# fillers out, routes held for the edit
remove_fillers
global_route -start_incremental

# delay chains
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getPlacementStatus]
}
foreach target $targets {
  lassign $target name net loads
  set load_pins [lmap load $loads {sta::db_to_sta_pin $load}]
  for {set index 0} {$index < $chain_length} {incr index} {
    insert_buffer -buffer_cell $delay_cell -load_pins $load_pins \
      -buffer_name ${name}_delay${index}_ -net_name ${name}_delay${index}_
  }
}

# hold in both modes at both corners
# The setup margin keeps the new cells off the scan input paths, whose functional bound of one core
# period from the pad leaves them 0.16 ns.
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
set eco_hold_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) \
  -skip_size_down -skip_last_gasp
set hold_added [expr {[llength [$block getInsts]] - $eco_hold_before}]
utl::info FLW 966 "eco: $hold_added cells added for hold"

# only the new cells move
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setPlacementStatus [dict get $before [$inst getName]]
  }
}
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
utl::info FLW 965 "eco: $touched nets rerouted"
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

set added [expr {[llength [$block getInsts]] - [dict size $before]}]

# fillers back into the gaps
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
utl::info FLW 963 "eco: $added cells added, [expr {$added - $hold_added}] in the out_ready chains and $hold_added for hold"

read_extracted eco_after
report_worst after

write_db $::env(ECO_ODB_FILE)
