# The board's driving cells would be counted into every arc of a view, and an
# integrator adds its own drivers, so the views read the constraints without
# them. The input transition is then set by the caller.
proc source_without_driving_cells {sdc} {
  rename ::set_driving_cell ::board_set_driving_cell
  proc ::set_driving_cell {args} {}
  catch {uplevel #0 [list source $sdc]} message options
  rename ::set_driving_cell {}
  rename ::board_set_driving_cell ::set_driving_cell
  return -options $options $message
}
