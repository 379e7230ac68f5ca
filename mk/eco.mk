# RELEASE 1.3 ECO
# Release 1.3 is a metal-only change of the release 1.2 layout. rtl/, tb/ and the flow stay those of 1.2, so that
# this checkout still builds the 1.2 database. The 1.3 sources are a copy of the tree with the patches in eco/
# applied, and the layout is a script on the 1.2 database that rewires spare cells.
ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_TREE := rtl tb tests model scripts tools constraints design.json
ECO_RTL_PATCHES := $(sort $(wildcard eco/rtl/*.patch))
ECO_TEST_PATCHES := $(sort $(wildcard eco/tests/*.patch))
ECO_TREE_FILES := $(shell find $(ECO_TREE) -type f -not -name '*.pyc' 2>/dev/null | sort)

# Copies the tree into $(1) and applies the patches that follow.
define eco_copy
	rm -rf $(1) && mkdir -p $(1)
	cp -r $(ECO_TREE) $(1)/
	find $(1) -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(2); do echo "patch $$patch"; patch -p1 -s -d $(1) < $$patch || exit 1; done
endef

$(ECO)/src.sha: $(ECO_TREE_FILES) $(ECO_RTL_PATCHES) $(ECO_TEST_PATCHES) FORCE
	$(stamp)
$(ECO_SRC)/design.json: $(ECO)/src.sha
	$(call eco_copy,$(ECO_SRC),$(ECO_RTL_PATCHES) $(ECO_TEST_PATCHES))
eco-src: $(ECO_SRC)/design.json

# The test patches alone, on the 1.2 RTL. Their new checks must fail here.
ECO_OLD := $(ECO)/tests_on_1v2
$(ECO_OLD)/design.json: $(ECO)/src.sha
	$(call eco_copy,$(ECO_OLD),$(ECO_TEST_PATCHES))
eco-tests-old: $(ECO_OLD)/design.json

ECO_RTL = $(ECO_SRC)/rtl/haramosh_pkg.sv $(filter-out $(ECO_SRC)/rtl/haramosh_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))

# SYNTHESIS OF THE 1.3 RTL
# The sign-off configuration of the ECO takes this netlist as its synthesis netlist. The layout is not made
# from it: the ECO rewires the 1.2 layout.
$(ECO)/synth/haramosh.v: $(ECO_SRC)/design.json tools/synth.tcl
	@mkdir -p $(@D)
	$(call run_synth,$(@D),$(ECO_SRC)/constraints/func.sdc,$(ECO_RTL)) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)
	@cat $(@D)/logic_cells.rpt
eco-synth: $(ECO)/synth/haramosh.v

# TESTS OF THE 1.3 RTL
# The unit benches and the twelve bench runs on the copy, with the bound checkers as in CI.
eco-unit: $(ECO_SRC)/design.json
	UNIT_BUILD=$(CURDIR)/$(ECO)/unit bash $(ECO_SRC)/tests/unit/run.sh

eco-bench: $(ECO_SRC)/design.json
	python3 $(ECO_SRC)/scripts/bench_sim.py --work $(CURDIR)/$(ECO)/bench

.PHONY: eco-src eco-tests-old eco-synth eco-unit eco-bench
include mk/eco_gds.mk
