set corner $::env(CORNER)
set failures 0

proc report_item {passed item {detail ""}} {
  global corner failures
  if {$passed} {
    puts [string trimright "PASS $corner $item: $detail" " :"]
  } else {
    puts [string trimright "FAIL $corner $item: $detail" " :"]
    incr failures
  }
}

# Only the layout that the timing model writer gives is read: group heads,
# simple and complex attributes and closing braces, one a line.
proc read_view {path} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set view [dict create pins {} related {} unparsed {}]
  set groups {}
  set pin ""
  set number 0
  foreach line $lines {
    incr number
    if {[regexp {^\s*$} $line]} {
      continue
    }
    if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$} $line -> group name]} {
      lappend groups $group
      switch -- $group {
        pin {
          set pin $name
          dict set view pins $pin {}
        }
        timing {
          set arc [dict create related_pin "" timing_type "" tables {}]
        }
        default {
          set table $group
          set index {}
          set values {}
        }
      }
      continue
    }
    if {[regexp {^\s*\}\s*$} $line]} {
      if {[llength $groups] == 0} {
        dict lappend view unparsed "$number: $line"
        continue
      }
      set group [lindex $groups end]
      set groups [lrange $groups 0 end-1]
      set parent [lindex $groups end]
      if {$group eq "timing"} {
        dict set view pins $pin [concat [dict get $view pins $pin] [list $arc]]
        if {[dict get $arc related_pin] ne ""} {
          dict set view related [dict get $arc related_pin] 1
        }
      } elseif {$parent eq "timing"} {
        dict set arc tables $table [list $index $values]
      } elseif {$group eq "pin"} {
        set pin ""
      }
      continue
    }
    if {[regexp {^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;?\s*$} $line -> name value]} {
      if {[lindex $groups end] eq "timing" && $name in {related_pin timing_type}} {
        dict set arc $name $value
      }
      continue
    }
    if {[regexp {^\s*(\w+)\s*\((.*)\)\s*;\s*$} $line -> name value]} {
      set numbers [lmap entry [split [string trim $value {"}] ","] {string trim $entry}]
      if {$name eq "index_1"} {
        set index $numbers
      } elseif {$name eq "values"} {
        set values $numbers
      }
      continue
    }
    dict lappend view unparsed "$number: $line"
  }
  if {[llength $groups] != 0} {
    dict lappend view unparsed "end of file inside [join $groups /]"
  }
  return $view
}

# table value at one load, interpolated as a timer does
proc table_value {table load} {
  lassign $table index values
  if {[llength $index] == 0} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $load} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc view_value {view port related type table load} {
  foreach arc [dict get $view pins $port] {
    if {[dict get $arc related_pin] eq $related && [dict get $arc timing_type] eq $type} {
      return [table_value [dict get $arc tables $table] $load]
    }
  }
  error "no $type arc from $related"
}

proc endpoint_arrival {path} {
  return [get_property [lindex [get_property $path points] end] arrival]
}

proc edge_time {clock edge} {
  return [expr {$edge eq "rise" ? 0.0 : [get_property [get_clocks $clock] period] / 2.0}]
}

# views
set view_file $::env(VIEW_FILE)
if {[catch {read_view $view_file} view]} {
  report_item 0 "view $view_file" $view
  exit 1
}
set unparsed [dict get $view unparsed]
report_item [expr {[llength $unparsed] == 0}] "view $view_file parsed" [join [lrange $unparsed 0 4] "; "]

set slow_view ""
if {$corner ne "slow"} {
  set slow_file $::env(SLOW_VIEW_FILE)
  if {[catch {read_view $slow_file} slow_view] || [llength [dict get $slow_view unparsed]] > 0} {
    report_item 0 "slow view $slow_file parsed"
    set slow_view ""
  }
}

# database at the view's corner, in the session recipe of the views
foreach input [concat $::env(CORNER_LIBS) $::env(ODB_FILE)] {
  if {![file readable $input]} {
    report_item 0 "input $input" "missing"
  }
}
if {$failures > 0} {
  exit 1
}
foreach library $::env(CORNER_LIBS) {
  read_liberty $library
}
read_db $::env(ODB_FILE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $::env(CHECK_SPEF)
read_spef $::env(CHECK_SPEF)
file delete $::env(CHECK_SPEF)
set ::clock_tree_built 1
source scripts/view_constraints.tcl
source_without_driving_cells $::env(VIEW_SDC)
set_input_transition 0.0 [all_inputs]

# every port that the functional constraints time has an arc
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {[get_property $port direction] eq "input"} {
    set timed [llength [find_timing_paths -from $port -path_delay min_max]]
  } else {
    set timed [llength [find_timing_paths -to $port -path_delay min_max]]
  }
  if {!$timed && $name ni $clock_ports} {
    continue
  }
  set arcs 0
  if {[dict exists $view pins $name]} {
    set arcs [llength [dict get $view pins $name]]
  }
  report_item [expr {$arcs > 0 || [dict exists $view related $name]}] "arcs $name"
}

# The model writer sets derates aside and leaves uncertainty out of its
# checks, so the database is timed without them for the comparison.
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]

# The view shifts the pad's own delay table, so its only error is the linear
# interpolation between the 6 and 14 pF points of that table.
set load 10.0
set delay_tolerance 0.02
set check_tolerance 0.005

# clock to output at the board load
proc check_output {port clock edges related type} {
  global view slow_view load delay_tolerance
  foreach transition {rise fall} edge $edges {
    set item "delay $port $transition from $related"
    set slow ""
    if {[catch {
      set path [find_timing_paths -path_delay max -${edge}_from [get_clocks $clock] \
        -${transition}_to [get_ports $port] -unconstrained]
      if {[llength $path] != 1} {
        error "no path from $clock $edge"
      }
      set database [expr {[endpoint_arrival $path] - [edge_time $clock $edge]}]
      set model [view_value $view $port $related $type cell_$transition $load]
      if {$slow_view ne ""} {
        set slow [view_value $slow_view $port $related $type cell_$transition $load]
      }
    } message]} {
      report_item 0 $item $message
      continue
    }
    report_item [expr {abs($model - $database) <= $delay_tolerance}] $item \
      [format "view %.3f ns, database %.3f ns, tolerance %.3f ns" $model $database $delay_tolerance]
    if {$slow ne ""} {
      report_item [expr {$model < $slow}] "delay $port $transition below the slow view" \
        [format "view %.3f ns, slow view %.3f ns" $model $slow]
    }
  }
}

# Setup and hold of an input are taken from an ideal edge at time zero, as the
# model writer does. An input delay on core_clk_div2 itself would start from
# the divided clock's source latency.
proc check_input {port clock related} {
  global view check_tolerance
  set period [get_property [get_clocks $clock] period]
  create_clock -name view_launch -period $period
  set_input_delay 0.0 -clock [get_clocks view_launch] [get_ports $port]
  foreach check {setup hold} path_delay {max min} {
    foreach transition {rise fall} {
      set item "$check $port $transition against $related"
      if {[catch {
        set path [find_timing_paths -path_delay $path_delay -${transition}_from [get_ports $port] \
          -to [get_clocks $clock]]
        if {[llength $path] != 1} {
          error "no path to $clock"
        }
        set slack [get_property $path slack]
        set database [expr {$check eq "setup" ? $period - $slack : -$slack}]
        set model [view_value $view $port $related ${check}_rising ${transition}_constraint 0.0]
      } message]} {
        report_item 0 $item $message
        continue
      }
      report_item [expr {abs($model - $database) <= $check_tolerance}] $item \
        [format "view %.3f ns, database %.3f ns, tolerance %.3f ns" $model $database $check_tolerance]
    }
  }
}

check_output {out_data[0]} core_clk_div2 {rise rise} core_clk rising_edge
check_output out_valid core_clk_div2 {rise rise} core_clk rising_edge
check_output spi_miso spi_sck {fall fall} spi_sck falling_edge
check_input {sym_data[0]} sym_clk sym_clk
check_input {out_ready[0]} core_clk_div2 core_clk

# Both edges of out_clk follow rising edges of core_clk. The out_clk clock on
# the port would stop core_clk_div2 there, and it is no longer needed.
delete_generated_clock [get_clocks out_clk]
check_output out_clk core_clk_div2 {rise fall} core_clk rising_edge

# the view as a timer reads it
if {[catch {read_liberty $view_file} message]} {
  report_item 0 "view reads into the timer" $message
} else {
  report_item 1 "view reads into the timer"
}

exit [expr {$failures > 0}]
