foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(BASE_ODB_FILE)
source $::env(DESIGN_HOME)/flow/route_layers.tcl
set block [ord::get_db_block]

# netlist walks
# Plain buffers from repair are looked through. Delay cells are kept as they stand, since they
# carry the hold margin of the pin behind them.
proc is_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc is_register {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match sg13g2_*df* $master] || [string match sg13g2_dlh* $master] || [string match sg13g2_dll* $master]
    || [string match sg13g2_*lgcp* $master] || ![string match sg13g2_* $master]}
}

proc output_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

proc input_terms {inst} {
  lmap term [$inst getITerms] {
    if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
    set term
  }
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return NULL
}

proc leaf_sinks {net} {
  set sinks {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[is_buffer $inst]} {
      lappend sinks {*}[leaf_sinks [[output_term $inst] getNet]]
    } else {
      lappend sinks $term
    }
  }
  return $sinks
}

# the input pin at the head of the buffer and delay chain that ends at term
proc chain_head {term} {
  set driver [net_driver [$term getNet]]
  while {[string match sg13g2_buf_* [[$driver getMaster] getName]] || [string match sg13g2_dlygate* [[$driver getMaster] getName]]} {
    set term [lindex [input_terms $driver] 0]
    set driver [net_driver [$term getNet]]
  }
  return $term
}

proc logic_driver {net} {
  set driver [net_driver $net]
  while {[is_buffer $driver]} {
    set driver [net_driver [[lindex [input_terms $driver] 0] getNet]]
  }
  return $driver
}

# the output of the first cell behind net that is neither a buffer nor an inverter, and the
# number of inverters between
proc logic_root {net} {
  set inversions 0
  set driver [net_driver $net]
  while {[string match sg13g2_buf_* [[$driver getMaster] getName]] || [string match sg13g2_inv_* [[$driver getMaster] getName]]} {
    if {[string match sg13g2_inv_* [[$driver getMaster] getName]]} {
      incr inversions
    }
    set net [[lindex [input_terms $driver] 0] getNet]
    set driver [net_driver $net]
  }
  list $net $inversions
}

proc source_net {net} {
  set driver [logic_driver $net]
  [output_term $driver] getNet
}

# registers that a cell's output reaches through logic, as instance/pin
proc endpoints {inst} {
  global endpoint_memo
  set key [$inst getName]
  if {[info exists endpoint_memo($key)]} {
    return $endpoint_memo($key)
  }
  set found {}
  set output [output_term $inst]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    foreach term [[$output getNet] getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set sink [$term getInst]
      if {[is_register $sink]} {
        lappend found "[$sink getName]/[[$term getMTerm] getName]"
      } else {
        lappend found {*}[endpoints $sink]
      }
    }
  }
  set endpoint_memo($key) [lsort -unique $found]
  return $endpoint_memo($key)
}

# router registers by name and bit
set router_registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_core\.u_router\.(\w+)(\\\[(\d+)\\\])?\$} [$inst getName] -> name - bit] && [is_register $inst]} {
    dict lappend router_registers "$name $bit" $inst
  }
}

proc router_register {name {bit {}}} {
  global router_registers
  set key "$name $bit"
  if {![dict exists $router_registers $key] || [llength [dict get $router_registers $key]] != 1} {
    utl::error FLW 980 "eco: no single router register $name $bit"
  }
  lindex [dict get $router_registers $key] 0
}

proc register_net {name bit pin} {
  [[router_register $name $bit] findITerm $pin] getNet
}

# a net that can take one more load under the Liberty fanout limit of 8: the net itself, else the
# output of a repeater of the same kind beside its driver, which carries the same signal
proc with_room {net} {
  set limit 8
  if {[load_count $net] < $limit} {
    return $net
  }
  set driver [net_driver $net]
  set kind [expr {$driver eq "NULL" ? "" : [string range [[$driver getMaster] getName] 0 10]}]
  if {$kind in {sg13g2_inv_ sg13g2_buf_}} {
    foreach term [[[lindex [input_terms $driver] 0] getNet] getITerms] {
      set sibling [$term getInst]
      if {[$term isInputSignal] && [string match ${kind}* [[$sibling getMaster] getName]]} {
        set candidate [[output_term $sibling] getNet]
        if {$candidate ne "NULL" && [load_count $candidate] < $limit} {
          return $candidate
        }
      }
    }
  }
  utl::error FLW 995 "eco: [$net getName] has $limit loads and no repeater beside its driver has room"
}

proc load_count {net} {
  llength [lmap term [$net getITerms] {expr {[$term isInputSignal] ? 1 : [continue]}}]
}

# spares: the nearest unused one of a type, freed from its tie cells
proc take_spare {master x y} {
  global block
  set best NULL
  set best_distance {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} {
      continue
    }
    if {[[output_term $inst] getNet] ne "NULL"} {
      continue
    }
    lassign [$inst getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 981 "eco: no free spare $master"
  }
  # spares and their tie nets are dont_touch against repair; a spare in use is ordinary logic
  $best setDoNotTouch 0
  foreach term [$best getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      set tie [$term getNet]
      $tie setDoNotTouch 0
      $term disconnect
      $tie setDoNotTouch 1
    }
  }
  return $best
}

proc term_location {term} {
  lassign [[$term getInst] getLocation] x y
  list $x $y
}

proc centre {terms} {
  set xs [lmap term $terms {lindex [term_location $term] 0}]
  set ys [lmap term $terms {lindex [term_location $term] 1}]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc describe {term} {
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# a spare gate joined to its input nets, driving a new net
proc place_gate {master name inputs sinks} {
  global block
  set near {}
  dict for {pin net} $inputs {
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
      lappend near [output_term $driver]
    }
  }
  lappend near {*}$sinks
  lassign [centre $near] x y
  set spare [take_spare $master $x $y]
  dict for {pin net} $inputs {
    set net [with_room $net]
    dict set inputs $pin $net
    [$spare findITerm $pin] connect $net
  }
  set net [odb::dbNet_create $block $name]
  [output_term $spare] connect $net
  foreach sink $sinks {
    $sink disconnect
    $sink connect $net
  }
  lassign [$spare getLocation] sx sy
  set wires [join [lmap {pin input} $inputs {format "%s=%s" $pin [$input getName]}] ", "]
  utl::info FLW 982 "eco: spare [$spare getName] ($master at [expr {$sx / 1000.0}], [expr {$sy / 1000.0}] um) drives $name from $wires, into [join [lmap sink $sinks {describe $sink}] {, }]"
  return $net
}

proc net_terminals {block} {
  set terminals [dict create]
  foreach net [$block getNets] {
    dict set terminals [$net getName] [lsort [lmap term [$net getITerms] {describe $term}]]
  }
  return $terminals
}

set terminals_before [net_terminals $block]
global_route -start_incremental

# the replay flag: bit 7 of the aligner's octet as it enters the router, found where the low
# count byte of the header enters the count register
set replay [source_net [register_net update_count 7 D]]
utl::info FLW 983 "eco: the replay flag is net [$replay getName]"

# header fields one octet later
# The rules move from octet 4 to octet 5, so every header field is read one octet further down
# the shift register: octet_data[j] becomes octets[j], and octets[k] becomes octets[k+8]. The
# shift register itself, the map lookup at octet 2 and the data words keep their wiring. A pin
# that reaches the shift register or the map entry is not the header's, and one that reaches
# write_data[i] alone is the data word's when the pin's octet is the one that word takes there
# (octets[i-8], or octet_data[i] below bit 8); every other pin that reaches router registers is.
proc header_class {endpoints word_bit} {
  set header 0
  set other 0
  set words {}
  foreach endpoint $endpoints {
    set pin [lindex [split $endpoint /] end]
    if {![regexp {^u_core\.u_router\.(\w+)(\\\[(\d+)\\\])?} $endpoint -> name - index] || $pin in {SCD SCE}} {
      incr other
    } elseif {$name in {octets entry_enable entry_buffer entry_expected entry_seen u_entry_gate g_vcid}} {
      incr other
    } elseif {$name eq "write_data"} {
      lappend words $index
    } else {
      incr header
    }
  }
  if {!$header && !$other && $words eq [list $word_bit]} {
    return other
  }
  if {$header && $other} {
    return mixed
  }
  expr {$other ? "other" : "header"}
}

# the complement of a net for the given sinks: an inverter that already reads it, else a spare one
# placed among the net's driver and those sinks
proc invert_for {net sinks} {
  foreach term [leaf_sinks $net] {
    set inst [$term getInst]
    if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      set complement [[output_term $inst] getNet]
      foreach sink $sinks {
        set complement [with_room $complement]
        $sink disconnect
        $sink connect $complement
        utl::info FLW 985 "eco: [describe $sink] moves to [$complement getName], the complement of [$net getName]"
      }
      return
    }
  }
  place_gate sg13g2_inv_1 eco_replay_[string map {\\ {} [ _ ] {} . _} [$net getName]]_n [dict create A $net] $sinks
}

proc reach {sink} {
  set inst [$sink getInst]
  if {[is_register $inst]} {
    return [list "[$inst getName]/[[$sink getMTerm] getName]"]
  }
  endpoints $inst
}

# An inverter that serves both the header and other logic is split: the header pins behind it
# take the new source through as many inversions.
proc header_moves {from to word_bit {inversions 0}} {
  set moves {}
  foreach sink [leaf_sinks $from] {
    set inst [$sink getInst]
    switch [header_class [reach $sink] $word_bit] {
      header {
        lappend moves [list $sink $from [expr {$inversions % 2 ? [list inverted $to] : $to}]]
      }
      mixed {
        if {![string match sg13g2_inv_* [[$inst getMaster] getName]]} {
          utl::error FLW 984 "eco: [describe $sink] on [$from getName] reaches header and other registers: [reach $sink]"
        }
        lappend moves {*}[header_moves [[output_term $inst] getNet] $to $word_bit [expr {$inversions + 1}]]
      }
    }
  }
  return $moves
}

set moves {}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend moves {*}[header_moves [register_net octets $bit Q] [register_net octets [expr {$bit + 8}] Q] [expr {$bit + 8}]]
}
for {set bit 0} {$bit < 8} {incr bit} {
  lassign [logic_root [register_net update_count $bit D]] root inversions
  lappend moves {*}[header_moves $root [register_net octets $bit Q] $bit $inversions]
}
# every moving pin leaves its net before any joins a new one, so that the loads are counted as they end
set complements [dict create]
foreach move $moves {
  lassign $move sink from to
  if {[lindex $to 0] ne "inverted"} {
    $sink disconnect
  }
}
foreach move $moves {
  lassign $move sink from to
  if {[lindex $to 0] eq "inverted"} {
    dict lappend complements [lindex $to 1] $sink
    continue
  }
  set to [with_room $to]
  $sink connect $to
  utl::info FLW 985 "eco: [describe $sink] moves from [$from getName] to [$to getName]"
}
dict for {net sinks} $complements {
  invert_for $net $sinks
}
utl::info FLW 986 "eco: [llength $moves] header pins read one octet later"

# octet 5 decode
# The octet-4 decode is the net that both the SCID and the VCID drop registers read. One of its
# terms is the OR of the octet index's two low bits, built from ~index[0] and ~index[1]; octet 5
# needs ~index[0] | index[1] there, from a spare inverter and NAND.
set scid_driver [logic_driver [[chain_head [[router_register drop_scid] findITerm D]] getNet]]
set vcid_driver [logic_driver [[chain_head [[router_register drop_vcid] findITerm D]] getNet]]
set vcid_inputs [lmap term [input_terms $vcid_driver] {source_net [$term getNet]}]
set low_bits {}
foreach term [input_terms $scid_driver] {
  set net [source_net [$term getNet]]
  if {$net ni $vcid_inputs} {
    continue
  }
  set decode [logic_driver $net]
  foreach decode_term [input_terms $decode] {
    set pair [logic_driver [$decode_term getNet]]
    if {[is_register $pair]} continue
    set bits [lmap pair_term [input_terms $pair] {
      set reader [logic_driver [$pair_term getNet]]
      if {[is_register $reader]} continue
      set found {}
      foreach bit {0 1} {
        if {[register_net octet_count $bit Q] in [lmap term [input_terms $reader] {$term getNet}]} {
          set found $bit
        }
      }
      if {$found eq ""} continue
      list $found [$pair_term getNet]
    }]
    if {[llength $bits] == 2} {
      set low_bits [dict create {*}[join $bits]]
      set decode_pin $decode_term
    }
  }
}
if {[llength $low_bits] != 4} {
  utl::error FLW 987 "eco: the octet-4 decode was not found"
}
utl::info FLW 988 "eco: octet-4 decode term [describe $decode_pin], ~index\[0\] [[dict get $low_bits 0] getName], ~index\[1\] [[dict get $low_bits 1] getName]"
set index0 [place_gate sg13g2_inv_1 eco_replay_index0 [dict create A [dict get $low_bits 0]] {}]
place_gate sg13g2_nand2_1 eco_replay_octet5 [dict create A $index0 B [dict get $low_bits 1]] [list $decode_pin]

# no count gap on a replayed frame
# The inverted gap flag is the count_gap register's input that follows entry_seen. It feeds the
# count_gap register and the tag word's gap bit, and both take the flag ORed with replay.
set gap_driver [logic_driver [[chain_head [[router_register count_gap] findITerm D]] getNet]]
set seen [register_net entry_seen {} Q]
set gap_n {}
foreach term [input_terms $gap_driver] {
  set net [source_net [$term getNet]]
  if {$seen in [lmap input [input_terms [logic_driver $net]] {$input getNet}]} {
    set gap_n $net
  }
}
if {$gap_n eq ""} {
  utl::error FLW 989 "eco: the inverted gap flag was not found"
}
place_gate sg13g2_or2_1 eco_replay_gap_n [dict create A $gap_n B $replay] [leaf_sinks $gap_n]

# no expected-count update on a replayed frame
# update_valid takes an inverter of the header-pass term; a spare NOR with replay takes its place.
set update_pin [chain_head [[router_register update_valid] findITerm D]]
set update_driver [logic_driver [$update_pin getNet]]
if {[[$update_driver getMaster] getName] ni {sg13g2_inv_1 sg13g2_inv_2}} {
  utl::error FLW 990 "eco: update_valid is driven by [[$update_driver getMaster] getName], not an inverter"
}
place_gate sg13g2_nor2_1 eco_replay_update [dict create A [[lindex [input_terms $update_driver] 0] getNet] B $replay] [list $update_pin]

# replay flag into tag bit 18
# write_data[50] takes octets[42] ANDed with the data-word select; a spare multiplexer gives it the
# replay flag when the tag word is loaded.
set tag_pin [chain_head [[router_register write_data 50] findITerm D]]
set tag_driver [logic_driver [$tag_pin getNet]]
set octet_bit [register_net octets 42 Q]
set select {}
set data {}
foreach term [input_terms $tag_driver] {
  if {[source_net [$term getNet]] eq $octet_bit} {
    set data [$term getNet]
  } else {
    set select [$term getNet]
  }
}
if {[[$tag_driver getMaster] getName] ne "sg13g2_and2_1" || $data eq "" || $select eq ""} {
  utl::error FLW 991 "eco: write_data\[50\] is not fed by an AND of octets\[42\] and the data-word select"
}
place_gate sg13g2_mux2_1 eco_replay_tag [dict create A0 $replay A1 $data S $select] [list $tag_pin]

# reroute the nets whose pins changed
set terminals_after [net_terminals $block]
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $terminals_before $name] && [dict get $terminals_before $name] eq [dict get $terminals_after $name]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend touched $name
}
utl::info FLW 992 "eco: [llength $touched] nets rerouted: [join $touched {, }]"
global_route -end_incremental
set drc_report $::env(ECO_REPORTS)/eco_replay_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
if {[file size $drc_report] > 0} {
  utl::error FLW 993 "eco: the router left violations, see $drc_report"
}
set antennas [check_antennas -report_file $::env(ECO_REPORTS)/eco_replay_antennas.log]
if {$antennas > 0} {
  utl::error FLW 994 "eco: $antennas antenna violations"
}

write_db $::env(ECO_ODB_FILE)
