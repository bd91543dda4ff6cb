export DESIGN_NAME = chakwal
export DESIGN_NICKNAME = chakwal
export PLATFORM = ihp-sg13g2

# design
export VERILOG_FILES = $(sort $(wildcard $(DESIGN_HOME)/rtl/*.sv))
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/chakwal.v
export SDC_FILE = $(FLOW_SDC)

# libraries, with the banks and the pads at both corners
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(WORK_HOME)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(WORK_HOME)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds
export DONT_USE_CELLS = sg13g2_IOPad* sg13g2_decap_* sg13g2_fill_*

# floorplan
export TARGET_UTILIZATION = 52
export SUPPLY_RING_MARGIN = 40
export PRE_FLOORPLAN_TCL = $(DESIGN_HOME)/flow/floorplan.tcl
export FOOTPRINT_TCL = $(DESIGN_HOME)/flow/pad_ring.tcl
export MAKE_TRACKS = $(DESIGN_HOME)/flow/tracks.tcl
export FASTROUTE_TCL = $(DESIGN_HOME)/flow/route_layers.tcl
export REMOVE_ABC_BUFFERS = 1

# banks, keep-outs and boundary registers
export MACRO_PLACE_HALO = 25 25
# the placer counts a partial blockage as fixed area of (100 - max density) percent,
# so 85 leaves the adder trees 45% under a placement density of 0.60
export CORRELATOR_MAX_DENSITY = 85
export MACRO_PLACEMENT_TCL = $(DESIGN_HOME)/flow/macros.tcl

# power grid
# CORE_STRAP_PITCH: the TopMetal1 straps that the Metal1 rails reach through their via stacks
export PDN_TCL = $(DESIGN_HOME)/flow/pdn.tcl
export CORE_STRAP_PITCH = 120.0
export POST_PDN_TCL = $(DESIGN_HOME)/flow/pad_straps.tcl

# scan: flops swapped after the floorplan; after global placement the spare clusters go in
# and the chains are stitched by place
export POST_FLOORPLAN_TCL = $(DESIGN_HOME)/flow/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_HOME)/flow/post_global_place.tcl
export SCAN_CHAINS = 16
# 17 clusters of 23 cells, 2% of the logic cells
export SPARE_CLUSTERS = 17

# placement
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PLACE_DENSITY = 0.60
export DONT_BUFFER_PORTS = 1
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export PRE_DETAIL_PLACE_TCL = $(DESIGN_HOME)/flow/legalize.tcl

# clock tree
# The Liberty fanout limit of 8 binds the leaves of the tree. CTS_ARGS replaces the cluster size, so
# it is repeated there. The tree builder buffers long clock wires from the pads by itself, and a
# buffer distance only made the core_clk tree deeper (36 levels against 17, 3.1 ns of latency
# against 2.2). Hold is repaired in the ECO stage alone; the setup repair of the floorplan stage
# still reads HOLD_SLACK_MARGIN for the ends that it touches.
export HOLD_SLACK_MARGIN = 0.1
export BANK_HOLD_TARGET = 0.15
export CTS_CLUSTER_SIZE = 8
CTS_MAX_SKEW = 0.15
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -max_skew $(CTS_MAX_SKEW) -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export TIMING_SDC = $(FLOW_SDC)
export FUNC_SDC = $(DESIGN_HOME)/constraints/func_fast.sdc
export SHIFT_SDC = $(DESIGN_HOME)/constraints/shift.sdc
export POST_CTS_TCL = $(DESIGN_HOME)/flow/clock_tree.tcl
# setup that the late-clocked ready capture registers must show at slow, on placement estimates
export READY_SETUP_TARGET = 0.35

# hold ECO on the routed database, on extracted parasitics in both modes at both corners
export ECO_HOLD_MARGIN = 0.13
export ECO_PASSES = 3
export ECO_SETUP_MARGIN = 0.1
# sign-off's minimum and maximum RC corners scale the nominal extraction's capacitance by these factors
export ECO_CAP_SCALE = fast 0.88 slow 1.12

# global route
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_HOME)/flow/repair_setup.tcl

# route and finish
export DECAP_CELLS = sg13g2_decap_8 sg13g2_decap_4
export PRE_DETAIL_ROUTE_TCL = $(DESIGN_HOME)/flow/decap.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export PRE_FINAL_REPORT_TCL = $(DESIGN_HOME)/flow/final_ports.tcl

# outline fixed at RTL freeze: 52% of the synthesized cells, registers at scan-twin size, and the ten banks
export DIE_AREA = 0 0 2208 3320
export CORE_AREA = 360 362.88 1848 2959.74
