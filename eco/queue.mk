# ---------------------------------------------------------------------------------------------------------
# LANE WRITE QUEUE, A0 TO T0
# The lane's write queue, which keeps a lane at one range a cycle when its ranges alternate between its two
# banks, in every stepping from A0 to T0. The lane RTL of these steppings is one, so one patch (eco/queue)
# serves them all. It goes on a copy of each stepping's sources, after that stepping's own patches: A0's for
# A0, B0 and C0, D0's, and D1's for D1 and T0. The lane is laid out again once (flow/srm_lane_queue.mk) at
# the 925 MHz clock, inside the lane abstract that the released tops hold, and every top is signed off again
# on it as released.
# ---------------------------------------------------------------------------------------------------------

.PHONY: queue_sources

QUEUE_PATCHES := $(wildcard eco/queue/*.patch)
QUEUE_COPIES := a0 d0 d1
QUEUE_STEPPING_PATCHES_a0 :=
QUEUE_STEPPING_PATCHES_d0 := $(D0_PATCHES)
QUEUE_STEPPING_PATCHES_d1 := $(D1_PATCHES)

# A copy is written anew only when a frozen file or a patch changed, so its dates follow its content
queue_sources:
	@for copy in $(QUEUE_COPIES); do \
	  case $$copy in a0) patches="$(QUEUE_PATCHES)";; d0) patches="$(D0_PATCHES) $(QUEUE_PATCHES)";; \
	    d1) patches="$(D1_PATCHES) $(QUEUE_PATCHES)";; esac; \
	  source=build/queue/$$copy/src; rm -rf $$source.new; mkdir -p $$source.new; \
	  cp -r rtl tb model $$source.new/; \
	  for patch in $$patches; do \
	    patch --quiet --no-backup-if-mismatch -d $$source.new -p1 < $$patch \
	      || { echo "$$patch does not apply to the $$copy copy with the patches before it" >&2; exit 1; }; done; \
	  if [ -d $$source ] && diff -r -q $$source $$source.new > /dev/null; then rm -rf $$source.new; \
	    echo "queue_sources: $$source unchanged"; \
	  else rm -rf $$source; mv $$source.new $$source; echo "queue_sources: $$source written"; fi; \
	done

# ---------------------------------------------------------------------------------------------------------
# LANE-RATE CASE
# The bench's lane-rate case (in the latency run) must pass on each copy with the write queue and fail on the
# same stepping's sources without it: the frozen RTL for A0, the D0 and D1 copies. Every run prints the rates
# that it measured.
# ---------------------------------------------------------------------------------------------------------

.PHONY: lane_rate_unmended

QUEUE_RATE_DIR = build/queue/lane_rate
QUEUE_RATE_CASES := a0:srm_top_queue:rtl d0:srm_top_d0_queue:build/d0/src/rtl d1:srm_top_d1_queue:build/d1/src/rtl

lane_rate_unmended: queue_sources d0_sources d1_sources
	@rm -rf $(QUEUE_RATE_DIR); mkdir -p $(QUEUE_RATE_DIR)
	@for case in $(QUEUE_RATE_CASES); do \
	  IFS=: read copy design unmended <<< "$$case"; dir=$(QUEUE_RATE_DIR)/$$copy; mkdir -p $$dir; \
	  jq '.bench.plusargs |= map(select(startswith("+test=latency")))' designs/$$design.json > $$dir/mended.json; \
	  jq '.files |= map(select(endswith("/srm_lane_write_queue.sv") | not))' $$dir/mended.json > $$dir/unmended.json; \
	  $(BENCH_SIM) $$dir/mended.json $$dir/mended > $$dir/mended.txt \
	    || { cat $$dir/mended.txt; echo "the $$copy copy with the write queue fails the latency run" >&2; exit 1; }; \
	  grep -h "^FIGURE lane_rate" $$dir/mended/run*.log | sed "s|^FIGURE|$$copy with the queue:|"; \
	  status=0; $(BENCH_SIM) $$dir/unmended.json $$dir/unmended $$unmended > $$dir/unmended.txt || status=$$?; \
	  if [ $$status -ne 1 ]; then cat $$dir/unmended.txt; \
	    echo "expected BENCH FAIL on $$unmended (exit 1), got exit $$status" >&2; exit 1; fi; \
	  grep -q "lane rate .* blocks a cycle" $$dir/unmended/run*.log \
	    || { echo "$$unmended failed the latency run, but not on the lane rate" >&2; exit 1; }; \
	  grep -h "^FIGURE lane_rate" $$dir/unmended/run*.log | sed "s|^FIGURE|$$copy without it ($$unmended):|"; \
	done
	@echo "lane_rate_unmended: every stepping's sources fail the lane-rate case without the queue and pass it with"

# ---------------------------------------------------------------------------------------------------------
# THE LANE
# Layout by the flow, with views written from its own extraction as A0's lane, and sign-off at 925 MHz. The
# floorplan check of its placement comes last, so that its utilization miss (listed in signoff/pending) leaves
# the views to the tops. SIGNOFF_FLAGS (such as --record) goes to the run.
# ---------------------------------------------------------------------------------------------------------

.PHONY: queue_lane queue_lane_signoff

QUEUE_LANE_FINAL := build/srm_lane_queue/12_final
QUEUE_LANE_RUN := $(CURDIR)/build/signoff/srm_lane_queue
QUEUE_LANE_CORES ?= $(SIGNOFF_PARTITION_CORES)

queue_lane_signoff: queue_sources
	@$(RUN_LEVEL) LEVEL=srm_lane_queue final views
	@mkdir -p build/signoff
	@signoff run signoff/srm_lane_queue.toml -j $(QUEUE_LANE_CORES) --out build/signoff/srm_lane_queue $(SIGNOFF_FLAGS) \
	  > build/signoff/srm_lane_queue.log 2>&1 \
	  || { grep -A3 "^FAIL\|^ERROR" build/signoff/srm_lane_queue.log; tail -n 1 build/signoff/srm_lane_queue.log; exit 1; }
	@tail -n 1 build/signoff/srm_lane_queue.log

queue_lane: queue_lane_signoff
	@$(RUN_LEVEL) LEVEL=srm_lane_queue -o detail_place check_floorplan

# ---------------------------------------------------------------------------------------------------------
# THE TOPS
# Every top as released, its GDS merged again with the lane's write-queue layout, and signed off on the lane's
# run and views with its own stepping's translation. B0's rounds changed no instance, so its top and
# translation are A0's layouts; C0's top is A0's too, with C0's translation.
# ---------------------------------------------------------------------------------------------------------

.PHONY: queue_top queue_tops queue_power_table

QUEUE_TOPS := srm_top_queue srm_top_b0_queue srm_top_c0_queue srm_top_d0_queue srm_top_d1_queue srm_top_t0_queue
QUEUE_TOP ?= srm_top_queue
QUEUE_TOP_CORES ?= 7

# Top DEF and translation layout of each configuration: DEF, GDS, views folder
QUEUE_LAYOUTS_srm_top_queue := build/srm_top/12_final.def build/srm_xlate/12_final.gds build/srm_xlate/views
QUEUE_LAYOUTS_srm_top_b0_queue := build/srm_top/12_final.def build/srm_xlate/12_final.gds build/srm_xlate/views
QUEUE_LAYOUTS_srm_top_c0_queue := build/srm_top_c0/r1/4_final.def build/srm_xlate_c0/r3/4_final.gds \
  build/srm_xlate_c0/r3/views
QUEUE_LAYOUTS_srm_top_d0_queue := build/srm_top_d0/4_final.def build/srm_xlate_d0/4_final.gds build/srm_xlate_d0/views
QUEUE_LAYOUTS_srm_top_d1_queue := build/srm_top_d1/4_final.def build/srm_xlate_d0/4_final.gds build/srm_xlate_d0/views
QUEUE_LAYOUTS_srm_top_t0_queue := build/srm_top_t0/12_final.def build/srm_xlate_d0/4_final.gds build/srm_xlate_d0/views

QUEUE_TOP_DEF = $(word 1,$(QUEUE_LAYOUTS_$(QUEUE_TOP)))
QUEUE_TOP_GDS = build/queue/$(QUEUE_TOP)/srm_top.gds
QUEUE_PARTITION_GDS = $(CURDIR)/$(word 2,$(QUEUE_LAYOUTS_$(QUEUE_TOP))) $(CURDIR)/$(QUEUE_LANE_FINAL).gds
QUEUE_PARTITION_LEFS = $(CURDIR)/$(word 3,$(QUEUE_LAYOUTS_$(QUEUE_TOP)))/srm_xlate.lef \
  $(CURDIR)/build/srm_lane_queue/views/srm_lane.lef

queue_merge:
	@test "$(LEVEL)" = srm_top || { echo "queue_merge is the top's: make queue_merge-srm_top" >&2; exit 1; }
	@test -n "$(QUEUE_LAYOUTS_$(QUEUE_TOP))" || { echo "QUEUE_TOP is one of $(QUEUE_TOPS)" >&2; exit 1; }
	@test -s $(QUEUE_TOP_DEF) || { echo "no released top DEF $(QUEUE_TOP_DEF)" >&2; exit 1; }
	@mkdir -p build/queue/$(QUEUE_TOP)/logs
	@key=$$(cat $(QUEUE_TOP_DEF) $(QUEUE_PARTITION_GDS) $(QUEUE_PARTITION_LEFS) $(SCRIPTS_DIR)/gds_merge.py | sha256sum | cut -d' ' -f1); \
	if [ -s $(QUEUE_TOP_GDS) ] && [ "$$(cat $(QUEUE_TOP_GDS).key 2>/dev/null)" = "$$key" ]; then \
	  echo "gds: inputs unchanged, kept $(QUEUE_TOP_GDS)"; \
	else \
	  rm -f $(QUEUE_TOP_GDS) $(QUEUE_TOP_GDS).key; \
	  $(KLAYOUT) -r $(SCRIPTS_DIR)/gds_merge.py -rd def_file=$(CURDIR)/$(QUEUE_TOP_DEF) -rd gds=$(CURDIR)/$(QUEUE_TOP_GDS) \
	    -rd top=srm_top -rd lyt=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEF_FILES) $(QUEUE_PARTITION_LEFS)" \
	    -rd cells="$(GDS_FILES) $(QUEUE_PARTITION_GDS)" -rd allow_empty="$(GDS_ALLOW_EMPTY)" \
	    > build/queue/$(QUEUE_TOP)/logs/gds.log 2>&1 || { tail -5 build/queue/$(QUEUE_TOP)/logs/gds.log; exit 1; }; \
	  echo "$$key" > $(QUEUE_TOP_GDS).key; tail -1 build/queue/$(QUEUE_TOP)/logs/gds.log; \
	fi

# The lane's figure in the top's [power] table against its run's power_mw, to the table's 0.01 mW
queue_power_table:
	@measured=$$(jq -r '.figures.power_mw' $(QUEUE_LANE_RUN)/report.json 2>/dev/null); \
	  test -n "$$measured" -a "$$measured" != null || { echo "no power figure in the lane's run" >&2; exit 1; }; \
	  stated=$$(sed -n 's/^macro_mw\.srm_lane = //p' signoff/$(QUEUE_TOP).toml); \
	  test "$$(printf '%.2f' $$measured)" = "$$(printf '%.2f' $$stated)" \
	    || { echo "FAIL  signoff/$(QUEUE_TOP).toml states the lane at $$stated mW, its run measured $$measured mW" >&2; exit 1; }; \
	  echo "PASS  $(QUEUE_TOP) power table: lane $$stated mW, as its run"

queue_top: queue_sources queue_power_table
	@$(RUN_LEVEL) LEVEL=srm_top queue_merge QUEUE_TOP=$(QUEUE_TOP)
	@mkdir -p build/signoff
	@status=0; $(call signoff_run,$(QUEUE_TOP),$(QUEUE_TOP_CORES)) || status=1; \
	  tail -n 1 build/signoff/$(QUEUE_TOP).log; exit $$status

queue_tops:
	@for top in $(QUEUE_TOPS); do $(MAKE) --no-print-directory queue_top QUEUE_TOP=$$top || exit 1; done

# ---------------------------------------------------------------------------------------------------------
# OWN CHECKS
# Each chip's own checks with the lane's write-queue layout: flat timing at its period in both modes at SS and
# FF with the port registers' arrival, the IR-drop sums (currents also scaled to its clock), SLVT, scan shift
# through every chain and the clock slew at every clock pin. Then the lane's own clock slew, the four-state run
# of each copy, the lane-rate case on the frozen RTL, the queue-depth search and the lane's floorplan checks,
# placed and final.
# ---------------------------------------------------------------------------------------------------------

.PHONY: own_checks_queue own_chip_queue own_scan_shift_queue xcheck_queue

QUEUE_CHIPS := a0 b0 c0 d0 d1 t0

# Each chip: top configuration, top database, translation's run, database and views, period, clock in MHz
QUEUE_CHIP_a0 := srm_top_queue build/srm_top/12_final build/signoff/srm_xlate build/srm_xlate/12_final \
  build/srm_xlate/views 1219.5 820
QUEUE_CHIP_b0 := srm_top_b0_queue build/srm_top/12_final build/signoff/srm_xlate build/srm_xlate/12_final \
  build/srm_xlate/views 1176.5 850
QUEUE_CHIP_c0 := srm_top_c0_queue build/srm_top_c0/r1/4_final build/signoff/srm_xlate_c0_r3 \
  build/srm_xlate_c0/r3/4_final build/srm_xlate_c0/r3/views 1081.1 925
QUEUE_CHIP_d0 := srm_top_d0_queue build/srm_top_d0/4_final build/signoff/srm_xlate_d0 build/srm_xlate_d0/4_final \
  build/srm_xlate_d0/views 1081.1 925
QUEUE_CHIP_d1 := srm_top_d1_queue build/srm_top_d1/4_final build/signoff/srm_xlate_d0 build/srm_xlate_d0/4_final \
  build/srm_xlate_d0/views 1081.1 925
QUEUE_CHIP_t0 := srm_top_t0_queue build/srm_top_t0/12_final build/signoff/srm_xlate_d0 build/srm_xlate_d0/4_final \
  build/srm_xlate_d0/views 1081.1 925

QUEUE_CHIP ?= a0
queue_chip = $(word $(1),$(QUEUE_CHIP_$(QUEUE_CHIP)))
QUEUE_CHIP_DIR = $(OWN_DIR)/queue_$(QUEUE_CHIP)

own_chip_queue:
	@test -n "$(QUEUE_CHIP_$(QUEUE_CHIP))" || { echo "QUEUE_CHIP is one of $(QUEUE_CHIPS)" >&2; exit 1; }
	@failed=""; for check in own_flat_timing own_clock_latency own_ir; do \
	  $(MAKE) --no-print-directory $$check -o own_levels OWN_PERIOD=$(call queue_chip,6) OWN_IR_MHZ=$(call queue_chip,7) \
	    OWN_RUNS="srm_top=build/signoff/$(call queue_chip,1) srm_xlate=$(call queue_chip,3) srm_lane=build/signoff/srm_lane_queue" \
	    OWN_DIR=$(QUEUE_CHIP_DIR) OWN_EXPORT_DIR=$(OWN_EXPORT_DIR) || failed="$$failed $$check"; done; \
	  scripts/slvt_share srm_lane $(QUEUE_LANE_FINAL).def srm_xlate $(call queue_chip,4).def \
	    srm_top $(call queue_chip,2).def || failed="$$failed own_slvt"; \
	  $(MAKE) --no-print-directory own_scan_shift_queue || failed="$$failed own_scan_shift_queue"; \
	  $(RUN_LEVEL) LEVEL=srm_top own_clock_slew SLEW_DB=$(CURDIR)/$(call queue_chip,2).odb \
	    SLEW_RUN=$(CURDIR)/build/signoff/$(call queue_chip,1) SLEW_PERIOD=$(call queue_chip,6) \
	    SLEW_PARTITION_VIEWS="$(CURDIR)/$(call queue_chip,5)/srm_xlate $(CURDIR)/build/srm_lane_queue/views/srm_lane" \
	    SLEW_DIR=$(QUEUE_CHIP_DIR)/clock_slew || failed="$$failed own_clock_slew"; \
	  if [ -n "$$failed" ]; then echo "own checks of $(QUEUE_CHIP) with the write queue failed:$$failed" >&2; exit 1; fi

own_scan_shift_queue:
	@mkdir -p $(QUEUE_CHIP_DIR)/scan_shift
	@for database in srm_top:$(call queue_chip,2) srm_xlate:$(call queue_chip,4) srm_lane:$(QUEUE_LANE_FINAL); do \
	  level=$${database%%:*}; base=$${database#*:}; \
	  CHECKPOINT_IN=$(CURDIR)/$$base.odb NETLIST_OUT=$(QUEUE_CHIP_DIR)/scan_shift/$$level.v \
	    $(PNR) scripts/write_netlist.tcl > $(QUEUE_CHIP_DIR)/scan_shift/$$level.log 2>&1 \
	    || { tail -5 $(QUEUE_CHIP_DIR)/scan_shift/$$level.log; exit 1; }; \
	  echo "$$level: netlist of $$base.odb"; done
	@$(SCAN_SHIFT) queue_$(QUEUE_CHIP) srm_top $(addprefix $(QUEUE_CHIP_DIR)/scan_shift/,srm_top.v srm_xlate.v srm_lane.v)

xcheck_queue: queue_sources
	@status=0; for pair in a0:srm_top_queue d0:srm_top_d0_queue d1:srm_top_d1_queue; do \
	  copy=$${pair%%:*}; XCHECK_DESIGN=$(CURDIR)/designs/$${pair#*:}.json \
	    XCHECK_BENCH=build/queue/$$copy/src/tb/srm_xcheck_tb.sv $(XCHECK) queue_$$copy || status=1; done; exit $$status

own_checks_queue:
	@failed=""; \
	  for chip in $(QUEUE_CHIPS); do $(MAKE) --no-print-directory own_chip_queue QUEUE_CHIP=$$chip || failed="$$failed own_chip_queue/$$chip"; done; \
	  $(RUN_LEVEL) LEVEL=srm_lane_queue own_clock_slew SLEW_DB=$(CURDIR)/$(QUEUE_LANE_FINAL).odb SLEW_RUN=$(QUEUE_LANE_RUN) \
	    || failed="$$failed own_clock_slew/srm_lane_queue"; \
	  $(MAKE) --no-print-directory xcheck_queue || failed="$$failed xcheck_queue"; \
	  $(MAKE) --no-print-directory lane_rate_unmended || failed="$$failed lane_rate_unmended"; \
	  $(MAKE) --no-print-directory write_queue_depth || failed="$$failed write_queue_depth"; \
	  $(RUN_LEVEL) LEVEL=srm_lane_queue -o detail_place check_floorplan || failed="$$failed check_floorplan/srm_lane_queue"; \
	  $(MAKE) --no-print-directory own_floorplan_level-srm_lane_queue FIGURES_DEF=$(CURDIR)/$(QUEUE_LANE_FINAL).def \
	    || failed="$$failed own_floorplan/srm_lane_queue"; \
	  if [ -n "$$failed" ]; then echo "own checks with the write queue failed:$$failed" >&2; exit 1; fi

# ---------------------------------------------------------------------------------------------------------
# HAND-OFF
# The lane once, from its layout, the flow's views and the parasitics of its run. Each stepping's top is its
# released layout with views written again on the write-queue lane's views and its own translation's, from the
# parasitics of its run, in build/queue/TOP/views. Translation's folders are those of each stepping's own
# hand-off.
# ---------------------------------------------------------------------------------------------------------

.PHONY: handoff_queue handoff_queue_lane queue_top_views handoff_queue_top

QUEUE_HANDOFF_DIR = $(HANDOFF_DIR)/queue
QUEUE_LANE_VIEWS = $(CURDIR)/build/srm_lane_queue/views
# The SPEF stands on the call's first line, as E0's does
QUEUE_LANE_SPEF = $(QUEUE_LANE_RUN)/parasitics/SS.spef
handoff_queue_lane:
	@test "$(LEVEL)" = srm_lane || { echo "handoff_queue_lane is the lane's: make handoff_queue_lane-srm_lane" >&2; exit 1; }
	@$(call handoff_copy,$(QUEUE_HANDOFF_DIR)/srm_lane,$(CURDIR)/$(QUEUE_LANE_FINAL),$(QUEUE_LANE_VIEWS),$(QUEUE_LANE_SPEF),\
	  CLOCK_PERIOD=1081.1)
	@for corner in SS TT FF; do \
	  cp $(QUEUE_LANE_RUN)/parasitics/$$corner.spef $(QUEUE_HANDOFF_DIR)/srm_lane/srm_lane_$$corner.spef; done

QUEUE_TOP_DIR = $(CURDIR)/build/queue/$(QUEUE_TOP)
QUEUE_TOP_RUN = $(CURDIR)/build/signoff/$(QUEUE_TOP)
QUEUE_TOP_DB = $(CURDIR)/$(basename $(QUEUE_TOP_DEF))
QUEUE_TOP_PERIOD = $(word 6,$(QUEUE_CHIP_$(patsubst srm_top_%_queue,%,$(patsubst srm_top_queue,srm_top_a0_queue,$(QUEUE_TOP)))))
QUEUE_TOP_VIEWS = $(CURDIR)/$(word 3,$(QUEUE_LAYOUTS_$(QUEUE_TOP)))/srm_xlate $(CURDIR)/build/srm_lane_queue/views/srm_lane

# As E0's tops: one session a corner, only on the layout and parasitics that the top's run judged
queue_top_views:
	@judged=$$(jq -r '.inputs["$(QUEUE_TOP_DEF)"] // empty' $(QUEUE_TOP_RUN)/report.json 2>/dev/null || true); \
	  if [ -z "$$judged" ] || [ "$$judged" != "$$(sha256sum < $(QUEUE_TOP_DEF) | cut -d' ' -f1)" ]; then \
	    echo "the sign-off run $(QUEUE_TOP_RUN) did not judge $(QUEUE_TOP_DEF) as it is now" >&2; exit 1; fi
	@for corner in $(VIEW_CORNERS); do \
	  case $$corner in SS) libs='$(SLOW_LIB_FILES)';; TT) libs='$(TYPICAL_LIB_FILES)';; FF) libs='$(FAST_LIB_FILES)';; esac; \
	  parasitics=$(QUEUE_TOP_RUN)/parasitics/$$corner.spef; \
	  test -s $$parasitics || { echo "no sign-off parasitics $$parasitics" >&2; exit 1; }; \
	  RESULTS_DIR=$(QUEUE_TOP_DIR) LOG_DIR=$(QUEUE_TOP_DIR)/logs REPORTS_DIR=$(QUEUE_TOP_DIR)/reports \
	    CLOCK_PERIOD=$(QUEUE_TOP_PERIOD) NUM_CORES=4 CHECKPOINT_IN=$(QUEUE_TOP_DB).odb VIEW_CORNER=$$corner LIB_FILES="$$libs" \
	    ADDITIONAL_LIBS="$(addsuffix _$$corner.lib,$(QUEUE_TOP_VIEWS))" VIEW_PARASITICS=$$parasitics \
	    $(STAGE) views_$$corner layout $(CURDIR)/eco/views.tcl $(QUEUE_TOP_DIR)/views/srm_top_$$corner.lib \
	    $(QUEUE_TOP_DB).odb $$parasitics; \
	  grep -h "^Views" $(QUEUE_TOP_DIR)/logs/views_$$corner.log; \
	  test -s $(QUEUE_TOP_DIR)/views/srm_top_$$corner.latency; \
	done

handoff_queue_top: queue_top_views
	@$(call handoff_copy,$(QUEUE_HANDOFF_DIR)/$(QUEUE_TOP),$(QUEUE_TOP_DB),$(QUEUE_TOP_DIR)/views,$(QUEUE_TOP_RUN)/parasitics/SS.spef,\
	  CLOCK_PERIOD=$(QUEUE_TOP_PERIOD) ADDITIONAL_LIBS="$(addsuffix _SS.lib,$(QUEUE_TOP_VIEWS))")
	@cp $(CURDIR)/$(QUEUE_TOP_GDS) $(QUEUE_HANDOFF_DIR)/$(QUEUE_TOP)/srm_top.gds
	@for corner in SS TT FF; do cp $(QUEUE_TOP_RUN)/parasitics/$$corner.spef $(QUEUE_HANDOFF_DIR)/$(QUEUE_TOP)/srm_top_$$corner.spef; done

handoff_queue:
	@$(RUN_LEVEL) LEVEL=srm_lane handoff_queue_lane
	@for top in $(QUEUE_TOPS); do $(RUN_LEVEL) LEVEL=srm_top handoff_queue_top QUEUE_TOP=$$top; done
