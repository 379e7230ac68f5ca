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

.PHONY: all ci flow-ci check-floorplan-case synth floorplan scan pdn place stitch fanout dplace picture reports fanout-report check-floorplan equivalence equivalence-rewrite early clean FORCE
.PHONY: cts groute droute eco route final gds layout final-picture check-collide-case
.PHONY: clock-picture trunk-picture die-picture pad-table pad-table-case check-pad-table hold-report clock-tree-report bond-wires
.PHONY: check-area-case check-wide-space-case
all: dplace picture reports check-floorplan
ci: check-floorplan equivalence early check-pad-table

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
$(eval $(call layout_stage,scan,$(B)/floorplan/haramosh.odb flow/spares.tcl,scan_swap))
$(eval $(call layout_stage,pdn,$(B)/scan/haramosh.odb,pdn))
$(eval $(call layout_stage,place,$(B)/pdn/haramosh.odb,place))
$(eval $(call layout_stage,stitch,$(B)/place/haramosh.odb,scan_stitch))
$(eval $(call layout_stage,fanout,$(B)/stitch/haramosh.odb flow/fanout_nets.tcl,scan_tree))
$(eval $(call layout_stage,dplace,$(B)/fanout/haramosh.odb,detail_place))
$(eval $(call layout_stage,cts,$(B)/dplace/haramosh.odb flow/clock_tree.tcl flow/clock_trunk.tcl flow/scan_leaf.tcl $(TRUNK_EXTRACT),cts))
$(eval $(call layout_stage,groute,$(B)/cts/haramosh.odb flow/clock_trunk.tcl flow/reset_rule.tcl flow/fanout_nets.tcl,global_route))
$(eval $(call layout_stage,droute,$(B)/groute/haramosh.odb flow/clock_trunk.tcl $(ROUTE_REPAIR),detail_route))
$(eval $(call layout_stage,eco,$(B)/droute/haramosh.odb flow/clock_trunk.tcl,hold_eco))
$(eval $(call layout_stage,final,$(B)/eco/haramosh.odb flow/clock_trunk.tcl,final))
route: groute droute

# GDS
# The cells, pads and SRAMs are the kit's layouts, the bond pad that of the flow platform whose LEF the floorplan
# placed. The seal ring and the Activ, GatPoly and TopMetal fill come from the kit's scripts. Without the Activ
# and GatPoly fill the die has too little of either layer. That fill takes about 16 minutes at this size, far
# more than the rest. Metal1 to Metal5 get our own fill, because the kit's squares fit too rarely between the
# wires of the logic to reach the 25% that every 800 um window needs.
KIT := $(PDK_ROOT)/ihp-sg13g2
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SCRIPTS := $(KIT)/libs.tech/klayout/tech/scripts
SRAMS := RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
LEF_FILES := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(PLATFORM)/lef/sg13g2_io.lef \
	$(PLATFORM)/lef/bondpad_70x70.lef $(foreach sram,$(SRAMS),$(KIT)/libs.ref/sg13g2_sram/lef/$(sram).lef)
GDS_FILES := $(KIT)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/libs.ref/sg13g2_io/gds/sg13g2_io.gds \
	$(PLATFORM)/gds/bondpad_70x70.gds $(foreach sram,$(SRAMS),$(KIT)/libs.ref/sg13g2_sram/gds/$(sram).gds)
KLAYOUT_KIT := PDK_ROOT=$(PDK_ROOT) PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT)/libs.tech/klayout klayout -n sg13g2 -zz

# The seal ring cell takes its width along y and its height along x, so the die's sides are passed crossed.
$(B)/final/haramosh.gds: $(B)/final/haramosh.odb flow/stream.py flow/metal_fill.py
	python3 flow/stream.py --def $(B)/final/haramosh.def --top haramosh --map $(PLATFORM)/sg13g2.map \
	    $(foreach lef,$(LEF_FILES),--lef $(lef)) $(foreach gds,$(GDS_FILES),--gds $(gds)) \
	    --out $(B)/final/merged.gds > $(B)/final/gds.log 2>&1 || (tail $(B)/final/gds.log; false)
	width=$$(awk '/^DIEAREA/ {print $$7 / 1000}' $(B)/final/haramosh.def); \
	height=$$(awk '/^DIEAREA/ {print $$8 / 1000}' $(B)/final/haramosh.def); \
	$(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$$height -rd height=$$width \
	    -rd input=$(B)/final/merged.gds -rd output=$(B)/final/sealed.gds >> $(B)/final/gds.log 2>&1 \
	    || (tail $(B)/final/gds.log; false)
	$(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/filler.py -rd no_metal -rd output_file=$(B)/final/filled.gds \
	    $(B)/final/sealed.gds >> $(B)/final/gds.log 2>&1 || (tail $(B)/final/gds.log; false)
	@test -s $(B)/final/sealed.gds && test -s $(B)/final/filled.gds
	python3 flow/metal_fill.py --input $(B)/final/filled.gds --output $(B)/final/metal.gds --top haramosh \
	    --threads $(THREADS) >> $(B)/final/gds.log 2>&1 || (tail $(B)/final/gds.log; false)
	mv $(B)/final/metal.gds $@
	rm -f $(B)/final/merged.gds $(B)/final/sealed.gds $(B)/final/filled.gds
gds: $(B)/final/haramosh.gds

$(B)/final/haramosh.png: $(B)/final/haramosh.odb flow/route_picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -gui -exit flow/route_picture.tcl > $(B)/final/picture.log 2>&1
	@test -s $@ && test -s $(B)/final/haramosh_small.png
final-picture: $(B)/final/haramosh.png

# The clock structure alone, drawn from the final DEF: trunk, clusters, taps and pads over the leaf nets.
$(B)/final/clock_tree.png: $(B)/final/haramosh.odb flow/clock_picture.py
	python3 flow/clock_picture.py --def $(B)/final/haramosh.def \
	    $(foreach sram,$(SRAMS),--lef $(KIT)/libs.ref/sg13g2_sram/lef/$(sram).lef) --out $@
	@test -s $@

# The trunk alone, each region tap labelled with its arrival at the slow corner by the final clock tree report.
$(B)/final/clock_trunk.png: $(B)/reports/final.clock_tree.rpt flow/clock_picture.py
	awk '/^REGION TAPS/ {found = 1; next} found && NF == 0 {exit} found && $$1 != "tap" {print}' $< \
	    > $(B)/final/tap_arrivals.txt
	@test -s $(B)/final/tap_arrivals.txt
	python3 flow/clock_picture.py --def $(B)/final/haramosh.def \
	    $(foreach sram,$(SRAMS),--lef $(KIT)/libs.ref/sg13g2_sram/lef/$(sram).lef) \
	    --trunk $(B)/cts/trunk_nets.txt --arrivals $(B)/final/tap_arrivals.txt --out $@
	@test -s $@
trunk-picture: $(B)/final/clock_trunk.png

# The picture of the clock structure in doc/ is the trunk alone, with its taps' arrivals.
clock-picture: $(B)/final/clock_trunk.png
	cp $< doc/clock_tree.png

layout: gds final-picture

# INTEGRATION NOTES
# The die picture can be drawn from the final DEF of any build, e.g. DIE_DEF=<kept run>/flow/final/haramosh.def.
DIE_DEF ?= $(B)/final/haramosh.def
DIE_PICTURE ?= doc/die_pads.png
DIE_PICTURE_WIDTH ?= 1800
die-picture:
	@test -s $(DIE_DEF) || (echo "no final DEF at $(DIE_DEF)"; false)
	python3 flow/die_picture.py --def $(DIE_DEF) $(foreach lef,$(LEF_FILES),--lef $(lef)) --out $(DIE_PICTURE) \
	    --width $(DIE_PICTURE_WIDTH)

pad-table:
	python3 scripts/pad_table.py --out doc/pad_table.rst

# Bond pad centres of 1.5 and of this layout, and the wire to each lead of a 64-pad QFN of 0.5 mm pitch whose
# lead ends stand 4.1 mm from its centre (a 9 x 9 mm body with 0.4 mm leads).
bond-wires: $(B)/final/haramosh.def
	python3 scripts/bond_wires.py --def $(B)/final/haramosh.def --old-def $(RELEASE_1V5_DIR)/build/flow/final/haramosh.def \
	    --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef --pitch 500 --lead-end 4100 --out doc/bond_wires.rst

# Each bad case must fail for its own reason: a pin without a port delay, and a pad cell the table does not know.
pad-table-case:
	@mkdir -p build/checks
	! python3 scripts/pad_table.py --mode func=tests/cases/pad_table_bad/func.sdc \
	    --out build/checks/pad_table_bad.rst > build/checks/pad_table_delay.log
	grep -q "has no input delay in func" build/checks/pad_table_delay.log
	! python3 scripts/pad_table.py --floorplan tests/cases/pad_table_bad/floorplan.tcl \
	    --top tests/cases/pad_table_bad/haramosh.sv --mode func=tests/cases/pad_table_bad/bidir.sdc \
	    --out build/checks/pad_table_bad.rst > build/checks/pad_table_cell.log
	grep -q "which the table does not know" build/checks/pad_table_cell.log
	@echo "pad_table: both bad cases fail, as they must"

check-pad-table: pad-table-case
	python3 scripts/pad_table.py --check

# TOPMETAL2 SPACE BESIDE WIDE LINES
# Sign-off runs signoff/rules/tm2_wide_space.drc on the GDS as one of the project's own decks. Its cases must each
# give the markers that the rule asks for, and a missing GDS must fail.
WIDE_SPACE_OUT := build/checks/tm2_wide_space
wide_space_deck = klayout -b -r signoff/rules/tm2_wide_space.drc -rd input=$(abspath $(1)) -rd top_cell=tm2_cases \
	-rd report=$(abspath $(2))

check-wide-space-case:
	@mkdir -p $(WIDE_SPACE_OUT)
	python3 tests/cases/tm2_wide_space/cases.py make $(WIDE_SPACE_OUT)/cases.gds
	$(call wide_space_deck,$(WIDE_SPACE_OUT)/cases.gds,$(WIDE_SPACE_OUT)/cases.lyrdb) > $(WIDE_SPACE_OUT)/cases.log 2>&1
	python3 tests/cases/tm2_wide_space/cases.py check $(WIDE_SPACE_OUT)/cases.lyrdb
	rm -f $(WIDE_SPACE_OUT)/missing.lyrdb
	! $(call wide_space_deck,$(WIDE_SPACE_OUT)/missing.gds,$(WIDE_SPACE_OUT)/missing.lyrdb) > $(WIDE_SPACE_OUT)/missing.log 2>&1
	test ! -e $(WIDE_SPACE_OUT)/missing.lyrdb
	@echo "tm2_wide_space: every case gives its markers and a missing GDS fails, as they must"

# BENCH CASE
# Bench run collide must fail on a register file in which an ALARM clear wins over an event in the same cycle.
# That file is made from rtl/regs.sv by the edit in tests/cases/collide_clear_wins.
CASE_OUT := build/checks/collide_case
CASE_MODELS := $(addprefix $(KIT)/libs.ref/,sg13g2_stdcell/verilog/sg13g2_stdcell.v sg13g2_stdcell/verilog/sg13g2_udp.v \
	sg13g2_io/verilog/sg13g2_io.v $(foreach sram,$(SRAMS),sg13g2_sram/verilog/$(sram).v) \
	sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
CASE_SOURCES := $(filter-out rtl/regs.sv,$(RTL)) $(CASE_OUT)/regs.sv tb/haramosh_tb_pkg.sv \
	tb/ds3_source.sv tb/bus_monitor.sv tb/spi_host.sv tb/haramosh_tb.sv

check-collide-case:
	@mkdir -p $(CASE_OUT)
	sed -f tests/cases/collide_clear_wins/clear_wins.sed rtl/regs.sv > $(CASE_OUT)/regs.sv
	! cmp -s rtl/regs.sv $(CASE_OUT)/regs.sv
	@printf '%s\n' +define+FUNCTIONAL $(CASE_MODELS) $(abspath $(CASE_SOURCES)) > $(CASE_OUT)/sources.f
	cd $(CASE_OUT) && $(CURDIR)/tools/sim.sh haramosh_tb sources.f +test=collide +period_ns=7.142 > sim.log 2>&1; \
	    grep -q "ERROR ALARM clear sweep" sim.log && grep -q "BENCH FAIL" sim.log
	@echo "collide: the bench fails on the bad register file, as it must"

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

# FANOUT TREES
# Sinks, depth and shift-mode insertion of scan_en, test_mode and the synchronised resets, for any stage.
$(B)/reports/%.fanout.rpt: $(B)/%/haramosh.odb scripts/fanout_report.tcl flow/fanout_nets.tcl $(SDC)
	@mkdir -p $(@D)
	FANOUT_STAGE=$* FANOUT_REPORT=$@ $(call run_layout,scripts/fanout_report.tcl) > $(@D)/$*.fanout.log 2>&1 \
	    || (tail -30 $(@D)/$*.fanout.log; false)
fanout-report: $(B)/reports/dplace.fanout.rpt

# HOLD BUFFERS AND CLOCK TREES
# Measurements of a routed stage: the hold buffers by path class, scene and stage of origin, each clock tree
# by part and corner, and the clock network's share of the power at the typical corner.
POWER_ACTIVITY ?= 0.1

$(B)/reports/%.hold.rpt: $(B)/%/haramosh.odb scripts/hold_report.tcl $(SDC)
	@mkdir -p $(@D)
	HOLD_STAGE=$* HOLD_REPORT=$@ $(call run_layout,scripts/hold_report.tcl) > $(@D)/$*.hold.log 2>&1 \
	    || (tail -30 $(@D)/$*.hold.log; false)

# Hold slack of every endpoint in shift at the fast corner, binned, with the endpoints below 0.06 ns.
$(B)/reports/%.shift_hold.rpt: $(B)/%/haramosh.odb scripts/hold_histogram.tcl $(SDC)
	@mkdir -p $(@D)
	HOLD_STAGE=$* HOLD_SCENE=shift_fast HOLD_LIMIT=0.06 HOLD_REPORT=$@ $(call run_layout,scripts/hold_histogram.tcl) \
	    > $(@D)/$*.shift_hold.log 2>&1 || (tail -30 $(@D)/$*.shift_hold.log; false)

$(B)/reports/%.clock_tree.rpt: $(B)/%/haramosh.odb scripts/clock_tree_report.tcl $(SDC)
	@mkdir -p $(@D)
	CLOCK_TREE_STAGE=$* CLOCK_TREE_REPORT=$@ $(call run_layout,scripts/clock_tree_report.tcl) > $(@D)/$*.clock_tree.log 2>&1 \
	    || (tail -30 $(@D)/$*.clock_tree.log; false)

$(B)/reports/%.clock_power.rpt: $(B)/%/haramosh.odb scripts/clock_power.tcl $(SDC)
	@mkdir -p $(@D)
	POWER_STAGE=$* POWER_REPORT=$@ POWER_ACTIVITY=$(POWER_ACTIVITY) $(call run_layout,scripts/clock_power.tcl) \
	    > $(@D)/$*.clock_power.log 2>&1 || (tail -30 $(@D)/$*.clock_power.log; false)

hold-report: $(B)/reports/final.hold.rpt $(B)/reports/final.shift_hold.rpt
clock-tree-report: $(B)/reports/final.clock_tree.rpt $(B)/reports/final.clock_power.rpt

# CHECKS
# The bad case must fail the floorplan check, or the check itself is broken.
HELD_CASE := $(B)/checks/bench_held
check-floorplan-case:
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad/haramosh.def \
	    --start-def tests/cases/floorplan_bad/haramosh.def \
	    --chains tests/cases/floorplan_bad/chains.rpt --settings tests/cases/floorplan_bad/config.tcl > /dev/null
	@echo "check_floorplan: the bad case fails, as it must"
	python3 tests/cases/bench_held/make_copies.py design.json $(HELD_CASE)
	for copy in drop_run extra_run drop_test first_test drop_flag add_flag change_seed; do \
	    ! python3 scripts/check_floorplan.py --design $(HELD_CASE)/$$copy.json --bench-runs signoff/bench_runs.json \
	        > $(HELD_CASE)/$$copy.log || exit 1; \
	    grep -q "^FAIL bench" $(HELD_CASE)/$$copy.log || exit 1; \
	done
	python3 scripts/check_floorplan.py --design $(HELD_CASE)/add_test.json --bench-runs signoff/bench_runs.json \
	    > $(HELD_CASE)/add_test.log
	grep -q "added tests: .*5 +loop" $(HELD_CASE)/add_test.log
	@echo "check_floorplan: every bench copy that drops or changes a held run fails, and the added test passes"

# The area report gives a cell that drives no load a row of its own, and stops on any other cell without a unit.
AREA_CASE := $(B)/checks/area
check-area-case:
	@mkdir -p $(AREA_CASE)
	python3 scripts/area_report.py --synthesis tests/cases/area_unloaded_tap/synthesis.v \
	    --scan tests/cases/area_unloaded_tap/scan.def --routed tests/cases/area_unloaded_tap/routed.def \
	    --out $(AREA_CASE)/unloaded_tap.rpt > /dev/null
	grep -q "^unloaded clk_trunk_0_1 .* 23.6 " $(AREA_CASE)/unloaded_tap.rpt
	! python3 scripts/area_report.py --synthesis tests/cases/area_unloaded_tap/synthesis.v \
	    --scan tests/cases/area_unloaded_tap/scan.def --routed tests/cases/area_no_unit/routed.def \
	    --out $(AREA_CASE)/no_unit.rpt > $(AREA_CASE)/no_unit.log
	grep -q "FAIL: rebuffer5 (sg13g2_buf_1) has no unit" $(AREA_CASE)/no_unit.log
	@echo "area_report: the unloaded tap gets its own row and the cell without a unit fails, as it must"

check-floorplan: $(B)/dplace/haramosh.odb check-floorplan-case
	python3 scripts/check_floorplan.py --def $(B)/dplace/haramosh.def --start-def $(B)/scan/haramosh.def \
	    --chains $(B)/stitch/chains.rpt --settings $(SETTINGS) --design design.json --bench-runs signoff/bench_runs.json \
	    --report $(B)/reports/check_floorplan.rpt

equivalence: $(B)/dplace/haramosh.odb
	$(call run_equiv,$(B)/dplace/haramosh.v,$(B)/equiv,$(B)/synth/stages) $(RTL)

# The synthesis netlist against the RTL of commit 94958a5, which holds the fixes of release 1.3 and is proved equal
# to it. The two differ by design at the bus output registers, whose clear now comes through a synchroniser in
# ACLK, so the checker's verdict and the registers that it finds without a partner are printed, not judged.
REWRITE := 94958a561694f57187e84200d3d7cbf038c35be4
REWRITE_RTL := $(B)/rewrite

equivalence-rewrite: $(B)/synth/haramosh.v
	rm -rf $(REWRITE_RTL) && mkdir -p $(REWRITE_RTL)
	git archive $(REWRITE) rtl | tar -x -C $(REWRITE_RTL)
	$(call run_equiv_rtl,$(B)/synth/haramosh.v,$(B)/equiv_rewrite,$(B)/synth/stages) \
	    $(REWRITE_RTL)/rtl/haramosh_pkg.sv $$(ls $(REWRITE_RTL)/rtl/*.sv | grep -v _pkg.sv) \
	    > $(B)/equiv_rewrite.log 2>&1; echo "exit $$?" >> $(B)/equiv_rewrite.log
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1]))["diagnosis"]; \
	    [print("without partner:", u["design"], u["register"]) for u in d["unmatched"]]; \
	    [print(note) for note in d["notes"]]' $(B)/equiv_rewrite/rtl/report.json >> $(B)/equiv_rewrite.log
	cat $(B)/equiv_rewrite.log

early: $(B)/dplace/haramosh.odb
	signoff run signoff/haramosh.toml -j $(THREADS) --early $(B)/dplace/haramosh.def

clean:
	rm -rf $(B) $(V)
include mk/signoff.mk
include mk/views.mk
include mk/frozen.mk
include mk/metal_only.mk
include mk/reset.mk
include mk/unit_equiv.mk
include mk/eco_trial.mk
