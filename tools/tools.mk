# SYNTHESIS
SYNTH_TOOL ?= gatesyn
run_synth = $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3)

# LAYOUT
# The router takes OpenROAD's scripts; it prints a generated-by line and checks nothing else on exit.
LAYOUT_TOOL ?= laypnr
run_layout = $(LAYOUT_TOOL) -exit $(1)

# EQUIVALENCE
# The synthesis netlist is taken from beside its stages folder. The checker is pinned to four threads,
# which keeps both steps well inside the five minutes that CI allows.
EQUIV_TOOL ?= eqcheck
EQUIV_THREADS ?= 4
run_equiv = EQUIV_THREADS=$(EQUIV_THREADS) tools/equiv.sh $(1) $(2) $(3)
