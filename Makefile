SHELL := /bin/bash
.DEFAULT_GOAL := help
.SHELLFLAGS := -eo pipefail -c
export FLOW_HOME ?= /opt/orfs/flow

include flow/platform.mk
include tools/tools.mk
include tools/checks.mk
include murphi/model.mk
include formal/mutants.mk
include eco/d0.mk
include eco/d1.mk
include flow/t0.mk
include eco/queue.mk
include eco/e0.mk
include eco/e0_pulse.mk

LEVELS := srm_lane srm_xlate srm_top
LEVEL ?= srm_lane

.PHONY: help
help:
	@echo "make STAGE-LEVEL, with LEVEL one of $(LEVELS) and STAGE one of:"
	@echo "  synth floorplan pdn taps scan global_place detail_place clock_tree repair_timing global_route"
	@echo "  detail_route fill final timing timing_routed views check_floorplan pictures flow ci"
	@echo "make test_check_floorplan test_flow_gates"

# Every STAGE-LEVEL target runs STAGE with that level's settings alone, none left over from the level that
# called it
LEVEL_VARIABLES := $(sort $(shell sed -n 's/^export \([A-Z_0-9]*\) *[?:]*=.*/\1/p' flow/srm_*.mk) \
  VERILOG_FILES BLACKBOXES ADDITIONAL_LEFS ADDITIONAL_LIBS PARTITION_LEVELS PARTITION_BUILD)
RUN_LEVEL = env $(addprefix -u ,$(LEVEL_VARIABLES)) $(MAKE) --no-print-directory

$(addprefix %-,srm_lane):
	@$(RUN_LEVEL) LEVEL=srm_lane $*
$(addprefix %-,srm_xlate):
	@$(RUN_LEVEL) LEVEL=srm_xlate $*
$(addprefix %-,srm_top):
	@$(RUN_LEVEL) LEVEL=srm_top $*
$(addprefix %-,srm_top_t0):
	@$(RUN_LEVEL) LEVEL=srm_top_t0 $*
$(addprefix %-,srm_lane_e0):
	@$(RUN_LEVEL) LEVEL=srm_lane_e0 $*
$(addprefix %-,srm_lane_queue):
	@$(RUN_LEVEL) LEVEL=srm_lane_queue $*

# ---------------------------------------------------------------------------------------------------------
# LAYOUT FLOW
# Each stage runs in a session of its own and leaves a checkpoint; a stage whose inputs hash as at its last
# run is kept.
# ---------------------------------------------------------------------------------------------------------

export SCRIPTS_DIR := $(CURDIR)/flow
export RESULTS_DIR := $(CURDIR)/build/$(LEVEL)
export LOG_DIR := $(RESULTS_DIR)/logs
export REPORTS_DIR := $(RESULTS_DIR)/reports
include flow/$(LEVEL).mk

# A derivative's level may lay out another level's design: its module, description and constraints
DESIGN_TOP ?= $(LEVEL)
DESIGN_JSON ?= designs/$(LEVEL).json
SDC_LEVEL ?= $(LEVEL)
export DESIGN_NAME := $(DESIGN_TOP)
VERILOG_FILES := $(shell jq -r '.files[]' $(DESIGN_JSON) 2>/dev/null)
export SDC_MODE ?= func
export CLOCK_PERIOD ?= 1219.5
export SDC_FILE := $(CURDIR)/constraints/$(SDC_LEVEL).$(SDC_MODE).sdc
export LIB_FILES := $(SLOW_LIB_FILES)
export SYNTH_NETLIST := $(RESULTS_DIR)/synth.v
BLACKBOXES ?=
ADDITIONAL_LEFS ?=
ADDITIONAL_LIBS ?=
export VERILOG_FILES BLACKBOXES ADDITIONAL_LEFS ADDITIONAL_LIBS

.PHONY: spares partition_views synth floorplan pdn taps scan global_place detail_place clock_tree repair_timing global_route detail_route fill final timing timing_routed views pictures flow

# Synthesis; the top takes its partitions as macros, from the views of their placed layouts
PARTITION_LEVELS ?=
BUILD_PARTITIONS ?= 1
partition_views:
	@for level in $(PARTITION_LEVELS); do $(MAKE) --no-print-directory views-$$level; done

# A level that lays out another level's synthesis (SYNTH_FROM) takes a copy of that netlist
SYNTH_FROM ?=
SYNTH_PREREQUISITES ?=
synth: $(if $(filter 1,$(BUILD_PARTITIONS)),$(if $(PARTITION_LEVELS),partition_views)) $(SYNTH_PREREQUISITES)
	@test -n "$(VERILOG_FILES)" || { echo "no RTL files for $(LEVEL) ($(DESIGN_JSON))" >&2; exit 1; }
ifeq ($(SYNTH_FROM),)
	@$(STAGE) synth synthesis $(SYNTH_SCRIPT) $(SYNTH_NETLIST) $(VERILOG_FILES) $(LIB_FILES) $(ADDITIONAL_LIBS)
else
	@$(MAKE) --no-print-directory $(SYNTH_FROM)
	@mkdir -p $(REPORTS_DIR)
	@cmp -s $(SYNTH_NETLIST_FROM) $(SYNTH_NETLIST) || cp $(SYNTH_NETLIST_FROM) $(SYNTH_NETLIST)
endif
	@scripts/cell_counts $(SYNTH_NETLIST) > $(REPORTS_DIR)/synth_cells.txt
	@echo "$(LEVEL): $$(tr '\n' ' ' < $(REPORTS_DIR)/synth_cells.txt)"

# Placement stages
FLOORPLAN_TCL ?= $(SCRIPTS_DIR)/floorplan.tcl
floorplan: synth
	@$(STAGE) 1_floorplan layout $(FLOORPLAN_TCL) $(RESULTS_DIR)/1_floorplan.odb \
	  $(SYNTH_NETLIST) flow/$(LEVEL).mk $(MACRO_PLACEMENT_TCL) $(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS) $(FLOORPLAN_DEF)
pdn: floorplan
	@CHECKPOINT_IN=$(RESULTS_DIR)/1_floorplan.odb \
	  $(STAGE) 2_pdn layout $(SCRIPTS_DIR)/pdn.tcl $(RESULTS_DIR)/2_pdn.odb $(RESULTS_DIR)/1_floorplan.odb $(PDN_TCL)
taps: pdn
	@CHECKPOINT_IN=$(RESULTS_DIR)/2_pdn.odb \
	  $(STAGE) 3_taps layout $(SCRIPTS_DIR)/taps.tcl $(RESULTS_DIR)/3_taps.odb $(RESULTS_DIR)/2_pdn.odb
SCAN_TCL ?= $(SCRIPTS_DIR)/scan_swap.tcl
SCAN_INPUTS ?=
scan: taps
	@CHECKPOINT_IN=$(RESULTS_DIR)/3_taps.odb \
	  $(STAGE) 4_scan layout $(SCAN_TCL) $(RESULTS_DIR)/4_scan.odb $(RESULTS_DIR)/3_taps.odb $(SCAN_INPUTS)
global_place: scan
	@CHECKPOINT_IN=$(RESULTS_DIR)/4_scan.odb \
	  $(STAGE) 5_global_place layout $(SCRIPTS_DIR)/global_place.tcl $(RESULTS_DIR)/5_global_place.odb $(RESULTS_DIR)/4_scan.odb

# Spare gates, on a level that places them with its logic (SPARES_TCL)
SPARES_TCL ?=
SPARES_INPUTS ?=
PLACED = $(RESULTS_DIR)/$(if $(SPARES_TCL),5_spares,5_global_place).odb
spares: global_place
ifneq ($(SPARES_TCL),)
	@CHECKPOINT_IN=$(RESULTS_DIR)/5_global_place.odb \
	  $(STAGE) 5_spares layout $(SPARES_TCL) $(RESULTS_DIR)/5_spares.odb $(RESULTS_DIR)/5_global_place.odb $(SPARES_INPUTS)
	@grep -h "^Spares" $(LOG_DIR)/5_spares.log
endif

detail_place: spares
	@CHECKPOINT_IN=$(PLACED) \
	  $(STAGE) 6_detail_place layout $(SCRIPTS_DIR)/detail_place.tcl $(RESULTS_DIR)/6_detail_place.odb $(PLACED)

# Clock tree and routing stages, with the slow and the fast corner loaded together
ROUTE_CORNERS := slow fast
CLOCK_TREE_TCL ?= $(SCRIPTS_DIR)/clock_tree.tcl
CLOCK_TREE_INPUTS ?=
clock_tree: detail_place
	@CHECKPOINT_IN=$(RESULTS_DIR)/6_detail_place.odb CORNERS="$(ROUTE_CORNERS)" \
	  $(STAGE) 7_clock_tree layout $(CLOCK_TREE_TCL) $(RESULTS_DIR)/7_clock_tree.odb $(RESULTS_DIR)/6_detail_place.odb \
	  $(CLOCK_TREE_INPUTS)
	@grep -h "^Clock tree:" $(LOG_DIR)/7_clock_tree.log | tail -4

repair_timing: clock_tree
	@CHECKPOINT_IN=$(RESULTS_DIR)/7_clock_tree.odb CORNERS="$(ROUTE_CORNERS)" \
	  $(STAGE) 8_repair_timing layout $(SCRIPTS_DIR)/repair_timing.tcl $(RESULTS_DIR)/8_repair_timing.odb $(RESULTS_DIR)/7_clock_tree.odb
	@grep -h "^Timing" $(LOG_DIR)/8_repair_timing.log

global_route: repair_timing
	@CHECKPOINT_IN=$(RESULTS_DIR)/8_repair_timing.odb CORNERS="$(ROUTE_CORNERS)" \
	  $(STAGE) 9_global_route layout $(SCRIPTS_DIR)/global_route.tcl $(RESULTS_DIR)/9_global_route.odb $(RESULTS_DIR)/8_repair_timing.odb
	@grep -h "^Timing" $(LOG_DIR)/9_global_route.log

detail_route: global_route
	@CHECKPOINT_IN=$(RESULTS_DIR)/9_global_route.odb CORNERS="$(ROUTE_CORNERS)" \
	  $(STAGE) 10_detail_route layout $(SCRIPTS_DIR)/detail_route.tcl $(RESULTS_DIR)/10_detail_route.odb $(RESULTS_DIR)/9_global_route.odb
	@grep -h "^Timing\|^Detailed route" $(LOG_DIR)/10_detail_route.log

fill: detail_route
	@CHECKPOINT_IN=$(RESULTS_DIR)/10_detail_route.odb \
	  $(STAGE) 11_fill layout $(SCRIPTS_DIR)/fill.tcl $(RESULTS_DIR)/11_fill.odb $(RESULTS_DIR)/10_detail_route.odb

# Final database, netlist and parasitics, then the GDS: the DEF merged with the cells' layouts by KLayout.
# The kit's SRAMs have no layout and stay black boxes.
KLAYOUT = klayout -zz
final: fill
	@CHECKPOINT_IN=$(RESULTS_DIR)/11_fill.odb CORNERS="$(ROUTE_CORNERS)" \
	  $(STAGE) 12_final layout $(SCRIPTS_DIR)/final.tcl $(RESULTS_DIR)/12_final.odb $(RESULTS_DIR)/11_fill.odb
	@grep -h "^Timing\|^Final" $(LOG_DIR)/12_final.log
	@$(KLAYOUT) -r $(SCRIPTS_DIR)/gds_merge.py -rd def_file=$(RESULTS_DIR)/12_final.def -rd gds=$(RESULTS_DIR)/12_final.gds \
	  -rd top=$(DESIGN_NAME) -rd lyt=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEF_FILES) $(ADDITIONAL_LEFS)" \
	  -rd cells="$(GDS_FILES) $(ADDITIONAL_GDS)" -rd allow_empty="$(GDS_ALLOW_EMPTY)" > $(LOG_DIR)/12_gds.log 2>&1 \
	  || { tail -5 $(LOG_DIR)/12_gds.log; exit 1; }
	@tail -1 $(LOG_DIR)/12_gds.log

# Timing at placement, slow corner: the functional mode at both steppings' periods, then shift
PERIODS ?= 1219.5 1176.5
timing: detail_place
	@for period in $(PERIODS); do \
	  CHECKPOINT_IN=$(RESULTS_DIR)/6_detail_place.odb CLOCK_PERIOD=$$period \
	    $(STAGE) timing_func_$$period layout $(SCRIPTS_DIR)/timing.tcl $(REPORTS_DIR)/timing.func.$$period.rpt \
	    $(RESULTS_DIR)/6_detail_place.odb; \
	  grep -h "^Timing" $(LOG_DIR)/timing_func_$$period.log; \
	done
	@CHECKPOINT_IN=$(RESULTS_DIR)/6_detail_place.odb SDC_MODE=shift CLOCK_PERIOD=10000 \
	  SDC_FILE=$(CURDIR)/constraints/$(SDC_LEVEL).shift.sdc \
	  $(STAGE) timing_shift layout $(SCRIPTS_DIR)/timing.tcl $(REPORTS_DIR)/timing.shift.10000.rpt $(RESULTS_DIR)/6_detail_place.odb
	@grep -h "^Timing" $(LOG_DIR)/timing_shift.log

# Partition views of the routed layout, one session a corner. The top reads its partitions' views of the
# same corner, since an FF view made on SS partition views keeps their slow clock-to-output arcs.
VIEW_CORNERS := SS TT FF
views: final
	@for corner in $(VIEW_CORNERS); do \
	  case $$corner in SS) libs='$(SLOW_LIB_FILES)';; TT) libs='$(TYPICAL_LIB_FILES)';; FF) libs='$(FAST_LIB_FILES)';; esac; \
	  CHECKPOINT_IN=$(RESULTS_DIR)/12_final.odb VIEW_CORNER=$$corner LIB_FILES="$$libs" \
	    ADDITIONAL_LIBS="$(subst _SS.lib,_$$corner.lib,$(ADDITIONAL_LIBS))" \
	    $(STAGE) views_$$corner layout $(SCRIPTS_DIR)/views.tcl $(RESULTS_DIR)/views/$(DESIGN_NAME)_$$corner.lib \
	    $(RESULTS_DIR)/12_final.odb; \
	  grep -h "^Views" $(LOG_DIR)/views_$$corner.log; \
	  test -s $(RESULTS_DIR)/views/$(DESIGN_NAME)_$$corner.latency; \
	done

# Timing of the routed layout at both steppings' periods, slow and fast corners, with the cells on failing paths
# counted against the share of instances that the faster stepping's timing ECO may change
ECO_SHARE_PCT := 4
export ECO_SHARE_PCT
timing_routed: final
	@for period in $(PERIODS); do \
	  CHECKPOINT_IN=$(RESULTS_DIR)/12_final.odb CORNERS="$(ROUTE_CORNERS)" CLOCK_PERIOD=$$period \
	    $(STAGE) timing_routed_$$period layout $(SCRIPTS_DIR)/timing_routed.tcl $(REPORTS_DIR)/timing_routed.$$period.rpt \
	    $(RESULTS_DIR)/12_final.odb; \
	  grep -h "^Timing\|^Failing\|^Clock tree" $(LOG_DIR)/timing_routed_$$period.log; \
	done

PICTURE_STAGES := 1_floorplan 6_detail_place 12_final
PICTURE_GUI = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui
pictures: final
	@mkdir -p $(RESULTS_DIR)/pictures
	@for stage in $(PICTURE_STAGES); do \
	  PICTURE_DEF=$(RESULTS_DIR)/$$stage.def PICTURE_FILE=$(RESULTS_DIR)/pictures/$$stage.png \
	    $(PICTURE) $(SCRIPTS_DIR)/picture.tcl > $(LOG_DIR)/picture_$$stage.log 2>&1; \
	  echo $(RESULTS_DIR)/pictures/$$stage.png; \
	done
	@PICTURE_DEF=$(RESULTS_DIR)/9_global_route.def PICTURE_FILE=$(RESULTS_DIR)/pictures/9_global_route_congestion.png \
	  $(PICTURE_GUI) $(SCRIPTS_DIR)/congestion_picture.tcl > $(LOG_DIR)/picture_congestion.log 2>&1
	@echo $(RESULTS_DIR)/pictures/9_global_route_congestion.png

flow: timing timing_routed views check_floorplan pictures

include eco/eco.mk

# ---------------------------------------------------------------------------------------------------------
# FLOORPLAN CHECKS
# ---------------------------------------------------------------------------------------------------------

.PHONY: check_floorplan ci test_check_floorplan test_flow_gates own_floorplan_t0

# Both floorplan checks take their targets by level, so T0, which lays out the top's design again, is held to
# its own slot
export FLOORPLAN_TARGET = $(LEVEL)
CHECK_DEF ?= $(RESULTS_DIR)/6_detail_place.def
CHECK_SCAN ?= 1
CHECK_LEGAL ?= 1
check_floorplan: detail_place
	@mkdir -p $(LOG_DIR)
	@CHECK_DEF=$(CHECK_DEF) CHECK_SCAN=$(CHECK_SCAN) CHECK_LEGAL=$(CHECK_LEGAL) \
	  $(PNR) scripts/check_floorplan > $(LOG_DIR)/check_floorplan.log 2>&1 \
	  || { grep -E "^(FAIL|Error)" $(LOG_DIR)/check_floorplan.log; exit 1; }
	@grep -E "^(FAIL|NOTE|check_floorplan)" $(LOG_DIR)/check_floorplan.log

# T0's floorplan figures, on its placed top
T0_PLACED_DEF := $(CURDIR)/build/srm_top_t0/6_detail_place.def
own_floorplan_t0:
	@$(MAKE) --no-print-directory own_floorplan_level-srm_top_t0 FIGURES_DEF=$(T0_PLACED_DEF)

# For CI: synthesis to global placement with its own checks, then the floorplan check on that placement
ci: global_place
	@$(MAKE) --no-print-directory -o detail_place check_floorplan CHECK_DEF=$(RESULTS_DIR)/5_global_place.def CHECK_LEGAL=0

# A floorplan with a rotated and an outward-facing SRAM, a cell in a keep-out, pins on wrong sides and
# layers, a plain flop, broken chains and a routing setting above the partition's layers must fail.
BAD_FLOORPLAN := tests/cases/check_floorplan/bad_lane.def
test_check_floorplan:
	@mkdir -p build/tests
	@if $(RUN_LEVEL) -o detail_place LEVEL=srm_lane check_floorplan CHECK_DEF=$(CURDIR)/$(BAD_FLOORPLAN) \
	    MAX_ROUTING_LAYER=M7 LOG_DIR=$(CURDIR)/build/tests > /dev/null 2>&1; then \
	  echo "check_floorplan passed a bad floorplan" >&2; exit 1; fi
	@for expected in "routing layers end at M7" "orientation R90" "pin edge faces the logic" "keep-outs" \
	    "pins on their sides" "no pin above" "scan flop" "scan chain 1"; do \
	  grep -q "^FAIL.*$$expected" build/tests/check_floorplan.log || { echo "missed: $$expected" >&2; exit 1; }; \
	done
	@echo "check_floorplan rejected the bad floorplan: $$(grep -c '^FAIL' build/tests/check_floorplan.log) failures"

# The lane's flow must stop on a constraint that names nothing, an output without a delay and floating
# ground pins; each case runs in a folder of its own.
GATE_CASES := $(CURDIR)/tests/cases/flow_gates
test_flow_gates:
	@mkdir -p build/tests
	@for case in unmatched:SDC_FILE=$(GATE_CASES)/unmatched.sdc:"name objects that do not exist" \
	    unconstrained:SDC_FILE=$(GATE_CASES)/unconstrained.sdc:"unconstrained or unclocked" \
	    floating:PDN_TCL=$(GATE_CASES)/pdn_without_ground.tcl:"supply pins float"; do \
	  IFS=: read name setting expected <<< "$$case"; \
	  log=build/tests/gate_$$name.log; \
	  if $(RUN_LEVEL) LEVEL=srm_lane global_place $$setting RESULTS_DIR=$(CURDIR)/build/tests/gate_$$name \
	      > $$log 2>&1; then echo "the flow passed the $$name case" >&2; exit 1; fi; \
	  grep -rq "$$expected" $$log build/tests/gate_$$name/logs \
	    || { echo "the $$name case failed for another reason, see $$log" >&2; exit 1; }; \
	  echo "$$name: stopped ($$expected)"; \
	done

# ---------------------------------------------------------------------------------------------------------
# EQUIVALENCE AND FOUR-STATE CHECKS
# ---------------------------------------------------------------------------------------------------------

.PHONY: equivalence_netlist equivalence test_equivalence xcheck test_xcheck

# The proof of the CI flow's last netlist against the RTL, and its failing input, stand with the checker in
# tools/checks.mk

# Four-state reset run of the top
xcheck:
	@$(XCHECK)

# seg_ready without its reset must be reported unknown
BAD_RESET := tests/cases/xcheck/unreset_ready.sed
test_xcheck:
	@mkdir -p build/fourstate/cases
	@sed -f $(BAD_RESET) rtl/srm_xlate_ports.sv > build/fourstate/cases/srm_xlate_ports.sv
	@! cmp -s rtl/srm_xlate_ports.sv build/fourstate/cases/srm_xlate_ports.sv \
	  || { echo "$(BAD_RESET) changed nothing" >&2; exit 1; }
	@status=0; \
	  $(XCHECK) unreset_ready build/fourstate/cases/srm_xlate_ports.sv || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "expected exit 1 on the unreset ready flop, got $$status" >&2; exit 1; fi
	@grep -q "seg_ready is x" build/fourstate/unreset_ready/sim.log \
	  || { echo "the run failed for another reason, see build/fourstate/unreset_ready/sim.log" >&2; exit 1; }
	@echo "the unreset ready flop was found"

# ---------------------------------------------------------------------------------------------------------
# OWN CHECKS
# Figures that the sign-off does not give: timing and clock arrival across the levels, floorplan figures, the
# SLVT share, IR drop summed over the levels, the ECO's instance changes and scan shift through every chain.
# Each level's final layout is its latest checkpoint unless OWN_CHECKPOINT_<level> names one.
# ---------------------------------------------------------------------------------------------------------

include tools/own_checks.mk

.PHONY: own_checks own_levels own_flat_timing own_clock_latency own_floorplan own_floorplan_level own_slvt own_ir \
  own_flat_timing_b0_period own_checks_b0 own_checks_c0 own_instance_diff own_released_defs own_scan_shift test_own_checks test_flat_timing test_clock_latency test_floorplan_figures \
  test_slvt_share test_ir_drop_sum test_instance_diff test_clock_wiring test_released_defs test_scan_shift

OWN_DIR := $(CURDIR)/build/own
OWN_HIERARCHY := srm_lane {u_lane0 u_lane1 u_lane2 u_lane3} srm_xlate u_xlate srm_top {}
# A level's whole sign-off run, where there is one, gives its final netlist, parasitics and IR drop
OWN_RUNS ?= srm_top=build/signoff/srm_top srm_xlate=build/signoff/srm_xlate srm_lane=build/signoff/srm_lane
# A checkpoint older than the stage before it is left over from an earlier run, so the walk stops there
own_checkpoint = $(or $(OWN_CHECKPOINT_$(1)),$(shell last=; for file in $$(ls $(CURDIR)/build/$(1)/[0-9]*_*.odb 2>/dev/null \
  | sort -V); do [ -z "$$last" ] || [ ! "$$file" -ot "$$last" ] || break; last=$$file; done; echo $$last))
own_def = $(patsubst %.odb,%.def,$(call own_checkpoint,$(1)))

# Each check runs whole and prints its lines; the target fails at the end if a check failed
own_checks:
	@failed=""; for check in own_flat_timing own_flat_timing_b0_period own_clock_latency own_floorplan own_slvt own_ir \
	    own_scan_shift xcheck; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "own checks failed:$$failed" >&2; exit 1; fi

# B0: flat timing at its period, clock arrival and the IR-drop sums, on the B0 sign-off runs
OWN_RUNS_B0 := srm_top=build/signoff/srm_top_b0 srm_xlate=build/signoff/srm_xlate_b0 srm_lane=build/signoff/srm_lane_b0
own_checks_b0:
	@failed=""; for check in own_flat_timing own_clock_latency own_ir; do \
	  $(MAKE) --no-print-directory $$check -o own_levels OWN_PERIOD=1176.5 OWN_RUNS="$(OWN_RUNS_B0)" \
	    OWN_DIR=$(OWN_DIR)/b0 OWN_EXPORT_DIR=$(OWN_EXPORT_DIR) || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "B0 own checks failed:$$failed" >&2; exit 1; fi

# C0: flat timing at its period, clock arrival and the IR-drop sums (also scaled to 925 MHz) on the C0 sign-off
# runs, each level's SLVT share, instance changes and clock wiring against A0. The
# instance changes read pin directions from the kit's LEFs and, at the top, from the partitions' A0 views.
C0_FINAL_DEF = build/$(1)_c0/r$(C0_ROUNDS_$(1))/4_final.def
OWN_RUNS_C0 = srm_top=build/signoff/srm_top_c0 srm_xlate=build/signoff/srm_xlate_c0_r$(C0_ROUNDS_srm_xlate) \
  srm_lane=build/signoff/srm_lane_c0_r$(C0_ROUNDS_srm_lane)
OWN_PARTITION_LEFS_srm_top := $(foreach level,srm_xlate srm_lane,build/$(level)/views/$(level).lef)
own_checks_c0:
	@failed=""; for check in own_flat_timing own_clock_latency own_ir; do \
	  $(MAKE) --no-print-directory $$check -o own_levels OWN_PERIOD=$(C0_PERIOD) OWN_RUNS="$(OWN_RUNS_C0)" OWN_IR_MHZ=925 \
	    OWN_DIR=$(OWN_DIR)/c0 OWN_EXPORT_DIR=$(OWN_EXPORT_DIR) || failed="$$failed $$check"; done; \
	  scripts/slvt_share $(foreach level,$(LEVELS),$(level) $(call C0_FINAL_DEF,$(level))) || failed="$$failed own_slvt"; \
	  $(foreach level,$(LEVELS),echo "$(level): $(call C0_FINAL_DEF,$(level))"; \
	    ADDITIONAL_LEFS="$(OWN_PARTITION_LEFS_$(level))" scripts/instance_diff --limit $(ECO_SHARE_PCT) \
	      build/$(level)/12_final.def $(call C0_FINAL_DEF,$(level)) | grep -v "^NOTE" \
	      || failed="$$failed own_instance_diff/$(level)"; \
	    scripts/clock_wiring build/$(level)/12_final.def $(call C0_FINAL_DEF,$(level)) \
	      || failed="$$failed own_clock_wiring/$(level)";) \
	  if [ -n "$$failed" ]; then echo "C0 own checks failed:$$failed" >&2; exit 1; fi

# The A0 layouts timed flat at the B0 period as well, which shows what the B0 rounds start from
own_flat_timing_b0_period: own_levels
	@$(MAKE) --no-print-directory own_flat_timing -o own_levels OWN_PERIOD=1176.5 OWN_DIR=$(OWN_DIR)/period_1176.5 \
	  OWN_EXPORT_DIR=$(OWN_EXPORT_DIR)

# LEVELS FOR FLAT TIMING
# Netlist and parasitics from one read of each level's latest checkpoint: extracted once it is routed, else
# estimated
OWN_EXPORT_DIR ?= $(OWN_DIR)/levels
own_export = \
  test -f "$(2)" || { echo "FAIL  $(1): no checkpoint" >&2; exit 1; }; \
  CHECKPOINT_IN=$(2) EXPORT_PREFIX=$(OWN_EXPORT_DIR)/$(1) LIB_FILES="$(SLOW_LIB_FILES)" \
    $(PNR) scripts/export_level.tcl > $(OWN_EXPORT_DIR)/$(1).log 2>&1 \
    || { tail -5 $(OWN_EXPORT_DIR)/$(1).log; echo "FAIL  $(1): no export of $(2)" >&2; exit 1; }; \
  echo "$(1): $(2), $$(grep -h '^Parasitics' $(OWN_EXPORT_DIR)/$(1).log)";
own_levels:
	@mkdir -p $(OWN_EXPORT_DIR)
	@$(foreach level,$(LEVELS),$(call own_export,$(level),$(call own_checkpoint,$(level))))

# FLAT TIMING AND CLOCK ARRIVAL
# One session a corner, each mode a scene. A constraint that names nothing fails the check, as in the flow.
OWN_CORNERS := SS FF
OWN_PERIOD ?= 1219.5
OWN_PORT_SKEW_LIMIT := 30
OWN_HELD_PORTS := scan_en
own_flat = \
  mkdir -p $(OWN_DIR)/$(1); status=0; \
  for corner in $(OWN_CORNERS); do \
    case $$corner in SS) libs='$(SLOW_LIB_FILES)';; FF) libs='$(FAST_LIB_FILES)';; esac; \
    log=$(OWN_DIR)/$(1)/$$corner.log; \
    OWN_CORNER=$$corner OWN_LIBS="$$libs $(MACRO_LIB_FILES)" OWN_HIERARCHY="$(OWN_HIERARCHY)" \
      OWN_SIGNOFF_RUNS="$(subst =, ,$(OWN_RUNS))" OWN_EXPORT_DIR=$(OWN_EXPORT_DIR) OWN_REPORTS=$(OWN_DIR)/$(1)/reports \
      OWN_MODES="func $(CURDIR)/constraints/srm_top.func.sdc shift $(CURDIR)/constraints/srm_top.shift.sdc" \
      OWN_PORT_SKEW_LIMIT=$(OWN_PORT_SKEW_LIMIT) OWN_HELD_PORTS="$(OWN_HELD_PORTS)" CLOCK_PERIOD=$(OWN_PERIOD) \
      $(PNR) scripts/$(1).tcl > $$log 2>&1 || status=1; \
    grep -E '^(PASS|FAIL|NOTE|Level .*: netlist)' $$log || true; \
    grep -qE '^(PASS|FAIL)' $$log || { tail -5 $$log; echo "FAIL  $(1)/$$corner: the session ended early, see $$log"; status=1; }; \
    if grep -qE '^\[WARNING STA-[0-9]+\] .* not found' $$log; then \
      echo "FAIL  $(1)/$$corner: the top's constraints name objects that do not exist, see $$log"; \
      status=1; fi; \
  done; exit $$status

own_flat_timing: own_levels
	@$(call own_flat,flat_timing)

own_clock_latency: own_levels
	@$(call own_flat,clock_latency)

# FLOORPLAN FIGURES AND SLVT SHARE
own_floorplan:
	@status=0; for level in $(LEVELS); do $(MAKE) --no-print-directory own_floorplan_level-$$level || status=1; done; exit $$status

own_floorplan_level:
	@mkdir -p $(OWN_DIR)/floorplan
	@status=0; FIGURES_DEF=$(or $(FIGURES_DEF),$(call own_def,$(LEVEL))) \
	  $(PNR) scripts/floorplan_figures.tcl > $(OWN_DIR)/floorplan/$(LEVEL).log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|Layout)' $(OWN_DIR)/floorplan/$(LEVEL).log \
	  || { tail -3 $(OWN_DIR)/floorplan/$(LEVEL).log; echo "FAIL  $(LEVEL): no figures"; status=1; }; exit $$status

own_slvt:
	@scripts/slvt_share $(foreach level,$(LEVELS),$(level) $(or $(call own_def,$(level)),build/$(level)/none.def))

# IR DROP ALONG THE LEVELS
# OWN_IR_MHZ adds the sums with every current scaled to that clock, as a bound
OWN_IR_MHZ ?=
own_ir:
	@scripts/ir_drop_sum $(if $(OWN_IR_MHZ),--scale-mhz $(OWN_IR_MHZ)) $(patsubst srm_top=%,%/report.json,$(filter srm_top=%,$(OWN_RUNS))) \
	  $(addsuffix /report.json,$(filter-out srm_top=%,$(OWN_RUNS)))

# RELEASED LAYOUTS
# Every final DEF of A0 to D1 that make signoff builds must equal release 1.3's byte for byte
own_released_defs:
	@scripts/released_defs

# ECO INSTANCE CHANGES
# Between the frozen A0 database and a B0 round, both DEF or both netlists of one level
ECO_BASE ?=
ECO_ROUND ?=
own_instance_diff:
	@test -n "$(ECO_BASE)" -a -n "$(ECO_ROUND)" || { echo "FAIL  instance changes: set ECO_BASE and ECO_ROUND" >&2; exit 1; }
	@scripts/instance_diff $(ECO_BASE) $(ECO_ROUND)

# SCAN SHIFT
# The lane alone, then the top with its partitions, from netlists of the latest checkpoints; the chains are
# stitched at global placement, so nothing earlier serves
own_netlist = \
  case "$(notdir $(2))" in [5-9]_*|[1-9][0-9]_*) ;; *) echo "FAIL  $(1): no checkpoint from global placement on" >&2; exit 1;; esac; \
  CHECKPOINT_IN=$(2) NETLIST_OUT=$(OWN_DIR)/scan_shift/netlists/$(1).v \
    $(PNR) scripts/write_netlist.tcl > $(OWN_DIR)/scan_shift/netlists/$(1).log 2>&1 \
    || { tail -5 $(OWN_DIR)/scan_shift/netlists/$(1).log; exit 1; }; \
  echo "$(1): netlist of $(2)";
own_scan_shift:
	@mkdir -p $(OWN_DIR)/scan_shift/netlists
	@$(foreach level,$(LEVELS),$(call own_netlist,$(level),$(call own_checkpoint,$(level))))
	@status=0; \
	  $(SCAN_SHIFT) srm_lane srm_lane $(OWN_DIR)/scan_shift/netlists/srm_lane.v || status=1; \
	  $(SCAN_SHIFT) srm_top srm_top $(addprefix $(OWN_DIR)/scan_shift/netlists/,srm_top.v srm_xlate.v srm_lane.v) || status=1; \
	  exit $$status

# ---------------------------------------------------------------------------------------------------------
# FAILING INPUTS OF THE OWN CHECKS
# Each check must fail on its case, for the reason given. The cases of flat timing and clock arrival need all
# three levels built, the scan case the lane through global placement, and the top's floorplan case the
# partitions' views; the others need no build.
# ---------------------------------------------------------------------------------------------------------

OWN_CASES := $(CURDIR)/tests/cases
OWN_TESTS := $(CURDIR)/build/own/tests
test_own_checks: test_flat_timing test_clock_latency test_floorplan_figures test_slvt_share test_ir_drop_sum \
  test_instance_diff test_clock_wiring test_released_defs test_scan_shift
.PHONY: test_floorplan_t0

# Expects the command to fail and each pattern among the log's FAIL lines
own_expect_failure = \
  if $(1) > $(2) 2>&1; then echo "$(3) passed its failing input" >&2; exit 1; fi; \
  for pattern in $(4); do grep -q "^FAIL .*$$pattern" $(2) || { echo "$(3) missed: $$pattern (see $(2))" >&2; exit 1; }; done; \
  echo "$(3) failed its input as expected:"; grep "^FAIL" $(2) | sed 's/^/  /' | head -8

# The top's SPEF with every wire resistance a thousand times larger must miss setup in both modes
test_flat_timing: own_levels
	@rm -rf $(OWN_TESTS)/flat_timing; mkdir -p $(OWN_TESTS)/flat_timing/levels
	@cp -s $(OWN_EXPORT_DIR)/* $(OWN_TESTS)/flat_timing/levels/
	@rm $(OWN_TESTS)/flat_timing/levels/srm_top.spef
	@awk -f $(OWN_CASES)/flat_timing/resistive_top.awk $(OWN_EXPORT_DIR)/srm_top.spef > $(OWN_TESTS)/flat_timing/levels/srm_top.spef
	@$(call own_expect_failure,$(MAKE) --no-print-directory own_flat_timing -o own_levels OWN_CORNERS=SS \
	  OWN_RUNS="$(filter-out srm_top=%,$(OWN_RUNS))" OWN_EXPORT_DIR=$(OWN_TESTS)/flat_timing/levels OWN_DIR=$(OWN_TESTS)/flat_timing,$(OWN_TESTS)/flat_timing.log,flat_timing,setup/func/SS setup/shift/SS)

# The lanes' clock nets with fifty times their resistance put the lane port flops off the mean. It needs a top
# with a clock tree, from its latest checkpoint or from the run that OWN_RUNS names.
test_clock_latency: own_levels
	@rm -rf $(OWN_TESTS)/clock_latency; mkdir -p $(OWN_TESTS)/clock_latency/levels
	@cp -s $(OWN_EXPORT_DIR)/* $(OWN_TESTS)/clock_latency/levels/
	@rm $(OWN_TESTS)/clock_latency/levels/srm_lane.spef
	@awk -f $(OWN_CASES)/clock_latency/slow_lane_clock.awk $(OWN_EXPORT_DIR)/srm_lane.spef > $(OWN_TESTS)/clock_latency/levels/srm_lane.spef
	@$(call own_expect_failure,$(MAKE) --no-print-directory own_clock_latency -o own_levels OWN_CORNERS=SS \
	  OWN_RUNS="$(filter-out srm_lane=%,$(OWN_RUNS))" OWN_EXPORT_DIR=$(OWN_TESTS)/clock_latency/levels OWN_DIR=$(OWN_TESTS)/clock_latency,$(OWN_TESTS)/clock_latency.log,clock_latency,u_lane0.clk/SS.*port.flops)

# A top with wide channels, a long outline and a thin strip, a nearly empty lane, and the final lane with one
# cell in forty taken out, which lies within 3 points of its target but not within 1
test_floorplan_figures:
	@mkdir -p $(OWN_TESTS)
	@test -f "$(call own_def,srm_lane)" || { echo "no lane layout to thin out" >&2; exit 1; }
	@awk -f $(OWN_CASES)/floorplan_figures/sparse_lane.awk $(call own_def,srm_lane) $(call own_def,srm_lane) > $(OWN_TESTS)/sparse_lane.def
	@$(call own_expect_failure,$(MAKE) --no-print-directory own_floorplan_level-srm_lane \
	  FIGURES_DEF=$(OWN_TESTS)/sparse_lane.def OWN_DIR=$(OWN_TESTS),$(OWN_TESTS)/floorplan_sparse_lane.log,floorplan_figures,utilization.*within.1.point)
	@$(call own_expect_failure,$(MAKE) --no-print-directory own_floorplan_level-srm_top \
	  FIGURES_DEF=$(OWN_CASES)/floorplan_figures/wide_top.def OWN_DIR=$(OWN_TESTS),$(OWN_TESTS)/floorplan_top.log,floorplan_figures,aspect channel.*u_lane2 north.strip)
	@$(call own_expect_failure,$(MAKE) --no-print-directory own_floorplan_level-srm_lane \
	  FIGURES_DEF=$(OWN_CASES)/floorplan_figures/empty_lane.def OWN_DIR=$(OWN_TESTS),$(OWN_TESTS)/floorplan_lane.log,floorplan_figures,utilization)

# T0's placed top with its north row unmirrored, with the die 1 um wider, with the update port on the west edge
# and a north-row chain leaving on the south edge, with a wide north-row channel and a mirrored south-row lane,
# and with the north row moved into the south row's height, each made from the built DEF. The placed top itself
# passes both checks.
T0_FLOORPLAN_CASES := $(OWN_CASES)/floorplan_t0
T0_FLOORPLAN_TESTS := $(OWN_TESTS)/floorplan_t0
t0_floorplan_check = $(RUN_LEVEL) -o detail_place LEVEL=srm_top_t0 check_floorplan CHECK_DEF=$(1) LOG_DIR=$(2)
t0_floorplan_figures = $(MAKE) --no-print-directory own_floorplan_level-srm_top_t0 FIGURES_DEF=$(1) OWN_DIR=$(2)
test_floorplan_t0:
	@test -f $(T0_PLACED_DEF) || { echo "no placed T0 top (make detail_place-srm_top_t0)" >&2; exit 1; }
	@rm -rf $(T0_FLOORPLAN_TESTS); mkdir -p $(T0_FLOORPLAN_TESTS)
	@for case in north_row_r0 wide_outline wrong_edges wide_channel one_row; do \
	  awk -f $(T0_FLOORPLAN_CASES)/$$case.awk $(T0_PLACED_DEF) > $(T0_FLOORPLAN_TESTS)/$$case.def; \
	  ! cmp -s $(T0_PLACED_DEF) $(T0_FLOORPLAN_TESTS)/$$case.def || { echo "$$case.awk changed nothing" >&2; exit 1; }; \
	done
	@$(call own_expect_failure,$(call t0_floorplan_check,$(T0_FLOORPLAN_TESTS)/north_row_r0.def,$(T0_FLOORPLAN_TESTS)/north_row_r0),\
	  $(T0_FLOORPLAN_TESTS)/north_row_r0.log,check_floorplan,u_lane0.orientation.R0..north.row.MX u_lane1.orientation.R0..north.row.MX)
	@$(call own_expect_failure,$(call t0_floorplan_figures,$(T0_FLOORPLAN_TESTS)/north_row_r0.def,$(T0_FLOORPLAN_TESTS)/north_row_r0),\
	  $(T0_FLOORPLAN_TESTS)/north_row_r0_figures.log,floorplan_figures,north.row.*each.MX:.u_lane0.R0..u_lane1.R0)
	@$(call own_expect_failure,$(call t0_floorplan_figures,$(T0_FLOORPLAN_TESTS)/wide_outline.def,$(T0_FLOORPLAN_TESTS)/wide_outline),\
	  $(T0_FLOORPLAN_TESTS)/wide_outline.log,floorplan_figures,outline.201.00.x.372.00.um)
	@$(call own_expect_failure,$(call t0_floorplan_check,$(T0_FLOORPLAN_TESTS)/wrong_edges.def,$(T0_FLOORPLAN_TESTS)/wrong_edges),\
	  $(T0_FLOORPLAN_TESTS)/wrong_edges.log,check_floorplan,pins.on.their.sides.*upd_.*expected.east scan.ports.*scan_out.6..of.u_lane0.on.the.south.edge)
	@$(call own_expect_failure,$(call t0_floorplan_check,$(T0_FLOORPLAN_TESTS)/wide_channel.def,$(T0_FLOORPLAN_TESTS)/wide_channel),\
	  $(T0_FLOORPLAN_TESTS)/wide_channel.log,check_floorplan,u_lane3.orientation.MX..south.row.R0 \
	  scan_in.12..of.u_lane1.on.the.north.edge.*expected.north.over)
	@$(call own_expect_failure,$(call t0_floorplan_figures,$(T0_FLOORPLAN_TESTS)/wide_channel.def,$(T0_FLOORPLAN_TESTS)/wide_channel),\
	  $(T0_FLOORPLAN_TESTS)/wide_channel_figures.log,floorplan_figures,channel.u_lane0.to.u_lane1.[0-9.]*.um.in.the.north.row south.row.*each.R0:.u_lane3.MX)
	@$(call own_expect_failure,$(call t0_floorplan_figures,$(T0_FLOORPLAN_TESTS)/one_row.def,$(T0_FLOORPLAN_TESTS)/one_row),\
	  $(T0_FLOORPLAN_TESTS)/one_row.log,floorplan_figures,partition.rows.1..target.2)
	@$(call t0_floorplan_check,$(T0_PLACED_DEF),$(T0_FLOORPLAN_TESTS)/placed) > $(T0_FLOORPLAN_TESTS)/placed.log 2>&1 \
	  || { cat $(T0_FLOORPLAN_TESTS)/placed.log; echo "check_floorplan failed T0's placed top" >&2; exit 1; }
	@$(call t0_floorplan_figures,$(T0_PLACED_DEF),$(T0_FLOORPLAN_TESTS)/placed) > $(T0_FLOORPLAN_TESTS)/placed_figures.log 2>&1 \
	  || { cat $(T0_FLOORPLAN_TESTS)/placed_figures.log; echo "floorplan_figures failed T0's placed top" >&2; exit 1; }
	@echo "T0's placed top passed both checks:"
	@grep -hE "^(PASS|Layout)" $(T0_FLOORPLAN_TESTS)/placed/check_floorplan.log $(T0_FLOORPLAN_TESTS)/placed_figures.log \
	  | grep -v "do not overlap" | sed 's/^/  /'

# Half the lane's cells SLVT
test_slvt_share:
	@mkdir -p $(OWN_TESTS)
	@$(call own_expect_failure,scripts/slvt_share srm_lane $(OWN_CASES)/slvt_share/slvt_lane.def,$(OWN_TESTS)/slvt_share.log,slvt_share,srm_lane: SLVT)

# Lane and top drops that add up to more than 3%, and a translation run without the figure. Scaled to 925 MHz,
# a top and translation pair within 3% goes over, and a lane run without its workload's clock period fails.
test_ir_drop_sum:
	@mkdir -p $(OWN_TESTS)
	@$(call own_expect_failure,scripts/ir_drop_sum $(OWN_CASES)/ir_drop_sum/srm_top.json \
	  srm_lane=$(OWN_CASES)/ir_drop_sum/srm_lane.json srm_xlate=$(OWN_CASES)/ir_drop_sum/srm_xlate.json,$(OWN_TESTS)/ir_drop_sum.log,ir_drop_sum,srm_top.+.srm_lane srm_xlate:.no.drop)
	@$(call own_expect_failure,scripts/ir_drop_sum --scale-mhz 925 $(OWN_CASES)/ir_drop_sum/scaled_top.json \
	  srm_lane=$(OWN_CASES)/ir_drop_sum/scaled_lane.json srm_xlate=$(OWN_CASES)/ir_drop_sum/scaled_xlate.json,$(OWN_TESTS)/ir_drop_sum_scaled.log,ir_drop_sum,srm_xlate.at.925.MHz srm_lane:.no.workload.clock.period)
	@grep -q "^PASS  srm_top + srm_xlate: " $(OWN_TESTS)/ir_drop_sum_scaled.log \
	  || { echo "ir_drop_sum failed the measured sum of the scaled case" >&2; exit 1; }

# The B0 lane, whose layout is A0's, passes; the A0 lane with one wire of a clock net moved fails. A new leaf
# buffer on a clock net passes when that net is allowed to change, and its output net is listed as new. With
# wires moved on two clock nets and one of them allowed, the other still fails, and so does an allowed net that
# is not in the layouts.
CLOCK_WIRING_BASE ?= build/srm_lane/12_final.def
CLOCK_WIRING_ROUND ?= build/srm_lane_b0/4_final.def
test_clock_wiring:
	@mkdir -p $(OWN_TESTS)
	@scripts/clock_wiring $(CLOCK_WIRING_BASE) $(CLOCK_WIRING_ROUND) > $(OWN_TESTS)/clock_wiring_pass.log \
	  || { cat $(OWN_TESTS)/clock_wiring_pass.log; echo "clock_wiring failed the B0 lane against A0" >&2; exit 1; }
	@grep "^PASS  clock wiring" $(OWN_TESTS)/clock_wiring_pass.log
	@awk -f $(OWN_CASES)/clock_wiring/moved_clock_wire.awk $(CLOCK_WIRING_BASE) > $(OWN_TESTS)/moved_clock_wire.def
	@$(call own_expect_failure,scripts/clock_wiring $(CLOCK_WIRING_BASE) $(OWN_TESTS)/moved_clock_wire.def,$(OWN_TESTS)/clock_wiring.log,clock_wiring,wiring:.1.of.*segments.removed clock.wiring:.1.of)
	@awk -f $(OWN_CASES)/clock_wiring/new_clock_leaf.awk -v list=$(OWN_TESTS)/new_clock_leaf.net $(CLOCK_WIRING_BASE) \
	  > $(OWN_TESTS)/new_clock_leaf.def
	@scripts/clock_wiring --allow $$(cat $(OWN_TESTS)/new_clock_leaf.net) $(CLOCK_WIRING_BASE) $(OWN_TESTS)/new_clock_leaf.def \
	  > $(OWN_TESTS)/clock_wiring_allowed.log \
	  || { cat $(OWN_TESTS)/clock_wiring_allowed.log; echo "clock_wiring failed a change on an allowed net" >&2; exit 1; }
	@for pattern in "^NOTE  clock net $$(cat $(OWN_TESTS)/new_clock_leaf.net) changed, allowed: connections: 0 removed, 1 added" \
	    "^NOTE  new clock net clknet_leaf_new: " "^PASS  clock wiring: .* 1 allowed to change, 1 new"; do \
	  grep -q "$$pattern" $(OWN_TESTS)/clock_wiring_allowed.log \
	    || { cat $(OWN_TESTS)/clock_wiring_allowed.log; echo "clock_wiring missed: $$pattern" >&2; exit 1; }; done
	@grep "^PASS" $(OWN_TESTS)/clock_wiring_allowed.log
	@awk -f $(OWN_CASES)/clock_wiring/moved_clock_wire.awk -v nets=2 -v list=$(OWN_TESTS)/two_clock_wires.nets \
	  $(CLOCK_WIRING_BASE) > $(OWN_TESTS)/two_clock_wires.def
	@$(call own_expect_failure,scripts/clock_wiring --allow $$(head -1 $(OWN_TESTS)/two_clock_wires.nets) \
	  $(CLOCK_WIRING_BASE) $(OWN_TESTS)/two_clock_wires.def,$(OWN_TESTS)/clock_wiring_two.log,clock_wiring,\
	  clock.net.$$(tail -1 $(OWN_TESTS)/two_clock_wires.nets):.wiring clock.wiring:.1.of.117)
	@grep -q "^NOTE  clock net $$(head -1 $(OWN_TESTS)/two_clock_wires.nets) changed, allowed" $(OWN_TESTS)/clock_wiring_two.log \
	  || { echo "clock_wiring did not report the allowed net as changed" >&2; exit 1; }
	@$(call own_expect_failure,scripts/clock_wiring --allow no_such_clock $(CLOCK_WIRING_BASE) $(CLOCK_WIRING_ROUND),\
	  $(OWN_TESTS)/clock_wiring_missing.log,clock_wiring,allowed.clock.net.no_such_clock:.not.in)

# The top's FF view session must stop when it is given the partitions' SS views, and when it is given none
VIEW_CASES := $(CURDIR)/build/own/tests/view_corners
.PHONY: test_view_corners view_corner_case
view_corner_case:
	@mkdir -p $(VIEW_CASES)/$(VIEW_CASE)
	@CHECKPOINT_IN=$(RESULTS_DIR)/12_final.odb VIEW_CORNER=FF LIB_FILES="$(FAST_LIB_FILES)" ADDITIONAL_LIBS="$(VIEW_CASE_LIBS)" \
	  RESULTS_DIR=$(VIEW_CASES)/$(VIEW_CASE) $(PNR) $(SCRIPTS_DIR)/views.tcl > $(VIEW_CASES)/$(VIEW_CASE).log 2>&1
test_view_corners:
	@rm -rf $(VIEW_CASES); mkdir -p $(VIEW_CASES)
	@for case in slow:"is timed by srm_[a-z]*_SS in the FF session" none:"has no Liberty view"; do \
	  name=$${case%%:*}; expected=$${case#*:}; \
	  libs=""; if [ $$name = slow ]; then libs="$(foreach level,srm_xlate srm_lane,$(CURDIR)/build/$(level)/views/$(level)_SS.lib)"; fi; \
	  if $(RUN_LEVEL) LEVEL=srm_top view_corner_case VIEW_CASE=$$name VIEW_CASE_LIBS="$$libs"; then \
	    echo "the FF view session passed with the $$name partition views" >&2; exit 1; fi; \
	  grep -q "$$expected" $(VIEW_CASES)/$$name.log \
	    || { tail -3 $(VIEW_CASES)/$$name.log; echo "the $$name case failed for another reason" >&2; exit 1; }; \
	  echo "$$name partition views: stopped, $$(grep -m1 "$$expected" $(VIEW_CASES)/$$name.log | sed 's/^.*views.tcl, [0-9]* //')"; \
	done

# A round that resizes one of 25 instances and renames a net passes. The same round with one pin also moved to
# a net of another driver fails, and so does one that resizes three and moves one.
test_instance_diff:
	@mkdir -p $(OWN_TESTS)
	@scripts/instance_diff $(OWN_CASES)/instance_diff/base.def $(OWN_CASES)/instance_diff/one_resized.def > $(OWN_TESTS)/instance_diff_pass.log \
	  || { cat $(OWN_TESTS)/instance_diff_pass.log; echo "instance_diff failed a round within the limit" >&2; exit 1; }
	@grep "^PASS  instance.*, 0 rewired" $(OWN_TESTS)/instance_diff_pass.log \
	  || { cat $(OWN_TESTS)/instance_diff_pass.log; echo "instance_diff did not report 0 rewired for a renamed net" >&2; exit 1; }
	@$(call own_expect_failure,scripts/instance_diff $(OWN_CASES)/instance_diff/base.def $(OWN_CASES)/instance_diff/one_rewired.def,$(OWN_TESTS)/instance_diff_rewired.log,instance_diff,instance.changes:.2.of.25.*.1.resized.*.1.rewired)
	@grep -q "^NOTE  rewired: _1013_$$" $(OWN_TESTS)/instance_diff_rewired.log \
	  || { echo "instance_diff did not name _1013_ as rewired" >&2; exit 1; }
	@$(call own_expect_failure,scripts/instance_diff $(OWN_CASES)/instance_diff/base.def $(OWN_CASES)/instance_diff/four_changed.def,$(OWN_TESTS)/instance_diff.log,instance_diff,instance.changes)

# A build folder whose A0 lane has one cell placed elsewhere and whose C0 top is missing, and a digest file
# without the B0 lane's line. The folder holds links to the built DEFs, so it needs every stepping built.
RELEASED_TESTS := $(OWN_TESTS)/released_defs
RELEASED_CHANGED := srm_lane/12_final.def
RELEASED_MISSING := srm_top_c0/r1/4_final.def
test_released_defs:
	@rm -rf $(RELEASED_TESTS); mkdir -p $(RELEASED_TESTS)
	@grep -v "^#" signoff/released_defs.sha256 | awk 'NF == 2 { print $$2 }' | while read -r name; do \
	  mkdir -p $(RELEASED_TESTS)/build/$$(dirname $$name); ln -s $(CURDIR)/build/$$name $(RELEASED_TESTS)/build/$$name; done
	@rm $(RELEASED_TESTS)/build/$(RELEASED_CHANGED) $(RELEASED_TESTS)/build/$(RELEASED_MISSING)
	@sed '0,/ PLACED ( /s// PLACED ( 1/' build/$(RELEASED_CHANGED) > $(RELEASED_TESTS)/build/$(RELEASED_CHANGED)
	@! cmp -s build/$(RELEASED_CHANGED) $(RELEASED_TESTS)/build/$(RELEASED_CHANGED) \
	  || { echo "the changed copy of $(RELEASED_CHANGED) equals the built one" >&2; exit 1; }
	@$(call own_expect_failure,scripts/released_defs --build $(RELEASED_TESTS)/build,$(RELEASED_TESTS)/changed.log,released_defs,$(subst /,.,$(RELEASED_CHANGED)).differs $(subst /,.,$(RELEASED_MISSING)).unreadable 2.failed)
	@grep -v " srm_lane_b0/4_final.def$$" signoff/released_defs.sha256 > $(RELEASED_TESTS)/short.sha256
	@$(call own_expect_failure,scripts/released_defs --digests $(RELEASED_TESTS)/short.sha256,$(RELEASED_TESTS)/short.log,released_defs,srm_lane_b0/4_final.def.has.no.digest)

# One flop's scan enable tied low breaks its chain in shift, though the chain still walks
test_scan_shift:
	@mkdir -p $(OWN_TESTS)
	@mkdir -p $(OWN_DIR)/scan_shift/netlists
	@$(call own_netlist,srm_lane,$(call own_checkpoint,srm_lane))
	@sed -f $(OWN_CASES)/scan_shift/flop_out_of_shift.sed $(OWN_DIR)/scan_shift/netlists/srm_lane.v > $(OWN_TESTS)/srm_lane_out_of_shift.v
	@! cmp -s $(OWN_DIR)/scan_shift/netlists/srm_lane.v $(OWN_TESTS)/srm_lane_out_of_shift.v \
	  || { echo "$(OWN_CASES)/scan_shift/flop_out_of_shift.sed changed nothing" >&2; exit 1; }
	@$(call own_expect_failure,$(SCAN_SHIFT) lane_out_of_shift srm_lane $(OWN_TESTS)/srm_lane_out_of_shift.v,$(OWN_TESTS)/scan_shift.log,scan_shift,chain.*bits.back)

# ---------------------------------------------------------------------------------------------------------
# HAND-OFF VIEWS
# For each level: GDS, LEF, Liberty at SS, TT and FF, the routed netlist, its SPEF and the SDC of each mode,
# gathered in build/handoff/LEVEL.
# ---------------------------------------------------------------------------------------------------------

.PHONY: handoff handoff_level

HANDOFF_DIR := build/handoff
HANDOFF_COMMIT = $(shell git describe --always --dirty 2>/dev/null || echo unknown)
handoff:
	@rm -rf $(HANDOFF_DIR)
	@for level in $(LEVELS); do $(RUN_LEVEL) LEVEL=$$level handoff_level; done
	@scripts/handoff_manifest $(HANDOFF_DIR)/a0 A0 $(HANDOFF_COMMIT)
	@for level in $(B0_LEVELS); do $(RUN_LEVEL) LEVEL=$$level handoff_b0_level; done
	@scripts/handoff_manifest $(HANDOFF_DIR)/b0 B0 $(HANDOFF_COMMIT)
	@for level in $(B0_LEVELS); do \
	  $(RUN_LEVEL) LEVEL=$$level handoff_c0_level STEPPING=c0 ROUND=$$($(MAKE) -s --no-print-directory c0_last_round-$$level); done
	@scripts/handoff_manifest $(HANDOFF_DIR)/c0 C0 $(HANDOFF_COMMIT)
	@for level in $(LEVELS); do $(RUN_LEVEL) LEVEL=$$level handoff_d0_level; done
	@scripts/handoff_manifest $(HANDOFF_DIR)/d0 D0 $(HANDOFF_COMMIT)
	@$(RUN_LEVEL) LEVEL=srm_top handoff_d1
	@scripts/handoff_manifest $(HANDOFF_DIR)/d1 D1 $(HANDOFF_COMMIT)
	@$(MAKE) --no-print-directory handoff_t0
	@scripts/handoff_manifest $(HANDOFF_DIR)/t0 T0 $(HANDOFF_COMMIT)
	@$(MAKE) --no-print-directory handoff_e0
	@scripts/handoff_manifest $(HANDOFF_DIR)/e0 E0 $(HANDOFF_COMMIT)
	@$(MAKE) --no-print-directory handoff_queue
	@scripts/handoff_manifest $(HANDOFF_DIR)/queue "A0 to T0 write queue" $(HANDOFF_COMMIT)

# One level's files: folder, routed database without its suffix, views folder, SPEF, and settings for the SDC
# session
handoff_copy = \
  mkdir -p $(1) $(HANDOFF_DIR)/logs; \
  for suffix in gds v def odb; do cp $(2).$$suffix $(1)/$(LEVEL).$$suffix; done; \
  cp $(3)/$(LEVEL).lef $(3)/$(LEVEL)_SS.lib $(3)/$(LEVEL)_TT.lib $(3)/$(LEVEL)_FF.lib $(1)/; \
  for mode in func shift; do \
    log=$(HANDOFF_DIR)/logs/$(subst /,_,$(patsubst $(HANDOFF_DIR)/%,%,$(1))).$$mode.sdc.log; \
    $(5) CHECKPOINT_IN=$(2).odb SDC_MODE=$$mode SDC_FILE=$(CURDIR)/constraints/$(LEVEL).$$mode.sdc HANDOFF_SPEF=$(4) \
      HANDOFF_SDC=$(1)/$(LEVEL).$$mode.sdc $(PNR) $(SCRIPTS_DIR)/handoff_sdc.tcl > $$log 2>&1 \
      || { tail -5 $$log; exit 1; }; \
  done; \
  echo "$(1): $$(ls $(1) | tr '\n' ' ')"

# A0: the flow's extraction serves every corner, since the kit has one set of extraction rules
handoff_level: views
	@$(call handoff_copy,$(HANDOFF_DIR)/a0/$(LEVEL),$(RESULTS_DIR)/12_final,$(RESULTS_DIR)/views,$(RESULTS_DIR)/12_final.spef)
	@for corner in SS TT FF; do cp $(RESULTS_DIR)/12_final.spef $(HANDOFF_DIR)/a0/$(LEVEL)/$(LEVEL)_$$corner.spef; done

# ---------------------------------------------------------------------------------------------------------
# SIGN-OFF
# Every level from its checkout to GDS and views, the machine's sign-off of each level and the own checks, one
# step a target. A step starts once the steps whose files it reads are done, so two make jobs run independent
# steps side by side. A failing step stops only the steps that need it, and make signoff names every step that
# failed or did not run, then fails. The release is run as
#   make -j2 -k signoff SIGNOFF_FLAGS=--release
# ---------------------------------------------------------------------------------------------------------

.PHONY: signoff signoff.start

# CORES AND MEMORY
# Each sign-off run takes 7 cores, so two jobs keep the machine at about 15 threads and at most two top runs,
# as release 1.4 ran them in its 48 GB (run V5). A third top run may not fit, so make signoff refuses -j3 and
# above. Without -j the steps run one at a time, and SIGNOFF_TOP_CORES=14 then suits the top runs. The layout
# steps keep the flow's own thread counts, which are part of each stage's inputs.
SIGNOFF_FLAGS ?=
SIGNOFF_PARTITION_CORES ?= 7
SIGNOFF_TOP_CORES ?= 7
ifneq ($(filter signoff signoff.%,$(MAKECMDGOALS)),)
ifneq ($(filter-out -j1 -j2,$(filter -j%,$(MAKEFLAGS))),)
$(error make signoff runs at most two jobs (-j2), since a third top run may not fit in memory)
endif
endif

# SIGNOFF_FLAGS (such as --record or --release) goes to every run
signoff_command = signoff run signoff/$(1).toml $(3) -j $(2) --out build/signoff/$(1) $(SIGNOFF_FLAGS)
signoff_run = $(signoff_command) > build/signoff/$(1).log 2>&1

# STEPS
# A step runs its command, $(1), into build/signoff/STEP.log and leaves its state in SIGNOFF_STATES: passed,
# failed, "signoff FAIL" or "not run". A run that ends in SIGNOFF FAIL, in its log $(2), has still written the
# run that later steps read, so they go on. The B0 runs and the C0 top's stop on frozen, and the own checks
# after them must still run. The step's own make runs serially, as one job of make signoff.
SIGNOFF_STATES := build/signoff/steps
SIGNOFF_STEP_FLAGS = $(filter-out -j% --jobserver-auth=% --jobserver-fds=%,$(MAKEFLAGS))
signoff_step = \
  name=$(patsubst signoff.%,%,$@); state=$(SIGNOFF_STATES)/$$name; log=build/signoff/$$name.log; \
  for step in $(patsubst signoff.%,%,$^); do \
    case "$$(cat $(SIGNOFF_STATES)/$$step 2>/dev/null)" in passed|"signoff FAIL") ;; \
      *) echo "not run, after $$step" > $$state; echo "$$name: not run, after $$step"; exit 0;; esac; \
  done; \
  echo running > $$state; echo "$$name: started"; \
  if (export MAKEFLAGS='$(SIGNOFF_STEP_FLAGS)'; $(1)) > $$log 2>&1; then result=passed; \
  elif [ -n "$(2)" ] && [ build/signoff/$(2).log -nt $$state ] \
    && [[ "$$(tail -n 1 build/signoff/$(2).log)" == "SIGNOFF FAIL"* ]]; then result="signoff FAIL"; \
  else result=failed; tail -n 5 $$log; fi; \
  grep -h "^SIGNOFF" $$log || true; \
  echo "$$result" > $$state; \
  echo "$$name: $$result, see $$log"

# The state of each step that this make ran, in stepping order. Every step of $(1) must have one.
signoff_gather = \
  status=0; count=0; \
  for step in $(SIGNOFF_ALL_STEPS); do \
    if [ -f $(SIGNOFF_STATES)/$$step ]; then state=$$(cat $(SIGNOFF_STATES)/$$step); \
    elif [[ " $(1) " == *" $$step "* ]]; then state="no state"; else continue; fi; \
    count=$$((count + 1)); [ "$$state" != passed ] || continue; \
    [ $$status = 1 ] || echo "$@ failed:" >&2; \
    status=1; echo "  $$step: $$state" >&2; \
  done; \
  [ $$status = 1 ] || echo "$@: $$count steps passed"; exit $$status

signoff.start:
	@rm -rf $(SIGNOFF_STATES); mkdir -p $(SIGNOFF_STATES)

# A0
# The top's layout merges the partitions' GDS files again, so their runs wait for it
signoff.a0_srm_lane: | signoff.start
	@$(call signoff_step,$(RUN_LEVEL) LEVEL=srm_lane views timing_routed pictures)
signoff.a0_srm_xlate: | signoff.start
	@$(call signoff_step,$(RUN_LEVEL) LEVEL=srm_xlate views timing_routed pictures)
signoff.a0_srm_top: signoff.a0_srm_lane signoff.a0_srm_xlate
	@$(call signoff_step,$(RUN_LEVEL) LEVEL=srm_top final timing_routed pictures)

signoff.srm_lane: signoff.a0_srm_lane | signoff.a0_srm_top
	@$(call signoff_step,$(call signoff_command,srm_lane,$(SIGNOFF_PARTITION_CORES)),srm_lane)
signoff.srm_xlate: signoff.a0_srm_xlate | signoff.a0_srm_top
	@$(call signoff_step,$(call signoff_command,srm_xlate,$(SIGNOFF_PARTITION_CORES)),srm_xlate)
signoff.srm_top: signoff.srm_lane signoff.srm_xlate signoff.a0_srm_top
	@$(call signoff_step,$(call signoff_command,srm_top,$(SIGNOFF_TOP_CORES)),srm_top)

# B0
# Each round starts from its level's A0 run, and the top's from the partitions' rounds. The B0 partitions'
# layouts equal A0's, and the A0 top's levels check takes the run found for their GDS, which must be A0's, so
# their runs wait for the A0 top's.
signoff.b0_srm_lane: signoff.srm_lane
	@$(call signoff_step,$(RUN_LEVEL) LEVEL=srm_lane eco)
signoff.b0_srm_xlate: signoff.srm_xlate
	@$(call signoff_step,$(RUN_LEVEL) LEVEL=srm_xlate eco)
signoff.b0_srm_top: signoff.srm_top signoff.b0_srm_lane signoff.b0_srm_xlate
	@$(call signoff_step,$(RUN_LEVEL) LEVEL=srm_top eco ECO_BUILD_PARTITIONS=0)

signoff.srm_lane_b0: signoff.b0_srm_lane | signoff.srm_top
	@$(call signoff_step,$(call signoff_command,srm_lane_b0,$(SIGNOFF_PARTITION_CORES)),srm_lane_b0)
signoff.srm_xlate_b0: signoff.b0_srm_xlate | signoff.srm_top
	@$(call signoff_step,$(call signoff_command,srm_xlate_b0,$(SIGNOFF_PARTITION_CORES)),srm_xlate_b0)
signoff.srm_top_b0: signoff.b0_srm_top signoff.srm_lane_b0 signoff.srm_xlate_b0
	@$(call signoff_step,$(call signoff_command,srm_top_b0,$(SIGNOFF_TOP_CORES),$(B0_SIGNOFF_VARS)),srm_top_b0)

# C0
# Each partition's rounds start from its A0 run, and the top's round from the A0 top's
signoff.c0_srm_lane: signoff.srm_lane
	@$(call signoff_step,$(RUN_LEVEL) LEVEL=srm_lane c0_partition NUM_CORES=6)
signoff.c0_srm_xlate: signoff.srm_xlate
	@$(call signoff_step,$(RUN_LEVEL) LEVEL=srm_xlate c0_partition NUM_CORES=6)
signoff.c0_srm_top: signoff.srm_top signoff.c0_srm_xlate signoff.c0_srm_lane
	@$(call signoff_step,$(RUN_LEVEL) LEVEL=srm_top eco STEPPING=c0 ROUND=1)
signoff.srm_top_c0: signoff.c0_srm_top
	@$(call signoff_step,$(call signoff_command,srm_top_c0,$(SIGNOFF_TOP_CORES),$(C0_SIGNOFF_VARS)),srm_top_c0)

# D0
# The top's timing before and after reads the C0 top's run. It takes the layout as the step before left it,
# since walking the stages again rewrites files that the D1 top may be reading.
signoff.d0_srm_lane: signoff.c0_srm_lane
	@$(call signoff_step,$(RUN_LEVEL) LEVEL=srm_lane d0_partition)
signoff.d0_srm_xlate: signoff.c0_srm_xlate
	@$(call signoff_step,$(RUN_LEVEL) LEVEL=srm_xlate d0_partition)
signoff.d0_srm_top: signoff.c0_srm_top signoff.d0_srm_xlate signoff.d0_srm_lane
	@$(call signoff_step,$(RUN_LEVEL) LEVEL=srm_top d0_top D0_TOP_CORES=$(SIGNOFF_TOP_CORES),srm_top_d0)
signoff.d0_timing: signoff.d0_srm_top signoff.srm_top_c0
	@$(call signoff_step,$(RUN_LEVEL) LEVEL=srm_top -o d0_final d0_timing)

# D1 AND T0
# The D1 synthesis reads the A0 partitions' views. T0's layout and D1's top both write the D1 copy of the
# sources, which is not safe twice at once, so D1's top waits for T0's layout. D1's timing, like D0's, takes
# the layout as it is. The compared DEFs include B0's.
signoff.d1_synth: signoff.a0_srm_lane signoff.a0_srm_xlate
	@$(call signoff_step,$(RUN_LEVEL) LEVEL=srm_top d1_synth)
signoff.t0_layout: signoff.d0_srm_lane signoff.d0_srm_xlate signoff.d1_synth
	@$(call signoff_step,$(MAKE) --no-print-directory t0_layout)
signoff.t0_srm_top: signoff.t0_layout
	@$(call signoff_step,$(MAKE) --no-print-directory t0_signoff T0_CORES=$(SIGNOFF_TOP_CORES),srm_top_t0)
signoff.d1_srm_top: signoff.d0_srm_top signoff.d1_synth | signoff.t0_layout
	@$(call signoff_step,$(RUN_LEVEL) LEVEL=srm_top d1_top D1_SIGNOFF_CORES=$(SIGNOFF_TOP_CORES),srm_top_d1)
signoff.d1_timing: signoff.d1_srm_top
	@$(call signoff_step,$(RUN_LEVEL) LEVEL=srm_top -o d1_final d1_timing)
signoff.own_released_defs: signoff.d1_srm_top signoff.b0_srm_top
	@$(call signoff_step,$(MAKE) --no-print-directory own_released_defs)

# E0
# The targets are those of eco/e0.mk. The partition rounds also wait for D0's top, which they do not read:
# make takes ready steps first come, first served, and run early they would leave E0's top alone at the end.
# The E0 tops sign off D1's and T0's layouts again, so they wait for those layouts' own checks, which write
# the D1 copy of the sources and the four-state folder.
signoff.e0_srm_lane: signoff.d0_srm_lane | signoff.d0_srm_top
	@$(call signoff_step,$(MAKE) --no-print-directory e0_partition-srm_lane)
signoff.e0_srm_xlate: signoff.d0_srm_xlate | signoff.d0_srm_top
	@$(call signoff_step,$(MAKE) --no-print-directory e0_partition-srm_xlate)
signoff.e0_srm_top: signoff.d1_srm_top signoff.e0_srm_lane signoff.e0_srm_xlate | signoff.own_checks_d1
	@$(call signoff_step,$(MAKE) --no-print-directory e0_top-srm_top SIGNOFF_CORES=$(SIGNOFF_TOP_CORES),srm_top_e0)
signoff.e0_t0: signoff.t0_srm_top signoff.e0_srm_lane signoff.e0_srm_xlate | signoff.own_checks_t0
	@$(call signoff_step,$(MAKE) --no-print-directory e0_t0 SIGNOFF_CORES=$(SIGNOFF_TOP_CORES),srm_top_t0_e0)

# WRITE QUEUE, A0 TO T0
# The targets are those of eco/queue.mk. The lane is laid out in A0's lane die; each top waits for its own
# released layout and translation run. The lane's floorplan checks, whose utilization miss is listed, run with
# the own checks, so that a miss does not hold the tops back.
signoff.queue_lane: signoff.a0_srm_lane | signoff.srm_lane
	@$(call signoff_step,$(MAKE) --no-print-directory queue_lane_signoff QUEUE_LANE_CORES=$(SIGNOFF_PARTITION_CORES),srm_lane_queue)
queue_signoff_step = $(call signoff_step,$(MAKE) --no-print-directory queue_top QUEUE_TOP=$(1) QUEUE_TOP_CORES=$(SIGNOFF_TOP_CORES),$(1))
signoff.queue_a0: signoff.queue_lane signoff.srm_xlate signoff.a0_srm_top
	@$(call queue_signoff_step,srm_top_queue)
signoff.queue_b0: signoff.queue_lane signoff.srm_xlate signoff.a0_srm_top
	@$(call queue_signoff_step,srm_top_b0_queue)
signoff.queue_c0: signoff.queue_lane signoff.c0_srm_xlate signoff.c0_srm_top
	@$(call queue_signoff_step,srm_top_c0_queue)
signoff.queue_d0: signoff.queue_lane signoff.d0_srm_xlate signoff.d0_srm_top
	@$(call queue_signoff_step,srm_top_d0_queue)
signoff.queue_d1: signoff.queue_lane signoff.d0_srm_xlate signoff.d1_srm_top
	@$(call queue_signoff_step,srm_top_d1_queue)
signoff.queue_t0: signoff.queue_lane signoff.d0_srm_xlate signoff.t0_layout
	@$(call queue_signoff_step,srm_top_t0_queue)

# OWN CHECKS
# Every group reads the levels that the A0 group exports. D1's and T0's both run the four-state check of the
# D1 copy in one folder, so T0's waits for D1's.
signoff.own_checks: signoff.srm_top
	@$(call signoff_step,$(MAKE) --no-print-directory own_checks)
signoff.own_checks_b0: signoff.srm_top_b0 | signoff.own_checks
	@$(call signoff_step,$(MAKE) --no-print-directory own_checks_b0)
signoff.own_checks_c0: signoff.srm_top_c0 | signoff.own_checks
	@$(call signoff_step,$(MAKE) --no-print-directory own_checks_c0)
signoff.own_checks_d0: signoff.d0_srm_top | signoff.own_checks
	@$(call signoff_step,$(MAKE) --no-print-directory own_checks_d0)
signoff.own_checks_d1: signoff.d1_srm_top | signoff.own_checks
	@$(call signoff_step,$(MAKE) --no-print-directory own_checks_d1)
signoff.own_checks_t0: signoff.t0_srm_top | signoff.own_checks signoff.own_checks_d1
	@$(call signoff_step,$(MAKE) --no-print-directory own_checks_t0)
signoff.own_checks_e0: signoff.e0_srm_top signoff.e0_t0 \
  | $(foreach stepping,b0 c0 d0 d1 t0,signoff.own_checks_$(stepping))
	@$(call signoff_step,$(MAKE) --no-print-directory own_checks_e0)
signoff.own_checks_queue: $(foreach chip,a0 b0 c0 d0 d1 t0,signoff.queue_$(chip)) \
  | $(foreach stepping,b0 c0 d0 d1 t0 e0,signoff.own_checks_$(stepping))
	@$(call signoff_step,$(MAKE) --no-print-directory own_checks_queue)

# STEPPINGS
# make signoff runs the steps of SIGNOFF_STEPPINGS, E0 once eco/e0.mk is there. Each stepping is also a
# target of its own, with the steps of earlier steppings that it needs, such as make -j2 signoff.d0.
SIGNOFF_STEPS_a0 := a0_srm_lane a0_srm_xlate a0_srm_top srm_lane srm_xlate srm_top own_checks
SIGNOFF_STEPS_b0 := b0_srm_lane b0_srm_xlate b0_srm_top srm_lane_b0 srm_xlate_b0 srm_top_b0 own_checks_b0
SIGNOFF_STEPS_c0 := c0_srm_lane c0_srm_xlate c0_srm_top srm_top_c0 own_checks_c0
SIGNOFF_STEPS_d0 := d0_srm_lane d0_srm_xlate d0_srm_top d0_timing own_checks_d0
SIGNOFF_STEPS_d1 := d1_synth d1_srm_top d1_timing own_released_defs own_checks_d1
SIGNOFF_STEPS_t0 := t0_layout t0_srm_top own_checks_t0
SIGNOFF_STEPS_e0 := e0_srm_lane e0_srm_xlate e0_srm_top e0_t0 own_checks_e0
SIGNOFF_STEPS_queue := queue_lane queue_a0 queue_b0 queue_c0 queue_d0 queue_d1 queue_t0 own_checks_queue
SIGNOFF_ALL_STEPPINGS := a0 b0 c0 d0 d1 t0 e0 queue
SIGNOFF_ALL_STEPS := $(foreach stepping,$(SIGNOFF_ALL_STEPPINGS),$(SIGNOFF_STEPS_$(stepping)))
SIGNOFF_STEPPINGS ?= a0 b0 c0 d0 d1 t0 $(if $(wildcard eco/e0.mk),e0) queue
SIGNOFF_STEPS = $(foreach stepping,$(SIGNOFF_STEPPINGS),$(SIGNOFF_STEPS_$(stepping)))

.PHONY: $(addprefix signoff.,$(SIGNOFF_ALL_STEPPINGS) $(SIGNOFF_ALL_STEPS))
$(foreach stepping,$(SIGNOFF_ALL_STEPPINGS),\
  $(eval signoff.$(stepping): $(addprefix signoff.,$(SIGNOFF_STEPS_$(stepping)))))
$(addprefix signoff.,$(SIGNOFF_ALL_STEPPINGS)):
	@$(call signoff_gather,$(SIGNOFF_STEPS_$(patsubst signoff.%,%,$@)))

# make starts ready steps in the order of the goal's prerequisites. The chain of tops from A0 to E0 sets the
# run's length, so its steps and those that feed it come first; B0's and the C0 top's runs, which nothing but
# their own checks reads, fill the slots that the chain leaves. Run V6, in stepping order, held D0's top for
# 44 minutes behind them.
SIGNOFF_FIRST := a0_srm_lane a0_srm_xlate a0_srm_top srm_lane srm_xlate srm_top c0_srm_xlate c0_srm_lane \
  c0_srm_top d0_srm_lane d0_srm_xlate d1_synth d0_srm_top t0_layout d1_srm_top t0_srm_top own_checks \
  own_checks_d1 own_checks_t0 queue_lane queue_a0 queue_d1 queue_t0 e0_srm_lane e0_srm_xlate e0_srm_top e0_t0 \
  queue_d0 queue_b0 queue_c0
SIGNOFF_ORDER = $(filter $(SIGNOFF_STEPS),$(SIGNOFF_FIRST)) $(filter-out $(SIGNOFF_FIRST),$(SIGNOFF_STEPS))
signoff: $(addprefix signoff.,$(SIGNOFF_ORDER))
	@$(call signoff_gather,$(SIGNOFF_STEPS))

# ---------------------------------------------------------------------------------------------------------
# CONTINUOUS INTEGRATION
# The README's test command. Function groups of the sign-off at the top on the write-queue copies of A0, D0
# and D1, the A0 lane's flow through global placement with its equivalence proof, the four-state run, the
# early constraint checks of every level and the own checks' failing inputs. The write-queue lane is laid
# out in A0's routed die, which CI does not build, so its early run takes its synthesis.
# ---------------------------------------------------------------------------------------------------------

.PHONY: check check_function check_function_d0 check_early

SIGNOFF_CORES ?= 8
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
check_function: queue_sources
	signoff run signoff/srm_top_queue.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff/ci_function

check_early:
	@$(RUN_LEVEL) LEVEL=srm_lane global_place
	signoff run signoff/srm_lane.toml --early build/srm_lane/5_global_place.def -j $(SIGNOFF_CORES) \
	  --out build/signoff/ci_early_srm_lane
	@$(RUN_LEVEL) LEVEL=srm_xlate synth
	signoff run signoff/srm_xlate.toml --early build/srm_xlate/synth.v -j $(SIGNOFF_CORES) \
	  --out build/signoff/ci_early_srm_xlate
	@$(RUN_LEVEL) LEVEL=srm_lane_queue synth
	signoff run signoff/srm_lane_queue.toml --early build/srm_lane_queue/synth.v -j $(SIGNOFF_CORES) \
	  --out build/signoff/ci_early_srm_lane_queue
	@$(RUN_LEVEL) LEVEL=srm_top synth
	signoff run signoff/srm_top_queue.toml --early build/srm_top/synth.v -D lane_views=build/srm_lane/views \
	  -j $(SIGNOFF_CORES) --out build/signoff/ci_early_srm_top
	@$(RUN_LEVEL) LEVEL=srm_top d1_synth
	signoff run signoff/srm_top_t0_queue.toml --early build/srm_top_d1/synth.v -D lane_views=build/srm_lane/views \
	  -D xlate_views=build/srm_xlate/views -j $(SIGNOFF_CORES) --out build/signoff/ci_early_srm_top_t0

# D0: the patched copy's design and bench groups at the top
check_function_d0: queue_sources
	signoff run signoff/srm_top_d0_queue.toml --only design,bench -j $(SIGNOFF_CORES) --out build/signoff/ci_function_d0

check: check_function check_function_d0 check_function_d1 check_function_e0
	@$(RUN_LEVEL) LEVEL=srm_lane ci
	@$(RUN_LEVEL) LEVEL=srm_lane -o global_place equivalence
	@$(MAKE) --no-print-directory xcheck
	@$(MAKE) --no-print-directory check_early check_early_e0
	@$(MAKE) --no-print-directory test_check_floorplan test_equivalence test_xcheck test_patch_netlist write_queue_depth

.PHONY: clean
clean:
	rm -rf $(addprefix build/,$(LEVELS) tests)
