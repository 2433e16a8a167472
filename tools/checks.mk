# EQUIVALENCE
EQUIVALENCE = $(CURDIR)/tools/eqcheck_level.sh

# FOUR-STATE SIMULATION
XCHECK = $(CURDIR)/tools/xcheck.sh

# A DESIGN'S BENCH IN THE SIMULATOR
BENCH_SIM = $(CURDIR)/tools/bench_sim.sh

# The proof takes the last netlist of the CI flow, written from the global placement checkpoint
EQUIVALENCE_NETLIST = $(CURDIR)/build/eqcheck/$(LEVEL)_global_place.v
equivalence_netlist: global_place
	@mkdir -p $(dir $(EQUIVALENCE_NETLIST))
	@CHECKPOINT_IN=$(RESULTS_DIR)/5_global_place.odb NETLIST_OUT=$(EQUIVALENCE_NETLIST) \
	  $(PNR) scripts/write_netlist.tcl > $(LOG_DIR)/write_netlist.log 2>&1 \
	  || { tail $(LOG_DIR)/write_netlist.log; exit 1; }
equivalence: equivalence_netlist
	@$(EQUIVALENCE) $(LEVEL) $(EQUIVALENCE_NETLIST)

# The lane's netlist with its first XOR gate turned into an XNOR must be found not equivalent
BAD_GATE := tests/cases/equivalence/bad_gate.sed
test_equivalence:
	@$(RUN_LEVEL) LEVEL=srm_lane equivalence_netlist
	@sed -f $(BAD_GATE) build/eqcheck/srm_lane_global_place.v > build/eqcheck/srm_lane_bad_gate.v
	@! cmp -s build/eqcheck/srm_lane_global_place.v build/eqcheck/srm_lane_bad_gate.v \
	  || { echo "$(BAD_GATE) changed no gate" >&2; exit 1; }
	@status=0; \
	  $(EQUIVALENCE) srm_lane build/eqcheck/srm_lane_bad_gate.v srm_lane_bad_gate || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "expected exit 1 (not equivalent) on the bad gate, got $$status" >&2; exit 1; fi
	@echo "the bad gate was found: $$(grep -m1 'Found difference' build/eqcheck/srm_lane_bad_gate/eqcheck.out | sed 's/.*Found difference/Found difference/')"
