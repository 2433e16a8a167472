# SYNTHESIS
export RESET_PORTS = rst_n axi_rst_n
BLACKBOXES = srm_xlate srm_lane

# PARTITIONS
PARTITION_LEVELS = srm_xlate srm_lane
PARTITION_BUILD ?= $(CURDIR)/build
ADDITIONAL_LEFS = $(foreach level,$(PARTITION_LEVELS),$(PARTITION_BUILD)/$(level)/views/$(level).lef)
ADDITIONAL_LIBS = $(foreach level,$(PARTITION_LEVELS),$(PARTITION_BUILD)/$(level)/views/$(level)_SS.lib)

# FLOORPLAN
# The north strip is 23.7 um high. At 21.7 um (a 198 um die) the global route kept five edges one track over
# capacity in the strip above the west end of lane 2, where the update queues and the arbiter meet the buses.
export DIE_AREA = 0 0 370 200
export CORE_MARGIN = 1.08
export MACRO_PLACEMENT_TCL = $(SCRIPTS_DIR)/top_macros.tcl
export PARTITION_ORDER = srm_xlate srm_lane
# place_macro snaps the partitions to the placement grid, which widened one channel to 12.11 um at 12.0
export PARTITION_CHANNEL = 11.8
export PARTITION_SOUTH_CLEARANCE = 3.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0

# PINS
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
export PINS_SOUTH = scan_*
export PINS_EAST = upd_*
export PINS_WEST = sack_* seg_*
export PINS_NORTH = *

# POWER GRID
export PDN_TCL = $(SCRIPTS_DIR)/top_pdn.tcl

# TAPS
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE = 25

# SCAN
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_CHAINS = clk {30 31 32 33 34 35} axi_clk {36}

# PLACEMENT
export PLACE_SITE = asap7sc7p5t
# Cells spread further along the strip than at 0.55, where the routes piled up over lanes 1 to 3. At 0.40 the
# output stage's select net, with 96 loads, became a chain of nine buffers and missed setup by 78 ps.
export PLACE_DENSITY = 0.50

# CLOCK TREE
# clk and axi_clk are built in one session with LVT buffers on M4 to M7. The partitions' pins are clocked ahead
# of the top's registers by the trees that their views give, then delayed to their registers' mean latency, and
# axi_clk is delayed to clk's mean latency.
CLOCK_TREE_TCL = $(SCRIPTS_DIR)/top_clock_tree.tcl
CLOCK_TREE_INPUTS = $(foreach level,$(PARTITION_LEVELS),$(PARTITION_BUILD)/$(level)/views/$(level)_SS.latency)
export PARTITION_BUILD
export CLOCK_PORT = clk
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
export CTS_AXI_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export CTS_MAX_SLEW = 50
export CTS_MAX_SKEW = 25

# TIMING REPAIR
# Setup keeps what the faster stepping will take from every path, with some to spare. Input ports and partition
# inputs need hold buffers, since the budgets count from the registers' mean latency of about 350 ps at SS,
# whose derates alone open 30 to 40 ps; the delay cells are freed for that. The hold margin covers the 5 to 6 ps
# that the routed crossings between clk and axi_clk lose against their global routes, with no repair after routing.
export SETUP_SLACK_MARGIN = 60
export HOLD_SLACK_MARGIN = 8
export HOLD_CELLS = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*

# ROUTING
export MIN_ROUTING_LAYER = M2
export MIN_CLOCK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export ROUTE_ITERATIONS = 64
# The strip carries about 390 bus nets on straight M4 and M6 tracks, which need less of the reserve that the
# rows' pin access takes; with the partitions' 0.25 the global route overflowed at the strap vias.
export ROUTE_LAYER_ADJUSTMENTS = M2 0.20 M3 0.15 M4 0.10 M5 0.15 M6 0.10 M7 0.15

# FILL
# Fillers of each threshold flavour, so that every gap has one of its neighbours' implant
export FILL_CELLS = $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# GDS
ADDITIONAL_GDS = $(foreach level,$(PARTITION_LEVELS),$(PARTITION_BUILD)/$(level)/12_final.gds)

# PARTITION VIEWS BY CORNER
# The stages that load the slow and the fast corner together take each corner's views of the partitions.
TOP_CORNER_STAGES = clock_tree repair_timing global_route detail_route final timing_routed
$(TOP_CORNER_STAGES): private export SLOW_LIB_FILES := $(SLOW_LIB_FILES) $(ADDITIONAL_LIBS)
$(TOP_CORNER_STAGES): private export FAST_LIB_FILES := $(FAST_LIB_FILES) $(subst _SS.lib,_FF.lib,$(ADDITIONAL_LIBS))
$(TOP_CORNER_STAGES): private export ADDITIONAL_LIBS :=

.PHONY: congestion_map

# Congestion map of the final global route
congestion_map:
	@CONGESTION_DB=$(RESULTS_DIR)/9_global_route.odb \
	  CONGESTION_PICTURE=$(RESULTS_DIR)/pictures/congestion.png \
	  CONGESTION_SCALE=3 $(PNR) $(SCRIPTS_DIR)/top_congestion_map.tcl > $(LOG_DIR)/congestion_map.log 2>&1 \
	  || { tail -5 $(LOG_DIR)/congestion_map.log; exit 1; }
	@tail -1 $(LOG_DIR)/congestion_map.log
