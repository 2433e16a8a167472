# DESIGN
# T0 lays out the top of the D1 RTL again for the tall slot, around D0's partitions. It starts from the D1
# synthesis, so the top's module and constraints are the top's.
DESIGN_TOP := srm_top
SYNTH_FROM := d1_synth-srm_top
SYNTH_NETLIST_FROM = $(CURDIR)/build/srm_top_d1/synth.v
SDC_LEVEL := srm_top_t0
DESIGN_JSON := designs/srm_top_d1.json
export CLOCK_PERIOD = 1081.1
PERIODS := 1081.1
export RESET_PORTS = rst_n axi_rst_n

# PARTITIONS
# D0's layouts and views, reached through a folder of links that gives each level the name of its views
PARTITION_LEVELS = srm_xlate srm_lane
BUILD_PARTITIONS := 0
SYNTH_PREREQUISITES := t0_partitions
PARTITION_BUILD = $(CURDIR)/build/t0_partitions
ADDITIONAL_LEFS = $(foreach level,$(PARTITION_LEVELS),$(PARTITION_BUILD)/$(level)/views/$(level).lef)
ADDITIONAL_LIBS = $(foreach level,$(PARTITION_LEVELS),$(PARTITION_BUILD)/$(level)/views/$(level)_SS.lib)
ADDITIONAL_GDS = $(foreach level,$(PARTITION_LEVELS),$(PARTITION_BUILD)/$(level)/4_final.gds)
export PARTITION_BUILD

# FLOORPLAN
# Two rows of three slots around a strip at mid-height; the north row is mirrored so that every partition's
# signal pins face the strip. The derivation of the channels, margins and strip is in the plan's T0 outline.
export DIE_AREA = 0 0 200 372
export CORE_MARGIN = 1.08
export MACRO_PLACEMENT_TCL = $(SCRIPTS_DIR)/t0_macros.tcl
export MACRO_ARRANGEMENT ?= output_northeast
export PARTITION_CHANNEL = 6.0
export PARTITION_SOUTH_CLEARANCE = 2.24
export PARTITION_NORTH_CLEARANCE = 2.24
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export OUTPUT_SIDE_CELLS = g_lane* u_arbiter* u_output* u_counters* u_ecc_error*
export OUTPUT_SIDE_HEIGHT = 90
export OUTPUT_STAGE_CELLS = u_output* u_counters.event*
export OUTPUT_STAGE_SIZE = 30

# PINS
# Every port group is given its span of an edge by the macro script
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
export PINS_SOUTH =
export PINS_EAST =
export PINS_WEST =
export PINS_NORTH =
export PINS_UPDATE_SPAN = 60

# POWER GRID
export PDN_TCL = $(SCRIPTS_DIR)/top_pdn.tcl
export PARTITION_ORDER = srm_xlate srm_lane

# TAPS
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE = 25

# SCAN
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_CHAINS = clk {30 31 32 33 34 35} axi_clk {36}
# The output side is held to its slot once the scan flops, which are new instances, stand
SCAN_TCL = $(SCRIPTS_DIR)/t0_scan.tcl
SCAN_INPUTS = $(SCRIPTS_DIR)/scan_swap.tcl

# PLACEMENT
export PLACE_SITE = asap7sc7p5t
export PLACE_DENSITY = 0.50

# SPARES
# Groups as on D0's top, in proportion to the top's cells after global placement
SPARES_TCL = $(SCRIPTS_DIR)/t0_spares.tcl
SPARES_INPUTS = $(SCRIPTS_DIR)/spares_placed.tcl
export PLACE_SPARE_CELLS = NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R TIELOx1_ASAP7_75t_R \
  AO22x1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R
export PLACE_SPARE_SHARE_PCT = 1.4
export PLACE_SPARE_LIMIT_PCT = 2
export PLACE_SPARE_BIN = 20

# CLOCK TREE
CLOCK_TREE_TCL = $(SCRIPTS_DIR)/top_clock_tree.tcl
CLOCK_TREE_INPUTS = $(foreach level,$(PARTITION_LEVELS),$(PARTITION_BUILD)/$(level)/views/$(level)_SS.latency)
export CLOCK_PORT = clk
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
export CTS_AXI_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export CTS_MAX_SLEW = 50
export CTS_MAX_SKEW = 25
# Translation is balanced 10 ps early: its port registers arrive up to 28 ps after its mean at SS, and with
# its pin 6 ps after the reference they stood 32 ps from the design's mean. D0's top, 10 ps early, gave 25 ps.
export CTS_PARTITION_LEAD = srm_xlate 10.0

# TIMING REPAIR
# T0 has no faster stepping to leave room for, so setup keeps a margin for the routed wires alone
export SETUP_SLACK_MARGIN = 30
# The repair aims 15 ps above the hold uncertainty. It reaches about 8 ps on the AXI inputs at global route, and
# routing takes 4 to 7 ps of that back; aimed at 8 ps, the routed AXI inputs kept 1.3 ps at FF.
export HOLD_SLACK_MARGIN = 15
export HOLD_CELLS = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*

# ROUTING
export MIN_ROUTING_LAYER = M2
export MIN_CLOCK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export ROUTE_ITERATIONS = 64
export ROUTE_LAYER_ADJUSTMENTS = M2 0.20 M3 0.15 M4 0.10 M5 0.15 M6 0.10 M7 0.15

# FILL
export FILL_CELLS = $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# PARTITION VIEWS BY CORNER
TOP_CORNER_STAGES = clock_tree repair_timing global_route detail_route final timing_routed
$(TOP_CORNER_STAGES): private export SLOW_LIB_FILES := $(SLOW_LIB_FILES) $(ADDITIONAL_LIBS)
$(TOP_CORNER_STAGES): private export FAST_LIB_FILES := $(FAST_LIB_FILES) $(subst _SS.lib,_FF.lib,$(ADDITIONAL_LIBS))
$(TOP_CORNER_STAGES): private export ADDITIONAL_LIBS :=

# PARTITION LINKS
.PHONY: t0_partitions congestion_map
t0_partitions:
	@mkdir -p $(PARTITION_BUILD)
	@for level in $(PARTITION_LEVELS); do \
	  test -s $(CURDIR)/build/$${level}_d0/4_final.gds -a -s $(CURDIR)/build/$${level}_d0/views/$${level}_FF.lib \
	    || { echo "D0's $$level is not built (make d0_partition-$$level)" >&2; exit 1; }; \
	  ln -sfn $(CURDIR)/build/$${level}_d0 $(PARTITION_BUILD)/$$level; done

congestion_map:
	@CONGESTION_DB=$(RESULTS_DIR)/9_global_route.odb \
	  CONGESTION_PICTURE=$(RESULTS_DIR)/pictures/congestion.png \
	  CONGESTION_SCALE=3 $(PNR) $(SCRIPTS_DIR)/top_congestion_map.tcl > $(LOG_DIR)/congestion_map.log 2>&1 \
	  || { tail -5 $(LOG_DIR)/congestion_map.log; exit 1; }
	@tail -1 $(LOG_DIR)/congestion_map.log
