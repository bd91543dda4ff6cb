define_corners fast
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# both files must describe this layout
# A file of another layout that shares most net names is read with warnings alone, and its slacks
# would look plausible, so every instance pin of every net is checked against the database.
proc check_layout {block spef} {
  set names [dict create]
  set nets 0
  set port_nets 0
  set wrong {}
  set stream [open $spef]
  while {[gets $stream line] >= 0} {
    if {[string match {[*]D_NET *} $line]} {
      set net [string map {\\ {}} [lindex $line 1]]
      if {[dict exists $names $net]} {
        set net [dict get $names $net]
      }
      set db_net [$block findNet $net]
      if {$db_net eq "NULL"} {
        lappend wrong "net $net"
      }
      incr nets
    } elseif {[string match {[*]P *} $line]} {
      incr port_nets
    } elseif {[string match {[*]I *} $line]} {
      set term [string map {\\ {}} [lindex $line 1]]
      set split [string last : $term]
      set inst [string range $term 0 $split-1]
      set pin [string range $term $split+1 end]
      if {[dict exists $names $inst]} {
        set inst [dict get $names $inst]
      }
      set db_inst [$block findInst $inst]
      set db_term [expr {$db_inst eq "NULL" ? "NULL" : [$db_inst findITerm $pin]}]
      if {$db_net eq "NULL" || $db_term eq "NULL" || [$db_term getNet] ne $db_net} {
        lappend wrong "$inst/$pin on $net"
      }
    } elseif {$nets == 0 && [regexp {^(\*\d+)\s+(\S+)$} $line -> index name]} {
      dict set names $index [string map {\\ {}} $name]
    }
  }
  close $stream
  if {[llength $wrong] > 0} {
    utl::error FLW 981 "hold correlation: $spef does not describe [$block getName] in $::env(ODB_FILE):\
      [llength $wrong] nets or pins differ, first [lindex $wrong 0]"
  }
  return [list $nets $port_nets]
}
set flow_nets [check_layout $block $::env(FLOW_SPEF)]
set signoff_nets [check_layout $block $::env(SIGNOFF_SPEF)]

# both modes, constrained as sign-off constrains them
set ::clock_tree_built 1
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set_mode func
read_sdc $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)

# one scene for each mode and extraction
# A second read_spef would leave the first file's values on every net that the second lacks, so each
# file is kept under its own name and timed in scenes of its own.
read_spef -name flow $::env(FLOW_SPEF)
read_spef -name signoff $::env(SIGNOFF_SPEF)
set libraries [lmap library [get_libs *] {get_name $library}]
set modes {func shift}
foreach mode $modes {
  foreach source {flow signoff} {
    define_scene ${mode}_$source -mode $mode -liberty $libraries -spef $source
  }
}
set_mode func

# hold endpoints of a scene: slack, capture clock arrival after its edge, class
proc endpoint_class {end} {
  set pin [get_property $end endpoint]
  if {[$pin is_top_level_port]} {
    return output_port
  }
  if {[$end check_role] in {removal recovery}} {
    return reset
  }
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    return bank_input
  }
  set start [get_property $end startpoint]
  set from_port [$start is_top_level_port]
  if {[get_property $pin lib_pin_name] eq "SCD"} {
    if {$from_port && [string match {sym_data*} [get_full_name $start]]} {
      return chain_head
    }
    return scan_data
  }
  if {$from_port} {
    return port_data
  }
  return functional
}

proc hold_endpoints {scene} {
  set found [dict create]
  foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 10000000 -endpoint_path_count 1] {
    set clock -
    if {[$end target_clk] ne "NULL"} {
      set clock [format %.4f [expr {[$end target_clk_delay] * 1e9}]]
    }
    dict set found [get_full_name [get_property $end endpoint]] \
      [list [get_property $end slack] $clock [endpoint_class $end]]
  }
  return $found
}

# nearest rank
proc percentile {values fraction} {
  set sorted [lsort -real $values]
  set rank [expr {max(1, int(ceil($fraction * [llength $sorted])))}]
  return [lindex $sorted $rank-1]
}

set limit 0.5
set report [open $::env(HOLD_CORRELATION_REPORT) w]
puts $report "hold slack at the fast corner, flow extraction against sign-off extraction"
set port_nets [llength [lsearch -all -not [lmap net [$block getNets] {
  expr {[llength [$net getBTerms]] > 0 && [$net getSigType] ni {POWER GROUND}}
}] 0]]
puts $report "layout $::env(ODB_FILE), $port_nets nets at ports"
puts $report "flow     $::env(FLOW_SPEF): [lindex $flow_nets 0] nets, [lindex $flow_nets 1] port connections"
puts $report "sign-off $::env(SIGNOFF_SPEF): [lindex $signoff_nets 0] nets, [lindex $signoff_nets 1] port connections"
puts $report "endpoints under $limit ns with either extraction; differences are flow minus sign-off, in ns"

set classes {bank_input chain_head scan_data functional port_data reset output_port}
set summary {}
foreach mode $modes {
  set flow [hold_endpoints ${mode}_flow]
  set signoff [hold_endpoints ${mode}_signoff]
  dict set timed $mode $signoff

  set rows {}
  set missing {}
  foreach endpoint [lsort -unique [concat [dict keys $flow] [dict keys $signoff]]] {
    if {![dict exists $flow $endpoint] || ![dict exists $signoff $endpoint]} {
      lappend missing $endpoint
      continue
    }
    lassign [dict get $flow $endpoint] flow_slack flow_clock class
    lassign [dict get $signoff $endpoint] signoff_slack signoff_clock
    if {min($flow_slack, $signoff_slack) < $limit} {
      lappend rows [list $endpoint $class $flow_slack $signoff_slack [expr {$flow_slack - $signoff_slack}] \
        $flow_clock $signoff_clock]
    }
  }
  if {[llength $missing] > 0} {
    utl::error FLW 982 "hold correlation: [llength $missing] hold endpoints of mode $mode are timed with one\
      extraction alone, first [lindex $missing 0]"
  }

  puts $report "\nmode $mode: [llength $rows] endpoints"
  puts $report [format "%-9s %-12s %6s %8s %8s %8s %8s %8s %8s" mode class count mean worst p99 flow signoff clock]
  puts $report [format "%-9s %-12s %6s %8s %8s %8s %8s %8s %8s" "" "" "" diff diff diff slack slack diff]
  foreach class [concat $classes all] {
    set members [lsearch -all -inline -index 1 $rows [expr {$class eq "all" ? "*" : $class}]]
    if {[llength $members] == 0} {
      puts $report [format "%-9s %-12s %6d" $mode $class 0]
      continue
    }
    set differences [lmap row $members {lindex $row 4}]
    set clocks {}
    foreach row $members {
      if {[lindex $row 5] ne "-" && [lindex $row 6] ne "-"} {
        lappend clocks [expr {[lindex $row 5] - [lindex $row 6]}]
      }
    }
    set clock_mean -
    if {[llength $clocks] > 0} {
      set clock_mean [format %.4f [expr {[tcl::mathop::+ {*}$clocks] / [llength $clocks]}]]
    }
    puts $report [format "%-9s %-12s %6d %8.4f %8.4f %8.4f %8.4f %8.4f %8s" $mode $class [llength $members] \
      [expr {[tcl::mathop::+ {*}$differences] / [llength $differences]}] \
      [tcl::mathfunc::max {*}$differences] [percentile $differences 0.99] \
      [tcl::mathfunc::min {*}[lmap row $members {lindex $row 2}]] \
      [tcl::mathfunc::min {*}[lmap row $members {lindex $row 3}]] $clock_mean]
  }
  dict set summary $mode $rows
}

# sign-off's own worst paths against this session
# Sign-off's reports give the endpoint pin on the last line of each data path.
if {[info exists ::env(HOLD_REPORTS)] && $::env(HOLD_REPORTS) ne ""} {
  puts $report "\nsign-off hold reports against the sign-off extraction here"
  puts $report [format "%-6s %-72s %9s %9s %8s" mode endpoint reported here diff]
  set worst_gap 0.0
  set compared 0
  foreach {mode file} $::env(HOLD_REPORTS) {
    set stream [open $file]
    set endpoint {}
    set previous {}
    while {[gets $stream line] >= 0} {
      if {[string match {*data arrival time} $line] && $endpoint eq ""} {
        if {![regexp {[\^v] (\S+) \(} $previous -> endpoint]} {
          utl::error FLW 983 "hold correlation: no endpoint pin in $file before \"$line\""
        }
      } elseif {[regexp {^\s+(-?[0-9.]+)\s+slack \(} $line -> reported]} {
        if {$endpoint eq ""} {
          utl::error FLW 984 "hold correlation: a slack in $file has no endpoint"
        }
        if {![dict exists $timed $mode $endpoint]} {
          utl::error FLW 985 "hold correlation: $endpoint of $file has no hold check here"
        }
        set here [lindex [dict get $timed $mode $endpoint] 0]
        set gap [expr {$here - $reported}]
        set worst_gap [expr {max($worst_gap, abs($gap))}]
        incr compared
        puts $report [format "%-6s %-72s %9.4f %9.4f %8.4f" $mode $endpoint $reported $here $gap]
        set endpoint {}
      }
      set previous $line
    }
    close $stream
  }
  if {$compared == 0} {
    utl::error FLW 986 "hold correlation: no paths found in $::env(HOLD_REPORTS)"
  }
  puts $report [format "%d paths compared, largest gap %.4f ns" $compared $worst_gap]
} else {
  puts $report "\nsign-off hold reports not given, so not compared"
}

# every endpoint, largest difference first
dict for {mode rows} $summary {
  puts $report "\nmode $mode endpoints"
  puts $report [format "%-72s %-12s %8s %8s %8s %8s %8s" endpoint class flow signoff diff "flow" "signoff"]
  puts $report [format "%-72s %-12s %8s %8s %8s %8s %8s" "" "" slack slack "" clock clock]
  foreach row [lsort -real -decreasing -index 4 $rows] {
    lassign $row endpoint class flow_slack signoff_slack difference flow_clock signoff_clock
    puts $report [format "%-72s %-12s %8.4f %8.4f %8.4f %8s %8s" $endpoint $class $flow_slack $signoff_slack \
      $difference $flow_clock $signoff_clock]
  }
}
close $report
utl::info FLW 980 "hold correlation: written to $::env(HOLD_CORRELATION_REPORT)"
