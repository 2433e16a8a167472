# ---------------------------------------------------------------------------------------------------------
# D1 STEPPING
# A metal-only change request on the routed D0 top, at D0's clocks, made with D0's spare gates. The frozen RTL
# and bench and D0's patches stay as they are: make writes a second copy, build/d1/src, with D0's patches and
# then those of eco/d1, and only the D1 top's description names it. The partitions are D0's.
# ---------------------------------------------------------------------------------------------------------

.PHONY: d1_sources

D1_SRC := build/d1/src
D1_PATCHES := $(D0_PATCHES) $(wildcard eco/d1/*.patch)

# The copy is written anew only when a frozen file or a patch changed, so its dates follow its content
d1_sources:
	@rm -rf $(D1_SRC).new; mkdir -p $(D1_SRC).new
	@cp -r rtl tb model $(D1_SRC).new/
	@for patch in $(D1_PATCHES); do \
	  patch --quiet --no-backup-if-mismatch -d $(D1_SRC).new -p1 < $$patch \
	    || { echo "$$patch does not apply to the frozen files with the patches before it" >&2; exit 1; }; done
	@if [ -d $(D1_SRC) ] && diff -r -q $(D1_SRC) $(D1_SRC).new > /dev/null; then rm -rf $(D1_SRC).new; \
	  echo "d1_sources: $(D1_SRC) unchanged"; \
	else rm -rf $(D1_SRC); mv $(D1_SRC).new $(D1_SRC); echo "d1_sources: $(D1_SRC) written"; fi

# ---------------------------------------------------------------------------------------------------------
# THE D1 RTL
# Its synthesis, with the same script and partition views as A0's, is what the metal-only change is proved
# against. Nothing of it is placed.
# ---------------------------------------------------------------------------------------------------------

.PHONY: d1_synth

D1_TOP_DIR = $(CURDIR)/build/srm_top_d1
D1_TOP_FILES = $(shell jq -r '.files[]' designs/srm_top_d1.json)

d1_synth: d1_sources
	@test "$(LEVEL)" = srm_top || { echo "d1_synth is the top's: make d1_synth-srm_top" >&2; exit 1; }
	@RESULTS_DIR=$(D1_TOP_DIR) LOG_DIR=$(D1_TOP_DIR)/logs REPORTS_DIR=$(D1_TOP_DIR)/reports CLOCK_PERIOD=$(D0_PERIOD) \
	  VERILOG_FILES="$(D1_TOP_FILES)" \
	  $(STAGE) synth synthesis $(SYNTH_SCRIPT) $(D1_TOP_DIR)/synth.v $(D1_TOP_FILES) $(LIB_FILES) $(ADDITIONAL_LIBS)
	@scripts/cell_counts $(D1_TOP_DIR)/synth.v > $(D1_TOP_DIR)/reports/synth_cells.txt
	@echo "srm_top D1: $$(tr '\n' ' ' < $(D1_TOP_DIR)/reports/synth_cells.txt)"

# ---------------------------------------------------------------------------------------------------------
# THE D1 LAYOUT
# The clk paths nearest failing on the D0 top are found on its sign-off parasitics, and the patch may change no
# net of theirs. It rewires spares and existing cells of the D0 top; the nets that gained or lost a pin are
# routed in a scratch session that holds every other wire, and their wiring is spliced into the patched DEF. No
# cell changes, so there is no fill stage.
# ---------------------------------------------------------------------------------------------------------

.PHONY: d1_paths d1_top_patch d1_route d1_final d1_gds d1_instance_diff d1_wiring d1_patch_equivalence \
  d1_signoff d1_timing d1_top d1_figures

D1_START = $(CURDIR)/build/srm_top_d0/4_final
D1_START_RUN = $(CURDIR)/build/signoff/srm_top_d0
D1_SIGNOFF_RUN = $(CURDIR)/build/signoff/srm_top_d1
D1_PARTITIONS := srm_xlate srm_lane
D1_PARTITION_VIEWS = $(foreach level,$(D1_PARTITIONS),$(CURDIR)/build/$(level)_d0/views/$(level))
D1_LEFS = $(addsuffix .lef,$(D1_PARTITION_VIEWS))
D1_GDS = $(foreach level,$(D1_PARTITIONS),$(CURDIR)/build/$(level)_d0/4_final.gds)
D1_CORES ?= 6
D1_ENV = RESULTS_DIR=$(D1_TOP_DIR) LOG_DIR=$(D1_TOP_DIR)/logs REPORTS_DIR=$(D1_TOP_DIR)/reports \
  CLOCK_PERIOD=$(D0_PERIOD) NUM_CORES=$(D1_CORES) \
  SLOW_LIB_FILES="$(SLOW_LIB_FILES) $(addsuffix _SS.lib,$(D1_PARTITION_VIEWS))" \
  FAST_LIB_FILES="$(FAST_LIB_FILES) $(addsuffix _FF.lib,$(D1_PARTITION_VIEWS))" ADDITIONAL_LIBS=
# One timer session at SS with the D0 partitions' views
D1_SLOW = LIB_FILES="$(SLOW_LIB_FILES)" ADDITIONAL_LIBS="$(addsuffix _SS.lib,$(D1_PARTITION_VIEWS))"
D1_CRITICAL_MARGIN ?= 40

define d1_level_check
	@test "$(LEVEL)" = srm_top || { echo "$@ is the top's: make $@-srm_top" >&2; exit 1; }
endef

# The worst clk setup path on a layout and its sign-off parasitics: D0's, before the patch, or D1's
D1_PATH_STAGE ?= d0
d1_paths:
	$(d1_level_check)
	@database=$(if $(filter d1,$(D1_PATH_STAGE)),$(D1_TOP_DIR)/4_final.odb,$(D1_START).odb); \
	  run=$(if $(filter d1,$(D1_PATH_STAGE)),$(D1_SIGNOFF_RUN),$(D1_START_RUN)); \
	  test -s $$run/parasitics/SS.spef || { echo "no sign-off parasitics in $$run" >&2; exit 1; }; \
	  $(D1_ENV) $(D1_SLOW) CHECKPOINT_IN=$$database D1_PATH_PARASITICS=$$run/parasitics/SS.spef \
	    D1_PATH_STAGE=$(D1_PATH_STAGE) D1_PATH_REPORT=$(D1_TOP_DIR)/reports/worst_path_$(D1_PATH_STAGE).rpt \
	    D1_CRITICAL_MARGIN=$(D1_CRITICAL_MARGIN) D1_CRITICAL_NETS=$(D1_TOP_DIR)/reports/critical_nets_$(D1_PATH_STAGE).txt \
	    $(STAGE) paths_$(D1_PATH_STAGE) layout $(CURDIR)/eco/d1_paths.tcl \
	    $(D1_TOP_DIR)/reports/critical_nets_$(D1_PATH_STAGE).txt $$database $$run/parasitics/SS.spef
	@grep -h "^D1 paths" $(D1_TOP_DIR)/logs/paths_$(D1_PATH_STAGE).log

d1_top_patch: d1_paths
	@$(D1_ENV) CHECKPOINT_IN=$(D1_START).odb D1_CRITICAL_NETS=$(D1_TOP_DIR)/reports/critical_nets_d0.txt \
	  $(STAGE) 1_patch layout $(CURDIR)/eco/d1_top_patch.tcl $(D1_TOP_DIR)/1_patch.odb $(D1_START).odb \
	  $(D1_TOP_DIR)/reports/critical_nets_d0.txt
	@grep -h "^D1 patch" $(D1_TOP_DIR)/logs/1_patch.log

# The supply rules and dont_touch marks are D0's, since D1 adds no cell
d1_route: d1_top_patch
	@$(D1_ENV) HELD_DEF=$(D1_TOP_DIR)/1_patch.def HELD_LEFS="$(D1_LEFS)" \
	  $(STAGE) 2_held_route layout $(CURDIR)/eco/route_held.tcl $(D1_TOP_DIR)/2_held_route.def \
	  $(D1_TOP_DIR)/1_patch.def $(D1_LEFS)
	@grep -h "^Held route" $(D1_TOP_DIR)/logs/2_held_route.log
	@eco/splice_nets $(D1_TOP_DIR)/1_patch.def $(D1_TOP_DIR)/2_held_route.def $(D1_TOP_DIR)/2_spliced.def \
	  --report $(D1_TOP_DIR)/reports/spliced_nets.txt | tee $(D1_TOP_DIR)/reports/splice.txt
	@$(D1_ENV) SPLICED_DEF=$(D1_TOP_DIR)/2_spliced.def HELD_ATTRIBUTES=$(D0_TOP_DIR)/1_spares_attributes.tcl \
	  HELD_LEFS="$(D1_LEFS)" $(STAGE) 2_route layout $(CURDIR)/eco/read_routed.tcl $(D1_TOP_DIR)/2_route.odb \
	  $(D1_TOP_DIR)/2_spliced.def $(D0_TOP_DIR)/1_spares_attributes.tcl $(D1_LEFS)
	@grep -h "^Routed" $(D1_TOP_DIR)/logs/2_route.log

d1_final: d1_route
	@$(D1_ENV) CHECKPOINT_IN=$(D1_TOP_DIR)/2_route.odb CORNERS="$(ROUTE_CORNERS)" \
	  $(STAGE) 4_final layout $(CURDIR)/eco/final.tcl $(D1_TOP_DIR)/4_final.odb $(D1_TOP_DIR)/2_route.odb
	@grep -h "^Timing\|^ECO" $(D1_TOP_DIR)/logs/4_final.log

d1_gds: d1_final
	@key=$$(cat $(D1_TOP_DIR)/4_final.def $(D1_GDS) $(SCRIPTS_DIR)/gds_merge.py | sha256sum | cut -d' ' -f1); \
	if [ -s $(D1_TOP_DIR)/4_final.gds ] && [ "$$(cat $(D1_TOP_DIR)/4_final_gds.key 2>/dev/null)" = "$$key" ]; then \
	  echo "gds: inputs unchanged, kept $(D1_TOP_DIR)/4_final.gds"; \
	else \
	  rm -f $(D1_TOP_DIR)/4_final.gds $(D1_TOP_DIR)/4_final_gds.key; \
	  $(KLAYOUT) -r $(SCRIPTS_DIR)/gds_merge.py -rd def_file=$(D1_TOP_DIR)/4_final.def -rd gds=$(D1_TOP_DIR)/4_final.gds \
	    -rd top=$(DESIGN_NAME) -rd lyt=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEF_FILES) $(D1_LEFS)" \
	    -rd cells="$(GDS_FILES) $(D1_GDS)" -rd allow_empty="$(GDS_ALLOW_EMPTY)" > $(D1_TOP_DIR)/logs/4_gds.log 2>&1 \
	    || { tail -5 $(D1_TOP_DIR)/logs/4_gds.log; exit 1; }; \
	  echo "$$key" > $(D1_TOP_DIR)/4_final_gds.key; \
	  tail -1 $(D1_TOP_DIR)/logs/4_gds.log; \
	fi

# CHANGES AGAINST D0
# No instance may be added, removed, resized or moved, only rewired; every wire is D0's but for the nets that
# the patch changed, and every clock net's wiring equals D0's
D1_REWIRED_PCT := 0.1
d1_instance_diff: d1_final
	@scripts/instance_diff --metal-only --limit $(D1_REWIRED_PCT) $(D1_START).def $(D1_TOP_DIR)/4_final.def > $(D1_TOP_DIR)/reports/instance_diff.txt \
	  || { cat $(D1_TOP_DIR)/reports/instance_diff.txt; echo "D1 changes instances of D0" >&2; exit 1; }
	@cat $(D1_TOP_DIR)/reports/instance_diff.txt

d1_wiring: d1_final
	@scripts/net_wiring $(D1_START).def $(D1_TOP_DIR)/4_final.def --changed $(D1_TOP_DIR)/reports/d1_patch_nets.txt \
	  --report $(D1_TOP_DIR)/reports/net_wiring_nets.txt | tee $(D1_TOP_DIR)/reports/net_wiring.txt
	@scripts/clock_wiring $(D1_START).def $(D1_TOP_DIR)/4_final.def | tee $(D1_TOP_DIR)/reports/clock_wiring.txt

# Routed length of each net that the patch routed, and each used spare's distance to the cells it drives
.PHONY: d1_figures
d1_figures: d1_final
	@eco/d1_figures $(D1_TOP_DIR)/4_final.def $(D1_TOP_DIR)/reports/spliced_nets.txt \
	  $$(grep -o '^spare [^ ]*' $(D1_TOP_DIR)/reports/d1_patch.txt | cut -d' ' -f2 | sort -u) \
	  | tee $(D1_TOP_DIR)/reports/d1_figures.txt

# The D1 netlist against the D1 RTL
d1_patch_equivalence: d1_final
	@CHECKPOINT_IN=$(D1_TOP_DIR)/4_final.odb NETLIST_OUT=$(D1_TOP_DIR)/4_final_logic.v \
	  $(PNR) scripts/write_netlist.tcl > $(D1_TOP_DIR)/logs/4_final_netlist.log 2>&1
	@EQCHECK_DESIGN=$(CURDIR)/designs/srm_top_d1.json EQCHECK_THREADS=4 \
	  $(EQUIVALENCE) srm_top $(D1_TOP_DIR)/4_final_logic.v srm_top_d1_4_final

# SIGN-OFF AND TIMING
d1_signoff: d1_gds d1_sources
	@mkdir -p build/signoff
	@signoff run signoff/srm_top_d1.toml -j $(D1_SIGNOFF_CORES) --out $(D1_SIGNOFF_RUN) $(SIGNOFF_FLAGS) \
	  > build/signoff/srm_top_d1.log 2>&1 || { grep -A3 "^FAIL\|^ERROR" build/signoff/srm_top_d1.log; \
	  tail -n 1 build/signoff/srm_top_d1.log; exit 1; }
	@tail -n 1 build/signoff/srm_top_d1.log
D1_SIGNOFF_CORES ?= $(SIGNOFF_CORES)

# Both modes at SS and FF: D0's layout on its sign-off parasitics, then D1's on its own extraction and on the
# parasitics of its sign-off run
D1_SCENES = d0:$(D1_START).odb:$(D1_START_RUN)/parasitics/SS.spef:$(D1_START_RUN)/parasitics/FF.spef \
  d1:$(D1_TOP_DIR)/4_final.odb:$(D1_TOP_DIR)/4_final_SS.spef:$(D1_TOP_DIR)/4_final_FF.spef \
  d1_signoff:$(D1_TOP_DIR)/4_final.odb:$(D1_SIGNOFF_RUN)/parasitics/SS.spef:$(D1_SIGNOFF_RUN)/parasitics/FF.spef
d1_timing: d1_final
	$(d1_level_check)
	@for scene in $(D1_SCENES); do \
	  IFS=: read stepping database slow fast <<< "$$scene"; \
	  for file in $$slow $$fast; do test -s $$file || { echo "no parasitics $$file" >&2; exit 1; }; done; \
	  for mode in func shift; do \
	    $(D1_ENV) CHECKPOINT_IN=$$database CORNERS="$(ROUTE_CORNERS)" SDC_MODE=$$mode \
	      SDC_FILE=$(CURDIR)/constraints/$(LEVEL).$$mode.sdc ECO_STEPPING=$$stepping \
	      ECO_PARASITICS="slow $$slow fast $$fast" ECO_REPORT=$(D1_TOP_DIR)/reports/timing_$${stepping}_$$mode.rpt \
	      $(STAGE) timing_$${stepping}_$$mode layout $(CURDIR)/eco/timing.tcl $(D1_TOP_DIR)/reports/timing_$${stepping}_$$mode.rpt \
	      $$database $$slow $$fast || exit 1; \
	    grep -h "^Timing" $(D1_TOP_DIR)/logs/timing_$${stepping}_$$mode.log; \
	  done; \
	done
	@$(MAKE) --no-print-directory d1_paths D1_PATH_STAGE=d1

# THE TOP'S D1 LAYOUT, checks and sign-off
d1_top:
	$(d1_level_check)
	@$(MAKE) --no-print-directory d1_synth d1_top_patch
	@$(MAKE) --no-print-directory d1_gds d1_instance_diff d1_wiring d1_figures d1_patch_equivalence
	@$(MAKE) --no-print-directory d1_signoff

# ---------------------------------------------------------------------------------------------------------
# D1 OWN CHECKS
# Flat timing at the D0 period in both modes at SS and FF with the port registers' arrival, clock arrival and
# the IR-drop sums on the D1 top's sign-off run and the D0 partitions' runs; the SLVT share; instance changes,
# kept wires and clock wiring against D0; scan shift through every chain; the four-state run with the spares in
# the logic.
# ---------------------------------------------------------------------------------------------------------

.PHONY: own_checks_d1 own_scan_shift_d1 xcheck_d1 d1_pictures handoff_d1 test_d1_checks check_function_d1 \
  test_d1_bench_mutant
OWN_RUNS_D1 = srm_top=build/signoff/srm_top_d1 srm_xlate=build/signoff/srm_xlate_d0 srm_lane=build/signoff/srm_lane_d0
own_checks_d1:
	@failed=""; for check in own_flat_timing own_clock_latency own_ir; do \
	  $(MAKE) --no-print-directory $$check -o own_levels OWN_PERIOD=$(D0_PERIOD) OWN_RUNS="$(OWN_RUNS_D1)" OWN_IR_MHZ=925 \
	    OWN_DIR=$(OWN_DIR)/d1 OWN_EXPORT_DIR=$(OWN_EXPORT_DIR) || failed="$$failed $$check"; done; \
	  scripts/slvt_share srm_lane build/srm_lane_d0/4_final.def srm_xlate build/srm_xlate_d0/4_final.def \
	    srm_top build/srm_top_d1/4_final.def || failed="$$failed own_slvt"; \
	  $(RUN_LEVEL) LEVEL=srm_top -o d1_final d1_instance_diff d1_wiring || failed="$$failed d1_changes"; \
	  $(MAKE) --no-print-directory own_scan_shift_d1 || failed="$$failed own_scan_shift_d1"; \
	  $(MAKE) --no-print-directory xcheck_d1 || failed="$$failed xcheck_d1"; \
	  $(MAKE) --no-print-directory test_d1_checks || failed="$$failed test_d1_checks"; \
	  if [ -n "$$failed" ]; then echo "D1 own checks failed:$$failed" >&2; exit 1; fi

own_scan_shift_d1:
	@mkdir -p $(OWN_DIR)/d1/scan_shift
	@for database in srm_top:build/srm_top_d1 srm_xlate:build/srm_xlate_d0 srm_lane:build/srm_lane_d0; do \
	  level=$${database%%:*}; folder=$${database#*:}; \
	  CHECKPOINT_IN=$(CURDIR)/$$folder/4_final.odb NETLIST_OUT=$(OWN_DIR)/d1/scan_shift/$$level.v \
	    $(PNR) scripts/write_netlist.tcl > $(OWN_DIR)/d1/scan_shift/$$level.log 2>&1 \
	    || { tail -5 $(OWN_DIR)/d1/scan_shift/$$level.log; exit 1; }; \
	  echo "$$level: netlist of $$folder/4_final.odb"; done
	@$(SCAN_SHIFT) srm_top_d1 srm_top $(addprefix $(OWN_DIR)/d1/scan_shift/,srm_top.v srm_xlate.v srm_lane.v)

xcheck_d1: d1_sources
	@XCHECK_DESIGN=$(CURDIR)/designs/srm_top_d1.json XCHECK_BENCH=$(D1_SRC)/tb/srm_xcheck_tb.sv $(XCHECK) d1_top

# CI: the design and bench groups at the top, on the D1 copy with the write queue
check_function_d1: queue_sources
	signoff run signoff/srm_top_d1_queue.toml --only design,bench -j $(SIGNOFF_CORES) --out build/signoff/ci_function_d1

# The metal-only check must stop on D0's top, which added cells to C0's
test_d1_checks:
	@mkdir -p $(D1_TOP_DIR)/tests
	@$(call own_expect_failure,ADDITIONAL_LEFS="$(D1_LEFS)" scripts/instance_diff --metal-only --limit 100 $(D0_START_srm_top).def \
	  build/srm_top_d0/4_final.def,$(D1_TOP_DIR)/tests/metal_only.log,instance_diff --metal-only,metal-only.change:.324)

# The bench must fail on a copy of the D1 RTL with STATUS[2] inverted, with a verdict in every run, and pass on
# the unchanged copy in the same simulator
D1_BENCH_MUTANT := tests/cases/bench_d1/status_inverted.patch
D1_MUTANT_DIR = build/d1/mutants/status_inverted
test_d1_bench_mutant: d1_sources
	@rm -rf $(D1_MUTANT_DIR); mkdir -p $(D1_MUTANT_DIR)
	@cp -r $(D1_SRC)/rtl $(D1_MUTANT_DIR)/
	@patch --quiet --no-backup-if-mismatch -d $(D1_MUTANT_DIR) -p1 < $(D1_BENCH_MUTANT) \
	  || { echo "$(D1_BENCH_MUTANT) does not apply to $(D1_SRC)" >&2; exit 1; }
	@$(BENCH_SIM) designs/srm_top_d1.json $(D1_MUTANT_DIR)/unchanged > $(D1_MUTANT_DIR)/unchanged.txt \
	  || { cat $(D1_MUTANT_DIR)/unchanged.txt; echo "the unchanged D1 copy fails its bench" >&2; exit 1; }
	@status=0; $(BENCH_SIM) designs/srm_top_d1.json $(D1_MUTANT_DIR)/runs $(D1_MUTANT_DIR)/rtl \
	  > $(D1_MUTANT_DIR)/mutant.txt || status=$$?; cat $(D1_MUTANT_DIR)/mutant.txt; \
	  if [ $$status -ne 1 ]; then echo "expected BENCH FAIL on $(D1_BENCH_MUTANT) (exit 1), got exit $$status" >&2; exit 1; fi
	@echo "STATUS[2] inverted: BENCH FAIL in $$(grep -c ': BENCH FAIL' $(D1_MUTANT_DIR)/mutant.txt) of $$(grep -c '^bench_sim:' $(D1_MUTANT_DIR)/mutant.txt) runs"

# PICTURES OF THE TOP
# The spares that D1 used in the first highlight colour, those left in the second; the zoom covers the patch
D1_PICTURE_AREA ?= 150 172 230 202
d1_pictures:
	@mkdir -p $(D1_TOP_DIR)/pictures
	@PICTURE_DEF=$(D1_TOP_DIR)/4_final.def PICTURE_FILE=$(D1_TOP_DIR)/pictures/d1_top.png \
	  PICTURE_ZOOM=$(D1_TOP_DIR)/pictures/d1_top_patch.png PICTURE_AREA="$(D1_PICTURE_AREA)" \
	  D1_USED="$$(grep -o '^spare [^ ]*' $(D1_TOP_DIR)/reports/d1_patch.txt | cut -d' ' -f2 | sort -u | tr '\n' ' ')" \
	  ADDITIONAL_LEFS="$(D1_LEFS)" $(PICTURE_GUI) $(CURDIR)/eco/d1_picture.tcl > $(D1_TOP_DIR)/logs/d1_picture.log 2>&1 \
	  || { tail -5 $(D1_TOP_DIR)/logs/d1_picture.log; exit 1; }
	@ls $(D1_TOP_DIR)/pictures/d1_top*.png

# VIEWS AND HAND-OFF
# The D1 top's views and SPEF come from its sign-off run's parasitics, which must have judged its DEF as it is
# now, as D0's. Its partitions are D0's, read through their views of the same corner.
.PHONY: d1_views
d1_views: d1_final
	$(d1_level_check)
	@judged=$$(jq -r '.inputs["build/srm_top_d1/4_final.def"] // empty' $(D1_SIGNOFF_RUN)/report.json 2>/dev/null || true); \
	  if [ -z "$$judged" ] || [ "$$judged" != "$$(sha256sum < $(D1_TOP_DIR)/4_final.def | cut -d' ' -f1)" ]; then \
	    echo "the sign-off run in $(D1_SIGNOFF_RUN) did not judge $(D1_TOP_DIR)/4_final.def as it is now" >&2; exit 1; fi
	@for corner in $(VIEW_CORNERS); do \
	  case $$corner in SS) libs='$(SLOW_LIB_FILES)';; TT) libs='$(TYPICAL_LIB_FILES)';; FF) libs='$(FAST_LIB_FILES)';; esac; \
	  parasitics=$(D1_SIGNOFF_RUN)/parasitics/$$corner.spef; \
	  test -s $$parasitics || { echo "no sign-off parasitics $$parasitics" >&2; exit 1; }; \
	  partitions="$(foreach view,$(D1_PARTITION_VIEWS),$(view)_$$corner.lib)"; \
	  $(D1_ENV) CHECKPOINT_IN=$(D1_TOP_DIR)/4_final.odb VIEW_CORNER=$$corner LIB_FILES="$$libs" \
	    ADDITIONAL_LIBS="$$partitions" VIEW_PARASITICS=$$parasitics $(STAGE) views_$$corner layout $(CURDIR)/eco/views.tcl $(D1_TOP_DIR)/views/$(LEVEL)_$$corner.lib \
	    $(D1_TOP_DIR)/4_final.odb $$parasitics; \
	  grep -h "^Views" $(D1_TOP_DIR)/logs/views_$$corner.log; \
	  test -s $(D1_TOP_DIR)/views/$(LEVEL)_$$corner.latency; \
	done

handoff_d1: d1_views
	@$(call handoff_copy,$(HANDOFF_DIR)/d1/$(LEVEL),$(D1_TOP_DIR)/4_final,$(D1_TOP_DIR)/views,$(D1_SIGNOFF_RUN)/parasitics/SS.spef,\
	  CLOCK_PERIOD=$(D0_PERIOD) ADDITIONAL_LIBS="$(addsuffix _SS.lib,$(D1_PARTITION_VIEWS))")
	@for corner in SS TT FF; do cp $(D1_SIGNOFF_RUN)/parasitics/$$corner.spef $(HANDOFF_DIR)/d1/$(LEVEL)/$(LEVEL)_$$corner.spef; done
