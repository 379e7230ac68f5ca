# SIGN-OFF
# make signoff rebuilds the chip to its GDS and hand-off views from this checkout, runs the sign-off command on
# it, then the project's own checks on the routed netlist. The command's verdict decides the exit status; a
# failing own check fails it too.
SIGNOFF_OUT ?= build/signoff/full
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
CHECKS := build/checks

# The release allows 250 ps between any two clk registers at either corner. SRAM clock pins, which are tapped
# early on purpose, and the clock gates are no registers here.
CLOCK_SKEW_LIMIT_PS ?= 250

# ELECTROMIGRATION
# The grid is solved at the workload's power from sign-off's own power step, so check-em reads sign-off's
# output. The bad case is a strap whose 2 um TopMetal1 piece carries 30 mA, twice its derated limit.
EM_DB ?= $(B)/final/haramosh.odb
EM_DIR := $(CHECKS)/em
TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef

check-em-case:
	@mkdir -p $(CHECKS)
	python3 scripts/check_em.py tests/cases/em_excess --lef $(TECH_LEF) \
	    --signoff-report tests/cases/em_excess/report.json > $(CHECKS)/em_excess.rpt; test $$? -eq 1
	grep -q '^FAIL VDD TopMetal1 ' $(CHECKS)/em_excess.rpt
	@echo "check_em: the bad case fails, as it must"

check-em: $(EM_DB) check-em-case
	rm -rf $(EM_DIR)
	@mkdir -p $(EM_DIR)
	EM_DB=$(EM_DB) EM_POWER=$(SIGNOFF_OUT)/power/instances.tsv EM_DIR=$(EM_DIR) \
	    $(call run_layout,scripts/em_grid.tcl) > $(CHECKS)/em_grid.log 2>&1 || (tail -20 $(CHECKS)/em_grid.log; false)
	python3 scripts/check_em.py $(EM_DIR) --lef $(TECH_LEF) --signoff-report $(SIGNOFF_OUT)/report.json \
	    --report $(CHECKS)/em_final.rpt

# The bad case is a report whose clk registers lie 312 ps apart at the slow corner.
check-clock-case:
	@mkdir -p $(CHECKS)
	! python3 scripts/clock_check.py tests/cases/clock_skew_bad/clock.rpt --max-clk-skew-ps $(CLOCK_SKEW_LIMIT_PS) \
	    > $(CHECKS)/clock_skew_bad.log
	grep -q "clk register skew at slow is 312.0 ps" $(CHECKS)/clock_skew_bad.log
	@echo "clock_check: the bad case fails, as it must"

checks-final: $(B)/final/haramosh.odb check-em check-clock-case
	@mkdir -p $(CHECKS)
	python3 scripts/scan_shift_sim.py $(B)/final/haramosh.v $(B)/cts/chains.rpt --work $(CHECKS)/scan_final
	python3 scripts/xprop_sim.py --work $(CHECKS)/xprop_rtl
	python3 scripts/xprop_sim.py --netlist $(B)/final/haramosh.v --work $(CHECKS)/xprop_final
	python3 scripts/check_sram_paths.py $(B)/final/haramosh.v --report $(CHECKS)/sram_paths_final.rpt
	! python3 scripts/check_sram_paths.py tests/cases/sram_bist_mux/haramosh.v --memories u_core.u_es0.u_mem > /dev/null
	python3 scripts/check_sram_paths.py tests/cases/sram_bist_shared/haramosh.v --memories u_core.u_es0.u_mem,u_core.u_es1.u_mem \
	    | grep -q 'drives the BIST pins of u_core.u_es0.u_mem, u_core.u_es1.u_mem'
	CLOCK_DB=$(B)/final/haramosh.odb CLOCK_SPEF=$(B)/final/haramosh.spef CLOCK_REPORT=$(CHECKS)/clock_final.rpt \
	    $(call run_layout,scripts/clock_report.tcl) > $(CHECKS)/clock_final.log 2>&1
	python3 scripts/clock_check.py $(CHECKS)/clock_final.rpt --max-clk-skew-ps $(CLOCK_SKEW_LIMIT_PS)

signoff: layout views
	signoff run signoff/haramosh.toml -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS); verdict=$$?; \
	    $(MAKE) checks-final check-gds-xor-case && exit $$verdict

# POWER BREAKDOWN
# Sign-off's power run split by unit and by group, with the enable duty of each clock gate and the registers
# that no gate serves. It reads the instance powers and the workload activity of a sign-off run.
POWER_OUT ?= $(SIGNOFF_OUT)

power-breakdown: $(B)/final/haramosh.odb
	@test -s $(POWER_OUT)/power/instances.tsv || (echo "no sign-off power run in $(POWER_OUT)"; false)
	@mkdir -p $(B)/reports
	python3 scripts/power_breakdown.py $(B)/final/haramosh.v $(POWER_OUT) --report $(B)/reports/power_breakdown.rpt

# CLOCK TREE ON SIGN-OFF'S EXTRACTION
# The clock tree report timed on the sign-off command's own extraction of each corner, from its last run, so
# that the root arrivals are held against the balance on the wires that sign-off judges.
SIGNOFF_SPEF_SLOW := $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
SIGNOFF_SPEF_FAST := $(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef

$(B)/reports/final.clock_tree_signoff.rpt: $(B)/final/haramosh.odb scripts/clock_tree_report.tcl $(SDC) \
	    $(SIGNOFF_SPEF_SLOW) $(SIGNOFF_SPEF_FAST)
	@mkdir -p $(@D)
	CLOCK_TREE_STAGE=final CLOCK_TREE_REPORT=$@ CLOCK_TREE_SPEF_SLOW=$(SIGNOFF_SPEF_SLOW) \
	    CLOCK_TREE_SPEF_FAST=$(SIGNOFF_SPEF_FAST) $(call run_layout,scripts/clock_tree_report.tcl) \
	    > $(@D)/final.clock_tree_signoff.log 2>&1 || (tail -30 $(@D)/final.clock_tree_signoff.log; false)

clock-tree-report-signoff: $(B)/reports/final.clock_tree_signoff.rpt

.PHONY: checks-final check-em check-em-case check-clock-case signoff power-breakdown clock-tree-report-signoff
