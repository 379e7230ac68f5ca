# HAND-OFF VIEWS
# make views writes the routed chip's views into build/views and reads each one back with a tool that uses it.
# The timing views are read by the open timer, so that the tool that wrote them is not the only one to read them.
VIEWS_DIR ?= build/views
V := $(VIEWS_DIR)
export VIEWS_DIR
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_SETTINGS := flow/view_settings.tcl $(SETTINGS)
run_timer = openroad -no_init -no_splash -threads $(THREADS) -exit $(1)

VIEW_DATABASE := $(V)/haramosh.lef $(V)/haramosh.v $(V)/haramosh_pwr.v $(V)/haramosh_rcmin.spef \
	$(V)/haramosh_rcnom.spef $(V)/haramosh_rcmax.spef $(V)/check/manifest.txt
VIEW_SDCS := $(foreach mode,$(MODES),$(V)/haramosh_$(mode).sdc)
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(V)/haramosh_$(corner).lib)
VIEW_FILES := $(V)/haramosh.gds $(VIEW_DATABASE) $(VIEW_SDCS) $(VIEW_LIBS)
VIEW_CHECKS := $(V)/check/gds.rpt $(V)/check/router_haramosh.rpt $(V)/check/router_haramosh_pwr.rpt \
	$(V)/check/liberty.rpt $(foreach mode,$(MODES),$(V)/check/sdc_$(mode).diff)

# WRITING
$(V)/haramosh.gds: $(B)/final/haramosh.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_DATABASE) &: $(B)/final/haramosh.odb flow/views.tcl $(VIEW_SETTINGS)
	@mkdir -p $(V)/check
	$(call run_layout,flow/views.tcl) > $(V)/check/views.log 2>&1 || (tail -30 $(V)/check/views.log; false)

$(V)/haramosh_%.sdc: $(V)/haramosh.v flow/view_sdc.tcl $(VIEW_SETTINGS) $(SDC)
	VIEW_MODE=$* $(call run_layout,flow/view_sdc.tcl) > $(V)/check/sdc_$*.log 2>&1 \
	    || (tail -30 $(V)/check/sdc_$*.log; false)

$(V)/haramosh_%.lib: $(VIEW_DATABASE) $(V)/haramosh_func.sdc flow/view_model.tcl $(VIEW_SETTINGS)
	VIEW_CORNER=$* $(call run_layout,flow/view_model.tcl) > $(V)/check/model_$*.log 2>&1 \
	    || (tail -30 $(V)/check/model_$*.log; false)

# READING BACK
# The kit's seal ring and fill scripts name their cells so.
GDS_FILL_CELLS := Act_FILL_CELL GatP_FILL_CELL TM1_FILL_CELL TM2_FILL_CELL
$(V)/check/gds.rpt: $(V)/haramosh.gds $(V)/check/manifest.txt flow/check_gds_view.py
	python3 flow/check_gds_view.py --gds $< --manifest $(V)/check/manifest.txt --report $@ \
	    $(foreach cell,$(GDS_FILL_CELLS),--fill $(cell))

$(V)/check/router_%.rpt: $(V)/%.v $(V)/haramosh.lef $(V)/check/manifest.txt flow/check_views.tcl $(VIEW_SETTINGS)
	VIEW_NETLIST=$*.v $(call run_layout,flow/check_views.tcl) > $(V)/check/router_$*.log 2>&1 \
	    || (tail -5 $(V)/check/router_$*.log; false)

$(V)/check/liberty.rpt: $(VIEW_LIBS) $(V)/haramosh.lef $(V)/check/manifest.txt flow/check_liberty_views.tcl \
	    $(VIEW_SETTINGS) $(SDC)
	$(call run_timer,flow/check_liberty_views.tcl) > $(V)/check/liberty.log 2>&1 \
	    || (tail -5 $(V)/check/liberty.log; false)

# Each written SDC and the mode's own constraints are timed on the netlist with the slow RC, and the two
# summaries must be the same but for their first line, which names the file.
$(V)/check/sdc_%.view.rpt: $(V)/haramosh_%.sdc $(V)/haramosh.v $(V)/haramosh_rcmax.spef flow/check_sdc_views.tcl \
	    $(VIEW_SETTINGS)
	VIEW_SDC=$< VIEW_SPEF=$(V)/haramosh_rcmax.spef VIEW_REPORT=$@ $(call run_timer,flow/check_sdc_views.tcl) \
	    > $(@:.rpt=.log) 2>&1 || (tail -5 $(@:.rpt=.log); false)

$(V)/check/sdc_%.own.rpt: $(SDC) $(V)/haramosh.v $(V)/haramosh_rcmax.spef flow/check_sdc_views.tcl $(VIEW_SETTINGS)
	VIEW_SDC=constraints/$*.sdc VIEW_SPEF=$(V)/haramosh_rcmax.spef VIEW_REPORT=$@ \
	    $(call run_timer,flow/check_sdc_views.tcl) > $(@:.rpt=.log) 2>&1 || (tail -5 $(@:.rpt=.log); false)

$(V)/check/sdc_%.diff: $(V)/check/sdc_%.view.rpt $(V)/check/sdc_%.own.rpt
	sed 1d $< > $@.view
	sed 1d $(word 2,$^) | diff $@.view - > $@.new || (head -20 $@.new; false)
	mv $@.new $@

# BAD CASES
# Each read-back check must fail on its bad case: a layout short of one cell, an abstract without one of the
# chip's pins, parasitics of a single net, fast and slow models with the same clock-to-output, and constraints
# that name a port the netlist lacks. The parasitics are read with the routed database, which must exist.
CASES := tests/cases
check-views-cases: $(B)/final/haramosh.odb
	@mkdir -p $(V)/cases
	! python3 flow/check_gds_view.py --gds $(CASES)/views_gds_bad/haramosh.cif \
	    --manifest $(CASES)/views_gds_bad/manifest.txt --report $(V)/cases/gds.rpt > $(V)/cases/gds.log 2>&1
	grep -q "sg13g2_dfrbpq_1 1 of 2" $(V)/cases/gds.log
	! VIEWS_DIR=$(CASES)/views_lef_bad VIEW_MANIFEST=$(CASES)/views_lef_bad/manifest.txt VIEW_CHECK_DIR=$(V)/cases \
	    VIEW_NETLIST=haramosh.v $(call run_layout,flow/check_views.tcl) > $(V)/cases/lef.log 2>&1
	grep -q "signal pins of .*: q missing" $(V)/cases/lef.log
	! VIEWS_DIR=$(CASES)/views_spef_bad VIEW_CHECK_DIR=$(V)/cases VIEW_CORNER=slow_1p08V_125C \
	    $(call run_layout,flow/view_model.tcl) > $(V)/cases/spef.log 2>&1
	grep -q "views_spef_bad/haramosh_rcmax.spef \(has no parasitics for\|leaves drivers partly without parasitics\)" $(V)/cases/spef.log
	! VIEWS_DIR=$(CASES)/views_lib_bad VIEW_MANIFEST=$(CASES)/views_lib_bad/manifest.txt VIEW_CHECK_DIR=$(V)/cases \
	    VIEW_BOARD_SDC=$(CASES)/views_lib_bad/board.sdc $(call run_timer,flow/check_liberty_views.tcl) \
	    > $(V)/cases/liberty.log 2>&1
	grep -q "q is reached at .* at fast_1p32V_m40C, not sooner" $(V)/cases/liberty.log
	! VIEWS_DIR=$(CASES)/views_sdc_bad VIEW_CHECK_DIR=$(V)/cases VIEW_SDC=$(CASES)/views_sdc_bad/haramosh_func.sdc \
	    VIEW_REPORT=$(V)/cases/sdc.rpt $(call run_timer,flow/check_sdc_views.tcl) > $(V)/cases/sdc.log 2>&1
	grep -q "haramosh_func.sdc does not read cleanly" $(V)/cases/sdc.log
	@echo "view checks: each bad case fails, as it must"

views: $(VIEW_FILES) $(VIEW_CHECKS) check-views-cases
	@grep -h "^top\|^placed\|^seal" $(V)/check/gds.rpt
	@grep -h "^abstract\|^netlist\|^supplies" $(V)/check/router_*.rpt
	@grep -h "arrival at outputs" $(V)/check/liberty.rpt
	@echo "written SDC of $(MODES) time as the constraints of each mode"

.SECONDARY: $(foreach mode,$(MODES),$(V)/check/sdc_$(mode).view.rpt $(V)/check/sdc_$(mode).own.rpt)
.PHONY: views check-views-cases

# COMPARISON WITH AN EARLIER RELEASE
# make views-compare OLD_VIEWS=DIR lists each view of this build as equal to the view of the same name in DIR,
# or with the count of lines that differ (the GDS only as equal or not), so that the releases page can say which
# views the integrator takes again. A view missing on either side stops it.
views-compare:
	@test -d "$(OLD_VIEWS)" || (echo "views-compare: OLD_VIEWS='$(OLD_VIEWS)' is not a folder of views"; false)
	@for view in $(patsubst $(V)/%,%,$(VIEW_FILES)); do \
	    for side in $(V) $(OLD_VIEWS); do \
	        test -s $$side/$$view || { echo "views-compare: $$side/$$view is missing"; exit 1; }; \
	    done; \
	    if cmp -s $(V)/$$view $(OLD_VIEWS)/$$view; then echo "equal    $$view"; \
	    elif [ $${view##*.} = gds ]; then echo "differs  $$view"; \
	    else echo "differs  $$view  $$(diff $(V)/$$view $(OLD_VIEWS)/$$view | grep -c '^[<>]') lines"; fi; \
	done

.PHONY: views-compare
