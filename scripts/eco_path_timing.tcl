foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

# the router registers whose inputs the replay-flag ECO rewires, grouped by what they hold
set groups {
  "header decisions" {stored drop_scid drop_vcid drop_full count_gap update_valid storing write_valid write_first}
  "count and VCID update" {update_count update_vcid}
  "tag and data word" {write_data}
  "clock gate enables" {u_tag_gate u_update_gate u_write_data_gate}
}

proc worst {pins path_delay} {
  set worst none
  foreach path [find_timing_paths -to $pins -path_delay $path_delay -group_path_count 1000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

puts "corner $::env(CORNER), mode $::env(MODE), sign-off parasitics"
puts [format "%-24s %6s %10s %10s" group pins setup hold]
foreach {name registers} $groups {
  set pins {}
  foreach register $registers {
    foreach cell [get_cells -quiet "u_core.u_router.$register*"] {
      foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        if {[lindex [split [get_full_name $pin] /] end] in {D GATE}} {
          lappend pins $pin
        }
      }
    }
  }
  puts [format "%-24s %6d %10s %10s" $name [llength $pins] [worst $pins max] [worst $pins min]]
}
