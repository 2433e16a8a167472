# ---------------------------------------------------------------------------------------------------------
# T0 DERIVATIVE
# D1's top laid out again for a 200 x 372 um slot around D0's partitions, as the level srm_top_t0. Its
# sign-off and its own checks read the D0 partitions' runs.
# ---------------------------------------------------------------------------------------------------------

.PHONY: t0_top t0_layout t0_signoff t0_figures own_checks_t0 own_scan_shift_t0 handoff_t0

T0_DIR = $(CURDIR)/build/srm_top_t0
T0_SIGNOFF_RUN = build/signoff/srm_top_t0
T0_PERIOD := 1081.1
T0_CORES ?= 8
T0_PARTITION_VIEWS = $(foreach level,srm_xlate srm_lane,$(CURDIR)/build/$(level)_d0/views/$(level))

# Layout, timing, views and pictures, then the sign-off. The layout takes D1's synthesis and sources, so make
# signoff runs it before D1's top, which writes them too, and signs it off beside D1's top.
t0_top: t0_layout t0_signoff

t0_layout:
	@$(RUN_LEVEL) LEVEL=srm_top_t0 final timing_routed views pictures congestion_map
	@$(MAKE) --no-print-directory t0_figures

t0_signoff:
	@mkdir -p build/signoff
	@status=0; $(call signoff_run,srm_top_t0,$(T0_CORES)) || status=1; tail -n 1 build/signoff/srm_top_t0.log; exit $$status

# Cell area and density by region at each stage from placement on, and the routed wire length
T0_FIGURE_STAGES := 5_global_place 6_detail_place 8_repair_timing 9_global_route 12_final
t0_figures:
	@mkdir -p $(T0_DIR)/reports
	@for stage in $(T0_FIGURE_STAGES); do \
	  echo "Stage $$stage"; \
	  FIGURES_DB=$(T0_DIR)/$$stage.odb $(PNR) scripts/t0_figures.tcl > $(T0_DIR)/logs/figures_$$stage.log 2>&1 \
	    || { tail -5 $(T0_DIR)/logs/figures_$$stage.log; exit 1; }; \
	  grep -E "^(Region|Wire)" $(T0_DIR)/logs/figures_$$stage.log; \
	done | tee $(T0_DIR)/reports/figures.txt

# ---------------------------------------------------------------------------------------------------------
# T0 OWN CHECKS
# Flat timing at D1's period in both modes at SS and FF with the port registers' arrival, clock arrival and the
# IR-drop sums on the T0 top's sign-off run and the D0 partitions' runs; the SLVT share; scan shift through
# every chain; the four-state run of the D1 RTL, which T0 lays out; the floorplan checks with T0's targets.
# ---------------------------------------------------------------------------------------------------------

OWN_RUNS_T0 = srm_top=$(T0_SIGNOFF_RUN) srm_xlate=build/signoff/srm_xlate_d0 srm_lane=build/signoff/srm_lane_d0
own_checks_t0:
	@failed=""; for check in own_flat_timing own_clock_latency own_ir; do \
	  $(MAKE) --no-print-directory $$check -o own_levels OWN_PERIOD=$(T0_PERIOD) OWN_RUNS="$(OWN_RUNS_T0)" OWN_IR_MHZ=925 \
	    OWN_DIR=$(OWN_DIR)/t0 OWN_EXPORT_DIR=$(OWN_EXPORT_DIR) || failed="$$failed $$check"; done; \
	  scripts/slvt_share srm_lane build/srm_lane_d0/4_final.def srm_xlate build/srm_xlate_d0/4_final.def \
	    srm_top build/srm_top_t0/12_final.def || failed="$$failed own_slvt"; \
	  $(MAKE) --no-print-directory own_scan_shift_t0 || failed="$$failed own_scan_shift_t0"; \
	  $(MAKE) --no-print-directory xcheck_d1 || failed="$$failed xcheck"; \
	  $(MAKE) --no-print-directory check_floorplan-srm_top_t0 || failed="$$failed check_floorplan"; \
	  $(MAKE) --no-print-directory own_floorplan_t0 || failed="$$failed own_floorplan_t0"; \
	  $(MAKE) --no-print-directory test_floorplan_t0 || failed="$$failed test_floorplan_t0"; \
	  $(MAKE) --no-print-directory test_view_corners || failed="$$failed test_view_corners"; \
	  if [ -n "$$failed" ]; then echo "T0 own checks failed:$$failed" >&2; exit 1; fi

own_scan_shift_t0:
	@mkdir -p $(OWN_DIR)/t0/scan_shift
	@for database in srm_top:build/srm_top_t0/12_final srm_xlate:build/srm_xlate_d0/4_final srm_lane:build/srm_lane_d0/4_final; do \
	  level=$${database%%:*}; base=$${database#*:}; \
	  CHECKPOINT_IN=$(CURDIR)/$$base.odb NETLIST_OUT=$(OWN_DIR)/t0/scan_shift/$$level.v \
	    $(PNR) scripts/write_netlist.tcl > $(OWN_DIR)/t0/scan_shift/$$level.log 2>&1 \
	    || { tail -5 $(OWN_DIR)/t0/scan_shift/$$level.log; exit 1; }; \
	  echo "$$level: netlist of $$base.odb"; done
	@$(SCAN_SHIFT) srm_top_t0 srm_top $(addprefix $(OWN_DIR)/t0/scan_shift/,srm_top.v srm_xlate.v srm_lane.v)

# ---------------------------------------------------------------------------------------------------------
# T0 HAND-OFF
# The top alone, with views written by the flow from the routed layout; its partitions are D0's folder.
# ---------------------------------------------------------------------------------------------------------

handoff_t0:
	@$(RUN_LEVEL) LEVEL=srm_top_t0 views
	@$(RUN_LEVEL) LEVEL=srm_top handoff_t0_level

.PHONY: handoff_t0_level
handoff_t0_level:
	@$(call handoff_copy,$(HANDOFF_DIR)/t0/$(LEVEL),$(T0_DIR)/12_final,$(T0_DIR)/views,$(T0_DIR)/12_final.spef,\
	  CLOCK_PERIOD=$(T0_PERIOD) ADDITIONAL_LIBS="$(addsuffix _SS.lib,$(T0_PARTITION_VIEWS))")
	@for corner in SS TT FF; do cp $(T0_DIR)/12_final.spef $(HANDOFF_DIR)/t0/$(LEVEL)/$(LEVEL)_$$corner.spef; done


# PATH TABLE
# The longest top path of each budget category at SS, on the partitions' views. T0_PATH_CHECKPOINT names a stage
# (6_detail_place, 12_final) or a database; a SPEF beside the database is read, else placement is estimated.
.PHONY: t0_path_table
T0_PATH_CHECKPOINT ?= 6_detail_place
T0_PATH_DB = $(if $(filter %.odb,$(T0_PATH_CHECKPOINT)),$(T0_PATH_CHECKPOINT),$(RESULTS_DIR)/$(T0_PATH_CHECKPOINT).odb)
T0_PATH_DIR ?= $(REPORTS_DIR)
T0_PATH_THREADS := 4
t0_path_table:
	@test -s $(T0_PATH_DB) || { echo "no checkpoint $(T0_PATH_DB)" >&2; exit 1; }
	@mkdir -p $(T0_PATH_DIR)
	@name=$(basename $(notdir $(T0_PATH_DB))); log=$(T0_PATH_DIR)/t0_path_table.$$name.log; \
	  CHECKPOINT_IN=$(T0_PATH_DB) T0_PATH_PARASITICS="$(wildcard $(basename $(T0_PATH_DB)).spef)" \
	    T0_PATH_TABLE=$(T0_PATH_DIR)/t0_path_table.$$name.txt NUM_CORES=$(T0_PATH_THREADS) \
	    $(PNR) scripts/t0_path_table.tcl > $$log 2>&1 || { tail -3 $$log; echo "t0_path_table: failed, see $$log" >&2; exit 1; }; \
	  if grep -E '^\[WARNING STA-[0-9]+\] .* not found' $$log; then \
	    echo "t0_path_table: the constraints name objects that do not exist, see $$log" >&2; exit 1; fi; \
	  cat $(T0_PATH_DIR)/t0_path_table.$$name.txt
