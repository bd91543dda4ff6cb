# six-buffer derivative: the parent's settings, with its own outline, bank column, spares and bank clock leads
include $(DESIGN_HOME)/flow/config.mk

# floorplan
# The pad columns set the height, as in the parent. The width is the wider of 52% utilization and the
# bank column with its halos and two routing strips, measured at the first global route.
export TARGET_UTILIZATION = 49
export DIE_AREA = 0 0 1776 3320
export CORE_AREA = 360 362.88 1416 2959.74

# bank column centred both ways, so that both strips carry channel traffic and logic fills both ends
export BANK_COLUMN_WEST = 0.5
export BANK_COLUMN_SOUTH = 0.5

# The correlator lies in the north field, outside the parent's lower-density area, and its rails carried
# up to 54% of the LEF limit at the fast grade between straps 120 um apart. Straps at half that pitch
# halve the run of rail that each via stack collects.
export CORE_STRAP_PITCH = 60.0

# spares: 15 clusters of 23 cells, 2% of the logic cells; the fields north and south of the column
# count as regions of their own, and the trunk drops straight from its pad
export SPARE_CLUSTERS = 15
export SPARE_NORTH_SOUTH = 1
export SPARE_TRUNK = pad

# clock tree
# Each bank's lead goes past the level that hold needs while the worse of its read and input setup at
# slow still improves, since a lead chosen by hold alone left the read side the least margin.
export BANK_LEAD = balance

# hold ECO
# The ECO's extraction read the shift mode's paths from the sym_clk and spi_sck registers into core_clk
# registers up to 0.046 ns more hopeful than sign-off's, which left them at +0.084 ns against the 0.10 ns
# target with the parent's 0.13 ns margin.
export ECO_HOLD_MARGIN = 0.16
