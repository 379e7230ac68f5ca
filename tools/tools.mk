# SYNTHESIS
SYNTH_TOOL ?= gatesyn
run_synth = $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3)

# LAYOUT
# The router takes OpenROAD's scripts; it prints a generated-by line and checks nothing else on exit.
LAYOUT_TOOL ?= laypnr
run_layout = $(LAYOUT_TOOL) -exit $(1)

# EQUIVALENCE
EQUIV_TOOL ?= eqcheck
run_equiv = tools/equiv.sh $(1) $(2) $(3)
