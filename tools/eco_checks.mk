# EQUIVALENCE OF AN ECO ROUND
# The round's netlist against the frozen netlist of its level
EQUIVALENCE_FROZEN = $(CURDIR)/tools/eqcheck_frozen.sh
