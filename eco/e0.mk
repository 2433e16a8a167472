# ---------------------------------------------------------------------------------------------------------
# E0 STEPPING
# Every SRAM clock gated by its chip enable, and the lane's write queue, at D1's clocks. Translation is an ECO
# on its routed D0 layout; the lane is laid out again by the flow (flow/srm_lane_e0.mk) inside D0's lane
# abstract. The tops are D1's and T0's layouts as released, signed off again with the E0 partitions. The RTL
# copy, build/e0/src, is D1's with the write queue's patches (eco/queue), then the SRAM gates of eco/e0.
# ---------------------------------------------------------------------------------------------------------

.PHONY: e0_sources

E0_SRC := build/e0/src
E0_PATCHES := $(D1_PATCHES) $(QUEUE_PATCHES) $(wildcard eco/e0/*.patch)

# The copy is written anew only when a frozen file or a patch changed, so its dates follow its content
e0_sources:
	@rm -rf $(E0_SRC).new; mkdir -p $(E0_SRC).new
	@cp -r rtl tb model $(E0_SRC).new/
	@for patch in $(E0_PATCHES); do \
	  patch --quiet --no-backup-if-mismatch -d $(E0_SRC).new -p1 < $$patch \
	    || { echo "$$patch does not apply to the frozen files with the patches before it" >&2; exit 1; }; done
	@if [ -d $(E0_SRC) ] && diff -r -q $(E0_SRC) $(E0_SRC).new > /dev/null; then rm -rf $(E0_SRC).new; \
	  echo "e0_sources: $(E0_SRC) unchanged"; \
	else rm -rf $(E0_SRC); mv $(E0_SRC).new $(E0_SRC); echo "e0_sources: $(E0_SRC) written"; fi

# ---------------------------------------------------------------------------------------------------------
# MACRO PATHS
# Every path into and out of each SRAM and each gate's enable path, one timer session a corner and mode, on a
# layout and the parasitics of its sign-off run: setup at SS, hold at FF
# ---------------------------------------------------------------------------------------------------------

.PHONY: e0_paths

E0_DIR = $(CURDIR)/build/$(LEVEL)_e0
E0_PATH_STAGE ?= d0
E0_PATH_DB_d0 = $(CURDIR)/build/$(LEVEL)_d0/4_final.odb
E0_PATH_RUN_d0 = $(CURDIR)/build/signoff/$(LEVEL)_d0
E0_PATH_DB ?= $(or $(E0_PATH_DB_$(E0_PATH_STAGE)),$(E0_DIR)/$(E0_PATH_STAGE).odb)
E0_PATH_RUN ?= $(or $(E0_PATH_RUN_$(E0_PATH_STAGE)),$(CURDIR)/build/signoff/$(LEVEL)_e0_$(E0_PATH_STAGE))
E0_PATH_CORES ?= 4
E0_PATH_PARASITICS ?= $(E0_PATH_RUN)/parasitics/%.spef

e0_paths:
	@mkdir -p $(E0_DIR)/reports $(E0_DIR)/logs
	@for scene in SS:func SS:shift FF:func FF:shift; do \
	  IFS=: read corner mode <<< "$$scene"; \
	  case $$corner in SS) libs='$(SLOW_LIB_FILES)';; FF) libs='$(FAST_LIB_FILES)';; esac; \
	  parasitics=$(subst %,$$corner,$(E0_PATH_PARASITICS)); \
	  test -s $$parasitics || { echo "no sign-off parasitics $$parasitics" >&2; exit 1; }; \
	  RESULTS_DIR=$(E0_DIR) LOG_DIR=$(E0_DIR)/logs REPORTS_DIR=$(E0_DIR)/reports NUM_CORES=$(E0_PATH_CORES) \
	    CLOCK_PERIOD=$(D0_PERIOD) LIB_FILES="$$libs" CORNERS= SDC_MODE=$$mode \
	    SDC_FILE=$(CURDIR)/constraints/$(LEVEL).$$mode.sdc CHECKPOINT_IN=$(E0_PATH_DB) E0_PARASITICS=$$parasitics \
	    E0_PATH_TABLE=$(E0_DIR)/reports/paths_$(E0_PATH_STAGE)_$${corner}_$$mode.tsv E0_PATH_CORNER=$$corner \
	    $(STAGE) paths_$(E0_PATH_STAGE)_$${corner}_$$mode layout $(CURDIR)/eco/e0_paths.tcl \
	    $(E0_DIR)/reports/paths_$(E0_PATH_STAGE)_$${corner}_$$mode.tsv $(E0_PATH_DB) $$parasitics || exit 1; \
	  grep -h "^E0 paths" $(E0_DIR)/logs/paths_$(E0_PATH_STAGE)_$${corner}_$$mode.log; \
	done

# ---------------------------------------------------------------------------------------------------------
# E0 LAYOUTS
# One gate a macro on the routed D0 partition, in sites that fillers held. Every wire of D0 is held while
# only the nets that the gates changed are routed, in a scratch session from the DEF, and their wiring is
# spliced into the patched DEF, as D0's spares were (Timing ECO steppings, D0 spare gates).
# ---------------------------------------------------------------------------------------------------------

.PHONY: e0_gates e0_route e0_fill e0_final e0_gds

# Final database of each level's E0 layout, without its extension
E0_FINAL_srm_lane := build/srm_lane_e0/12_final
E0_FINAL_srm_xlate := build/srm_xlate_e0/4_final
E0_FINAL = $(E0_FINAL_$(LEVEL))

E0_START = $(CURDIR)/build/$(LEVEL)_d0/4_final
E0_START_RUN = $(CURDIR)/build/signoff/$(LEVEL)_d0
E0_GATE_CELL ?= ICGx2_ASAP7_75t_L
E0_GATE_PIN_CELL ?= ICGx5_ASAP7_75t_L
E0_GATE_BUFFER_TAPS ?=
E0_GATE_MACROS ?=
E0_HOLD_CELL := BUFx2_ASAP7_75t_R
E0_HOLD_PADS ?=
E0_VT_SWAPS ?=
E0_CORES ?= 4
E0_ENV = RESULTS_DIR=$(E0_DIR) LOG_DIR=$(E0_DIR)/logs REPORTS_DIR=$(E0_DIR)/reports CLOCK_PERIOD=$(D0_PERIOD) \
  NUM_CORES=$(E0_CORES)

e0_gates:
	@case $(LEVEL) in srm_lane|srm_xlate) ;; *) echo "E0 gates the partitions' SRAMs: LEVEL is srm_lane or srm_xlate" >&2; exit 1;; esac
	@$(E0_ENV) CHECKPOINT_IN=$(E0_START).odb E0_GATE_CELL=$(E0_GATE_CELL) E0_GATE_PIN_CELL=$(E0_GATE_PIN_CELL) \
	  E0_GATE_BUFFER_TAPS="$(E0_GATE_BUFFER_TAPS)" \
	  E0_GATE_MACROS="$(E0_GATE_MACROS)" E0_HOLD_CELL=$(E0_HOLD_CELL) E0_HOLD_PADS="$(E0_HOLD_PADS)" \
	  E0_VT_SWAPS="$(E0_VT_SWAPS)" \
	  $(STAGE) 1_gates layout $(CURDIR)/eco/e0_gates.tcl $(E0_DIR)/1_gates.odb $(E0_START).odb
	@grep -h "^E0 gates" $(E0_DIR)/logs/1_gates.log

e0_route: e0_gates
	@$(E0_ENV) HELD_DEF=$(E0_DIR)/1_gates.def HELD_LEFS= \
	  $(STAGE) 2_held_route layout $(CURDIR)/eco/route_held.tcl $(E0_DIR)/2_held_route.def $(E0_DIR)/1_gates.def
	@grep -h "^Held route" $(E0_DIR)/logs/2_held_route.log
	@eco/splice_nets $(E0_DIR)/1_gates.def $(E0_DIR)/2_held_route.def $(E0_DIR)/2_spliced.def \
	  --report $(E0_DIR)/reports/spliced_nets.txt | tee $(E0_DIR)/reports/splice.txt
	@$(E0_ENV) SPLICED_DEF=$(E0_DIR)/2_spliced.def HELD_ATTRIBUTES=$(E0_DIR)/1_gates_attributes.tcl HELD_LEFS= \
	  $(STAGE) 2_route layout $(CURDIR)/eco/read_routed.tcl $(E0_DIR)/2_route.odb $(E0_DIR)/2_spliced.def \
	  $(E0_DIR)/1_gates_attributes.tcl
	@grep -h "^Routed" $(E0_DIR)/logs/2_route.log

e0_fill: e0_route
	@$(E0_ENV) CHECKPOINT_IN=$(E0_DIR)/2_route.odb \
	  $(STAGE) 3_fill layout $(CURDIR)/eco/fill.tcl $(E0_DIR)/3_fill.odb $(E0_DIR)/2_route.odb

e0_final: e0_fill
	@$(E0_ENV) CHECKPOINT_IN=$(E0_DIR)/3_fill.odb CORNERS="$(ROUTE_CORNERS)" \
	  $(STAGE) 4_final layout $(CURDIR)/eco/final.tcl $(E0_DIR)/4_final.odb $(E0_DIR)/3_fill.odb
	@grep -h "^Timing\|^ECO" $(E0_DIR)/logs/4_final.log

e0_gds: e0_final
	@key=$$(cat $(E0_DIR)/4_final.def $(SCRIPTS_DIR)/gds_merge.py | sha256sum | cut -d' ' -f1); \
	if [ -s $(E0_DIR)/4_final.gds ] && [ "$$(cat $(E0_DIR)/4_final_gds.key 2>/dev/null)" = "$$key" ]; then \
	  echo "gds: inputs unchanged, kept $(E0_DIR)/4_final.gds"; \
	else \
	  rm -f $(E0_DIR)/4_final.gds $(E0_DIR)/4_final_gds.key; \
	  $(KLAYOUT) -r $(SCRIPTS_DIR)/gds_merge.py -rd def_file=$(E0_DIR)/4_final.def -rd gds=$(E0_DIR)/4_final.gds \
	    -rd top=$(DESIGN_NAME) -rd lyt=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEF_FILES)" \
	    -rd cells="$(GDS_FILES)" -rd allow_empty="$(GDS_ALLOW_EMPTY)" > $(E0_DIR)/logs/4_gds.log 2>&1 \
	    || { tail -5 $(E0_DIR)/logs/4_gds.log; exit 1; }; \
	  echo "$$key" > $(E0_DIR)/4_final_gds.key; \
	  tail -1 $(E0_DIR)/logs/4_gds.log; \
	fi

# ---------------------------------------------------------------------------------------------------------
# THE E0 RTL
# Its synthesis, with the same script as A0's, is what each partition's ECO is proved against. Nothing of it is
# placed.
# ---------------------------------------------------------------------------------------------------------

.PHONY: e0_synth

E0_FILES = $(shell jq -r '.files[]' designs/$(LEVEL)_e0.json)

e0_synth: e0_sources
	@RESULTS_DIR=$(E0_DIR) LOG_DIR=$(E0_DIR)/logs REPORTS_DIR=$(E0_DIR)/reports CLOCK_PERIOD=$(D0_PERIOD) \
	  VERILOG_FILES="$(E0_FILES)" \
	  $(STAGE) synth synthesis $(SYNTH_SCRIPT) $(E0_DIR)/synth.v $(E0_FILES) $(LIB_FILES) $(ADDITIONAL_LIBS)
	@scripts/cell_counts $(E0_DIR)/synth.v > $(E0_DIR)/reports/synth_cells.txt
	@echo "$(LEVEL) E0: $$(tr '\n' ' ' < $(E0_DIR)/reports/synth_cells.txt)"

# ---------------------------------------------------------------------------------------------------------
# TRIAL
# One lane macro and one translation macro gated, timed and priced by the sign-off's power check before the
# other gates go in (Derwent-SRM plan, E0 outline)
# ---------------------------------------------------------------------------------------------------------

.PHONY: e0_trial

E0_TRIAL_MACRO_srm_lane := g_bank[1].u_bank.g_macro[1].u_sram.u_macro
E0_TRIAL_MACRO_srm_xlate := u_store.g_slot[7].u_ring.u_macro
E0_TRIAL_DIR = $(E0_DIR)/trial

e0_trial:
	@$(MAKE) --no-print-directory e0_gds $(E0_LAYOUT) E0_DIR=$(E0_TRIAL_DIR) E0_GATE_MACROS="$(E0_TRIAL_MACRO_$(LEVEL))"
	@$(MAKE) --no-print-directory e0_paths E0_DIR=$(E0_TRIAL_DIR) E0_PATH_STAGE=trial \
	  E0_PATH_DB=$(E0_TRIAL_DIR)/4_final.odb E0_PATH_PARASITICS=$(E0_TRIAL_DIR)/4_final_%.spef
	@signoff run signoff/$(LEVEL)_e0.toml --only power -D e0_dir=$(patsubst $(CURDIR)/%,%,$(E0_TRIAL_DIR)) \
	  -j $(E0_CORES) --out build/signoff/$(LEVEL)_e0_trial > build/signoff/$(LEVEL)_e0_trial.log 2>&1 \
	  || { tail -5 build/signoff/$(LEVEL)_e0_trial.log; exit 1; }
	@grep -h "^figures\|^SIGNOFF" build/signoff/$(LEVEL)_e0_trial.log

# ---------------------------------------------------------------------------------------------------------
# A PARTITION'S E0 LAYOUT
# Layout, changes against D0, sign-off, then the views that the tops take and the path tables before and after.
# A gate at the macro's pin, behind the macro's own leaf buffer, changes no clock net that another sink shares,
# and costs the macro's input hold 21 to 27 ps at FF and its chip-enable path 17 to 39 ps at SS. A gate ahead
# of the leaf buffer costs the hold about 13 ps and the enable 45 to 58 ps, and reroutes the buffer's input net,
# which registers share. So every gate goes at the pin but where the macro's input hold at FF in D0 is under
# D0's worst hold plus 27 ps: the lane's second bank and translation's slots 4 to 7. The scan inputs that
# those reroutes moved below D0's worst hold are padded, and one translation cell whose path the new wires'
# coupling took 0.07 ps below D0's setup takes SLVT (runs G1 and G2).
# ---------------------------------------------------------------------------------------------------------

.PHONY: e0_instance_diff e0_wiring e0_signoff e0_views e0_timing e0_partition

E0_GATE_BUFFER_TAPS_srm_lane := g_bank[1].u_bank.g_macro[0].u_sram.u_macro g_bank[1].u_bank.g_macro[1].u_sram.u_macro
E0_GATE_BUFFER_TAPS_srm_xlate := u_store.g_slot[4].u_ring.u_macro u_store.g_slot[5].u_ring.u_macro \
  u_store.g_slot[6].u_ring.u_macro u_store.g_slot[7].u_ring.u_macro
E0_HOLD_PADS_srm_lane := in_word[15]:SI u_issue.g_entry[6].stored[34]:SI u_issue.g_entry[6].stored[38]:SI
E0_HOLD_PADS_srm_xlate := u_compare.compare_command_csn[29]:SI u_compare.compare_low[95]:SI
E0_VT_SWAPS_srm_xlate := _15160_:AOI211x1_ASAP7_75t_SL
E0_LAYOUT = E0_GATE_BUFFER_TAPS="$(E0_GATE_BUFFER_TAPS_$(LEVEL))" E0_HOLD_PADS="$(E0_HOLD_PADS_$(LEVEL))" \
  E0_VT_SWAPS="$(E0_VT_SWAPS_$(LEVEL))"
E0_SIGNOFF_RUN = $(CURDIR)/build/signoff/$(LEVEL)_e0

# The gates and their tie-free inputs are the only instances added; none may move or resize a D0 cell
e0_instance_diff:
	@$(MAKE) --no-print-directory e0_final $(E0_LAYOUT)
	@scripts/instance_diff --limit 0.2 $(E0_START).def $(E0_DIR)/4_final.def > $(E0_DIR)/reports/instance_diff.txt \
	  || { cat $(E0_DIR)/reports/instance_diff.txt; echo "$(LEVEL): E0 changes more than its gates" >&2; exit 1; }
	@cat $(E0_DIR)/reports/instance_diff.txt

# Every wire of D0 is kept but for the nets that the gates changed. Of the clock nets, exactly each gate's input
# net and its macro's old clock net may change, and only the gated nets are new.
e0_wiring:
	@$(MAKE) --no-print-directory e0_final $(E0_LAYOUT)
	@scripts/net_wiring $(E0_START).def $(E0_DIR)/4_final.def --changed $(E0_DIR)/reports/e0_nets.txt \
	  --report $(E0_DIR)/reports/net_wiring_nets.txt | tee $(E0_DIR)/reports/net_wiring.txt
	@scripts/clock_wiring $(E0_START).def $(E0_DIR)/4_final.def \
	  $$(sed 's/^/--allow /' $(E0_DIR)/reports/e0_clock_allowed.txt) $$(sed 's/^/--new /' $(E0_DIR)/reports/e0_clock_new.txt) \
	  | tee $(E0_DIR)/reports/clock_wiring.txt

E0_SIGNOFF_CORES ?= $(SIGNOFF_PARTITION_CORES)
e0_signoff: e0_sources
ifeq ($(LEVEL),srm_lane)
	@$(RUN_LEVEL) LEVEL=srm_lane_e0 final
else
	@$(MAKE) --no-print-directory e0_gds $(E0_LAYOUT)
	@$(MAKE) --no-print-directory e0_synth
endif
	@mkdir -p build/signoff
	@signoff run signoff/$(LEVEL)_e0.toml -j $(E0_SIGNOFF_CORES) --out build/signoff/$(LEVEL)_e0 $(SIGNOFF_FLAGS) \
	  > build/signoff/$(LEVEL)_e0.log 2>&1 || { grep -A3 "^FAIL\|^ERROR" build/signoff/$(LEVEL)_e0.log; tail -n 1 build/signoff/$(LEVEL)_e0.log; exit 1; }
	@tail -n 1 build/signoff/$(LEVEL)_e0.log

# As D0's, from the parasitics of the level's E0 sign-off run, which must have judged the E0 DEF as it is now
e0_views:
	@judged=$$(jq -r '.inputs["$(E0_FINAL).def"] // empty' $(E0_SIGNOFF_RUN)/report.json 2>/dev/null || true); \
	  if [ -z "$$judged" ] || [ "$$judged" != "$$(sha256sum < $(E0_FINAL).def | cut -d' ' -f1)" ]; then \
	    echo "the sign-off run in $(E0_SIGNOFF_RUN) did not judge $(E0_FINAL).def as it is now" >&2; exit 1; fi
	@for corner in $(VIEW_CORNERS); do \
	  case $$corner in SS) libs='$(SLOW_LIB_FILES)';; TT) libs='$(TYPICAL_LIB_FILES)';; FF) libs='$(FAST_LIB_FILES)';; esac; \
	  parasitics=$(E0_SIGNOFF_RUN)/parasitics/$$corner.spef; \
	  test -s $$parasitics || { echo "no sign-off parasitics $$parasitics" >&2; exit 1; }; \
	  $(E0_ENV) CHECKPOINT_IN=$(CURDIR)/$(E0_FINAL).odb VIEW_CORNER=$$corner LIB_FILES="$$libs" VIEW_PARASITICS=$$parasitics \
	    ADDITIONAL_LIBS= $(STAGE) views_$$corner layout $(CURDIR)/eco/views.tcl $(E0_DIR)/views/$(LEVEL)_$$corner.lib \
	    $(CURDIR)/$(E0_FINAL).odb $$parasitics; \
	  grep -h "^Views" $(E0_DIR)/logs/views_$$corner.log; \
	  test -s $(E0_DIR)/views/$(LEVEL)_$$corner.latency; \
	done

# The path tables of D0 and E0, each on its layout and the parasitics of its sign-off run
e0_timing:
	@$(MAKE) --no-print-directory e0_paths E0_PATH_STAGE=d0
	@$(MAKE) --no-print-directory e0_paths E0_PATH_STAGE=e0 E0_PATH_DB=$(CURDIR)/$(E0_FINAL).odb E0_PATH_RUN=$(E0_SIGNOFF_RUN)

# Only a passing sign-off gives views. SIGNOFF_FLAGS (such as --record) goes to the run. The lane, a new
# layout, takes the floorplan check of its placement instead of the changes against D0.
e0_partition:
	@case $(LEVEL) in srm_lane|srm_xlate) ;; *) echo "e0_partition is for srm_lane and srm_xlate" >&2; exit 1;; esac
ifeq ($(LEVEL),srm_lane)
	@$(MAKE) --no-print-directory e0_signoff
	@$(RUN_LEVEL) LEVEL=srm_lane_e0 check_floorplan
else
	@$(MAKE) --no-print-directory e0_instance_diff e0_wiring
	@$(MAKE) --no-print-directory e0_signoff
endif
	@$(MAKE) --no-print-directory e0_views e0_timing

# ---------------------------------------------------------------------------------------------------------
# THE TOPS WITH THE E0 PARTITIONS
# D1's and T0's tops as released, merged with the E0 partitions' GDS and signed off on their runs and views.
# Their DEFs are compared with release 1.4's by own_released_defs. The tops' power takes each partition's
# figure from its [power] table, which must equal the partition run's power_mw.
# ---------------------------------------------------------------------------------------------------------

.PHONY: e0_top_gds e0_power_table e0_top e0_t0

E0_PARTITIONS := srm_xlate srm_lane
E0_PARTITION_LEFS = $(foreach level,$(E0_PARTITIONS),$(CURDIR)/build/$(level)_e0/views/$(level).lef)
E0_PARTITION_GDS = $(foreach level,$(E0_PARTITIONS),$(CURDIR)/$(E0_FINAL_$(level)).gds)
E0_TOP_DEF_srm_top_e0 := build/srm_top_d1/4_final.def
E0_TOP_DEF_srm_top_t0_e0 := build/srm_top_t0/12_final.def
E0_TOP_GDS_srm_top_e0 := build/srm_top_e0/4_final.gds
E0_TOP_GDS_srm_top_t0_e0 := build/srm_top_t0_e0/12_final.gds
E0_TOP_CORES ?= 7

# $(1): the top's configuration name
e0_merge = \
  def=$(E0_TOP_DEF_$(1)); gds=$(E0_TOP_GDS_$(1)); mkdir -p $$(dirname $$gds)/logs; \
  test -s $$def || { echo "no released top DEF $$def" >&2; exit 1; }; \
  key=$$(cat $$def $(E0_PARTITION_GDS) $(E0_PARTITION_LEFS) $(SCRIPTS_DIR)/gds_merge.py | sha256sum | cut -d' ' -f1); \
  if [ -s $$gds ] && [ "$$(cat $$gds.key 2>/dev/null)" = "$$key" ]; then echo "gds: inputs unchanged, kept $$gds"; \
  else \
    rm -f $$gds $$gds.key; \
    $(KLAYOUT) -r $(SCRIPTS_DIR)/gds_merge.py -rd def_file=$(CURDIR)/$$def -rd gds=$(CURDIR)/$$gds -rd top=srm_top \
      -rd lyt=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEF_FILES) $(E0_PARTITION_LEFS)" \
      -rd cells="$(GDS_FILES) $(E0_PARTITION_GDS)" -rd allow_empty="$(GDS_ALLOW_EMPTY)" \
      > $$(dirname $$gds)/logs/gds.log 2>&1 || { tail -5 $$(dirname $$gds)/logs/gds.log; exit 1; }; \
    echo "$$key" > $$gds.key; tail -1 $$(dirname $$gds)/logs/gds.log; \
  fi

# Each partition's figure in a top's [power] table against its E0 run's power_mw, to the table's 0.01 mW
e0_power_table = \
  for level in $(E0_PARTITIONS); do \
    run=build/signoff/$${level}_e0/report.json; test -s $$run || { echo "no E0 run of $$level" >&2; exit 1; }; \
    measured=$$(jq -r '.figures.power_mw' $$run); \
    stated=$$(sed -n "s/^macro_mw\.$$level = //p" signoff/$(1).toml); \
    test "$$(printf '%.2f' $$measured)" = "$$(printf '%.2f' $$stated)" \
      || { echo "FAIL  signoff/$(1).toml states $$level at $$stated mW, its E0 run measured $$measured mW" >&2; exit 1; }; \
    echo "PASS  $(1) power table: $$level $$stated mW, as its E0 run"; \
  done

e0_top_gds:
	@$(call e0_merge,srm_top_e0)
	@$(call e0_merge,srm_top_t0_e0)

e0_power_table:
	@$(call e0_power_table,srm_top_e0)
	@$(call e0_power_table,srm_top_t0_e0)

e0_top: e0_power_table
	@$(call e0_merge,srm_top_e0)
	@mkdir -p build/signoff
	@status=0; $(call signoff_run,srm_top_e0,$(E0_TOP_CORES)) || status=1; tail -n 1 build/signoff/srm_top_e0.log; exit $$status

e0_t0: e0_power_table
	@$(call e0_merge,srm_top_t0_e0)
	@mkdir -p build/signoff
	@status=0; $(call signoff_run,srm_top_t0_e0,$(E0_TOP_CORES)) || status=1; tail -n 1 build/signoff/srm_top_t0_e0.log; exit $$status

# ---------------------------------------------------------------------------------------------------------
# CLOCK SLEW
# Every clock pin, in both modes at each corner of a level's sign-off run, on its layout and that run's
# parasitics. The limit is the sign-off's clock-pin slew at TT. SRAM clock pins are held to it at every corner,
# register and partition clock pins at TT; the rest is reported.
# ---------------------------------------------------------------------------------------------------------

.PHONY: own_clock_slew

SLEW_LIMIT_PS ?= 60
SLEW_DB ?= $(CURDIR)/$(E0_FINAL).odb
SLEW_RUN ?= $(E0_SIGNOFF_RUN)
SLEW_DIR ?= $(OWN_DIR)/clock_slew/$(LEVEL)
SLEW_CORNERS ?= SS TT FF
SLEW_PERIOD ?= $(D0_PERIOD)
# The partitions' views at the top, each as a path without its corner and extension
SLEW_PARTITION_VIEWS ?=

own_clock_slew:
	@mkdir -p $(SLEW_DIR)
	@test -s $(SLEW_DB) || { echo "FAIL  clock slew: no database $(SLEW_DB)" >&2; exit 1; }
	@status=0; for corner in $(SLEW_CORNERS); do for mode in func shift; do \
	  case $$corner in SS) libs='$(SLOW_LIB_FILES)';; TT) libs='$(TYPICAL_LIB_FILES)';; FF) libs='$(FAST_LIB_FILES)';; esac; \
	  case $(LEVEL) in srm_top*) views="$(if $(SLEW_PARTITION_VIEWS),$(addsuffix _$$corner.lib,$(SLEW_PARTITION_VIEWS)),$(foreach level,srm_xlate srm_lane,$(subst %,$(subst srm_,,$(level)),$(SLEW_VIEWS))/$(level)_$$corner.lib))";; *) views=;; esac; \
	  parasitics=$(SLEW_RUN)/parasitics/$$corner.spef; \
	  test -s $$parasitics || { echo "FAIL  clock slew: no parasitics $$parasitics"; status=1; continue; }; \
	  log=$(SLEW_DIR)/$${corner}_$$mode.log; \
	  CHECKPOINT_IN=$(SLEW_DB) LIB_FILES="$$libs" ADDITIONAL_LIBS="$$views" CORNERS= SDC_MODE=$$mode \
	    SDC_FILE=$(CURDIR)/constraints/$(SDC_LEVEL).$$mode.sdc CLOCK_PERIOD=$(SLEW_PERIOD) NUM_CORES=4 \
	    SLEW_PARASITICS=$$parasitics SLEW_CORNER=$$corner SLEW_LIMIT_PS=$(SLEW_LIMIT_PS) \
	    SLEW_REPORT=$(SLEW_DIR)/$${corner}_$${mode}_sram.txt $(PNR) $(CURDIR)/scripts/clock_slew.tcl > $$log 2>&1 \
	    || { tail -3 $$log; echo "FAIL  clock slew $$corner $$mode: the timer stopped, see $$log"; status=1; continue; }; \
	  grep -E '^(Clock slew|PASS|FAIL)' $$log || { echo "FAIL  clock slew $$corner $$mode: no result in $$log"; status=1; }; \
	  grep -q '^PASS' $$log || status=1; \
	done; done; exit $$status

# PICTURE OF THE LANE
# The gates and the leaf buffers of their macros highlighted; the zoom covers the second bank's gates
.PHONY: e0_pictures
E0_PICTURE_AREA ?= 14 158 46 172
e0_pictures:
	@mkdir -p $(E0_DIR)/pictures
	@PICTURE_DEF=$(CURDIR)/$(E0_FINAL).def PICTURE_FILE=$(E0_DIR)/pictures/e0_lane.png \
	  PICTURE_ZOOM=$(E0_DIR)/pictures/e0_lane_gates.png PICTURE_AREA="$(E0_PICTURE_AREA)" \
	  $(PICTURE_GUI) $(CURDIR)/eco/e0_picture.tcl > $(E0_DIR)/logs/e0_picture.log 2>&1 \
	  || { tail -5 $(E0_DIR)/logs/e0_picture.log; exit 1; }
	@ls $(E0_DIR)/pictures/e0_lane*.png

# ---------------------------------------------------------------------------------------------------------
# CI
# The E0 copy's design and bench groups at the top and the partitions' design groups, and the early runs of
# the four E0 levels: the partitions on the synthesis of the E0 RTL, the tops on D1's with A0's partition views
# standing in, whose ports are the same. Each pair runs side by side on 4 cores a run.
# ---------------------------------------------------------------------------------------------------------

.PHONY: check_function_e0 check_early_e0

check_function_e0: e0_sources
	signoff run signoff/srm_top_e0.toml --only design,bench -j $(SIGNOFF_CORES) --out build/signoff/ci_function_e0
	signoff run signoff/srm_lane_e0.toml --only design -j $(SIGNOFF_CORES) --out build/signoff/ci_design_srm_lane_e0
	signoff run signoff/srm_xlate_e0.toml --only design -j $(SIGNOFF_CORES) --out build/signoff/ci_design_srm_xlate_e0

check_early_e0: e0_sources
	@for step in srm_lane:srm_lane_e0:synth srm_xlate:srm_xlate:e0_synth; do \
	  IFS=: read level flow_level target <<< "$$step"; \
	  { $(RUN_LEVEL) LEVEL=$$flow_level -o e0_sources $$target && signoff run signoff/$${level}_e0.toml --early build/$${level}_e0/synth.v \
	    -j 4 --out build/signoff/ci_early_$${level}_e0; } > build/signoff/ci_early_$${level}_e0.log 2>&1 & \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	tail -qn 1 build/signoff/ci_early_srm_lane_e0.log build/signoff/ci_early_srm_xlate_e0.log; exit $$status
	@$(RUN_LEVEL) LEVEL=srm_top d1_synth
	@for top in srm_top_e0 srm_top_t0_e0; do \
	  signoff run signoff/$$top.toml --early build/srm_top_d1/synth.v -D lane_views=build/srm_lane/views \
	    -D xlate_views=build/srm_xlate/views -j 4 --out build/signoff/ci_early_$$top > build/signoff/ci_early_$$top.log 2>&1 & \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	tail -qn 1 build/signoff/ci_early_srm_top_e0.log build/signoff/ci_early_srm_top_t0_e0.log; exit $$status

# ---------------------------------------------------------------------------------------------------------
# E0 OWN CHECKS
# D1's and T0's own checks with the E0 partitions, in both chips: flat timing at the D1 period in both modes at
# SS and FF with the port registers' arrival, the IR-drop sums, SLVT, scan shift through every chain, the
# four-state run, the clock slew at every clock pin. Then the partitions' changes against D0, the SRAM pulse
# check and its failing inputs, the clock-wiring check's failing input, and the released DEFs.
# ---------------------------------------------------------------------------------------------------------

.PHONY: own_checks_e0 own_chip_e0 own_scan_shift_e0 xcheck_e0 test_e0_checks test_clock_slew

E0_PARTITION_RUNS = srm_xlate=build/signoff/srm_xlate_e0 srm_lane=build/signoff/srm_lane_e0
E0_CHIPS := d1:srm_top_e0:build/srm_top_d1/4_final t0:srm_top_t0_e0:build/srm_top_t0/12_final

# One chip: $(E0_CHIP) is d1 or t0
E0_CHIP ?= d1
E0_CHIP_RUN = build/signoff/$(word 2,$(subst :, ,$(filter $(E0_CHIP):%,$(E0_CHIPS))))
E0_CHIP_TOP = $(word 3,$(subst :, ,$(filter $(E0_CHIP):%,$(E0_CHIPS))))
own_chip_e0:
	@failed=""; for check in own_flat_timing own_clock_latency own_ir; do \
	  $(MAKE) --no-print-directory $$check -o own_levels OWN_PERIOD=$(D0_PERIOD) \
	    OWN_RUNS="srm_top=$(E0_CHIP_RUN) $(E0_PARTITION_RUNS)" OWN_IR_MHZ=925 OWN_DIR=$(OWN_DIR)/e0_$(E0_CHIP) \
	    OWN_EXPORT_DIR=$(OWN_EXPORT_DIR) || failed="$$failed $$check"; done; \
	  scripts/slvt_share srm_lane $(E0_FINAL_srm_lane).def srm_xlate $(E0_FINAL_srm_xlate).def \
	    srm_top $(E0_CHIP_TOP).def || failed="$$failed own_slvt"; \
	  $(MAKE) --no-print-directory own_scan_shift_e0 || failed="$$failed own_scan_shift_e0"; \
	  $(RUN_LEVEL) LEVEL=srm_top own_clock_slew SLEW_DB=$(CURDIR)/$(E0_CHIP_TOP).odb SLEW_RUN=$(CURDIR)/$(E0_CHIP_RUN) \
	    SLEW_VIEWS=$(CURDIR)/build/srm_%_e0/views SLEW_DIR=$(OWN_DIR)/clock_slew/e0_$(E0_CHIP) \
	    || failed="$$failed own_clock_slew"; \
	  if [ -n "$$failed" ]; then echo "E0 own checks of the $(E0_CHIP) chip failed:$$failed" >&2; exit 1; fi

own_scan_shift_e0:
	@mkdir -p $(OWN_DIR)/e0_$(E0_CHIP)/scan_shift
	@for database in srm_top:$(E0_CHIP_TOP) srm_xlate:$(E0_FINAL_srm_xlate) srm_lane:$(E0_FINAL_srm_lane); do \
	  level=$${database%%:*}; base=$${database#*:}; \
	  CHECKPOINT_IN=$(CURDIR)/$$base.odb NETLIST_OUT=$(OWN_DIR)/e0_$(E0_CHIP)/scan_shift/$$level.v \
	    $(PNR) scripts/write_netlist.tcl > $(OWN_DIR)/e0_$(E0_CHIP)/scan_shift/$$level.log 2>&1 \
	    || { tail -5 $(OWN_DIR)/e0_$(E0_CHIP)/scan_shift/$$level.log; exit 1; }; \
	  echo "$$level: netlist of $$base.odb"; done
	@$(SCAN_SHIFT) srm_top_e0_$(E0_CHIP) srm_top $(addprefix $(OWN_DIR)/e0_$(E0_CHIP)/scan_shift/,srm_top.v srm_xlate.v srm_lane.v)

xcheck_e0: e0_sources
	@XCHECK_DESIGN=$(CURDIR)/designs/srm_top_e0.json XCHECK_BENCH=$(E0_SRC)/tb/srm_xcheck_tb.sv $(XCHECK) e0_top

# The clock-wiring comparison must stop when one allowed net is left out and when a new clock net is not
# expected
test_e0_checks:
	@mkdir -p $(CURDIR)/build/srm_xlate_e0/tests
	@allowed=$$(sed 1d build/srm_xlate_e0/reports/e0_clock_allowed.txt | sed 's/^/--allow /'); \
	  left_out=$$(head -1 build/srm_xlate_e0/reports/e0_clock_allowed.txt); \
	  $(call own_expect_failure,scripts/clock_wiring build/srm_xlate_d0/4_final.def build/srm_xlate_e0/4_final.def $$allowed \
	    $$(sed 's/^/--new /' build/srm_xlate_e0/reports/e0_clock_new.txt),build/srm_xlate_e0/tests/left_out.log,clock_wiring,\
	    clock.net.$$left_out:)
	@$(call own_expect_failure,scripts/clock_wiring build/srm_xlate_d0/4_final.def build/srm_xlate_e0/4_final.def \
	  $$(sed 's/^/--allow /' build/srm_xlate_e0/reports/e0_clock_allowed.txt) \
	  $$(sed 1d build/srm_xlate_e0/reports/e0_clock_new.txt | sed 's/^/--new /'),build/srm_xlate_e0/tests/unexpected.log,\
	  clock_wiring,new.clock.net.*not.expected)

# The lane's write queue holds every order of ranges that alternate between its banks; one entry must not
.PHONY: write_queue_depth
write_queue_depth:
	@mkdir -p $(OWN_DIR)
	@scripts/write_queue_depth --entries 2
	@$(call own_expect_failure,scripts/write_queue_depth --entries 1,$(OWN_DIR)/write_queue.log,write_queue_depth,write.queue)

# The clock-slew check must stop on the lane's SRAM pins at a 20 ps limit (their leaf buffers give about 26 ps
# at SS)
test_clock_slew:
	@mkdir -p $(OWN_DIR)/clock_slew
	@$(call own_expect_failure,$(RUN_LEVEL) LEVEL=srm_lane own_clock_slew SLEW_LIMIT_PS=20 SLEW_CORNERS=SS \
	  SLEW_DIR=$(OWN_DIR)/clock_slew/test,$(OWN_DIR)/clock_slew/test.log,own_clock_slew,u_sram.u_macro/clk)

own_checks_e0:
	@failed=""; \
	  for chip in d1 t0; do $(MAKE) --no-print-directory own_chip_e0 E0_CHIP=$$chip || failed="$$failed own_chip_e0/$$chip"; done; \
	  $(RUN_LEVEL) LEVEL=srm_lane_e0 -o detail_place check_floorplan || failed="$$failed check_floorplan/srm_lane_e0"; \
	  $(MAKE) --no-print-directory own_floorplan_level-srm_lane_e0 FIGURES_DEF=$(CURDIR)/$(E0_FINAL_srm_lane).def \
	    || failed="$$failed own_floorplan/srm_lane_e0"; \
	  $(RUN_LEVEL) LEVEL=srm_xlate -o e0_final e0_instance_diff e0_wiring $(E0_LAYOUT) || failed="$$failed e0_changes/srm_xlate"; \
	  for level in srm_lane srm_xlate; do \
	    $(RUN_LEVEL) LEVEL=$$level own_clock_slew || failed="$$failed own_clock_slew/$$level"; done; \
	  $(MAKE) --no-print-directory xcheck_e0 || failed="$$failed xcheck_e0"; \
	  $(MAKE) --no-print-directory own_sram_pulse || failed="$$failed own_sram_pulse"; \
	  $(MAKE) --no-print-directory test_e0_pulse || failed="$$failed test_e0_pulse"; \
	  $(MAKE) --no-print-directory test_e0_checks || failed="$$failed test_e0_checks"; \
	  $(MAKE) --no-print-directory test_clock_slew || failed="$$failed test_clock_slew"; \
	  $(MAKE) --no-print-directory write_queue_depth || failed="$$failed write_queue_depth"; \
	  $(MAKE) --no-print-directory own_released_defs || failed="$$failed own_released_defs"; \
	  if [ -n "$$failed" ]; then echo "E0 own checks failed:$$failed" >&2; exit 1; fi

# ---------------------------------------------------------------------------------------------------------
# HAND-OFF
# Each E0 partition as D0's, from its E0 sign-off run. Each chip's top is its released layout with views
# written again on the E0 partitions' views and the parasitics of the top's E0 run, in build/srm_top_e0 (D1's
# top) and build/srm_top_t0_e0 (T0's).
# ---------------------------------------------------------------------------------------------------------

.PHONY: handoff_e0 handoff_e0_level e0_top_views handoff_e0_top

handoff_e0_level: e0_views
	@$(call handoff_copy,$(HANDOFF_DIR)/e0/$(LEVEL),$(CURDIR)/$(E0_FINAL),$(E0_DIR)/views,$(E0_SIGNOFF_RUN)/parasitics/SS.spef,\
	  CLOCK_PERIOD=$(D0_PERIOD))
	@for corner in SS TT FF; do cp $(E0_SIGNOFF_RUN)/parasitics/$$corner.spef $(HANDOFF_DIR)/e0/$(LEVEL)/$(LEVEL)_$$corner.spef; done

# $(E0_TOP) is srm_top_e0 or srm_top_t0_e0
E0_TOP ?= srm_top_e0
E0_TOP_DB = $(CURDIR)/$(basename $(E0_TOP_DEF_$(E0_TOP)))
E0_TOP_DIR = $(CURDIR)/build/$(E0_TOP)
E0_PARTITION_VIEWS = $(foreach level,$(E0_PARTITIONS),$(CURDIR)/build/$(level)_e0/views/$(level))
e0_top_views:
	@judged=$$(jq -r '.inputs["$(E0_TOP_DEF_$(E0_TOP))"] // empty' build/signoff/$(E0_TOP)/report.json 2>/dev/null || true); \
	  if [ -z "$$judged" ] || [ "$$judged" != "$$(sha256sum < $(E0_TOP_DEF_$(E0_TOP)) | cut -d' ' -f1)" ]; then \
	    echo "the sign-off run build/signoff/$(E0_TOP) did not judge $(E0_TOP_DEF_$(E0_TOP)) as it is now" >&2; exit 1; fi
	@for corner in $(VIEW_CORNERS); do \
	  case $$corner in SS) libs='$(SLOW_LIB_FILES)';; TT) libs='$(TYPICAL_LIB_FILES)';; FF) libs='$(FAST_LIB_FILES)';; esac; \
	  parasitics=$(CURDIR)/build/signoff/$(E0_TOP)/parasitics/$$corner.spef; \
	  test -s $$parasitics || { echo "no sign-off parasitics $$parasitics" >&2; exit 1; }; \
	  RESULTS_DIR=$(E0_TOP_DIR) LOG_DIR=$(E0_TOP_DIR)/logs REPORTS_DIR=$(E0_TOP_DIR)/reports CLOCK_PERIOD=$(D0_PERIOD) \
	    NUM_CORES=$(E0_CORES) CHECKPOINT_IN=$(E0_TOP_DB).odb VIEW_CORNER=$$corner LIB_FILES="$$libs" \
	    ADDITIONAL_LIBS="$(foreach view,$(E0_PARTITION_VIEWS),$(view)_$$corner.lib)" VIEW_PARASITICS=$$parasitics \
	    $(STAGE) views_$$corner layout $(CURDIR)/eco/views.tcl $(E0_TOP_DIR)/views/srm_top_$$corner.lib \
	    $(E0_TOP_DB).odb $$parasitics; \
	  grep -h "^Views" $(E0_TOP_DIR)/logs/views_$$corner.log; \
	  test -s $(E0_TOP_DIR)/views/srm_top_$$corner.latency; \
	done

# The SPEF stands on the call's first line: a line break inside an argument reaches the shell, which then
# runs the path as a command
E0_TOP_SPEF = $(CURDIR)/build/signoff/$(E0_TOP)/parasitics/SS.spef
handoff_e0_top: e0_top_views
	@$(call handoff_copy,$(HANDOFF_DIR)/e0/$(E0_TOP),$(E0_TOP_DB),$(E0_TOP_DIR)/views,$(E0_TOP_SPEF),\
	  CLOCK_PERIOD=$(D0_PERIOD) ADDITIONAL_LIBS="$(addsuffix _SS.lib,$(E0_PARTITION_VIEWS))")
	@cp $(CURDIR)/$(E0_TOP_GDS_$(E0_TOP)) $(HANDOFF_DIR)/e0/$(E0_TOP)/srm_top.gds
	@for corner in SS TT FF; do \
	  cp build/signoff/$(E0_TOP)/parasitics/$$corner.spef $(HANDOFF_DIR)/e0/$(E0_TOP)/srm_top_$$corner.spef; done

handoff_e0:
	@for level in srm_lane srm_xlate; do $(RUN_LEVEL) LEVEL=$$level handoff_e0_level; done
	@for top in srm_top_e0 srm_top_t0_e0; do $(RUN_LEVEL) LEVEL=srm_top handoff_e0_top E0_TOP=$$top; done
