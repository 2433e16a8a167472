# ---------------------------------------------------------------------------------------------------------
# B0 STEPPING
# A timing ECO round at the faster stepping's period on a copy of each level's routed A0 database. The A0
# folders are only read, and every result of a round goes to build/LEVEL_b0. The top's round takes the
# partitions' B0 views, so the partitions' rounds come first.
# ---------------------------------------------------------------------------------------------------------

include tools/eco_checks.mk

.PHONY: eco eco_repair eco_route eco_fill eco_final eco_gds eco_views eco_timing eco_instance_diff eco_equivalence \
  eco_partitions signoff_b0 handoff_b0_level test_eco_checks

B0_LEVELS := srm_lane srm_xlate srm_top
B0_PERIOD := 1176.5
ECO_DIR = $(CURDIR)/build/$(LEVEL)_b0
ECO_START = $(CURDIR)/build/$(LEVEL)/12_final
ECO_SIGNOFF_RUN = $(CURDIR)/build/signoff/$(LEVEL)
ECO_SIGNOFF_PARASITICS = $(ECO_SIGNOFF_RUN)/parasitics

# MARGINS
# The round times the A0 layout on the sign-off's own parasitics, and read the lane's setup slack 3 ps under the
# sign-off's. The nets that it changes keep their A0 parasitics, or none, until they are routed again, so setup
# keeps 10 ps for their new wires. Hold does not move with the period and the A0 layouts passed hold at FF with
# 7 to 10 ps, so hold keeps 3 ps and pads no end that meets it.
export SETUP_ECO_MARGIN := 10
export HOLD_ECO_MARGIN := 3

# Every stage of a round runs at the B0 period, with its results and logs in the round's folder
ECO_ENV = RESULTS_DIR=$(ECO_DIR) LOG_DIR=$(ECO_DIR)/logs REPORTS_DIR=$(ECO_DIR)/reports CLOCK_PERIOD=$(B0_PERIOD) \
  $(ECO_LIBS)

# The top's round sees the partitions through their B0 views and layouts
ifeq ($(LEVEL),srm_top)
ECO_PARTITION_VIEWS := $(foreach level,$(PARTITION_LEVELS),$(CURDIR)/build/$(level)_b0/views/$(level))
ECO_LIBS = SLOW_LIB_FILES="$(SLOW_LIB_FILES) $(addsuffix _SS.lib,$(ECO_PARTITION_VIEWS))" \
  FAST_LIB_FILES="$(FAST_LIB_FILES) $(addsuffix _FF.lib,$(ECO_PARTITION_VIEWS))" ADDITIONAL_LIBS=
ECO_LEFS := $(addsuffix .lef,$(ECO_PARTITION_VIEWS))
ECO_GDS := $(foreach level,$(PARTITION_LEVELS),$(CURDIR)/build/$(level)_b0/4_final.gds)
ECO_PARTITION_LIBS := $(addsuffix _SS.lib,$(ECO_PARTITION_VIEWS))
ECO_BUILD_PARTITIONS ?= 1
else
ECO_LIBS =
ECO_LEFS :=
ECO_GDS :=
ECO_PARTITION_LIBS :=
ECO_BUILD_PARTITIONS := 0
endif

eco_partitions:
	@for level in $(if $(filter 1,$(ECO_BUILD_PARTITIONS)),$(PARTITION_LEVELS)); do \
	  $(MAKE) --no-print-directory eco-$$level || exit 1; done
	@for view in $(ECO_PARTITION_VIEWS); do \
	  test -s $${view}_SS.lib -a -s $${view}_FF.lib -a -s $${view}.lef || { echo "no B0 views $$view" >&2; exit 1; }; done

# REPAIR
# The sign-off run whose parasitics the round reads must have judged the A0 layout as it is now, which its
# report records as the DEF's SHA-256
eco_repair: eco_partitions
	@test -f $(ECO_START).odb || { echo "no A0 database $(ECO_START).odb" >&2; exit 1; }
	@judged=$$(jq -r '.inputs["build/$(LEVEL)/12_final.def"] // empty' $(ECO_SIGNOFF_RUN)/report.json 2>/dev/null || true); \
	  if [ -z "$$judged" ] || [ "$$judged" != "$$(sha256sum < $(ECO_START).def | cut -d' ' -f1)" ]; then \
	    echo "the sign-off run in $(ECO_SIGNOFF_RUN) did not judge $(ECO_START).def as it is now" >&2; exit 1; fi
	@for corner in SS FF; do test -s $(ECO_SIGNOFF_PARASITICS)/$$corner.spef \
	  || { echo "no sign-off parasitics $(ECO_SIGNOFF_PARASITICS)/$$corner.spef" >&2; exit 1; }; done
	@$(ECO_ENV) CHECKPOINT_IN=$(ECO_START).odb CORNERS="$(ROUTE_CORNERS)" \
	  ECO_PARASITICS="slow $(ECO_SIGNOFF_PARASITICS)/SS.spef fast $(ECO_SIGNOFF_PARASITICS)/FF.spef" \
	  $(STAGE) 1_repair layout $(CURDIR)/eco/repair.tcl $(ECO_DIR)/1_repair.odb $(ECO_START).odb \
	  $(ECO_SIGNOFF_PARASITICS)/SS.spef $(ECO_SIGNOFF_PARASITICS)/FF.spef $(ECO_PARTITION_LIBS)
	@grep -h "^Timing\|^ECO" $(ECO_DIR)/logs/1_repair.log

# ROUTING, FILL AND FINAL LAYOUT
eco_route: eco_repair
	@$(ECO_ENV) CHECKPOINT_IN=$(ECO_DIR)/1_repair.odb CORNERS="$(ROUTE_CORNERS)" \
	  $(STAGE) 2_route layout $(CURDIR)/eco/route.tcl $(ECO_DIR)/2_route.odb $(ECO_DIR)/1_repair.odb
	@grep -h "^ECO" $(ECO_DIR)/logs/2_route.log

eco_fill: eco_route
	@$(ECO_ENV) CHECKPOINT_IN=$(ECO_DIR)/2_route.odb \
	  $(STAGE) 3_fill layout $(CURDIR)/eco/fill.tcl $(ECO_DIR)/3_fill.odb $(ECO_DIR)/2_route.odb

eco_final: eco_fill
	@$(ECO_ENV) CHECKPOINT_IN=$(ECO_DIR)/3_fill.odb CORNERS="$(ROUTE_CORNERS)" \
	  $(STAGE) 4_final layout $(CURDIR)/eco/final.tcl $(ECO_DIR)/4_final.odb $(ECO_DIR)/3_fill.odb
	@grep -h "^Timing\|^ECO" $(ECO_DIR)/logs/4_final.log

# The same merge as the A0 layout's, with the partitions' B0 layouts at the top
eco_gds: eco_final
	@key=$$(cat $(ECO_DIR)/4_final.def $(ECO_GDS) $(SCRIPTS_DIR)/gds_merge.py | sha256sum | cut -d' ' -f1); \
	if [ -s $(ECO_DIR)/4_final.gds ] && [ "$$(cat $(ECO_DIR)/4_final_gds.key 2>/dev/null)" = "$$key" ]; then \
	  echo "gds: inputs unchanged, kept $(ECO_DIR)/4_final.gds"; \
	else \
	  rm -f $(ECO_DIR)/4_final.gds $(ECO_DIR)/4_final_gds.key; \
	  $(KLAYOUT) -r $(SCRIPTS_DIR)/gds_merge.py -rd def_file=$(ECO_DIR)/4_final.def -rd gds=$(ECO_DIR)/4_final.gds \
	    -rd top=$(DESIGN_NAME) -rd lyt=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEF_FILES) $(ECO_LEFS)" \
	    -rd cells="$(GDS_FILES) $(ECO_GDS)" -rd allow_empty="$(GDS_ALLOW_EMPTY)" > $(ECO_DIR)/logs/4_gds.log 2>&1 \
	    || { tail -5 $(ECO_DIR)/logs/4_gds.log; exit 1; }; \
	  echo "$$key" > $(ECO_DIR)/4_final_gds.key; \
	  tail -1 $(ECO_DIR)/logs/4_gds.log; \
	fi

# Views, one session a corner; the partitions' serve the top's round
eco_views: eco_final
	@for corner in $(VIEW_CORNERS); do \
	  case $$corner in SS) libs='$(SLOW_LIB_FILES)';; TT) libs='$(TYPICAL_LIB_FILES)';; FF) libs='$(FAST_LIB_FILES)';; esac; \
	  $(ECO_ENV) CHECKPOINT_IN=$(ECO_DIR)/4_final.odb VIEW_CORNER=$$corner LIB_FILES="$$libs" \
	    $(STAGE) views_$$corner layout $(SCRIPTS_DIR)/views.tcl $(ECO_DIR)/views/$(LEVEL)_$$corner.lib \
	    $(ECO_DIR)/4_final.odb; \
	  grep -h "^Views" $(ECO_DIR)/logs/views_$$corner.log; \
	  test -s $(ECO_DIR)/views/$(LEVEL)_$$corner.latency; \
	done

# TIMING BEFORE AND AFTER
# Both modes at SS and FF: the A0 layout with the sign-off's parasitics, the round's layout with its own
ECO_SCENES = a0:$(ECO_START).odb:$(ECO_SIGNOFF_PARASITICS)/SS.spef:$(ECO_SIGNOFF_PARASITICS)/FF.spef \
  b0:$(ECO_DIR)/4_final.odb:$(ECO_DIR)/4_final_SS.spef:$(ECO_DIR)/4_final_FF.spef
eco_timing: eco_final
	@for scene in $(ECO_SCENES); do \
	  IFS=: read stepping database slow fast <<< "$$scene"; \
	  for mode in func shift; do \
	    $(ECO_ENV) CHECKPOINT_IN=$$database CORNERS="$(ROUTE_CORNERS)" SDC_MODE=$$mode \
	      SDC_FILE=$(CURDIR)/constraints/$(LEVEL).$$mode.sdc ECO_STEPPING=$$stepping \
	      ECO_PARASITICS="slow $$slow fast $$fast" ECO_REPORT=$(ECO_DIR)/reports/timing_$${stepping}_$$mode.rpt \
	      $(STAGE) timing_$${stepping}_$$mode layout $(CURDIR)/eco/timing.tcl $(ECO_DIR)/reports/timing_$${stepping}_$$mode.rpt \
	      $$database $$slow $$fast $(ECO_PARTITION_LIBS) || exit 1; \
	    grep -h "^Timing" $(ECO_DIR)/logs/timing_$${stepping}_$$mode.log; \
	  done; \
	done

# INSTANCE CHANGES AND EQUIVALENCE
# The round fails when it changed or moved more than the allowed share of the level's instances, added a flop
# or is not proved equal to the frozen netlist. A round that changed nothing leaves the A0 layout as it was,
# which the comparison of the two DEF files shows.
ECO_ROUND_DEF = $(ECO_DIR)/4_final.def
ECO_DIFF_REPORT = $(ECO_DIR)/reports/instance_diff.txt
eco_instance_diff: eco_final
	@scripts/instance_diff --limit $(ECO_SHARE_PCT) $(ECO_START).def $(ECO_ROUND_DEF) > $(ECO_DIFF_REPORT) \
	  || { cat $(ECO_DIFF_REPORT); echo "$(LEVEL): the round is over its share of instances" >&2; exit 1; }
	@if cmp -s $(ECO_START).def $(ECO_ROUND_DEF); then \
	  echo "NOTE  $(ECO_ROUND_DEF) equals $(ECO_START).def byte for byte" >> $(ECO_DIFF_REPORT); fi
	@cat $(ECO_DIFF_REPORT)

eco_equivalence: eco_final
	@key=$$(cat $(ECO_START).v $(ECO_DIR)/4_final.v $(EQUIVALENCE_FROZEN) $(ECO_PARTITION_LIBS) | sha256sum | cut -d' ' -f1); \
	if [ "$$(head -1 $(ECO_DIR)/equivalence.pass 2>/dev/null)" = "$$key" ]; then \
	  echo "equivalence: netlists unchanged, $$(tail -1 $(ECO_DIR)/equivalence.pass)"; \
	else \
	  rm -f $(ECO_DIR)/equivalence.pass; \
	  PARTITION_LIBS="$(ECO_PARTITION_LIBS)" $(EQUIVALENCE_FROZEN) $(LEVEL) $(ECO_START).v $(ECO_DIR)/4_final.v \
	    $(ECO_DIR)/equivalence | tee $(ECO_DIR)/equivalence.txt; \
	  { echo "$$key"; cat $(ECO_DIR)/equivalence.txt; } > $(ECO_DIR)/equivalence.pass; \
	fi

# ONE ROUND
eco: eco_gds eco_views eco_timing eco_instance_diff eco_equivalence

# ---------------------------------------------------------------------------------------------------------
# B0 SIGN-OFF AND HAND-OFF
# ---------------------------------------------------------------------------------------------------------

# Each level's round, then the machine's sign-off of each B0 level. The top's levels check reads the
# partitions' runs from B0_SIGNOFF_DIR. A failing level does not stop the others; the target fails at the end.
B0_SIGNOFF_DIR ?= build/signoff
B0_SIGNOFF_VARS = -D lane_run=$(B0_SIGNOFF_DIR)/srm_lane_b0 -D xlate_run=$(B0_SIGNOFF_DIR)/srm_xlate_b0
signoff_b0:
	@$(RUN_LEVEL) LEVEL=srm_lane eco
	@$(RUN_LEVEL) LEVEL=srm_xlate eco
	@$(RUN_LEVEL) LEVEL=srm_top eco
	@failed=""; \
	  for level in $(B0_LEVELS); do \
	    vars=""; if [ $$level = srm_top ]; then vars="$(B0_SIGNOFF_VARS)"; fi; \
	    signoff run signoff/$${level}_b0.toml $$vars -j $(SIGNOFF_CORES) --out $(B0_SIGNOFF_DIR)/$${level}_b0 \
	      || failed="$$failed $${level}_b0"; \
	  done; \
	  if [ -n "$$failed" ]; then echo "signoff_b0 failed:$$failed" >&2; exit 1; fi

# B0's files of one level for make handoff; the top's SDC is resolved against the partitions' B0 views
handoff_b0_level: eco
	@$(call handoff_copy,$(HANDOFF_DIR)/b0/$(LEVEL),$(ECO_DIR)/4_final,$(ECO_DIR)/views,$(ECO_DIR)/4_final_SS.spef,\
	  CLOCK_PERIOD=$(B0_PERIOD) ADDITIONAL_LIBS="$(ECO_PARTITION_LIBS)")
	@for corner in SS TT FF; do cp $(ECO_DIR)/4_final_$$corner.spef $(HANDOFF_DIR)/b0/$(LEVEL)/$(LEVEL)_$$corner.spef; done

# ---------------------------------------------------------------------------------------------------------
# FAILING INPUTS OF THE ROUND'S CHECKS
# The lane's round must stop on the sign-off parasitics of another layout, on a layout far over its share
# of instances (the A0 placement before the clock tree, against the routed A0 layout) and on a netlist with one
# XOR gate turned into an XNOR. The lane's round must have been run.
# ---------------------------------------------------------------------------------------------------------

ECO_TESTS = $(CURDIR)/build/srm_lane_b0/tests
test_eco_checks:
	@rm -rf $(ECO_TESTS); mkdir -p $(ECO_TESTS)
	@if $(RUN_LEVEL) LEVEL=srm_lane eco_repair ECO_SIGNOFF_RUN=$(CURDIR)/build/signoff/srm_xlate > $(ECO_TESTS)/stale.log 2>&1; then \
	  echo "the round took the parasitics of another layout" >&2; exit 1; fi
	@grep -q "did not judge" $(ECO_TESTS)/stale.log || { echo "the stale case failed for another reason, see $(ECO_TESTS)/stale.log" >&2; exit 1; }
	@echo "parasitics of another layout: stopped ($$(grep -m1 'did not judge' $(ECO_TESTS)/stale.log))"
	@if $(RUN_LEVEL) LEVEL=srm_lane -o eco_final eco_instance_diff ECO_ROUND_DEF=$(CURDIR)/build/srm_lane/6_detail_place.def \
	    ECO_DIFF_REPORT=$(ECO_TESTS)/instance_diff.txt \
	    > $(ECO_TESTS)/instance_diff.log 2>&1; then echo "the instance check passed a placement before the tree" >&2; exit 1; fi
	@grep -q "^FAIL  instance changes" $(ECO_TESTS)/instance_diff.log \
	  || { echo "the instance case failed for another reason, see $(ECO_TESTS)/instance_diff.log" >&2; exit 1; }
	@echo "instance share: stopped ($$(grep -m1 '^FAIL  instance changes' $(ECO_TESTS)/instance_diff.log))"
	@sed -f $(BAD_GATE) build/srm_lane_b0/4_final.v > $(ECO_TESTS)/bad_gate.v
	@! cmp -s build/srm_lane_b0/4_final.v $(ECO_TESTS)/bad_gate.v || { echo "$(BAD_GATE) changed no gate" >&2; exit 1; }
	@status=0; \
	  $(EQUIVALENCE_FROZEN) srm_lane build/srm_lane/12_final.v $(ECO_TESTS)/bad_gate.v $(ECO_TESTS)/equivalence \
	    > $(ECO_TESTS)/equivalence.log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ]; then cat $(ECO_TESTS)/equivalence.log; echo "expected exit 1 (not equivalent), got $$status" >&2; exit 1; fi
	@echo "bad gate: $$(head -1 $(ECO_TESTS)/equivalence.log)"
