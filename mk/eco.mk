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
eco-src: $(ECO_SRC)/design.json $(ECO)/design.json

# The copy's own design.json names its files from its folder, as the bench script wants. Sign-off reads paths
# from the project's root, so its description of the 1.3 design names them through the copy.
$(ECO)/design.json: $(ECO_SRC)/design.json
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    d["files"] = [sys.argv[2] + "/" + f for f in d["files"]]; \
	    d["bench"]["files"] = [sys.argv[2] + "/" + f for f in d["bench"]["files"]]; \
	    json.dump(d, open(sys.argv[3], "w"), indent=1)' $< $(ECO_SRC) $@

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

# EQUIVALENCE AGAINST 1.2
# The routed 1.3 netlist against the 1.2 RTL, run and recorded: the two differ by design, so the checker's
# verdict and its undecided or failing points are printed and not judged. The step is that of
# equivalence-release, with the routed netlist in place of a synthesis netlist.
ECO_EQUIV_1V2 := $(ECO)/equiv_1v2
eco-equivalence-1v2: $(ECO)/final/haramosh.def
	rm -rf $(ECO_EQUIV_1V2)_in && mkdir -p $(ECO_EQUIV_1V2)_in
	cp $(ECO)/final/haramosh.v $(ECO_EQUIV_1V2)_in/haramosh.v
	cp -r $(B)/synth/stages $(ECO_EQUIV_1V2)_in/stages
	$(call run_equiv_release,$(ECO)/final/haramosh.v,$(ECO_EQUIV_1V2),$(ECO_EQUIV_1V2)_in/stages) \
	    $(RTL) > $(ECO)/equiv_1v2.log 2>&1; echo "exit $$?" >> $(ECO)/equiv_1v2.log
	cat $(ECO)/equiv_1v2.log

# OWN CHECKS OF THE 1.3 LAYOUT
# As checks-final on the 1.2 layout. The chains are those of 1.2, since the ECO touches no scan connection.
ECO_CHECKS := $(ECO)/checks
ECO_SIGNOFF_OUT ?= build/signoff/eco

eco-checks: $(ECO)/final/haramosh.def check-clock-case
	@mkdir -p $(ECO_CHECKS)
	python3 scripts/scan_shift_sim.py $(ECO)/final/haramosh.v $(B)/cts/chains.rpt --work $(ECO_CHECKS)/scan_final
	python3 scripts/xprop_sim.py --design $(ECO_SRC)/design.json --work $(ECO_CHECKS)/xprop_rtl
	python3 scripts/xprop_sim.py --design $(ECO_SRC)/design.json --netlist $(ECO)/final/haramosh.v \
	    --work $(ECO_CHECKS)/xprop_final
	python3 scripts/check_sram_paths.py $(ECO)/final/haramosh.v --report $(ECO_CHECKS)/sram_paths_final.rpt
	CLOCK_DB=$(ECO)/final/haramosh.odb CLOCK_SPEF=$(ECO)/final/haramosh.spef CLOCK_REPORT=$(ECO_CHECKS)/clock_final.rpt \
	    $(call run_layout,scripts/clock_report.tcl) > $(ECO_CHECKS)/clock_final.log 2>&1
	python3 scripts/clock_check.py $(ECO_CHECKS)/clock_final.rpt --max-clk-skew-ps $(CLOCK_SKEW_LIMIT_PS)
	$(MAKE) check-em EM_DB=$(ECO)/final/haramosh.odb SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) CHECKS=$(ECO_CHECKS)
	$(MAKE) check-gds-xor

# VIEWS OF 1.3
# The views are written as for 1.2, from the ECO's database, and compared with those of 1.2.
ECO_VIEWS := $(ECO)/views
eco-views: $(ECO)/final/haramosh.def $(ECO)/final/haramosh.gds
	$(MAKE) FLOW_OUT=$(ECO) VIEWS_DIR=$(ECO_VIEWS) -o $(ECO)/final/haramosh.odb -o $(ECO)/final/haramosh.gds views

eco-views-compare: eco-views views
	@for view in $$(cd $(V) && ls haramosh*.* | grep -v '\.gds$$'); do \
	    if cmp -s $(V)/$$view $(ECO_VIEWS)/$$view; then echo "equal    $$view"; \
	    else echo "differs  $$view  $$(diff $(V)/$$view $(ECO_VIEWS)/$$view | grep -c '^[<>]') lines"; fi; \
	done | tee $(ECO)/views_compare.rpt

.PHONY: eco-equivalence-1v2 eco-checks eco-views eco-views-compare

# Everything that the ECO's sign-off reads
eco-build: eco-src eco-synth eco-layout eco-gds eco-views
.PHONY: eco-build

# TRIAGE
# The spare clusters within reach of the registers that a fix touches, e.g.
# make spare-reach REACH_INSTANCES='u_core.u_add_if.add_data*' REACH_SOURCES='core_rst_tree_2_*'
spare-reach: $(B)/final/haramosh.odb
	REACH_INSTANCES='$(REACH_INSTANCES)' REACH_SOURCES='$(REACH_SOURCES)' $(call run_layout,scripts/spare_reach.tcl)
.PHONY: spare-reach
include mk/eco_layout.mk
include mk/eco_gds.mk
