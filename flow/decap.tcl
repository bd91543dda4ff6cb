# decoupling cells ahead of the plain fillers
# They go in before detailed routing, so that pin access keeps clear of their Metal1. Gaps too
# narrow for them take plain fillers now. Rows stop at the banks' keep-outs, so none lands there.
filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
global_connect
