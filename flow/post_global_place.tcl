# spare cells go in before the stitch, so that their flops join the chains
source $::env(DESIGN_HOME)/flow/spares.tcl
source $::env(DESIGN_HOME)/flow/scan_stitch.tcl
