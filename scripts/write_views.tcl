# one corner a session, so that each timing view keeps its own corner's delays
foreach library $::env(CORNER_LIBS) {
  read_liberty $library
}
read_db $::env(ODB_FILE)
set views $::env(VIEWS)
set corner $::env(CORNER)

# parasitics from the kit's extraction rules, which are nominal
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
if {$corner eq "slow"} {
  write_spef $views/chakwal.spef
}

# functional timing of the grade that the layout is built for; the board's driving cells would be counted into every arc
set ::clock_tree_built 1
source $::env(VIEW_SDC)
set_input_transition 0.0 [all_inputs]
write_timing_model -library_name chakwal_$corner $views/chakwal_$corner.lib

# corner-free views, written once
if {$corner eq "slow"} {
  write_abstract_lef $views/chakwal.lef
  write_verilog -remove_cells {bondpad_70x70 sg13g2_fill_* sg13g2_Filler* sg13g2_Corner} $views/chakwal.v
  write_sdc $views/chakwal_func.sdc
}
