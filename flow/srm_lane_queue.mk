# DESIGN
# The lane with its write queue, for A0 to T0. It is laid out again inside the lane abstract that the released
# tops hold: the same die, pins and grid. The lane's settings are A0's but where set below.
include flow/srm_lane.mk
DESIGN_TOP := srm_lane
DESIGN_JSON := designs/srm_lane_queue.json
SDC_LEVEL := srm_lane
SYNTH_PREREQUISITES := queue_sources
export CLOCK_PERIOD = 1081.1
PERIODS := 1081.1

# FLOORPLAN
FLOORPLAN_TCL = $(SCRIPTS_DIR)/floorplan_held.tcl
export FLOORPLAN_DEF ?= $(CURDIR)/build/srm_lane/12_final.def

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
# The port registers behind a clock gate (the update registers) are brought to the registers' mean, which
# the top's 30 ps limit on port registers needs: behind the gate as the tree builder hung it they were 18 ps
# late at SS, and 33 ps from the block's flat mean in A0's chip (run Q1).
CLOCK_TREE_TCL = $(SCRIPTS_DIR)/port_gate_tree.tcl
CLOCK_TREE_INPUTS = $(SCRIPTS_DIR)/clock_tree.tcl
export CTS_PORT_GATE_MARGIN = 8
export CTS_PORT_GATE_CANDIDATES = 8

# TIMING REPAIR
# The layout serves the 925 MHz steppings, so setup keeps a margin for the routed wires alone. Hold aims 2 ps
# higher than A0's lane, whose margin of 10 ps left 8.6 ps at FF on the queue's netlist once routed (run H1).
export SETUP_SLACK_MARGIN = 30
export HOLD_SLACK_MARGIN = 12
