set platform $::env(PLATFORM_DIR)
set reports $::env(SYNTH_REPORTS)

set_thread_count $::env(NUM_CORES)

# libraries, the product's bank macro last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $platform/lib/$::env(SYNTH_SRAM)_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/$::env(SYNTH_SRAM).lef
source $platform/setRC.tcl

# pads, decap, fill and the platform's barred cells stay out of mapping
set_dont_use {sg13g2_IOPad* sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2}

# settings
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -shared
set_port_buffer -none
set_design_rules -same_polarity -keep_tap_names
set_register_policy keep
set_keep_registers

# the pads drive the ports, and placement rebuilds the buffer trees left here
set_layout_estimate -no_port_buffers

# the product's defines, such as the buffer count of the derivative
set defines {}
foreach define $::env(SYNTH_DEFINES) {
  lappend defines -define $define
}
read_rtl -top $::env(SYNTH_TOP) {*}$defines -ignore_assertions {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# every pad stays, also one whose input nothing reads yet
set_dont_touch [get_cells {u_pad_* g_pad_*}]

# the inner stages guide the equivalence check
synthesize -stages $reports/stages
write_netlist -flat -paths $::env(SYNTH_NETLIST)

report_results > $reports/synth_results.txt
report_estimate > $reports/synth_estimate.txt
report_cell_usage -flat > $reports/synth_cells_by_master.txt

# cell classes
set classes {logic buffer tie register pad macro}
foreach class $classes {
  set count($class) 0
  set area($class) 0.0
}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[string match sg13g2_IOPad* $master]} {
    set class pad
  } elseif {[get_property $cell is_macro]} {
    set class macro
  } elseif {[string match sg13g2_tie* $master]} {
    set class tie
  } elseif {[get_property $cell is_buffer]} {
    set class buffer
  } elseif {[regexp {^sg13g2_(s?df|dl)} $master]} {
    set class register
  } else {
    set class logic
  }
  incr count($class)
  set area($class) [expr {$area($class) + [get_property $cell area]}]
}

set out [open $reports/synth_cells.txt w]
puts $out [format "%-28s %8s %14s" class cells area_um2]
set logic_cells [expr {$count(logic) + $count(register)}]
set logic_area [expr {$area(logic) + $area(register)}]
puts $out [format "%-28s %8d %14.1f" "logic (registers included)" $logic_cells $logic_area]
puts $out [format "%-28s %8d %14.1f" "  of which registers" $count(register) $area(register)]
puts $out [format "%-28s %8d %14.1f" buffers $count(buffer) $area(buffer)]
puts $out [format "%-28s %8d %14.1f" ties $count(tie) $area(tie)]
set std_cells [expr {$logic_cells + $count(buffer) + $count(tie)}]
set std_area [expr {$logic_area + $area(buffer) + $area(tie)}]
puts $out [format "%-28s %8d %14.1f" "standard cells" $std_cells $std_area]
puts $out [format "%-28s %8d %14.1f" macros $count(macro) $area(macro)]
puts $out [format "%-28s %8d %14.1f" pads $count(pad) $area(pad)]
puts $out [format "%-28s %8d %14.1f" total [expr {$std_cells + $count(macro) + $count(pad)}] \
  [expr {$std_area + $area(macro) + $area(pad)}]]
close $out
