# The timing model writer relates a clock-to-output arc or an input check only
# to a clock that is defined on a port of the die. The east registers and
# out_clk run on core_clk_div2, which the functional constraints define on the
# clock mux, so the model would carry no east arcs. The divided clock is
# therefore also defined on the core_clk port and stopped there, which relates
# every east arc to core_clk without changing any delay. Its edges fall on
# alternate rising edges of core_clk.
create_generated_clock -name core_clk_div2 -add -source [get_ports core_clk] -master_clock core_clk \
  -divide_by 2 [list $east_mux [get_ports core_clk]]
set_sense -type clock -stop_propagation -clocks [get_clocks core_clk_div2] [get_ports core_clk]

# redefinition clears the propagated flag
set_propagated_clock [get_clocks core_clk_div2]

# out_clk only serves as the reference of the east port delays, which the
# model writer sets aside, and it would only give arcs from out_clk to itself.
delete_generated_clock [get_clocks out_clk]
