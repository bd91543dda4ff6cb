# one corner a session, so that each timing view keeps its own corner's delays
foreach library $::env(CORNER_LIBS) {
  read_liberty $library
}
read_db $::env(ODB_FILE)
set views $::env(VIEWS)
set corner $::env(CORNER)
set ::clock_tree_built 1

# the hand-off constraints as the timer reads them, board included, in a session of their own
if {$corner eq "constraints"} {
  source $::env(VIEW_SDC)
  write_sdc $views/chakwal_func.sdc
  exit
}

# Parasitics come from the kit's extraction rules, which are nominal. The
# extractor leaves the timer without them, so they are read back from SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
set spef $views/chakwal_$corner.spef
if {$corner eq "slow"} {
  set spef $views/chakwal.spef
}
write_spef $spef
read_spef $spef
if {$corner ne "slow"} {
  file delete $spef
}

# functional timing of the grade that the layout is built for, from an ideal input edge
source scripts/view_constraints.tcl
source_without_driving_cells $::env(VIEW_SDC)
set_input_transition 0.0 [all_inputs]

# The east arcs need a second clock on the core_clk port, and a port with two
# clocks gets no clock tree arcs, so core_clk takes its pin from a first model
# written with the functional constraints alone.
set functional_model $views/chakwal_$corner.functional.lib
write_timing_model -library_name chakwal_$corner $functional_model
source constraints/views/model.sdc
write_timing_model -library_name chakwal_$corner $views/chakwal_$corner.lib

proc liberty_group {text head {from 0}} {
  set start [string first $head $text $from]
  if {$start < 0} {
    error "no group $head"
  }
  set depth 0
  for {set i [string first "\{" $text $start]} {$i < [string length $text]} {incr i} {
    switch -- [string index $text $i] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return [list $start $i]
        }
      }
    }
  }
  error "unbalanced group $head"
}

set file [open $functional_model]
set functional [read $file]
close $file
file delete $functional_model
set file [open $views/chakwal_$corner.lib]
set model [read $file]
close $file

set model [string replace $model {*}[liberty_group $model {pin("core_clk")}] \
  [string range $functional {*}[liberty_group $functional {pin("core_clk")}]]]

# Both edges of out_clk follow rising edges of core_clk. The writer relates the
# falling edge of core_clk_div2 to the falling edge of core_clk, and the table
# for the transition that an edge does not make holds no delay. out_clk keeps
# one rising_edge arc, with the rise from the rising edge of core_clk_div2 and
# the fall from its falling edge.
set pin [liberty_group $model {pin("out_clk")}]
set arcs [dict create]
set count 0
set first [string first "timing() \{" $model [lindex $pin 0]]
set next $first
while {$next >= 0 && $next < [lindex $pin 1]} {
  set range [liberty_group $model "timing() \{" $next]
  set arc [string range $model {*}$range]
  regexp {timing_type : (\w+);} $arc -> type
  dict set arcs $type $arc
  incr count
  set last [lindex $range 1]
  set next [string first "timing() \{" $model $last]
}
if {$count != 2 || [lsort [dict keys $arcs]] ne {falling_edge rising_edge}} {
  error "out_clk arcs are [dict keys $arcs], not one rising_edge and one falling_edge arc"
}
set rising [dict get $arcs rising_edge]
set falling [dict get $arcs falling_edge]
foreach table {cell_fall fall_transition} {
  set old [liberty_group $rising "$table\("]
  set new [string range $falling {*}[liberty_group $falling "$table\("]]
  set rising [string replace $rising {*}$old $new]
}
set model [string replace $model $first $last $rising]

set file [open $views/chakwal_$corner.lib w]
puts -nonewline $file $model
close $file

# corner-free views, written once
if {$corner eq "slow"} {
  write_abstract_lef $views/chakwal.lef
  write_verilog -remove_cells {bondpad_70x70 sg13g2_fill_* sg13g2_Filler* sg13g2_Corner} $views/chakwal.v
}
