proc cannot_run {text} {
  puts "clock trunk: CANNOT RUN: $text"
  exit 2
}

foreach name {LEF_FILES DEF_FILE} {
  if {![info exists ::env($name)]} {
    cannot_run "$name is not set"
  }
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
if {[catch {read_def $::env(DEF_FILE)} error]} {
  cannot_run "cannot read $::env(DEF_FILE): $error"
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set port_name [expr {[info exists ::env(CLOCK_PORT)] ? $::env(CLOCK_PORT) : "core_clk"}]
set buffers [expr {[info exists ::env(CLOCK_BUFFERS)] ? $::env(CLOCK_BUFFERS) : {^sg13g2_(buf|inv)_[0-9]+$}}]
set taper_length [ord::microns_to_dbu [expr {[info exists ::env(TAPER_LENGTH)] ? $::env(TAPER_LENGTH) : 1.2}]]

# pad output net
set port [$block findBTerm $port_name]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  cannot_run "no port $port_name"
}
set root NULL
foreach term [[$port getNet] getITerms] {
  set inst [$term getInst]
  if {[string match PAD* [[$inst getMaster] getType]]} {
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ni [list NULL [$port getNet]]} {
        set root [$pin getNet]
      }
    }
  }
}
if {$root eq "NULL"} {
  cannot_run "no pad drives the core from $port_name"
}

# buffer levels below the pad
proc buffer_outputs {net pattern} {
  set found {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && [regexp $pattern [[$inst getMaster] getName]]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend found [$pin getNet]
        }
      }
    }
  }
  return $found
}

# the pad net, the unbranched chain of buffers below it, and the first net that branches
set trunk {}
set net $root
set level 0
while {$net ne "NULL"} {
  lappend trunk [list $level $net]
  set outputs [buffer_outputs $net $buffers]
  if {[llength [$net getITerms]] != 2 || [llength $outputs] != 1} {
    break
  }
  set net [lindex $outputs 0]
  incr level
}
if {[llength [buffer_outputs $root $buffers]] == 0} {
  puts "clock trunk: FAIL, the $port_name pad net [$root getName] drives no clock buffer, so no trunk was built"
  exit 1
}

# rule and routed widths of each trunk net
proc microns {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

proc within_pin_cell {point last boxes} {
  foreach box $boxes {
    lassign $box x_min y_min x_max y_max
    set inside 1
    foreach corner [list $point $last] {
      lassign $corner x y
      if {$x < $x_min || $x > $x_max || $y < $y_min || $y > $y_max} {
        set inside 0
      }
    }
    if {$inside} {
      return 1
    }
  }
  return 0
}

set failures 0
puts [format "%-5s %-28s %-14s %-9s %5s %10s %10s %12s  %s" level net rule layer wires width_um rule_width rule_spacing verdict]
foreach entry $trunk {
  lassign $entry level net
  set name [$net getName]
  set rule [$net getNonDefaultRule]
  set rule_name [expr {$rule eq "NULL" ? "default" : [$rule getName]}]
  if {[$net getWire] eq "NULL"} {
    puts [format "%-5s %-28s %-14s %-9s %5s %10s %10s %12s  %s" $level $name $rule_name - 0 - - - "FAIL not routed"]
    incr failures
    continue
  }

  # widths of the routed segments by layer; a piece without the rule that is short, or that lies
  # within the outline of a cell whose pin the net reaches, is the router's taper for pin access
  # and is counted apart
  set widths [dict create]
  set tapers 0
  set longest_taper 0
  set pin_boxes {}
  foreach term [$net getITerms] {
    set box [[$term getInst] getBBox]
    lappend pin_boxes [list [expr {[$box xMin] - $taper_length}] [expr {[$box yMin] - $taper_length}] \
      [expr {[$box xMax] + $taper_length}] [expr {[$box yMax] + $taper_length}]]
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set layer NULL
  set path_rule NULL
  set last {}
  for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
      set path_rule NULL
      set last {}
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      set path_rule [$decoder getRule]
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [$decoder getPoint]
      if {[llength $last]} {
        set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        if {$path_rule eq "NULL" && ($length <= $taper_length || [within_pin_cell $point $last $pin_boxes])} {
          incr tapers
          set longest_taper [expr {max($longest_taper, $length)}]
        } elseif {$length > 0} {
          dict lappend widths [$layer getName] [expr {$path_rule eq "NULL" ? [$layer getWidth] : [$path_rule getWidth]}]
        }
      }
      set last $point
    } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA] && $layer ne "NULL"} {
      # the path goes on past a via on the via's other layer
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set layer [expr {[[$via getTopLayer] getName] eq [$layer getName] ? [$via getBottomLayer] : [$via getTopLayer]}]
    }
  }

  dict for {layer_name list} $widths {
    set layer [$tech findLayer $layer_name]
    set least_width [expr {2 * [$layer getWidth]}]
    set least_spacing [expr {2 * [$layer getSpacing]}]
    set narrowest [tcl::mathfunc::min {*}$list]
    set rule_width -
    set rule_spacing -
    set problems {}
    if {$rule eq "NULL"} {
      lappend problems "no non-default rule"
    } else {
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule eq "NULL"} {
        lappend problems "rule has no $layer_name entry"
      } else {
        set rule_width [microns [$layer_rule getWidth]]
        set rule_spacing [microns [$layer_rule getSpacing]]
        if {[$layer_rule getWidth] < $least_width} {
          lappend problems "rule width under [microns $least_width]"
        }
        if {[$layer_rule getSpacing] < $least_spacing} {
          lappend problems "rule spacing under [microns $least_spacing]"
        }
      }
    }
    if {$narrowest < $least_width} {
      lappend problems "wire of [microns $narrowest] um"
    }
    set verdict [expr {[llength $problems] ? "FAIL [join $problems {, }]" : "PASS"}]
    if {[llength $problems]} {
      incr failures
    }
    puts [format "%-5s %-28s %-14s %-9s %5d %10s %10s %12s  %s" $level $name $rule_name $layer_name [llength $list] \
      [microns $narrowest] $rule_width $rule_spacing $verdict]
  }
  if {[dict size $widths] == 0} {
    puts [format "%-5s %-28s %-14s %-9s %5s %10s %10s %12s  %s" $level $name $rule_name - 0 - - - "FAIL no routed segment"]
    incr failures
  }
  puts [format "%-5s %-28s %d pin tapers left at the default width, the longest %s um" $level $name $tapers [microns $longest_taper]]
}

set summary "[llength $trunk] nets from the $port_name pad down to its first branching net"
if {$failures > 0} {
  puts "clock trunk: FAIL, $failures layers of $summary miss double width or spacing"
  exit 1
}
puts "clock trunk: PASS, $summary at double width and spacing"
