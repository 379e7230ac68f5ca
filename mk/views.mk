# HAND-OFF VIEWS
# make views writes the routed chip's views into build/views.
VIEWS_DIR ?= build/views
V := $(VIEWS_DIR)
export VIEWS_DIR
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_SETTINGS := flow/view_settings.tcl $(SETTINGS)

VIEW_DATABASE := $(V)/haramosh.lef $(V)/haramosh.v $(V)/haramosh_pwr.v $(V)/haramosh_rcmin.spef \
	$(V)/haramosh_rcnom.spef $(V)/haramosh_rcmax.spef
VIEW_SDCS := $(foreach mode,$(MODES),$(V)/haramosh_$(mode).sdc)
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(V)/haramosh_$(corner).lib)
VIEW_FILES := $(V)/haramosh.gds $(VIEW_DATABASE) $(VIEW_SDCS) $(VIEW_LIBS)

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

views: $(VIEW_FILES)

.PHONY: views
