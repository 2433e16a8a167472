# ---------------------------------------------------------------------------------------------------------
# TIMING ECO STEPPINGS
# Timing ECO rounds at a faster stepping's period on the routed A0 databases. B0 (850 MHz) took one round. C0
# (925 MHz) takes numbered rounds, each from the database and the sign-off parasitics of the round before it,
# the first from A0's. The A0 folders are only read, and every result of a round goes to its own folder. The
# top's round takes the partitions' views, so the partitions' rounds come first.
# ---------------------------------------------------------------------------------------------------------

include tools/eco_checks.mk

.PHONY: c0_partition eco eco_repair eco_route eco_fill eco_final eco_gds eco_views eco_timing eco_instance_diff eco_equivalence \
  eco_partitions eco_paths signoff_b0 handoff_b0_level c0_last_round handoff_c0_level test_eco_checks

STEPPING ?= b0
ROUND ?= 1
B0_LEVELS := srm_lane srm_xlate srm_top
B0_PERIOD := 1176.5
C0_PERIOD := 1081.1
ECO_PERIOD = $(if $(filter c0,$(STEPPING)),$(C0_PERIOD),$(B0_PERIOD))

# The frozen A0 layout, which every round is counted and proved against
ECO_BASE_DB = $(CURDIR)/build/$(LEVEL)/12_final
ECO_BASE_RUN = $(CURDIR)/build/signoff/$(LEVEL)

# C0's last round of each level, whose layout and views its sign-off and the top's round take
C0_ROUNDS_srm_lane := 2
C0_ROUNDS_srm_xlate := 3
C0_ROUNDS_srm_top := 1

# A round starts from the round before it unless named here: the lane's first round moved clock wires, which no
# later round can put back, so its second round starts again from A0 (eco/README.rst, C0 rounds)
C0_FROM_srm_lane_r2 := 0
C0_FROM_srm_xlate_r3 := 1

# SETUP MOVES AND EDITS OF EACH ROUND
# All of the repair's moves unless named here; a threshold voltage swap keeps every wire. A round's own edits,
# planned from its paths, come ahead of the repair.
C0_MOVES_srm_lane_r2 := vt_swap
C0_MOVES_srm_xlate_r3 := none
C0_EDITS_srm_xlate_r3 := eco/c0_srm_xlate_r3.tcl
ECO_EDITS = $(if $(filter c0,$(STEPPING)),$(C0_EDITS_$(LEVEL)_r$(ROUND)))

ifeq ($(STEPPING),c0)
ECO_PREVIOUS := $(or $(C0_FROM_$(LEVEL)_r$(ROUND)),$(shell echo $$(($(ROUND) - 1))))
ECO_DIR = $(CURDIR)/build/$(LEVEL)_c0/r$(ROUND)
ECO_START = $(if $(filter 0,$(ECO_PREVIOUS)),$(ECO_BASE_DB),$(CURDIR)/build/$(LEVEL)_c0/r$(ECO_PREVIOUS)/4_final)
ECO_SIGNOFF_RUN = $(if $(filter 0,$(ECO_PREVIOUS)),$(ECO_BASE_RUN),$(CURDIR)/build/signoff/$(LEVEL)_c0_r$(ECO_PREVIOUS))
ECO_BEFORE = $(if $(filter 0,$(ECO_PREVIOUS)),a0,c0r$(ECO_PREVIOUS))
ECO_AFTER = c0r$(ROUND)
else
ECO_DIR = $(CURDIR)/build/$(LEVEL)_b0
ECO_START = $(ECO_BASE_DB)
ECO_SIGNOFF_RUN = $(ECO_BASE_RUN)
ECO_BEFORE = a0
ECO_AFTER = b0
endif
ECO_SIGNOFF_PARASITICS = $(ECO_SIGNOFF_RUN)/parasitics

# MARGINS
# B0: the round times the A0 layout on the sign-off's own parasitics, and read the lane's setup slack 3 ps under
# the sign-off's. The nets that it changes keep their A0 parasitics, or none, until they are routed again, so
# setup keeps 10 ps for their new wires. C0's margin is derived in eco/README.rst (C0 rounds). Hold does not
# move with the period and the A0 layouts passed hold at FF with 7 to 10 ps, so hold keeps 3 ps and pads no end
# that meets it.
B0_SETUP_MARGIN := 10
C0_SETUP_MARGIN := 12
C0_MARGIN_srm_lane_r2 := 8
export SETUP_ECO_MARGIN := $(if $(filter c0,$(STEPPING)),$(or $(C0_MARGIN_$(LEVEL)_r$(ROUND)),$(C0_SETUP_MARGIN)),$(B0_SETUP_MARGIN))
export HOLD_ECO_MARGIN := 3

# Every stage of a round runs at the stepping's period, with its results and logs in the round's folder
ECO_ENV = RESULTS_DIR=$(ECO_DIR) LOG_DIR=$(ECO_DIR)/logs REPORTS_DIR=$(ECO_DIR)/reports CLOCK_PERIOD=$(ECO_PERIOD) \
  $(if $(C0_MOVES_$(LEVEL)_r$(ROUND)),$(if $(filter c0,$(STEPPING)),SETUP_ECO_MOVES=$(C0_MOVES_$(LEVEL)_r$(ROUND)))) \
  $(if $(ECO_EDITS),SETUP_ECO_EDITS=$(CURDIR)/$(ECO_EDITS)) $(ECO_LIBS)

# The top's round sees the partitions through their views and layouts of the same stepping
ECO_PARTITION_DIR = $(if $(filter c0,$(STEPPING)),$(CURDIR)/build/$(1)_c0/r$(C0_ROUNDS_$(1)),$(CURDIR)/build/$(1)_b0)
ifeq ($(LEVEL),srm_top)
ECO_PARTITION_VIEWS = $(foreach level,$(PARTITION_LEVELS),$(call ECO_PARTITION_DIR,$(level))/views/$(level))
ECO_LIBS = SLOW_LIB_FILES="$(SLOW_LIB_FILES) $(addsuffix _SS.lib,$(ECO_PARTITION_VIEWS))" \
  FAST_LIB_FILES="$(FAST_LIB_FILES) $(addsuffix _FF.lib,$(ECO_PARTITION_VIEWS))" ADDITIONAL_LIBS=
ECO_LEFS = $(addsuffix .lef,$(ECO_PARTITION_VIEWS))
ECO_GDS = $(foreach level,$(PARTITION_LEVELS),$(call ECO_PARTITION_DIR,$(level))/4_final.gds)
ECO_PARTITION_LIBS = $(addsuffix _SS.lib,$(ECO_PARTITION_VIEWS))
# C0's partition views need their rounds' sign-off runs, which make signoff_c0 runs ahead of the top
ECO_BUILD_PARTITIONS ?= $(if $(filter c0,$(STEPPING)),0,1)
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
	  test -s $${view}_SS.lib -a -s $${view}_FF.lib -a -s $${view}.lef || { echo "no $(STEPPING) views $$view" >&2; exit 1; }; done

# REPAIR
# The sign-off run whose parasitics the round reads must have judged the round's start layout as it is now,
# which its report records as the DEF's SHA-256
eco_repair: eco_partitions
	@test -f $(ECO_START).odb || { echo "no start database $(ECO_START).odb" >&2; exit 1; }
	@judged=$$(jq -r '.inputs["$(patsubst $(CURDIR)/%,%,$(ECO_START)).def"] // empty' $(ECO_SIGNOFF_RUN)/report.json 2>/dev/null || true); \
	  if [ -z "$$judged" ] || [ "$$judged" != "$$(sha256sum < $(ECO_START).def | cut -d' ' -f1)" ]; then \
	    echo "the sign-off run in $(ECO_SIGNOFF_RUN) did not judge $(ECO_START).def as it is now" >&2; exit 1; fi
	@for corner in SS FF; do test -s $(ECO_SIGNOFF_PARASITICS)/$$corner.spef \
	  || { echo "no sign-off parasitics $(ECO_SIGNOFF_PARASITICS)/$$corner.spef" >&2; exit 1; }; done
	@$(ECO_ENV) CHECKPOINT_IN=$(ECO_START).odb CORNERS="$(ROUTE_CORNERS)" \
	  ECO_PARASITICS="slow $(ECO_SIGNOFF_PARASITICS)/SS.spef fast $(ECO_SIGNOFF_PARASITICS)/FF.spef" \
	  $(STAGE) 1_repair layout $(CURDIR)/eco/repair.tcl $(ECO_DIR)/1_repair.odb $(ECO_START).odb \
	  $(ECO_SIGNOFF_PARASITICS)/SS.spef $(ECO_SIGNOFF_PARASITICS)/FF.spef $(ECO_PARTITION_LIBS) $(ECO_EDITS)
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

# Views, one session a corner; the partitions' serve the top's round. B0's come from the round's own
# extraction, C0's from the parasitics of the round's sign-off run, which the partition's sign-off judges too
# (eco/README.rst, C0 rounds).
ECO_VIEW_RUN = $(CURDIR)/build/signoff/$(LEVEL)_c0$(if $(filter srm_top,$(LEVEL)),,_r$(ROUND))
eco_views: eco_final
	@if [ $(STEPPING) = c0 ]; then \
	  judged=$$(jq -r '.inputs["$(patsubst $(CURDIR)/%,%,$(ECO_DIR))/4_final.def"] // empty' $(ECO_VIEW_RUN)/report.json 2>/dev/null || true); \
	  if [ -z "$$judged" ] || [ "$$judged" != "$$(sha256sum < $(ECO_DIR)/4_final.def | cut -d' ' -f1)" ]; then \
	    echo "the sign-off run in $(ECO_VIEW_RUN) did not judge $(ECO_DIR)/4_final.def as it is now" >&2; exit 1; fi; \
	fi
	@for corner in $(VIEW_CORNERS); do \
	  case $$corner in SS) libs='$(SLOW_LIB_FILES)';; TT) libs='$(TYPICAL_LIB_FILES)';; FF) libs='$(FAST_LIB_FILES)';; esac; \
	  if [ $(STEPPING) = c0 ]; then \
	    script=$(CURDIR)/eco/views.tcl parasitics=$(ECO_VIEW_RUN)/parasitics/$$corner.spef; \
	    test -s $$parasitics || { echo "no sign-off parasitics $$parasitics" >&2; exit 1; }; \
	  else script=$(SCRIPTS_DIR)/views.tcl parasitics=; fi; \
	  $(ECO_ENV) CHECKPOINT_IN=$(ECO_DIR)/4_final.odb VIEW_CORNER=$$corner LIB_FILES="$$libs" VIEW_PARASITICS=$$parasitics \
	    ADDITIONAL_LIBS="$(addsuffix _$$corner.lib,$(ECO_PARTITION_VIEWS))" \
	    $(STAGE) views_$$corner layout $$script $(ECO_DIR)/views/$(LEVEL)_$$corner.lib \
	    $(ECO_DIR)/4_final.odb $$parasitics; \
	  grep -h "^Views" $(ECO_DIR)/logs/views_$$corner.log; \
	  test -s $(ECO_DIR)/views/$(LEVEL)_$$corner.latency; \
	done

# TIMING BEFORE AND AFTER
# Both modes at SS and FF: the start layout with its sign-off's parasitics, the round's layout with its own
ECO_SCENES = $(ECO_BEFORE):$(ECO_START).odb:$(ECO_SIGNOFF_PARASITICS)/SS.spef:$(ECO_SIGNOFF_PARASITICS)/FF.spef \
  $(ECO_AFTER):$(ECO_DIR)/4_final.odb:$(ECO_DIR)/4_final_SS.spef:$(ECO_DIR)/4_final_FF.spef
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
# The round fails when the stepping's rounds together changed or moved more than the allowed share of the
# level's instances, added a flop or are not proved equal to the frozen netlist. A round that changed nothing
# leaves the A0 layout as it was, which the comparison of the two DEF files shows.
ECO_ROUND_DEF = $(ECO_DIR)/4_final.def
ECO_DIFF_REPORT = $(ECO_DIR)/reports/instance_diff.txt
eco_instance_diff: eco_final
	@scripts/instance_diff --limit $(ECO_SHARE_PCT) $(ECO_BASE_DB).def $(ECO_ROUND_DEF) > $(ECO_DIFF_REPORT) \
	  || { cat $(ECO_DIFF_REPORT); echo "$(LEVEL): the rounds are over their share of instances" >&2; exit 1; }
	@if cmp -s $(ECO_BASE_DB).def $(ECO_ROUND_DEF); then \
	  echo "NOTE  $(ECO_ROUND_DEF) equals $(ECO_BASE_DB).def byte for byte" >> $(ECO_DIFF_REPORT); fi
	@cat $(ECO_DIFF_REPORT)

eco_equivalence: eco_final
	@key=$$(cat $(ECO_BASE_DB).v $(ECO_DIR)/4_final.v $(EQUIVALENCE_FROZEN) $(ECO_PARTITION_LIBS) | sha256sum | cut -d' ' -f1); \
	if [ "$$(head -1 $(ECO_DIR)/equivalence.pass 2>/dev/null)" = "$$key" ]; then \
	  echo "equivalence: netlists unchanged, $$(tail -1 $(ECO_DIR)/equivalence.pass)"; \
	else \
	  rm -f $(ECO_DIR)/equivalence.pass; \
	  PARTITION_LIBS="$(ECO_PARTITION_LIBS)" $(EQUIVALENCE_FROZEN) $(LEVEL) $(ECO_BASE_DB).v $(ECO_DIR)/4_final.v \
	    $(ECO_DIR)/equivalence | tee $(ECO_DIR)/equivalence.txt; \
	  { echo "$$key"; cat $(ECO_DIR)/equivalence.txt; } > $(ECO_DIR)/equivalence.pass; \
	fi

# ONE ROUND
# A C0 round's views follow its sign-off run
eco: eco_gds $(if $(filter c0,$(STEPPING)),,eco_views) eco_timing eco_instance_diff eco_equivalence

# PATHS AHEAD OF A ROUND
# Every endpoint within the margin on the start layout and its sign-off parasitics at the slow corner, with the
# cells on its worst path
eco_paths:
	@mkdir -p $(ECO_DIR)/reports
	@CHECKPOINT_IN=$(ECO_START).odb CLOCK_PERIOD=$(ECO_PERIOD) ECO_PARASITICS=$(ECO_SIGNOFF_PARASITICS)/SS.spef \
	  LIB_FILES="$(SLOW_LIB_FILES) $(ECO_PARTITION_LIBS)" \
	  ECO_REPORT=$(ECO_DIR)/reports/paths.txt $(PNR) eco/paths.tcl > $(ECO_DIR)/paths.log 2>&1 \
	  || { tail -5 $(ECO_DIR)/paths.log; exit 1; }
	@grep -h "^Timing\|^Paths" $(ECO_DIR)/paths.log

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

# C0: each partition's rounds in order, each signed off before the next round reads its parasitics, then the
# views of the last round from its run. A round other than the last may fail its sign-off; the last must pass,
# and only its run takes SIGNOFF_FLAGS, so that --record keeps the last round's figures.
# Then the top's round and its sign-off, on the partitions' last rounds.
C0_PATH_srm_lane := 2
C0_PATH_srm_xlate := 1 3
C0_SIGNOFF_VARS = -D lane_run=build/signoff/srm_lane_c0_r$(C0_ROUNDS_srm_lane) \
  -D xlate_run=build/signoff/srm_xlate_c0_r$(C0_ROUNDS_srm_xlate) -D lane_round=$(C0_ROUNDS_srm_lane) \
  -D xlate_round=$(C0_ROUNDS_srm_xlate)
c0_partition:
	@test "$(lastword $(C0_PATH_$(LEVEL)))" = "$(C0_ROUNDS_$(LEVEL))" \
	  || { echo "$(LEVEL): the last round of C0_PATH_$(LEVEL) is not C0_ROUNDS_$(LEVEL)" >&2; exit 1; }
	@for round in $(C0_PATH_$(LEVEL)); do \
	  $(MAKE) --no-print-directory eco STEPPING=c0 ROUND=$$round || exit 1; \
	  run=build/signoff/$(LEVEL)_c0_r$$round; \
	  flags=; [ $$round != $(C0_ROUNDS_$(LEVEL)) ] || flags="$(SIGNOFF_FLAGS)"; \
	  signoff run signoff/$(LEVEL)_c0.toml -D round=$$round -j $(SIGNOFF_PARTITION_CORES) --out $$run $$flags \
	    > $$run.log 2>&1 || [ $$round != $(C0_ROUNDS_$(LEVEL)) ] || { tail -n 1 $$run.log; exit 1; }; \
	  tail -n 1 $$run.log; \
	done
	@$(MAKE) --no-print-directory eco_views STEPPING=c0 ROUND=$(C0_ROUNDS_$(LEVEL))

# A stepping's files of one level for make handoff; the top's SDC is resolved against the partitions' views of
# that stepping. C0's views and SPEF come from the last round's sign-off parasitics.
handoff_b0_level: eco
	@$(call handoff_copy,$(HANDOFF_DIR)/b0/$(LEVEL),$(ECO_DIR)/4_final,$(ECO_DIR)/views,$(ECO_DIR)/4_final_SS.spef,\
	  CLOCK_PERIOD=$(B0_PERIOD) ADDITIONAL_LIBS="$(ECO_PARTITION_LIBS)")
	@for corner in SS TT FF; do cp $(ECO_DIR)/4_final_$$corner.spef $(HANDOFF_DIR)/b0/$(LEVEL)/$(LEVEL)_$$corner.spef; done

c0_last_round:
	@echo $(C0_ROUNDS_$(LEVEL))

handoff_c0_level:
	@$(MAKE) --no-print-directory eco_views STEPPING=c0 ROUND=$(ROUND)
	@$(call handoff_copy,$(HANDOFF_DIR)/c0/$(LEVEL),$(ECO_DIR)/4_final,$(ECO_DIR)/views,$(ECO_VIEW_RUN)/parasitics/SS.spef,\
	  CLOCK_PERIOD=$(C0_PERIOD) ADDITIONAL_LIBS="$(ECO_PARTITION_LIBS)")
	@for corner in SS TT FF; do \
	  cp $(ECO_VIEW_RUN)/parasitics/$$corner.spef $(HANDOFF_DIR)/c0/$(LEVEL)/$(LEVEL)_$$corner.spef; done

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
