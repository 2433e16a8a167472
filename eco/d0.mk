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

# The patched netlist against the patched RTL, ahead of routing
.PHONY: d0_patch_equivalence
d0_patch_equivalence:
	@CHECKPOINT_IN=$(D0_TOP_DIR)/1_patch.odb NETLIST_OUT=$(D0_TOP_DIR)/1_patch.v \
	  $(PNR) scripts/write_netlist.tcl > $(D0_TOP_DIR)/logs/1_patch_netlist.log 2>&1
	@EQCHECK_DESIGN=$(CURDIR)/designs/srm_top_d0.json EQCHECK_THREADS=4 \
	  $(EQUIVALENCE) srm_top $(D0_TOP_DIR)/1_patch.v srm_top_d0_patch
