# DESIGN
# E0's lane is the E0 RTL laid out again inside D0's lane abstract: the same die, pins and grid, so that the
# tops take it as they are. The lane's settings are A0's but where set below.
include flow/srm_lane.mk
DESIGN_TOP := srm_lane
DESIGN_JSON := designs/srm_lane_e0.json
SDC_LEVEL := srm_lane
SYNTH_PREREQUISITES := e0_sources
export CLOCK_PERIOD = 1081.1
PERIODS := 1081.1

# FLOORPLAN
FLOORPLAN_TCL = $(SCRIPTS_DIR)/floorplan_held.tcl
export FLOORPLAN_DEF ?= $(CURDIR)/build/srm_lane_d0/4_final.def

# SPARES
# Groups as on D0's partitions, in proportion to the lane's cells after global placement
SPARES_TCL = $(SCRIPTS_DIR)/lane_spares.tcl
SPARES_INPUTS = $(SCRIPTS_DIR)/spares_placed.tcl
export PLACE_SPARE_CELLS = NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R TIELOx1_ASAP7_75t_R \
  AO22x1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R
export PLACE_SPARE_SHARE_PCT = 1.4
export PLACE_SPARE_LIMIT_PCT = 2
export PLACE_SPARE_BIN = 20

# CLOCK TREE
# The E0 wrappers clock each SRAM through a gate of its own, which is hung on the tree with a leaf buffer
CLOCK_TREE_TCL = $(SCRIPTS_DIR)/sram_gate_tree.tcl
CLOCK_TREE_INPUTS = $(SCRIPTS_DIR)/clock_tree.tcl

# TIMING REPAIR
# E0 has no faster stepping to leave room for, so setup keeps a margin for the routed wires alone. Hold aims
# 2 ps higher than A0's lane, whose margin of 10 ps left 8.6 ps at FF on this netlist once routed.
export SETUP_SLACK_MARGIN = 30
export HOLD_SLACK_MARGIN = 12
