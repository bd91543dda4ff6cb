foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

# worst slack of one kind of check through a set of pins or cells, or none
proc worst {direction objects path_delay} {
  set paths [find_timing_paths $direction $objects -path_delay $path_delay -group_path_count 100000 -endpoint_path_count 1]
  set worst {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc arrival {pin} {
  return [get_property $pin [expr {$::env(CORNER) eq "fast" ? "arrival_min_rise" : "arrival_max_rise"}]]
}

# banks, their input registers and their capture registers by bank number
set banks [dict create]
foreach cell [get_cells -hierarchical *] {
  set name [get_full_name $cell]
  if {![regexp {g_bank\\?\[(\d+)\\?\]\.u_bank\.(u_sram$|address_q|read_data)} $name -> number kind]} {
    continue
  }
  dict lappend banks $number [list $kind $cell]
}
if {[dict size $banks] == 0} {
  puts "bank stages: CANNOT RUN, no bank found"
  exit 2
}
# setup of the three stages at slow, hold at fast
if {$::env(CORNER) eq "fast"} {
  set check min
  set labels {"input hold" "capture hold" "mux hold"}
} else {
  set check max
  set labels {"input setup" "read setup" "mux setup"}
}
puts [format "corner %s" $::env(CORNER)]
puts [format "%-6s %8s %8s %12s %12s %12s" bank lead lag {*}$labels]
foreach number [lsort -integer [dict keys $banks]] {
  set bank {}
  set address {}
  set capture {}
  foreach entry [dict get $banks $number] {
    lassign $entry kind cell
    switch $kind {
      u_sram { set bank $cell }
      address_q { lappend address $cell }
      read_data { lappend capture $cell }
    }
  }
  set inputs [get_pins -of_objects $bank -filter "direction == input && is_clock == 0"]
  set bank_clock [get_pins -of_objects $bank -filter "name == A_CLK"]
  set launch_clock [get_pins -of_objects $address -filter "is_clock == 1"]
  set capture_clock [get_pins -of_objects $capture -filter "is_clock == 1"]
  set capture_data [get_pins -of_objects $capture -filter "name == D"]
  if {[llength $launch_clock] == 0 || [llength $capture] != 64} {
    puts "bank stages: CANNOT RUN, bank $number has [llength $launch_clock] address registers and [llength $capture] capture registers"
    exit 2
  }

  # lead: how much earlier the bank's clock arrives than its input registers'; lag: how much later the
  # capture registers' clock arrives than the input registers'
  set reference [arrival [lindex $launch_clock 0]]
  set lead [expr {$reference - [arrival $bank_clock]}]
  set lag [expr {[arrival [lindex $capture_clock 0]] - $reference}]
  set figures [list [worst -to $inputs $check] [worst -to $capture_data $check] [worst -from $capture $check]]
  if {{} in $figures} {
    puts "bank stages: CANNOT RUN, bank $number has a stage with no path"
    exit 2
  }
  puts [format "%-6s %8.3f %8.3f %+12.3f %+12.3f %+12.3f" $number $lead $lag {*}$figures]
}
