# SYNTHESIS
SYNTH_TOOL ?= gatesyn
run_synth = $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3)

# LAYOUT
# The router takes OpenROAD's scripts; it prints a generated-by line and checks nothing else on exit.
LAYOUT_TOOL ?= laypnr
run_layout = $(LAYOUT_TOOL) -exit $(1)

# The repair of a routed layout is the router's own command, so it stands here as a hook.
ROUTE_REPAIR ?= tools/route_repair.tcl
export ROUTE_REPAIR

# The tree stage extracts the trunk while nothing else is routed, which takes the router's own option.
TRUNK_EXTRACT ?= tools/trunk_extract.tcl
export TRUNK_EXTRACT

# The ECO's detailed route and wiring check use the router's own options and command.
ECO_DETAILED_ROUTE ?= tools/eco_route.tcl
WIRING_CHECK ?= tools/wiring_check.tcl
export ECO_DETAILED_ROUTE WIRING_CHECK

# laypnr's tree builder spends skew on timing unless -max_skew bounds it. It warns once for each mode
# that has several scenes (STA-1556), which names no constraint.
CTS_ARGS ?= -max_skew 0.2
LAYOUT_SCENE_WARNINGS ?= STA-1556
export CTS_ARGS LAYOUT_SCENE_WARNINGS

# EQUIVALENCE
# The synthesis netlist is taken from beside its stages folder. The checker is pinned to four threads,
# which keeps both steps well inside the five minutes that CI allows.
EQUIV_TOOL ?= eqcheck
EQUIV_THREADS ?= 4
run_equiv = EQUIV_THREADS=$(EQUIV_THREADS) tools/equiv.sh $(1) $(2) $(3)

# A routed netlist, whose clock gates the clock tree stage has copied.
run_equiv_routed = EQUIV_ROUTED=1 EQUIV_THREADS=$(EQUIV_THREADS) tools/equiv.sh $(1) $(2) $(3)

# The synthesis netlist against the RTL of an earlier release. Only the rtl step runs, so the synthesis netlist
# is also passed where a layout netlist would go.
run_equiv_rtl = EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_STEPS=rtl tools/equiv.sh $(1) $(2) $(3)

# The repair's count of nets that switching neighbours could flip is read from its own messages.
RESET_NOISE ?= tools/reset_noise.tcl
export RESET_NOISE
