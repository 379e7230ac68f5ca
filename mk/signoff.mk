# SIGN-OFF
# make signoff rebuilds the chip to its GDS and hand-off views from this checkout, runs the sign-off command on
# it, then the project's own checks on the routed netlist. The command's verdict decides the exit status; a
# failing own check fails it too.
SIGNOFF_OUT ?= build/signoff/full
CHECKS := build/checks

# The tree builder aims at 200 ps of skew; 250 ps holds the routed tree near that aim.
CLOCK_SKEW_LIMIT_PS ?= 250

checks-final: $(B)/final/haramosh.odb
	@mkdir -p $(CHECKS)
	python3 scripts/scan_shift_sim.py $(B)/final/haramosh.v $(B)/stitch/chains.rpt --work $(CHECKS)/scan_final
	python3 scripts/xprop_sim.py --work $(CHECKS)/xprop_rtl
	python3 scripts/xprop_sim.py --netlist $(B)/final/haramosh.v --work $(CHECKS)/xprop_final
	python3 scripts/check_sram_paths.py $(B)/final/haramosh.v --report $(CHECKS)/sram_paths_final.rpt
	! python3 scripts/check_sram_paths.py tests/cases/sram_bist_mux/haramosh.v --memories u_core.u_es0.u_mem > /dev/null
	CLOCK_DB=$(B)/final/haramosh.odb CLOCK_SPEF=$(B)/final/haramosh.spef CLOCK_REPORT=$(CHECKS)/clock_final.rpt \
	    $(call run_layout,scripts/clock_report.tcl) > $(CHECKS)/clock_final.log 2>&1
	python3 scripts/clock_check.py $(CHECKS)/clock_final.rpt --max-clk-skew-ps $(CLOCK_SKEW_LIMIT_PS)

signoff: layout views
	signoff run signoff/haramosh.toml -j $(THREADS) --out $(SIGNOFF_OUT); verdict=$$?; \
	    $(MAKE) checks-final && exit $$verdict

.PHONY: checks-final signoff
