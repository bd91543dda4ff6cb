# Repair behind the tree and after global route keeps to setup. Hold is repaired once, in the ECO
# stage, on the extraction of the routed layout, since the estimates before it read the short paths
# into the banks about 0.2 ns slower than extraction does. Setup repair also pads the hold of ends
# that it touches; with this margin it still padded three after global route in release 1.1.
proc ::repair_timing_helper {args} {
  repair_timing -setup -hold_margin -10 -repair_tns $::env(TNS_END_PERCENT) {*}$args -verbose
}
