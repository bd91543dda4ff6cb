set stages {}
foreach entry $::env(HOLD_STAGES) {
  lassign [split $entry =] label path
  if {![file exists $path]} {
    utl::error FLW 970 "hold cells: no database $path for stage $label"
  }
  lappend stages $label $path
}
if {[llength $stages] < 4} {
  utl::error FLW 971 "hold cells: at least two stages are needed, HOLD_STAGES gives [expr {[llength $stages] / 2}]"
}
set labels [dict keys $stages]
set final_stage [lindex $labels end]
set scan_ports sym_data
set ready_ports out_ready
set report_corner fast

# The session holds one database at a time, so every stage is read after a clear, with both corners
# read again because clearing drops the libraries too.
proc read_stage {path} {
  if {[info exists ::stage_read]} {
    ord::clear
  }
  set ::stage_read $path
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $library
    }
  }
  read_db $path
  return [ord::get_db_block]
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# what a cell is, by its master: macro, pad, physical, buffer, delay, inverter or logic
set kinds [dict create]
proc master_kind {master} {
  global kinds
  set name [$master getName]
  if {[dict exists $kinds $name]} {
    return [dict get $kinds $name]
  }
  set type [$master getType]
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  set cell [lindex [get_lib_cells -quiet $name] 0]
  if {$type eq "BLOCK"} {
    set kind macro
  } elseif {[string match PAD* $type] || $type eq "COVER"} {
    set kind pad
  } elseif {$outputs == 0} {
    set kind physical
  } elseif {$cell eq ""} {
    set kind logic
  } elseif {[get_property $cell is_buffer]} {
    set kind [expr {[string match *dly* $name] ? "delay" : "buffer"}]
  } elseif {[get_property $cell is_inverter]} {
    set kind inverter
  } else {
    set kind logic
  }
  dict set kinds $name $kind
  return $kind
}

proc inst_kind {inst} {
  return [master_kind [$inst getMaster]]
}

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      return [$term getNet]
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

# a repeater belongs to the tree when it reaches a clock pin through repeaters alone
proc drives_clock {inst} {
  set frontier [list [output_net $inst]]
  set seen [dict create]
  while {[llength $frontier] > 0} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {[$net getSigType] eq "CLOCK"} {
      return 1
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      if {[$term isClocked]} {
        return 1
      }
      if {[inst_kind [$term getInst]] in {buffer delay inverter}} {
        lappend frontier [output_net [$term getInst]]
      }
    }
  }
  return 0
}

# Non-inverting repeaters on data paths are hold cells when they carry a hold repair's name (the
# flow's hold*, the ECO stage's eco_hold_*) or are delay cells, which only scripted delay chains
# add under other names. Inverters and other buffers there come from setup and slew repair.
proc added_group {inst} {
  set kind [inst_kind $inst]
  switch $kind {
    physical {
      return physical
    }
    macro - pad {
      return $kind
    }
  }
  if {[drives_clock $inst]} {
    set group "clock tree"
  } elseif {$kind in {buffer delay} && [regexp {^(hold|eco_hold_)} [plain_name [$inst getName]]]} {
    set group hold
  } elseif {$kind eq "delay"} {
    set group "delay chains"
  } elseif {$kind in {buffer inverter}} {
    set group "data buffers"
  } else {
    set group logic
  }
  if {[$inst isDoNotTouch]} {
    append group ", dont_touch"
  }
  return $group
}

proc is_hold {group} {
  return [regexp {^(hold|delay chains)} $group]
}

proc name_stem {name} {
  regsub -all {[0-9]+} [lindex [split [plain_name $name] ./] end] # stem
  return $stem
}

proc lookup {dictionary args} {
  set keys [lrange $args 0 end-1]
  return [expr {[dict exists $dictionary {*}$keys] ? [dict get $dictionary {*}$keys] : [lindex $args end]}]
}

proc count {dictionary_name key} {
  upvar $dictionary_name counts
  dict incr counts $key
}

# stage by stage: what was added, removed and resized
set origin [dict create]
set added_counts [dict create]
set stem_counts [dict create]
set removed_counts [dict create]
set sized_counts [dict create]
set removed_cells [dict create]
set delay_sized [dict create]
set restore [dict create]
set previous {}
set previous_label {}
foreach {label path} $stages {
  set block [read_stage $path]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  if {$previous_label ne ""} {
    dict for {name master} $masters {
      if {![dict exists $previous $name]} {
        set inst [$block findInst $name]
        set group [added_group $inst]
        dict set origin $name [list $label $group]
        count added_counts [list $label $group $master]
        count stem_counts [list $label $group [name_stem $name]]
      } elseif {[dict get $previous $name] ne $master && [dict exists $origin $name]} {
        lassign [dict get $origin $name] from group
        count sized_counts [list $label $from $group "[dict get $previous $name] to $master"]
      } elseif {[dict get $previous $name] ne $master} {
        set old [dict get $previous $name]
        set new_kind [inst_kind [$block findInst $name]]
        if {$new_kind eq "delay" || [master_kind [[ord::get_db] findMaster $old]] eq "delay"} {
          count delay_sized [list $label "$old to $master"]
          if {![dict exists $restore $name]} {
            dict set restore $name $old
          }
        }
      }
    }
    dict for {name master} $previous {
      if {![dict exists $masters $name]} {
        set from "$previous_label or earlier"
        set group {}
        if {[dict exists $origin $name]} {
          lassign [dict get $origin $name] from group
        } elseif {[string match *fill* $master] || [string match *decap* $master]} {
          set group physical
        }
        count removed_counts [list $label $from $group $master]
        dict set removed_cells $name $label
      }
    }
    utl::info FLW 972 "hold cells: $label read, [dict size $masters] instances"
  }
  set previous $masters
  set previous_label $label
}
unset previous masters

# plain-text tables with columns as wide as their entries
set report [open $::env(HOLD_CELLS_REPORT) w]
proc table {title header rows} {
  global report
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  puts $report $title
  foreach row [list $header {} {*}$rows] {
    if {[llength $row] == 0} {
      set row [lmap width $widths {string repeat - $width}]
    }
    set line {}
    set index 0
    foreach cell $row {
      lappend line [format "%-*s" [lindex $widths $index] $cell]
      incr index
    }
    puts $report [string trimright [join $line "  "]]
  }
  if {[llength $rows] == 0} {
    puts $report "(none)"
  }
  puts $report ""
}

# rows in the order of the stages and groups, the rest by name
set group_order {hold "hold, dont_touch" "delay chains" "delay chains, dont_touch" "clock tree" "data buffers" logic physical}
proc row_order {key} {
  global labels group_order
  set order {}
  foreach element $key {
    if {[lsearch -exact $labels $element] >= 0} {
      lappend order [format "0 %03d" [lsearch -exact $labels $element]]
    } elseif {[lsearch -exact $group_order $element] >= 0} {
      lappend order [format "1 %03d" [lsearch -exact $group_order $element]]
    } else {
      lappend order "2 $element"
    }
  }
  return $order
}

proc counted_rows {counts} {
  set keys [lmap key [dict keys $counts] {list [row_order $key] $key}]
  set rows {}
  foreach entry [lsort -dictionary -index 0 $keys] {
    set key [lindex $entry 1]
    lappend rows [list {*}$key [dict get $counts $key]]
  }
  return $rows
}

puts $report "hold cells of [join $labels {, }]"
foreach {label path} $stages {
  puts $report "  $label: $path"
}
puts $report ""

# table 1: added cells
set group_totals [dict create]
dict for {key number} $added_counts {
  lassign $key label group
  dict incr group_totals [list $label $group] $number
}
table "1a. cells added per stage, by group" {stage group cells} [counted_rows $group_totals]
set rows {}
foreach row [counted_rows $added_counts] {
  if {[lindex $row 1] ne "physical"} {
    lappend rows $row
  }
}
table "1b. cells added per stage, by group and cell type (physical cells left out)" {stage group "cell type" cells} $rows
set rows {}
foreach row [counted_rows $stem_counts] {
  if {[lindex $row 1] ne "physical"} {
    lappend rows $row
  }
}
table "1c. names of the added cells, digits as #" {stage group name cells} $rows
table "1d. cells removed by a later stage" {"removed in" "added in" group "cell type" cells} [counted_rows $removed_counts]
set rows {}
foreach row [counted_rows $sized_counts] {
  if {[lindex $row 2] ne "physical"} {
    lappend rows $row
  }
}
table "1e. added cells resized by a later stage (physical cells left out)" {"resized in" "added in" group change cells} $rows
table "1f. other cells resized into or out of delay cells, given their earlier size in table 3" {"resized in" change cells} [counted_rows $delay_sized]

# hold cells of every stage left in the final layout
set block [ord::get_db_block]
set hold_cells [dict create]
set removed_hold 0
dict for {name entry} $origin {
  lassign $entry label group
  if {![is_hold $group]} {
    continue
  }
  if {[dict exists $removed_cells $name]} {
    incr removed_hold
    continue
  }
  dict set hold_cells $name $entry
}
utl::info FLW 973 "hold cells: [dict size $hold_cells] in $final_stage, $removed_hold removed before it"

# endpoints: from each hold cell through repeaters to the first other pins, and through a pad to its port
proc pad_port {pad} {
  foreach term [$pad getITerms] {
    set net [$term getNet]
    if {[$term getSigType] eq "SIGNAL" && $net ne "NULL" && [llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
  }
  return {}
}

proc sink_pins {inst} {
  set pins {}
  set frontier [list [output_net $inst]]
  while {[llength $frontier] > 0} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {$net eq "NULL"} {
      continue
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} {
        lappend pins [list port [$port getName]]
      }
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set load [$term getInst]
      set kind [inst_kind $load]
      if {$kind in {buffer delay inverter}} {
        lappend frontier [output_net $load]
      } elseif {$kind eq "pad" && [pad_port $load] ne ""} {
        lappend pins [list port [pad_port $load]]
      } else {
        lappend pins [list pin [$load getName] [[$term getMTerm] getName]]
      }
    }
  }
  return [lsort -unique $pins]
}

# back from an endpoint through repeaters: where the path starts, and how many hold cells it passes
proc path_source {net} {
  global hold_cells
  set string 0
  while {$net ne "NULL"} {
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL"} {
      return [list port [[lindex [$net getBTerms] 0] getName] $string]
    }
    set kind [inst_kind $driver]
    if {$kind eq "pad"} {
      return [list port [pad_port $driver] $string]
    }
    if {$kind ni {buffer delay inverter}} {
      return [list cell [$driver getName] $string]
    }
    if {[dict exists $hold_cells [$driver getName]]} {
      incr string
    }
    set net [input_net $driver]
  }
  return [list none {} $string]
}

proc bus_port {source bus} {
  lassign $source type name
  return [expr {$type eq "port" && [string match "$bus\\\[*" [plain_name $name]]}]
}

proc is_register {inst} {
  foreach term [$inst getITerms] {
    if {[$term isClocked]} {
      return 1
    }
  }
  return 0
}

# the pin that the timer reaches, and whether paths end there or pass through
proc endpoint_object {endpoint} {
  global block
  if {[lindex $endpoint 0] eq "port"} {
    return [list to [get_ports [plain_name [lindex $endpoint 1]]]]
  }
  lassign $endpoint - name pin
  set inst [$block findInst $name]
  set way [expr {[inst_kind $inst] eq "macro" || [is_register $inst] ? "to" : "through"}]
  return [list $way [sta::db_to_sta_pin [$inst findITerm $pin]]]
}

proc endpoint_class {endpoint} {
  global block scan_ports ready_ports
  if {[lindex $endpoint 0] eq "port"} {
    set string 0
    set port_net [[$block findBTerm [lindex $endpoint 1]] getNet]
    foreach term [$port_net getITerms] {
      set pad [$term getInst]
      if {[inst_kind $pad] ne "pad"} {
        continue
      }
      foreach pin [$pad getITerms] {
        if {[$pin getIoType] eq "INPUT" && [$pin getNet] ni [list NULL $port_net]} {
          set string [lindex [path_source [$pin getNet]] 2]
        }
      }
    }
    return [list "output ports" $string]
  }
  lassign $endpoint - name pin
  set inst [$block findInst $name]
  set source [path_source [[$inst findITerm $pin] getNet]]
  set string [lindex $source 2]
  if {[inst_kind $inst] eq "macro"} {
    regsub {\[[0-9]+\]$} $pin {} group
    set class "bank $group"
  } elseif {$pin eq "SCD"} {
    set class [expr {[bus_port $source $scan_ports] ? "scan data, chain head" : "scan data, register to register"}]
  } elseif {[bus_port $source $ready_ports]} {
    set class "out_ready chains"
  } elseif {[is_register $inst]} {
    set class "functional data $pin"
  } else {
    set class "logic input"
  }
  return [list $class $string]
}

# table 2: hold cells by endpoint class
set endpoint_class [dict create]
set endpoint_object [dict create]
set endpoint_string [dict create]
set endpoint_repairs [dict create]
set cell_class [dict create]
set cell_endpoints [dict create]
set mixed_cells [dict create]
dict for {name entry} $hold_cells {
  lassign $entry label group
  set repair [expr {$group eq "hold" ? $label : "$label ($group)"}]
  set classes {}
  foreach endpoint [sink_pins [$block findInst $name]] {
    set key [plain_name [join [lrange $endpoint 1 end] /]]
    dict lappend cell_endpoints $name $key
    if {![dict exists $endpoint_class $key]} {
      lassign [endpoint_class $endpoint] class string
      dict set endpoint_class $key $class
      dict set endpoint_object $key [endpoint_object $endpoint]
      dict set endpoint_string $key $string
    }
    lappend classes [dict get $endpoint_class $key]
    if {[lsearch -exact [lookup $endpoint_repairs $key {}] $repair] < 0} {
      dict lappend endpoint_repairs $key $repair
    }
  }
  set classes [lsort -unique $classes]
  if {[llength $classes] > 1} {
    dict incr mixed_cells [list [join $classes " and "]]
  }
  dict set cell_class $name [expr {[llength $classes] == 1 ? [lindex $classes 0] :
    [llength $classes] == 0 ? "no endpoint" : "several classes"}]
}

set class_cells [dict create]
set class_types [dict create]
dict for {name class} $cell_class {
  dict incr class_cells $class
  set master [[[$block findInst $name] getMaster] getName]
  dict set class_types $class $master [expr {[lookup $class_types $class $master 0] + 1}]
}
set class_endpoints [dict create]
set class_longest [dict create]
dict for {key class} $endpoint_class {
  dict incr class_endpoints $class
  dict set class_longest $class [expr {max([lookup $class_longest $class 0], [dict get $endpoint_string $key])}]
}
set classes [lsort [concat [dict keys $class_cells] [dict keys $class_endpoints]]]
set classes [lsort -unique $classes]
set rows {}
foreach class $classes {
  set types {}
  foreach {master number} [lsort -stride 2 -index 1 -integer -decreasing [lookup $class_types $class {}]] {
    lappend types "[string map {sg13g2_ {}} $master] $number"
  }
  lappend rows [list $class [lookup $class_cells $class 0] [lookup $class_endpoints $class 0] \
    [lookup $class_longest $class -] [join $types ", "]]
}
lappend rows [list total [dict size $cell_class] [dict size $endpoint_class] \
  [tcl::mathfunc::max 0 {*}[dict values $endpoint_string]] {}]
table "2. hold cells of $final_stage by endpoint class (cell types without sg13g2_)" \
  {class cells endpoints "longest string" "cell types"} $rows
table "2b. hold cells whose endpoints fall in several classes" {classes cells} [counted_rows $mixed_cells]

set repair_cells [dict create]
set repair_endpoints [dict create]
dict for {name entry} $hold_cells {
  lassign $entry label group
  dict incr repair_cells [list $label $group]
}
dict for {key repairs} $endpoint_repairs {
  foreach repair $repairs {
    dict incr repair_endpoints $repair
  }
}
set rows {}
foreach row [counted_rows $repair_cells] {
  lassign $row label group cells
  set repair [expr {$group eq "hold" ? $label : "$label ($group)"}]
  lappend rows [list $label $group $cells [lookup $repair_endpoints $repair 0]]
}
table "2c. endpoints reached by the hold cells of each stage" {stage group cells endpoints} $rows

# timing in both modes at each corner, with the constraints of the sign-off modes
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
set_mode func
read_sdc $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
foreach corner $::env(CORNERS) {
  set libraries [lmap library [get_libs *_${corner}_*] {get_name $library}]
  define_scene func_$corner -mode func -liberty $libraries
  define_scene shift_$corner -mode shift -liberty $libraries
}
set_mode func

# worst hold slack of every endpoint in one scene; a logic input takes the worst path through it
proc endpoint_slacks {scene} {
  global endpoint_object
  set slacks [dict create]
  set ends {}
  dict for {key entry} $endpoint_object {
    lassign $entry way object
    if {$way eq "to"} {
      lappend ends $object
      continue
    }
    set path [lindex [find_timing_paths -through $object -path_delay min -scenes $scene -sort_by_slack] 0]
    if {$path ne ""} {
      dict set slacks $key [get_property $path slack]
    }
  }
  foreach path [find_timing_paths -to $ends -path_delay min -scenes $scene -group_path_count 1000000 -endpoint_path_count 1] {
    set key [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
      dict set slacks $key $slack
    }
  }
  return $slacks
}

proc class_figures {slacks class} {
  global endpoint_class
  set values {}
  dict for {key each} $endpoint_class {
    if {$each eq $class && [dict exists $slacks $key]} {
      lappend values [dict get $slacks $key]
    }
  }
  if {[llength $values] == 0} {
    return {0 - -}
  }
  set values [lsort -real $values]
  set count [llength $values]
  set middle [expr {$count / 2}]
  set median [expr {$count % 2 ? [lindex $values $middle] :
    ([lindex $values $middle-1] + [lindex $values $middle]) / 2.0}]
  return [list $count [format %.3f [lindex $values 0]] [format %.3f $median]]
}

estimate_parasitics -placement
set built [dict create]
foreach mode {func shift} {
  dict set built $mode [endpoint_slacks ${mode}_$report_corner]
}

# Every hold cell goes, named one by one: remove_buffers without names takes every buffer, the tree's too.
set names [dict keys $hold_cells]
set cells {}
foreach name $names {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend cells [sta::db_to_sta_inst $inst]
  }
}
if {[llength $cells] != [llength $names]} {
  utl::error FLW 974 "hold cells: [llength $cells] of [llength $names] hold cells found, none removed"
}
if {[llength $cells] > 0} {
  unset_dont_touch $cells
  remove_buffers $cells
}
set left 0
foreach name $names {
  if {[$block findInst $name] ne "NULL"} {
    incr left
  }
}
utl::info FLW 975 "hold cells: [expr {[llength $names] - $left}] removed, $left left in place"
estimate_parasitics -placement
set bare [dict create]
foreach mode {func shift} {
  dict set bare $mode [endpoint_slacks ${mode}_$report_corner]
}

# cells that a repair turned into delay cells get their earlier size back
set restored 0
dict for {name master} $restore {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    incr restored [replace_cell [sta::db_to_sta_inst $inst] $master]
  }
}
utl::info FLW 977 "hold cells: $restored of [dict size $restore] resized cells given their earlier size"
estimate_parasitics -placement
set sized_back [dict create]
foreach mode {func shift} {
  dict set sized_back $mode [endpoint_slacks ${mode}_$report_corner]
}

set rows {}
foreach class [lsort -unique [dict values $endpoint_class]] {
  foreach mode {func shift} {
    set row [list $class $mode {*}[class_figures [dict get $bare $mode] $class]]
    foreach figures [list $sized_back $built] {
      lappend row {*}[lrange [class_figures [dict get $figures $mode] $class] 1 end]
    }
    lappend rows $row
  }
}
puts $report "3. hold slack (ns) at the $report_corner corner on placement estimates, worst and median per class:"
puts $report "   removed: [expr {[llength $names] - $left}] hold cells removed, $left left in place"
puts $report "   sized back: also $restored cells that a repair had made delay cells given their earlier size"
puts $report "   built: the layout as it stands"
table "" {class mode timed "removed worst" median "sized back worst" median "built worst" median} $rows

# table 4: endpoints that more than one repair reached, and cells that later stages changed
set repeats [dict create]
set repeat_classes [dict create]
set later_counts [dict create]
dict for {key repairs} $endpoint_repairs {
  if {[llength $repairs] < 2} {
    continue
  }
  set repairs [lsort -command {apply {{first second} {
    global labels
    set order [expr {[lsearch $labels [lindex $first 0]] - [lsearch $labels [lindex $second 0]]}]
    return [expr {$order != 0 ? $order : [string compare $first $second]}]
  }}} $repairs]
  dict incr repeats [list [join $repairs " + "]]
  dict incr repeat_classes [list [join $repairs " + "] [dict get $endpoint_class $key]]
}
table "4a. endpoints reached by hold cells of more than one repair ([dict size [dict filter $endpoint_repairs script {key repairs} {expr {[llength $repairs] > 1}}]] of [dict size $endpoint_repairs])" \
  {repairs endpoints} [counted_rows $repeats]
table "4b. the same endpoints by class" {repairs class endpoints} [counted_rows $repeat_classes]

# cells of a later repair that sit on endpoints an earlier one had reached
dict for {name entry} $hold_cells {
  lassign $entry label group
  set earlier {}
  foreach key [lookup $cell_endpoints $name {}] {
    foreach repair [dict get $endpoint_repairs $key] {
      if {[lsearch $labels [lindex $repair 0]] < [lsearch $labels $label]} {
        lappend earlier [lindex $repair 0]
      }
    }
  }
  foreach stage [lsort -unique $earlier] {
    dict incr later_counts [list $label $stage]
  }
}
table "4c. hold cells of a later stage on endpoints that an earlier stage repaired" \
  {"cells of" "on endpoints of" cells} [counted_rows $later_counts]

set rows {}
foreach row [counted_rows $sized_counts] {
  if {[is_hold [lindex $row 2]]} {
    lappend rows $row
  }
}
foreach row [counted_rows $removed_counts] {
  if {[is_hold [lindex $row 2]]} {
    lappend rows [list [lindex $row 0] [lindex $row 1] [lindex $row 2] "[lindex $row 3] removed" [lindex $row 4]]
  }
}
table "4d. hold cells that a later stage resized or removed" {"changed in" "added in" group change cells} $rows

close $report
utl::info FLW 976 "hold cells: written to $::env(HOLD_CELLS_REPORT)"
