THREADS ?= 8
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
FLOW_OUT := build/flow
export THREADS PDK_ROOT FLOW_HOME FLOW_OUT

include tools/tools.mk

# SOURCES
RTL := rtl/haramosh_pkg.sv $(filter-out rtl/haramosh_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC := $(sort $(wildcard constraints/*.sdc))
SETTINGS := flow/config.tcl
MODES := func shift mbist
B := $(FLOW_OUT)

# CONTENT STAMPS
# A stage reruns when the hash of its inputs changes, not their dates. The stamp is rewritten only then.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: all ci flow-ci check-floorplan-case synth floorplan scan pdn place stitch dplace picture reports check-floorplan equivalence early clean FORCE
all: dplace picture reports check-floorplan
ci: check-floorplan equivalence early

# The flow as CI runs it. Every stage stops on an unconstrained endpoint, a constraint that names nothing, an
# illegal macro or a cut supply, and the checks after it on the floorplan targets and the early sign-off.
flow-ci: dplace reports picture check-floorplan early

# SYNTHESIS
$(B)/synth/inputs.sha: $(RTL) $(SDC) tools/synth.tcl FORCE
	$(stamp)
$(B)/synth/haramosh.v: $(B)/synth/inputs.sha
	$(call run_synth,$(@D),constraints/func.sdc,$(RTL)) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)
	@cat $(@D)/logic_cells.rpt
synth: $(B)/synth/haramosh.v

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own, with a DEF beside it.
define layout_stage
$(B)/$(1)/inputs.sha: $(2) flow/$(3).tcl $(SETTINGS) $(SDC) FORCE
	$$(stamp)
$(B)/$(1)/haramosh.odb: $(B)/$(1)/inputs.sha
	$$(call run_layout,flow/$(3).tcl) > $$(@D)/$(3).log 2>&1 || (tail -30 $$(@D)/$(3).log; false)
$(1): $(B)/$(1)/haramosh.odb
endef

$(eval $(call layout_stage,floorplan,$(B)/synth/haramosh.v,floorplan))
$(eval $(call layout_stage,scan,$(B)/floorplan/haramosh.odb,scan_swap))
$(eval $(call layout_stage,pdn,$(B)/scan/haramosh.odb,pdn))
$(eval $(call layout_stage,place,$(B)/pdn/haramosh.odb,place))
$(eval $(call layout_stage,stitch,$(B)/place/haramosh.odb,scan_stitch))
$(eval $(call layout_stage,dplace,$(B)/stitch/haramosh.odb,detail_place))

# PICTURE AND REPORTS
$(B)/dplace/haramosh.png: $(B)/dplace/haramosh.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=dplace openroad -gui -exit flow/picture.tcl > $(B)/dplace/picture.log 2>&1
	@test -s $@ && test -s $(B)/dplace/haramosh_small.png
picture: $(B)/dplace/haramosh.png

$(B)/reports/dplace.%.timing.rpt: $(B)/dplace/haramosh.odb flow/report.tcl $(SDC)
	@mkdir -p $(@D)
	REPORT_STAGE=dplace REPORT_MODE=$* $(call run_layout,flow/report.tcl) > $(@D)/dplace.$*.log 2>&1 || (tail -30 $(@D)/dplace.$*.log; false)
reports: $(foreach mode,$(MODES),$(B)/reports/dplace.$(mode).timing.rpt)
	@for mode in $(MODES); do echo "$$mode: $$(grep -h 'worst slack max' $(B)/reports/dplace.$$mode.timing.rpt)"; done

# CHECKS
# The bad case must fail the floorplan check, or the check itself is broken.
check-floorplan-case:
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad/haramosh.def \
	    --start-def tests/cases/floorplan_bad/haramosh.def \
	    --chains tests/cases/floorplan_bad/chains.rpt --settings tests/cases/floorplan_bad/config.tcl > /dev/null
	@echo "check_floorplan: the bad case fails, as it must"

check-floorplan: $(B)/dplace/haramosh.odb check-floorplan-case
	python3 scripts/check_floorplan.py --def $(B)/dplace/haramosh.def --start-def $(B)/scan/haramosh.def \
	    --chains $(B)/stitch/chains.rpt --settings $(SETTINGS) --report $(B)/reports/check_floorplan.rpt

equivalence: $(B)/dplace/haramosh.odb
	$(call run_equiv,$(B)/dplace/haramosh.v,$(B)/equiv,$(B)/synth/stages) $(RTL)

early: $(B)/dplace/haramosh.odb
	signoff run signoff/haramosh.toml -j $(THREADS) --early $(B)/dplace/haramosh.def

clean:
	rm -rf $(B)
