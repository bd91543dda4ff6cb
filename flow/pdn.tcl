# supply pins of cells, banks and pads
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core ring fed from the ten core supply pads
# The kit spaces TopMetal2 lines wider than 5 um by 5 um over a run of more than 50 um, so the north and
# south sides of the ring are 5 um apart. TopMetal1 has no such rule and keeps 3 um.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 15.0 -spacings {3.0 5.0} \
  -core_offsets 4.0 -connect_to_pads

# rails and top mesh
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 10.0 -pitch $::env(CORE_STRAP_PITCH) -offset 30.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 120.0 -offset 30.0 -extend_to_core_ring

# a rail crossing carries tens of microamperes, so small via stacks leave Metal2 to Metal5 to the router
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_rows 1 -max_columns 2
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# banks: Metal5 straps over each bank cross its Metal4 supply pins and stop at its edges, out of the channels
set bank_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "BLOCK" && $master ni $bank_masters} {
    lappend bank_masters $master
  }
}
define_pdn_grid -name banks -macro -cells $bank_masters -grid_over_boundary \
  -voltage_domains CORE -halo 0
add_pdn_stripe -grid banks -layer Metal5 -width 4.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}
