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

# one line for each pair of clock domains: register ends, worst setup and hold, and the worst hold ends
set pairs {{sym_clk core_clk} {spi_sck core_clk} {core_clk sym_clk} {core_clk spi_sck}}
puts [format "corner %s" $::env(CORNER)]
puts [format "%-20s %6s %10s %10s" {from -> to} ends setup hold]
set found 0
foreach pair $pairs {
  lassign $pair from to
  set launch [all_registers -clock $from]
  set capture [all_registers -clock $to -data_pins]
  set worst {}
  set ends {}
  foreach path_delay {max min} {
    set paths [find_timing_paths -from $launch -to $capture -path_delay $path_delay -group_path_count 100000 -endpoint_path_count 1]
    set slack {}
    foreach path $paths {
      set value [get_property $path slack]
      if {$slack eq {} || $value < $slack} {
        set slack $value
      }
      if {$path_delay eq "min"} {
        lappend ends [list $value [get_full_name [get_property $path endpoint]]]
      }
    }
    lappend worst $slack
  }
  if {[llength $ends] == 0} {
    puts "shift crossings: CANNOT RUN, no path from $from to $to"
    exit 2
  }
  incr found
  puts [format "%-20s %6d %10.3f %10.3f" "$from -> $to" [llength $ends] {*}$worst]
  foreach end [lrange [lsort -real -index 0 $ends] 0 2] {
    puts [format "    %-60s %10.3f" [lindex $end 1] [lindex $end 0]]
  }
}
