# ---------------------------------------------------------------------------------------------------------
# PROOFS OF THE LANE'S SURVIVING MUTANTS
# Outside CI. Every item must give its expected result: a proof, or a failure on its bad input. A time-out
# or an undecided run fails the item. Items run side by side with make's -j, one thread each.
# ---------------------------------------------------------------------------------------------------------

MUTANT_PROOF_DIR := $(CURDIR)/build/mutant_proofs
MUTANT_PROOF_WALL ?= 600
WINDOW_PROOF_WALL ?= 600

MUTANT_PROOF_ITEMS := $(foreach number,21 24 90 98,mutant-$(number)-assumed mutant-$(number)-dropped) \
  stored stored-bad inject-sim inject-sim-unchanged
WINDOW_PROOF_ITEMS := merge-window merge-window-long lane-window lane-window-long

.PHONY: mutant_proofs window_proof

proof-%:
	@formal/prove.sh $* $(MUTANT_PROOF_DIR) $(if $(findstring window,$*),$(WINDOW_PROOF_WALL),$(MUTANT_PROOF_WALL))

# Runs the items, then lists each one's result; a missing result fails
proof_summary = \
  rm -rf $(addprefix $(MUTANT_PROOF_DIR)/,$(1)); \
  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k $(addprefix proof-,$(1)) || true; \
  echo "Summary"; status=0; \
  for item in $(1); do \
    result=$(MUTANT_PROOF_DIR)/$$item/result.txt; \
    if [ -f $$result ]; then cat $$result; else echo "FAIL  $$item gave no result"; fi; \
    grep -q '^PASS' $$result 2>/dev/null || status=1; \
  done; exit $$status

# The mutants 21, 24, 90 and 98 rest on the window property, so its items belong to this target too
mutant_proofs:
	@$(call proof_summary,$(MUTANT_PROOF_ITEMS) $(WINDOW_PROOF_ITEMS))

window_proof:
	@$(call proof_summary,$(WINDOW_PROOF_ITEMS))
