# ---------------------------------------------------------------------------------------------------------
# E0 SRAM CLOCK PULSES
# Each partition's E0 netlist stands in for its first instance in the chip's workload run, the rest from the
# E0 RTL. Every SRAM must be clocked exactly in the cycles with its chip enable high, and in every cycle of a shift
# run of the netlist alone. The counts also give each macro's enable duty for the power prediction.
# ---------------------------------------------------------------------------------------------------------

.PHONY: own_sram_pulse test_e0_pulse

SRAM_PULSE = $(CURDIR)/tools/sram_pulse.sh
SRAM_PULSE_DIR = $(OWN_DIR)/sram_pulse
SRAM_PULSE_LEVELS := srm_lane srm_xlate

# A level's netlist is written from SRAM_PULSE_DB_LEVEL unless SRAM_PULSE_NETLIST_LEVEL names one
SRAM_PULSE_DB_srm_lane ?= $(CURDIR)/build/srm_lane_e0/12_final.odb
SRAM_PULSE_DB_srm_xlate ?= $(CURDIR)/build/srm_xlate_e0/4_final.odb
SRAM_PULSE_NETLIST_srm_lane ?=
SRAM_PULSE_NETLIST_srm_xlate ?=
sram_pulse_input = $(or $(SRAM_PULSE_NETLIST_$(1)),$(SRAM_PULSE_DIR)/netlists/$(1).v)

# Writes the netlist $(SRAM_PULSE_DIR)/netlists/$(2).v of the database $(1)
sram_pulse_netlist = \
  test -f $(1) || { echo "FAIL  sram_pulse: no database $(1)" >&2; exit 1; }; \
  CHECKPOINT_IN=$(1) NETLIST_OUT=$(SRAM_PULSE_DIR)/netlists/$(2).v \
    $(PNR) scripts/write_netlist.tcl > $(SRAM_PULSE_DIR)/netlists/$(2).log 2>&1 \
    || { tail -5 $(SRAM_PULSE_DIR)/netlists/$(2).log; echo "FAIL  sram_pulse: no netlist of $(1)" >&2; exit 1; }; \
  echo "$(2): netlist of $(1)";
sram_pulse_netlists = $(foreach level,$(SRAM_PULSE_LEVELS),$(if $(SRAM_PULSE_NETLIST_$(level)),,\
  $(call sram_pulse_netlist,$(SRAM_PULSE_DB_$(level)),$(level))))

own_sram_pulse: e0_sources
	@mkdir -p $(SRAM_PULSE_DIR)/netlists
	@$(sram_pulse_netlists) true
	@failed=""; \
	  $(foreach level,$(SRAM_PULSE_LEVELS),$(SRAM_PULSE) e0_$(level) $(level) $(call sram_pulse_input,$(level)) \
	    || failed="$$failed $(level)";) \
	  if [ -n "$$failed" ]; then echo "FAIL  own_sram_pulse:$$failed" >&2; exit 1; fi

# ---------------------------------------------------------------------------------------------------------
# FAILING INPUTS OF THE PULSE CHECK
# - the lane's E0 netlist with its first gate's enable tied high: its macro is clocked in every cycle, so
#   the workload count must fail for that macro alone
# - translation's E0 netlist with its first gate's test enable tied low: the shift run must miss pulses of
#   that macro in the shift cycles with its chip enable low
# - both D0 netlists, which have no gates: the workload count must fail for every macro
# ---------------------------------------------------------------------------------------------------------

SRAM_PULSE_TESTS = $(SRAM_PULSE_DIR)/tests

# The first gate of each level, as the netlist names it
SRAM_PULSE_GATE_srm_lane := \g_bank[0].u_bank.g_macro[0].u_sram.u_gate.u_icg
SRAM_PULSE_GATE_srm_xlate := \u_append.u_path.u_gate.u_icg

# Copies netlist $(1) to $(2) with pin $(3) of gate $(5) on the constant $(4), and fails unless exactly one line
# changed
sram_pulse_tie = \
  GATE='$(5)' awk -v pin=$(3) -v value="$(4)" 'index($$0, " " ENVIRON["GATE"] " ") { inside = 1 } \
    inside { sub("[.]" pin "[(][^()]*[)]", "." pin "(" value ")") } { print } inside && /;/ { inside = 0 }' \
    $(1) > $(2); \
  test "$$(diff $(1) $(2) | grep -c '^>')" = 1 || { echo "the tie of $(5) $(3) did not change one line" >&2; exit 1; }

# Every macro that the run found must fail its workload count
sram_pulse_every_macro = \
  test "$$(grep -c '^FAIL  workload' $(1))" = "$$(grep -c '^NOTE  macro' $(1))" \
    || { echo "the ungated netlist passed some macros, see $(1)" >&2; exit 1; }

test_e0_pulse: e0_sources
	@rm -rf $(SRAM_PULSE_TESTS); mkdir -p $(SRAM_PULSE_TESTS) $(SRAM_PULSE_DIR)/netlists
	@$(sram_pulse_netlists) true
	@$(call sram_pulse_tie,$(call sram_pulse_input,srm_lane),$(SRAM_PULSE_TESTS)/srm_lane_enable_high.v,ENA,1'b1,$(SRAM_PULSE_GATE_srm_lane))
	@$(call own_expect_failure,$(SRAM_PULSE) enable_high srm_lane $(SRAM_PULSE_TESTS)/srm_lane_enable_high.v,\
	  $(SRAM_PULSE_TESTS)/enable_high.log,sram_pulse,workload.g_bank.0..u_bank.g_macro.0..u_sram.u_macro.*u_gate.u_icg.:.*clock.pulses)
	@test "$$(grep -c '^FAIL  workload' $(SRAM_PULSE_TESTS)/enable_high.log)" = 1 \
	  || { echo "the tied enable failed other macros too, see $(SRAM_PULSE_TESTS)/enable_high.log" >&2; exit 1; }
	@$(call sram_pulse_tie,$(call sram_pulse_input,srm_xlate),$(SRAM_PULSE_TESTS)/srm_xlate_scan_low.v,SE,1'b0,$(SRAM_PULSE_GATE_srm_xlate))
	@$(call own_expect_failure,$(SRAM_PULSE) scan_low srm_xlate $(SRAM_PULSE_TESTS)/srm_xlate_scan_low.v,\
	  $(SRAM_PULSE_TESTS)/scan_low.log,sram_pulse,shift.u_append.u_path.u_macro.*u_gate.u_icg.:.*clock.pulses)
	@$(foreach level,$(SRAM_PULSE_LEVELS),$(call sram_pulse_netlist,$(CURDIR)/build/$(level)_d0/4_final.odb,$(level)_d0))
	@$(foreach level,$(SRAM_PULSE_LEVELS),\
	  $(call own_expect_failure,$(SRAM_PULSE) d0_$(level) $(level) $(SRAM_PULSE_DIR)/netlists/$(level)_d0.v,\
	    $(SRAM_PULSE_TESTS)/d0_$(level).log,sram_pulse,workload.*clock.pulses); \
	  $(call sram_pulse_every_macro,$(SRAM_PULSE_TESTS)/d0_$(level).log);)
