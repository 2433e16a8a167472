# ---------------------------------------------------------------------------------------------------------
# D0 STEPPING
# The ECC_ERROR change request at the top and spare gates at every level, by ECO on the routed C0 layouts at
# C0's clocks. The frozen RTL and bench stay as they are: make copies them to build/d0/src and applies the
# patches of eco/d0 there, and D0's design descriptions name the copies.
# ---------------------------------------------------------------------------------------------------------

.PHONY: d0_sources

D0_SRC := build/d0/src
D0_PATCHES := $(wildcard eco/d0/*.patch)

# The copies are written anew only when a frozen file or a patch changed, so their dates follow their content
d0_sources:
	@rm -rf $(D0_SRC).new; mkdir -p $(D0_SRC).new
	@cp -r rtl tb model $(D0_SRC).new/
	@for patch in $(D0_PATCHES); do \
	  patch --quiet --no-backup-if-mismatch -d $(D0_SRC).new -p1 < $$patch \
	    || { echo "$$patch does not apply to the frozen files" >&2; exit 1; }; done
	@if [ -d $(D0_SRC) ] && diff -r -q $(D0_SRC) $(D0_SRC).new > /dev/null; then rm -rf $(D0_SRC).new; \
	  echo "d0_sources: $(D0_SRC) unchanged"; \
	else rm -rf $(D0_SRC); mv $(D0_SRC).new $(D0_SRC); echo "d0_sources: $(D0_SRC) written"; fi

# ---------------------------------------------------------------------------------------------------------
# THE TOP'S CHANGE REQUEST
# ---------------------------------------------------------------------------------------------------------

.PHONY: d0_synth

D0_PERIOD := 1081.1
D0_TOP_DIR = $(CURDIR)/build/srm_top_d0
D0_TOP_FILES = $(shell jq -r '.files[]' designs/srm_top_d0.json)

# The synthesis of the patched RTL, with the same script and partition views as A0's, which the ECO's netlist is
# proved against
d0_synth: d0_sources
	@test "$(LEVEL)" = srm_top || { echo "d0_synth is the top's: make d0_synth-srm_top" >&2; exit 1; }
	@RESULTS_DIR=$(D0_TOP_DIR) LOG_DIR=$(D0_TOP_DIR)/logs REPORTS_DIR=$(D0_TOP_DIR)/reports CLOCK_PERIOD=$(D0_PERIOD) \
	  VERILOG_FILES="$(D0_TOP_FILES)" \
	  $(STAGE) synth synthesis $(SYNTH_SCRIPT) $(D0_TOP_DIR)/synth.v $(D0_TOP_FILES) $(LIB_FILES) $(ADDITIONAL_LIBS)
	@scripts/cell_counts $(D0_TOP_DIR)/synth.v > $(D0_TOP_DIR)/reports/synth_cells.txt
	@echo "srm_top D0: $$(tr '\n' ' ' < $(D0_TOP_DIR)/reports/synth_cells.txt)"

# The patch: the logic that the change adds, synthesized alone with the same script, to be placed into the routed
# C0 netlist by eco/d0_top_patch.tcl
D0_PATCH_DIR = $(D0_TOP_DIR)/patch
D0_PATCH_FILES = $(CURDIR)/$(D0_SRC)/rtl/srm_top_ecc_error.sv $(CURDIR)/eco/d0/srm_top_patch.sv
.PHONY: d0_patch_synth
d0_patch_synth: d0_sources
	@RESULTS_DIR=$(D0_PATCH_DIR) LOG_DIR=$(D0_PATCH_DIR)/logs REPORTS_DIR=$(D0_PATCH_DIR)/reports CLOCK_PERIOD=$(D0_PERIOD) \
	  DESIGN_NAME=srm_top_patch VERILOG_FILES="$(D0_PATCH_FILES)" BLACKBOXES= ADDITIONAL_LIBS= MACRO_LIB_FILES= \
	  RESET_PORTS=core_reset SDC_FILE=$(CURDIR)/eco/d0/srm_top_patch.sdc \
	  $(STAGE) synth synthesis $(SYNTH_SCRIPT) $(D0_PATCH_DIR)/synth.v $(D0_PATCH_FILES) $(LIB_FILES)
	@scripts/cell_counts $(D0_PATCH_DIR)/synth.v > $(D0_PATCH_DIR)/reports/synth_cells.txt
	@echo "srm_top D0 patch: $$(tr '\n' ' ' < $(D0_PATCH_DIR)/reports/synth_cells.txt)"

D0_TOP_START = $(CURDIR)/build/srm_top_c0/r$(C0_ROUNDS_srm_top)/4_final
D0_PATCH_START ?= $(D0_TOP_START)
D0_TOP_ENV = RESULTS_DIR=$(D0_TOP_DIR) LOG_DIR=$(D0_TOP_DIR)/logs REPORTS_DIR=$(D0_TOP_DIR)/reports \
  CLOCK_PERIOD=$(D0_PERIOD)
.PHONY: d0_top_patch
d0_top_patch: d0_patch_synth
	@scripts/patch_netlist $(D0_PATCH_DIR)/synth.v --module srm_top_patch > $(D0_PATCH_DIR)/patch.tcl
	@$(D0_TOP_ENV) CHECKPOINT_IN=$(D0_PATCH_START).odb D0_PATCH_TCL=$(D0_PATCH_DIR)/patch.tcl \
	  $(STAGE) 1_patch layout $(CURDIR)/eco/d0_top_patch.tcl $(D0_TOP_DIR)/1_patch.odb $(D0_PATCH_START).odb \
	  $(D0_PATCH_DIR)/patch.tcl
	@grep -h "^D0 patch" $(D0_TOP_DIR)/logs/1_patch.log

# The patched netlist against the patched RTL: D0_CHECKPOINT=1_patch ahead of routing, 4_final after it
.PHONY: d0_patch_equivalence
D0_CHECKPOINT ?= 1_patch
d0_patch_equivalence:
	@CHECKPOINT_IN=$(D0_TOP_DIR)/$(D0_CHECKPOINT).odb NETLIST_OUT=$(D0_TOP_DIR)/$(D0_CHECKPOINT)_logic.v \
	  $(PNR) scripts/write_netlist.tcl > $(D0_TOP_DIR)/logs/$(D0_CHECKPOINT)_netlist.log 2>&1
	@EQCHECK_DESIGN=$(CURDIR)/designs/srm_top_d0.json EQCHECK_THREADS=4 \
	  $(EQUIVALENCE) srm_top $(D0_TOP_DIR)/$(D0_CHECKPOINT)_logic.v srm_top_d0_$(D0_CHECKPOINT)

# ---------------------------------------------------------------------------------------------------------
# D0 LAYOUTS
# Spare gates at every level, by ECO on C0's last layout (the top's after its functional patch). New cells
# take the sites of fillers. Every wire of the start layout is held while only nets without wires are routed,
# in a scratch session from the DEF, and their wiring is spliced into the patched DEF (Timing ECO steppings,
# D0 spare gates).
# ---------------------------------------------------------------------------------------------------------

.PHONY: d0_spares d0_route d0_fill d0_final d0_gds d0_wiring d0_instance_diff d0_equivalence d0_signoff d0_views \
  d0_timing d0_partition

D0_START_srm_lane := build/srm_lane_c0/r2/4_final
D0_START_srm_xlate := build/srm_xlate_c0/r3/4_final
D0_START_srm_top := build/srm_top_c0/r1/4_final
D0_START_RUN_srm_lane := build/signoff/srm_lane_c0_r2
D0_START_RUN_srm_xlate := build/signoff/srm_xlate_c0_r3
D0_START_RUN_srm_top := build/signoff/srm_top_c0
D0_START = $(CURDIR)/$(D0_START_$(LEVEL))
D0_START_RUN = $(CURDIR)/$(D0_START_RUN_$(LEVEL))
D0_DIR = $(CURDIR)/build/$(LEVEL)_d0

# The spares go onto the level's functional patch where it has one (D0_PATCHED_LEVEL, a database without its
# extension), else onto the start. D0_PATCHED_NETS_LEVEL is a file of the nets whose wires the patch changed,
# and D0_PATCHED_CLOCKS_LEVEL names the clock nets among them.
D0_SPARES_FROM = $(or $(D0_PATCHED_$(LEVEL)),$(D0_START))
D0_CHANGED_NETS = $(D0_PATCHED_NETS_$(LEVEL))
D0_CHANGED_CLOCKS = $(D0_PATCHED_CLOCKS_$(LEVEL))

# SPARE GATES
# One group holds a NAND, a NOR, an AOI, its tie cell, a mux, an inverter and a buffer, in RVT and in sizes
# that DONT_USE_CELLS leaves free. ASAP7 has no 2:1 mux: an AO22 with the group's inverter on the select
# serves as one. The groups take 1.5% of the level's instances (2% at most), each over a window with at least
# three free tracks of the lowest routing layer.
D0_SPARES = PLACE_SPARE_CELLS="NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R TIELOx1_ASAP7_75t_R \
  AO22x1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R" PLACE_SPARE_SHARE_PCT=$(D0_SPARE_SHARE_PCT) \
  PLACE_SPARE_LIMIT_PCT=2 PLACE_SPARE_FREE_TRACKS=3
D0_SPARE_SHARE_PCT ?= 1.5

# The top sees the partitions through their D0 views and layouts
D0_PARTITION_VIEWS = $(if $(filter srm_top,$(LEVEL)),$(foreach level,$(PARTITION_LEVELS),$(CURDIR)/build/$(level)_d0/views/$(level)))
D0_PARTITION_LIBS = $(addsuffix _SS.lib,$(D0_PARTITION_VIEWS))
D0_LEFS = $(addsuffix .lef,$(D0_PARTITION_VIEWS))
D0_GDS = $(if $(filter srm_top,$(LEVEL)),$(foreach level,$(PARTITION_LEVELS),$(CURDIR)/build/$(level)_d0/4_final.gds))
D0_LIBS = $(if $(D0_PARTITION_VIEWS),SLOW_LIB_FILES="$(SLOW_LIB_FILES) $(D0_PARTITION_LIBS)" \
  FAST_LIB_FILES="$(FAST_LIB_FILES) $(addsuffix _FF.lib,$(D0_PARTITION_VIEWS))" ADDITIONAL_LIBS=)
D0_CORES ?= 6
D0_ENV = RESULTS_DIR=$(D0_DIR) LOG_DIR=$(D0_DIR)/logs REPORTS_DIR=$(D0_DIR)/reports CLOCK_PERIOD=$(D0_PERIOD) \
  NUM_CORES=$(D0_CORES) $(D0_LIBS)

d0_spares:
	@test -f $(D0_SPARES_FROM).odb || { echo "no start database $(D0_SPARES_FROM).odb" >&2; exit 1; }
	@$(D0_ENV) $(D0_SPARES) CHECKPOINT_IN=$(D0_SPARES_FROM).odb \
	  $(STAGE) 1_spares layout $(CURDIR)/eco/spares.tcl $(D0_DIR)/1_spares.odb $(D0_SPARES_FROM).odb
	@grep -h "^Spares" $(D0_DIR)/logs/1_spares.log

# ROUTING OF THE NETS WITHOUT WIRES
# The scratch session reads the LEFs and the patched DEF, holds every wire and routes the rest. The splice
# copies the new nets' wiring into the patched DEF, which a last session reads as the design, with the supply
# rules and dont_touch marks of the patched database.
d0_route: d0_spares
	@$(D0_ENV) HELD_DEF=$(D0_DIR)/1_spares.def HELD_LEFS="$(D0_LEFS)" \
	  $(STAGE) 2_held_route layout $(CURDIR)/eco/route_held.tcl $(D0_DIR)/2_held_route.def $(D0_DIR)/1_spares.def $(D0_LEFS)
	@grep -h "^Held route" $(D0_DIR)/logs/2_held_route.log
	@eco/splice_nets $(D0_DIR)/1_spares.def $(D0_DIR)/2_held_route.def $(D0_DIR)/2_spliced.def \
	  --report $(D0_DIR)/reports/spliced_nets.txt | tee $(D0_DIR)/reports/splice.txt
	@$(D0_ENV) SPLICED_DEF=$(D0_DIR)/2_spliced.def HELD_ATTRIBUTES=$(D0_DIR)/1_spares_attributes.tcl HELD_LEFS="$(D0_LEFS)" \
	  $(STAGE) 2_route layout $(CURDIR)/eco/read_routed.tcl $(D0_DIR)/2_route.odb $(D0_DIR)/2_spliced.def \
	  $(D0_DIR)/1_spares_attributes.tcl $(D0_LEFS)
	@grep -h "^Routed" $(D0_DIR)/logs/2_route.log

# FILL AND FINAL LAYOUT, as in the timing ECO rounds
d0_fill: d0_route
	@$(D0_ENV) CHECKPOINT_IN=$(D0_DIR)/2_route.odb \
	  $(STAGE) 3_fill layout $(CURDIR)/eco/fill.tcl $(D0_DIR)/3_fill.odb $(D0_DIR)/2_route.odb

d0_final: d0_fill
	@$(D0_ENV) CHECKPOINT_IN=$(D0_DIR)/3_fill.odb CORNERS="$(ROUTE_CORNERS)" \
	  $(STAGE) 4_final layout $(CURDIR)/eco/final.tcl $(D0_DIR)/4_final.odb $(D0_DIR)/3_fill.odb
	@grep -h "^Timing\|^ECO" $(D0_DIR)/logs/4_final.log

# The same merge as the A0 layout's, with the partitions' D0 layouts at the top
d0_gds: d0_final
	@key=$$(cat $(D0_DIR)/4_final.def $(D0_GDS) $(SCRIPTS_DIR)/gds_merge.py | sha256sum | cut -d' ' -f1); \
	if [ -s $(D0_DIR)/4_final.gds ] && [ "$$(cat $(D0_DIR)/4_final_gds.key 2>/dev/null)" = "$$key" ]; then \
	  echo "gds: inputs unchanged, kept $(D0_DIR)/4_final.gds"; \
	else \
	  rm -f $(D0_DIR)/4_final.gds $(D0_DIR)/4_final_gds.key; \
	  $(KLAYOUT) -r $(SCRIPTS_DIR)/gds_merge.py -rd def_file=$(D0_DIR)/4_final.def -rd gds=$(D0_DIR)/4_final.gds \
	    -rd top=$(DESIGN_NAME) -rd lyt=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEF_FILES) $(D0_LEFS)" \
	    -rd cells="$(GDS_FILES) $(D0_GDS)" -rd allow_empty="$(GDS_ALLOW_EMPTY)" > $(D0_DIR)/logs/4_gds.log 2>&1 \
	    || { tail -5 $(D0_DIR)/logs/4_gds.log; exit 1; }; \
	  echo "$$key" > $(D0_DIR)/4_final_gds.key; \
	  tail -1 $(D0_DIR)/logs/4_gds.log; \
	fi

# CHANGES AGAINST C0
# Instances against the start layout, within the spares' share (the top's patch adds its own). The build fails
# unless every wire of the start layout is kept, but for the nets that the patch changed, and every clock net's
# wiring equals C0's.
D0_SHARE_PCT = $(or $(D0_SHARE_PCT_$(LEVEL)),2)
d0_instance_diff: d0_final
	@scripts/instance_diff --limit $(D0_SHARE_PCT) $(if $(D0_FLOPS_$(LEVEL)),--flops $(D0_FLOPS_$(LEVEL))) $(D0_START).def $(D0_DIR)/4_final.def > $(D0_DIR)/reports/instance_diff.txt \
	  || { cat $(D0_DIR)/reports/instance_diff.txt; echo "$(LEVEL): D0 is over its share of instances" >&2; exit 1; }
	@cat $(D0_DIR)/reports/instance_diff.txt

d0_wiring: d0_final
	@scripts/net_wiring $(D0_START).def $(D0_DIR)/4_final.def $(if $(D0_CHANGED_NETS),--changed $(D0_CHANGED_NETS)) \
	  --report $(D0_DIR)/reports/net_wiring_nets.txt | tee $(D0_DIR)/reports/net_wiring.txt
	@scripts/clock_wiring $(D0_START).def $(D0_DIR)/4_final.def $(addprefix --allow ,$(D0_CHANGED_CLOCKS)) \
	  | tee $(D0_DIR)/reports/clock_wiring.txt

# The D0 netlist against the frozen A0 netlist of its level
d0_equivalence: d0_final
	@key=$$(cat $(ECO_BASE_DB).v $(D0_DIR)/4_final.v $(EQUIVALENCE_FROZEN) $(D0_PARTITION_LIBS) | sha256sum | cut -d' ' -f1); \
	if [ "$$(head -1 $(D0_DIR)/equivalence.pass 2>/dev/null)" = "$$key" ]; then \
	  echo "equivalence: netlists unchanged, $$(tail -1 $(D0_DIR)/equivalence.pass)"; \
	else \
	  rm -f $(D0_DIR)/equivalence.pass; \
	  PARTITION_LIBS="$(D0_PARTITION_LIBS)" $(EQUIVALENCE_FROZEN) $(LEVEL) $(ECO_BASE_DB).v $(D0_DIR)/4_final.v \
	    $(D0_DIR)/equivalence | tee $(D0_DIR)/equivalence.txt; \
	  { echo "$$key"; cat $(D0_DIR)/equivalence.txt; } > $(D0_DIR)/equivalence.pass; \
	fi

# SIGN-OFF, VIEWS AND TIMING
# The views are written from the parasitics of the level's D0 sign-off run, which must have judged the D0 DEF as
# it is now, as C0's are (Timing ECO steppings, C0 rounds). The top reads the partitions' views of each corner.
D0_SIGNOFF_RUN = $(CURDIR)/build/signoff/$(LEVEL)_d0
d0_signoff: d0_gds d0_sources
	@mkdir -p build/signoff
	@signoff run signoff/$(LEVEL)_d0.toml -j $(SIGNOFF_PARTITION_CORES) --out build/signoff/$(LEVEL)_d0 $(SIGNOFF_FLAGS) \
	  > build/signoff/$(LEVEL)_d0.log 2>&1 || { grep -A3 "^FAIL\|^ERROR" build/signoff/$(LEVEL)_d0.log; tail -n 1 build/signoff/$(LEVEL)_d0.log; exit 1; }
	@tail -n 1 build/signoff/$(LEVEL)_d0.log

d0_views: d0_final
	@judged=$$(jq -r '.inputs["$(patsubst $(CURDIR)/%,%,$(D0_DIR))/4_final.def"] // empty' $(D0_SIGNOFF_RUN)/report.json 2>/dev/null || true); \
	  if [ -z "$$judged" ] || [ "$$judged" != "$$(sha256sum < $(D0_DIR)/4_final.def | cut -d' ' -f1)" ]; then \
	    echo "the sign-off run in $(D0_SIGNOFF_RUN) did not judge $(D0_DIR)/4_final.def as it is now" >&2; exit 1; fi
	@for corner in $(VIEW_CORNERS); do \
	  case $$corner in SS) libs='$(SLOW_LIB_FILES)';; TT) libs='$(TYPICAL_LIB_FILES)';; FF) libs='$(FAST_LIB_FILES)';; esac; \
	  parasitics=$(D0_SIGNOFF_RUN)/parasitics/$$corner.spef; \
	  test -s $$parasitics || { echo "no sign-off parasitics $$parasitics" >&2; exit 1; }; \
	  $(D0_ENV) CHECKPOINT_IN=$(D0_DIR)/4_final.odb VIEW_CORNER=$$corner LIB_FILES="$$libs" VIEW_PARASITICS=$$parasitics \
	    ADDITIONAL_LIBS="$(addsuffix _$$corner.lib,$(D0_PARTITION_VIEWS))" \
	    $(STAGE) views_$$corner layout $(CURDIR)/eco/views.tcl $(D0_DIR)/views/$(LEVEL)_$$corner.lib \
	    $(D0_DIR)/4_final.odb $$parasitics; \
	  grep -h "^Views" $(D0_DIR)/logs/views_$$corner.log; \
	  test -s $(D0_DIR)/views/$(LEVEL)_$$corner.latency; \
	done

# Both modes at SS and FF: C0's layout on its sign-off parasitics, then D0's on its own extraction and on the
# parasitics of its sign-off run, which compares like with like
D0_SCENES = c0:$(D0_START).odb:$(D0_START_RUN)/parasitics/SS.spef:$(D0_START_RUN)/parasitics/FF.spef \
  d0:$(D0_DIR)/4_final.odb:$(D0_DIR)/4_final_SS.spef:$(D0_DIR)/4_final_FF.spef \
  d0_signoff:$(D0_DIR)/4_final.odb:$(D0_SIGNOFF_RUN)/parasitics/SS.spef:$(D0_SIGNOFF_RUN)/parasitics/FF.spef
d0_timing: d0_final
	@for scene in $(D0_SCENES); do \
	  IFS=: read stepping database slow fast <<< "$$scene"; \
	  for file in $$slow $$fast; do test -s $$file || { echo "no parasitics $$file" >&2; exit 1; }; done; \
	  for mode in func shift; do \
	    $(D0_ENV) CHECKPOINT_IN=$$database CORNERS="$(ROUTE_CORNERS)" SDC_MODE=$$mode \
	      SDC_FILE=$(CURDIR)/constraints/$(LEVEL).$$mode.sdc ECO_STEPPING=$$stepping \
	      ECO_PARASITICS="slow $$slow fast $$fast" ECO_REPORT=$(D0_DIR)/reports/timing_$${stepping}_$$mode.rpt \
	      $(STAGE) timing_$${stepping}_$$mode layout $(CURDIR)/eco/timing.tcl $(D0_DIR)/reports/timing_$${stepping}_$$mode.rpt \
	      $$database $$slow $$fast $(D0_PARTITION_LIBS) || exit 1; \
	    grep -h "^Timing" $(D0_DIR)/logs/timing_$${stepping}_$$mode.log; \
	  done; \
	done

# A PARTITION'S D0 LAYOUT
# Layout, checks and sign-off, then the views that the top takes and the timing before and after. Only a
# passing sign-off gives views. SIGNOFF_FLAGS (such as --record) goes to the run.
d0_partition: d0_gds d0_instance_diff d0_wiring d0_equivalence
	@case $(LEVEL) in srm_lane|srm_xlate) ;; *) echo "d0_partition is for srm_lane and srm_xlate" >&2; exit 1;; esac
	@$(MAKE) --no-print-directory d0_signoff
	@$(MAKE) --no-print-directory d0_views d0_timing

# ---------------------------------------------------------------------------------------------------------
# FAILING INPUTS OF THE D0 CHECKS
# The wiring check must stop on C0's first lane round, which moved clock wires of A0, the splice on a scratch
# route whose net has other pins than the patched DEF, and the spares on a share over their limit. The lane's
# D0 layout must have been built.
# ---------------------------------------------------------------------------------------------------------

.PHONY: test_d0_checks
D0_TESTS = $(CURDIR)/build/srm_lane_d0/tests
test_d0_checks:
	@rm -rf $(D0_TESTS); mkdir -p $(D0_TESTS)
	@if scripts/net_wiring build/srm_lane/12_final.def build/srm_lane_c0/r1/4_final.def > $(D0_TESTS)/wiring.log 2>&1; then \
	  echo "the wiring check passed moved clock wires" >&2; exit 1; fi
	@grep -q "^FAIL  clock nets" $(D0_TESTS)/wiring.log \
	  || { echo "the wiring case failed for another reason, see $(D0_TESTS)/wiring.log" >&2; exit 1; }
	@echo "moved wires: stopped ($$(grep -m1 '^FAIL  clock nets' $(D0_TESTS)/wiring.log | cut -c1-100))"
	@sed 's/( spare_g00_inv A )/( spare_g00_inv Y )/' build/srm_lane_d0/2_held_route.def > $(D0_TESTS)/other_pins.def
	@! cmp -s build/srm_lane_d0/2_held_route.def $(D0_TESTS)/other_pins.def || { echo "the other-pins case changed nothing" >&2; exit 1; }
	@if eco/splice_nets build/srm_lane_d0/1_spares.def $(D0_TESTS)/other_pins.def $(D0_TESTS)/spliced.def \
	    > $(D0_TESTS)/splice.log 2>&1; then echo "the splice took a net with other pins" >&2; exit 1; fi
	@grep -q "^FAIL  splice: net spare_g00_low has other connections" $(D0_TESTS)/splice.log \
	  || { echo "the splice case failed for another reason, see $(D0_TESTS)/splice.log" >&2; exit 1; }
	@echo "other pins: stopped ($$(head -1 $(D0_TESTS)/splice.log))"
	@if $(RUN_LEVEL) LEVEL=srm_lane d0_spares D0_DIR=$(D0_TESTS)/share D0_SPARE_SHARE_PCT=3 > $(D0_TESTS)/share.log 2>&1; then \
	  echo "the spares went over their share" >&2; exit 1; fi
	@grep -q "over 2%" $(D0_TESTS)/share.log || { echo "the share case failed for another reason, see $(D0_TESTS)/share.log" >&2; exit 1; }
	@echo "share: stopped ($$(grep -m1 -o 'the spares are .*' $(D0_TESTS)/share.log))"

# ---------------------------------------------------------------------------------------------------------
# THE TOP'S D0 LAYOUT
# The change request's patch, then the spares on it, routed with every other wire held. The clock net that feeds
# the new leaf is the one whose wiring may differ from C0's. The top's share of changed instances holds the
# spares (2% at most) and the patch's cells and rewired registers. Its netlist is proved against the patched
# RTL, then signed off on the D0 partitions' runs and views. Its timing before and after (d0_timing) reads the
# C0 top's sign-off run too, so make signoff runs it once both are done.
# ---------------------------------------------------------------------------------------------------------

.PHONY: d0_top
D0_TOP_CORES ?= $(SIGNOFF_CORES)
D0_PATCHED_srm_top = $(D0_TOP_DIR)/1_patch
D0_PATCHED_NETS_srm_top = $(D0_TOP_DIR)/reports/d0_patch_nets.txt
D0_PATCHED_CLOCKS_srm_top = $(shell cat $(D0_TOP_DIR)/reports/d0_patch_clocks.txt 2>/dev/null)
D0_SHARE_PCT_srm_top := 3
D0_FLOPS_srm_top = $(shell grep -c DFFHQN $(D0_PATCH_DIR)/synth.v 2>/dev/null)
d0_top:
	@test "$(LEVEL)" = srm_top || { echo "d0_top is the top's: make d0_top-srm_top" >&2; exit 1; }
	@$(MAKE) --no-print-directory d0_synth d0_top_patch
	@$(MAKE) --no-print-directory d0_gds d0_instance_diff d0_wiring
	@$(MAKE) --no-print-directory d0_patch_equivalence D0_CHECKPOINT=4_final
	@$(MAKE) --no-print-directory d0_signoff SIGNOFF_PARTITION_CORES=$(D0_TOP_CORES)

# ---------------------------------------------------------------------------------------------------------
# D0 OWN CHECKS
# Flat timing at the D0 period in both modes at SS and FF with the port registers' arrival, clock arrival and
# the IR-drop sums (also scaled to 925 MHz) on the D0 sign-off runs; each level's SLVT share; instance changes,
# kept wires and clock wiring against C0; scan shift through every chain of the D0 netlists; the four-state run
# of the patched top.
# ---------------------------------------------------------------------------------------------------------

.PHONY: own_checks_d0 own_scan_shift_d0 xcheck_d0
OWN_RUNS_D0 = srm_top=build/signoff/srm_top_d0 srm_xlate=build/signoff/srm_xlate_d0 srm_lane=build/signoff/srm_lane_d0
own_checks_d0:
	@failed=""; for check in own_flat_timing own_clock_latency own_ir; do \
	  $(MAKE) --no-print-directory $$check -o own_levels OWN_PERIOD=$(D0_PERIOD) OWN_RUNS="$(OWN_RUNS_D0)" OWN_IR_MHZ=925 \
	    OWN_DIR=$(OWN_DIR)/d0 OWN_EXPORT_DIR=$(OWN_EXPORT_DIR) || failed="$$failed $$check"; done; \
	  scripts/slvt_share $(foreach level,$(LEVELS),$(level) build/$(level)_d0/4_final.def) || failed="$$failed own_slvt"; \
	  for level in $(LEVELS); do \
	    $(RUN_LEVEL) LEVEL=$$level -o d0_final d0_instance_diff d0_wiring || failed="$$failed d0_changes/$$level"; done; \
	  $(MAKE) --no-print-directory own_scan_shift_d0 || failed="$$failed own_scan_shift_d0"; \
	  $(MAKE) --no-print-directory xcheck_d0 || failed="$$failed xcheck_d0"; \
	  if [ -n "$$failed" ]; then echo "D0 own checks failed:$$failed" >&2; exit 1; fi

own_scan_shift_d0:
	@mkdir -p $(OWN_DIR)/d0/scan_shift
	@for level in $(LEVELS); do \
	  CHECKPOINT_IN=$(CURDIR)/build/$${level}_d0/4_final.odb NETLIST_OUT=$(OWN_DIR)/d0/scan_shift/$$level.v \
	    $(PNR) scripts/write_netlist.tcl > $(OWN_DIR)/d0/scan_shift/$$level.log 2>&1 \
	    || { tail -5 $(OWN_DIR)/d0/scan_shift/$$level.log; exit 1; }; \
	  echo "$$level: netlist of build/$${level}_d0/4_final.odb"; done
	@$(SCAN_SHIFT) srm_top_d0 srm_top $(addprefix $(OWN_DIR)/d0/scan_shift/,srm_top.v srm_xlate.v srm_lane.v)

xcheck_d0: d0_sources
	@XCHECK_DESIGN=$(CURDIR)/designs/srm_top_d0.json XCHECK_BENCH=$(D0_SRC)/tb/srm_xcheck_tb.sv $(XCHECK) d0_top

# PICTURES OF THE TOP
# The patch's cells in the first highlight colour, the spares in the second; the zoom covers the patch
.PHONY: d0_pictures
D0_PICTURE_AREA ?= 140 176 260 200
d0_pictures:
	@mkdir -p $(D0_TOP_DIR)/pictures
	@PICTURE_DEF=$(D0_TOP_DIR)/4_final.def PICTURE_FILE=$(D0_TOP_DIR)/pictures/d0_top.png \
	  PICTURE_ZOOM=$(D0_TOP_DIR)/pictures/d0_top_patch.png PICTURE_AREA="$(D0_PICTURE_AREA)" \
	  ADDITIONAL_LEFS="$(D0_LEFS)" $(PICTURE_GUI) $(CURDIR)/eco/d0_picture.tcl > $(D0_TOP_DIR)/logs/d0_picture.log 2>&1 \
	  || { tail -5 $(D0_TOP_DIR)/logs/d0_picture.log; exit 1; }
	@ls $(D0_TOP_DIR)/pictures/d0_top*.png

# HAND-OFF
# A level's D0 files, with views and SPEF from its D0 sign-off run's parasitics, as C0's
.PHONY: handoff_d0_level
handoff_d0_level:
	@$(MAKE) --no-print-directory d0_views
	@$(call handoff_copy,$(HANDOFF_DIR)/d0/$(LEVEL),$(D0_DIR)/4_final,$(D0_DIR)/views,$(D0_SIGNOFF_RUN)/parasitics/SS.spef,\
	  CLOCK_PERIOD=$(D0_PERIOD) ADDITIONAL_LIBS="$(D0_PARTITION_LIBS)")
	@for corner in SS TT FF; do \
	  cp $(D0_SIGNOFF_RUN)/parasitics/$$corner.spef $(HANDOFF_DIR)/d0/$(LEVEL)/$(LEVEL)_$$corner.spef; done

# The patch conversion must take the synthesized patch and stop on a patch with a plain assignment
.PHONY: test_patch_netlist
test_patch_netlist:
	@mkdir -p $(D0_TOP_DIR)/tests
	@sed '/assign/d; s/, z);/);/; /output z;/d' tests/cases/patch_netlist/assign.v > $(D0_TOP_DIR)/tests/cells.v
	@scripts/patch_netlist $(D0_TOP_DIR)/tests/cells.v --module srm_top_patch > $(D0_TOP_DIR)/tests/cells.tcl
	@grep -q "^# Written by scripts/patch_netlist .*: 2 cells, 3 port bits" $(D0_TOP_DIR)/tests/cells.tcl \
	  || { cat $(D0_TOP_DIR)/tests/cells.tcl; echo "patch_netlist misread a patch of two cells" >&2; exit 1; }
	@if scripts/patch_netlist tests/cases/patch_netlist/assign.v --module srm_top_patch > $(D0_TOP_DIR)/tests/assign.log 2>&1; then \
	  echo "patch_netlist took a patch with an assignment" >&2; exit 1; fi
	@grep -q "holds a statement that the ECO cannot place: assign z = a" $(D0_TOP_DIR)/tests/assign.log \
	  || { cat $(D0_TOP_DIR)/tests/assign.log; echo "the assignment case failed for another reason" >&2; exit 1; }
	@echo "assignment: stopped ($$(cat $(D0_TOP_DIR)/tests/assign.log))"
