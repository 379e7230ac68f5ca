# RESET NETS
# Reset nets and those at risk from switching neighbours at each stage, and the table of all five. The layout of
# a stage is read from $(B)/<stage> unless RESET_LAYOUT_<stage> names another folder, e.g. the 1.3 layout:
# make reset-report RESET_LAYOUT_final=build/eco/final RESET_REPORTS=build/reports/rel13
RESET_STAGES := dplace cts groute droute final
RESET_REPORTS ?= build/reports
reset_layout = $(or $(RESET_LAYOUT_$(1)),$(B)/$(1))

$(RESET_REPORTS)/%.reset_nets.rpt: FORCE
	@mkdir -p $(@D)
	RESET_STAGE=$* RESET_LAYOUT=$(call reset_layout,$*) RESET_REPORT=$@ \
	    $(call run_layout,scripts/reset_nets.tcl) > $(@D)/$*.reset_nets.log 2>&1 || (tail -30 $(@D)/$*.reset_nets.log; false)

reset-report: $(foreach stage,$(RESET_STAGES),$(RESET_REPORTS)/$(stage).reset_nets.rpt)
	@grep -h '^stage reset_nets' $< | head -1
	@for stage in $(RESET_STAGES); do grep -h '^row ' $(RESET_REPORTS)/$$stage.reset_nets.rpt | cut -d' ' -f2-; done \
	    | tee $(RESET_REPORTS)/reset_nets.rpt

# Each bad case must fail for its own reason: a final stage without its extraction, and an extraction with a line
# that the reader does not know, made from the stage's own by the edit in tests/cases/reset_nets_bad.
RESET_CASE := build/checks/reset_nets_case
RESET_CASE_LAYOUT ?= $(call reset_layout,final)

check-reset-case:
	@mkdir -p $(RESET_CASE)/no_spef
	ln -sf $(abspath $(RESET_CASE_LAYOUT))/haramosh.odb $(RESET_CASE)/no_spef/haramosh.odb
	! RESET_STAGE=final RESET_LAYOUT=$(RESET_CASE)/no_spef RESET_REPORT=$(RESET_CASE)/no_spef.rpt \
	    $(call run_layout,scripts/reset_nets.tcl) > $(RESET_CASE)/no_spef.log 2>&1
	grep -q "no extraction at $(RESET_CASE)/no_spef/haramosh.spef" $(RESET_CASE)/no_spef.log
	sed -f tests/cases/reset_nets_bad/broken_line.sed $(RESET_CASE_LAYOUT)/haramosh.spef > $(RESET_CASE)/broken.spef
	! cmp -s $(RESET_CASE_LAYOUT)/haramosh.spef $(RESET_CASE)/broken.spef
	! RESET_STAGE=final RESET_LAYOUT=$(RESET_CASE_LAYOUT) RESET_SPEF=$(RESET_CASE)/broken.spef \
	    RESET_REPORT=$(RESET_CASE)/broken.rpt $(call run_layout,scripts/reset_nets.tcl) > $(RESET_CASE)/broken.log 2>&1
	grep -q "broken.spef line [0-9]* cannot be read" $(RESET_CASE)/broken.log
	rm -f $(RESET_CASE)/broken.spef
	@echo "reset_nets: both bad cases fail, as they must"

.PHONY: reset-report check-reset-case

# The depth of a dip on RESET_B that clears a flop at the fast corner, by width, from which the risk share of
# scripts/reset_nets.tcl is taken. A flop that holds shows q_end at the supply, one that clears at 0.
RESET_GLITCH := build/checks/reset_glitch
reset-glitch:
	@mkdir -p $(RESET_GLITCH)
	cp $(KIT)/libs.tech/ngspice/.spiceinit $(RESET_GLITCH)/
	cp scripts/reset_nets.sp $(RESET_GLITCH)/
	cd $(RESET_GLITCH) && PDK_ROOT=$(PDK_ROOT) PDK=ihp-sg13g2 ngspice -b reset_nets.sp > reset_nets.log 2>&1
	@grep '^dip width' $(RESET_GLITCH)/reset_nets.log | awk '{ print $$3, $$5, ($$7 > 0.66 ? "held" : "cleared") }' \
	    | tee $(RESET_GLITCH)/dips.rpt
	@test $$(wc -l < $(RESET_GLITCH)/dips.rpt) -eq 44

.PHONY: reset-glitch
