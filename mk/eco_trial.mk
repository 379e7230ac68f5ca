# SPARE REGISTER TRIAL
# A metal-only change that takes a spare register, run on a routed database and checked as a release would be.
# It is a trial and no release: the layout stays in its own folder and rtl/ keeps the RTL of the database.
# The database is that of this checkout unless ECO_TRIAL_FROM names another build/flow folder, e.g.
# make eco-trial ECO_TRIAL_FROM=<kept build>/flow
ECO_TRIAL_FROM ?= $(B)
ECO_TRIAL_CASE ?= tests/cases/eco_spare_flop
ECO_TRIAL_CHANGES ?= $(ECO_TRIAL_CASE)/changes.tcl
ECO_TRIAL_PATCHES ?= $(sort $(wildcard $(ECO_TRIAL_CASE)/*.patch))
TRIAL := build/eco_trial
ECO_TRIAL_ENV = FLOW_OUT=$(TRIAL)/start ECO_OUT=$(TRIAL) ECO_CHANGES=$(ECO_TRIAL_CHANGES)
ECO_TRIAL_NETS := --nets $(TRIAL)/rewire/changed_nets.txt --pins $(TRIAL)/rewire/pin_shapes.txt

# START
# The stages that the scripts read are copied, so that a later build of the flow cannot change them under the trial.
ECO_TRIAL_START := final/haramosh.odb final/haramosh.def final/haramosh.v final/haramosh.slow.spef \
	final/haramosh.fast.spef scan/spares.rpt cts/chains.rpt

# The copy is made again when the source folder or its database changes, judged by path, size and time, so that
# make never takes the source for a target of this checkout's flow.
$(TRIAL)/start/source: FORCE
	@mkdir -p $(@D)
	@echo "$(abspath $(ECO_TRIAL_FROM)) $$(stat -c '%s %Y' $(ECO_TRIAL_FROM)/final/haramosh.odb 2>&1)" | cmp -s - $@ \
	    || echo "$(abspath $(ECO_TRIAL_FROM)) $$(stat -c '%s %Y' $(ECO_TRIAL_FROM)/final/haramosh.odb 2>&1)" > $@

$(TRIAL)/start/final/haramosh.odb: $(TRIAL)/start/source
	@for file in $(ECO_TRIAL_START); do test -s $(ECO_TRIAL_FROM)/$$file || { echo "no $$file in $(ECO_TRIAL_FROM)"; exit 1; }; done
	rm -rf $(TRIAL)/start/final $(TRIAL)/start/scan $(TRIAL)/start/cts && mkdir -p $(TRIAL)/start/final $(TRIAL)/start/scan $(TRIAL)/start/cts
	@for file in $(ECO_TRIAL_START); do cp $(ECO_TRIAL_FROM)/$$file $(TRIAL)/start/$$file; done
	sha256sum $(TRIAL)/start/final/haramosh.def

# The start GDS is the source folder's where it has one. Otherwise it is made from the start DEF by the flow's
# own recipe, in a make of its own whose build folder is the copy, which takes about 20 minutes.
START_GDS := $(TRIAL)/start/gds/haramosh.gds

$(START_GDS): $(TRIAL)/start/final/haramosh.odb
	@mkdir -p $(@D)
	if test -s $(ECO_TRIAL_FROM)/final/haramosh.gds; then cp $(ECO_TRIAL_FROM)/final/haramosh.gds $@; else \
	    $(MAKE) FLOW_OUT=$(TRIAL)/start -o $(TRIAL)/start/final/haramosh.odb $(TRIAL)/start/final/haramosh.gds && \
	    mv $(TRIAL)/start/final/haramosh.gds $@; fi

# REWIRING, TRIM, ROUTE AND SPLICE
$(TRIAL)/rewire/haramosh.def: $(TRIAL)/start/final/haramosh.odb $(ECO_TRIAL_CHANGES) flow/eco_rewire.tcl $(SETTINGS)
	@mkdir -p $(@D)
	$(ECO_TRIAL_ENV) $(call run_layout,flow/eco_rewire.tcl) > $(@D)/rewire.log 2>&1 || (tail -30 $(@D)/rewire.log; false)

$(TRIAL)/trim/haramosh.def: $(TRIAL)/rewire/haramosh.def flow/eco_def.py
	@mkdir -p $(@D)
	python3 flow/eco_def.py trim --start $(TRIAL)/start/final/haramosh.def --patched $< --tech-lef $(TECH_LEF) \
	    $(ECO_TRIAL_NETS) --gained $(TRIAL)/rewire/gained_pins.txt --changes $(ECO_TRIAL_CHANGES) \
	    --attach $(@D)/attach.txt --stubs $(@D)/stubs.txt --report $(@D)/trim.rpt --out $@.new
	mv $@.new $@

$(TRIAL)/route/scratch.def: $(TRIAL)/trim/haramosh.def flow/eco_route.tcl $(ECO_DETAILED_ROUTE)
	@mkdir -p $(@D)
	$(ECO_TRIAL_ENV) $(call run_layout,flow/eco_route.tcl) > $(@D)/route.log 2>&1 || (tail -30 $(@D)/route.log; false)

$(TRIAL)/route/route_check.rpt: $(TRIAL)/route/scratch.def flow/eco_def.py
	python3 flow/eco_def.py route-check --drc $(@D)/route_drc.rpt --released $(@D)/released.txt --out $@

$(TRIAL)/splice/haramosh.def: $(TRIAL)/route/route_check.rpt flow/eco_def.py
	@mkdir -p $(@D)
	python3 flow/eco_def.py splice --start $(TRIAL)/start/final/haramosh.def --patched $(TRIAL)/rewire/haramosh.def \
	    --trimmed $(TRIAL)/trim/haramosh.def --scratch $(TRIAL)/route/scratch.def --tech-lef $(TECH_LEF) $(ECO_TRIAL_NETS) \
	    --held $(TRIAL)/rewire/held_pins.txt --out $@.new
	mv $@.new $@

# FINAL DATABASE, TIMING AND REPORT
$(TRIAL)/start/timing.txt: $(TRIAL)/rewire/haramosh.def flow/eco_timing.tcl $(SDC)
	$(ECO_TRIAL_ENV) $(call run_layout,flow/eco_timing.tcl) > $(TRIAL)/start/timing.log 2>&1 \
	    || (tail -30 $(TRIAL)/start/timing.log; false)

$(TRIAL)/final/haramosh.def: $(TRIAL)/splice/haramosh.def flow/eco_final.tcl flow/eco_wiring.tcl flow/eco_timing.tcl \
	    $(WIRING_CHECK) $(SDC)
	@mkdir -p $(@D)
	$(ECO_TRIAL_ENV) $(call run_layout,flow/eco_final.tcl) > $(@D)/final.log 2>&1 || (tail -30 $(@D)/final.log; false)

$(TRIAL)/final/timing_check.rpt: $(TRIAL)/final/haramosh.def flow/eco_def.py
	python3 flow/eco_def.py timing-check --timing $(TRIAL)/final/timing.txt --out $@

$(TRIAL)/final/eco.rpt: $(TRIAL)/final/timing_check.rpt $(TRIAL)/start/timing.txt
	python3 flow/eco_def.py compare --start $(TRIAL)/start/final/haramosh.def --final $(TRIAL)/final/haramosh.def \
	    --tech-lef $(TECH_LEF) --nets $(TRIAL)/rewire/changed_nets.txt --changes $(ECO_TRIAL_CHANGES) \
	    --report $(TRIAL)/final/layers.rpt
	python3 flow/eco_def.py report --eco $(TRIAL) --out $@

eco-trial-layout: $(TRIAL)/final/eco.rpt
	@cat $<

# SCAN CHAINS
# The chains are traced again through the scan inputs of the final database and must list the flops of the
# tree stage's report in its order. The start database is traced too, so that a difference can only come from
# the change.
$(TRIAL)/start/chains.rpt: $(TRIAL)/start/final/haramosh.odb flow/eco_chains.tcl
	ECO_CHAINS_DB=$< ECO_CHAINS_REPORT=$@ $(call run_layout,flow/eco_chains.tcl) > $(TRIAL)/start/chains.log 2>&1 \
	    || (tail -20 $(TRIAL)/start/chains.log; false)

$(TRIAL)/final/chains.rpt: $(TRIAL)/final/haramosh.def flow/eco_chains.tcl
	ECO_CHAINS_DB=$(TRIAL)/final/haramosh.odb ECO_CHAINS_REPORT=$@ $(call run_layout,flow/eco_chains.tcl) \
	    > $(TRIAL)/final/chains.log 2>&1 || (tail -20 $(TRIAL)/final/chains.log; false)

eco-trial-chains: $(TRIAL)/start/chains.rpt $(TRIAL)/final/chains.rpt
	diff $(TRIAL)/start/cts/chains.rpt $(TRIAL)/start/chains.rpt
	diff $(TRIAL)/start/cts/chains.rpt $(TRIAL)/final/chains.rpt
	@echo "scan chains: the final database keeps the chains and their order"

eco-trial-scan: $(TRIAL)/final/haramosh.def
	python3 scripts/scan_shift_sim.py $(TRIAL)/final/haramosh.v $(TRIAL)/start/cts/chains.rpt --work $(TRIAL)/scan_shift

# GDS
# As for release 1.3: base layers, seal ring, the kit's fill and the metal fill of the unchanged metals come from
# the start GDS, and the metal fill is redone on the metals that the change list allows.
ECO_TRIAL_LAYERS ?= Metal1 Metal2 Metal3
ECO_TRIAL_MASKS ?= Metal1 Via1 Metal2 Via2 Metal3
ECO_TRIAL_GDS := $(TRIAL)/final/haramosh.gds

$(ECO_TRIAL_GDS): $(TRIAL)/final/haramosh.def $(START_GDS) flow/stream.py flow/eco_fill.py flow/metal_fill.py
	python3 flow/stream.py --def $< --top haramosh --map $(PLATFORM)/sg13g2.map \
	    $(foreach lef,$(LEF_FILES),--lef $(lef)) $(foreach gds,$(GDS_FILES),--gds $(gds)) \
	    --out $(@D)/merged.gds > $(@D)/gds.log 2>&1 || (tail $(@D)/gds.log; false)
	python3 flow/eco_fill.py take --input $(@D)/merged.gds --release $(START_GDS) \
	    --layers $(ECO_TRIAL_LAYERS) --top haramosh --output $(@D)/kept.gds >> $(@D)/gds.log 2>&1 \
	    || (tail $(@D)/gds.log; false)
	python3 flow/metal_fill.py --input $(@D)/kept.gds --output $(@D)/metal.gds --top haramosh \
	    --threads $(THREADS) >> $(@D)/gds.log 2>&1 || (tail $(@D)/gds.log; false)
	python3 flow/eco_fill.py finish --input $(@D)/metal.gds --top haramosh --output $@.new >> $(@D)/gds.log 2>&1 \
	    || (tail $(@D)/gds.log; false)
	mv $@.new $@
	rm -f $(@D)/merged.gds $(@D)/kept.gds $(@D)/metal.gds

eco-trial-xor: $(ECO_TRIAL_GDS)
	python3 scripts/gds_xor.py $(START_GDS) $< --allow $(ECO_TRIAL_MASKS) \
	    --layer-names $(LAYER_NAMES) --threads $(THREADS) --report $(TRIAL)/final/gds_xor.rpt

# FROZEN CHECK
# Sign-off's own check of the base layers, pins, pin order and outline against the start DEF.
eco-trial-frozen: $(ECO_TRIAL_GDS)
	signoff run $(ECO_TRIAL_CASE)/frozen.toml -j $(THREADS) --only frozen --out $(TRIAL)/signoff -v

# EQUIVALENCE
# The patched RTL is synthesised in a copy of rtl/, and the changed netlist goes to the checker with each taken
# register under the name of its RTL register, as the change list maps it. The checker takes it as a routed
# netlist, whose clock gates the clock tree stage has copied.
ECO_TRIAL_RTL_DIR := $(TRIAL)/src
ECO_TRIAL_RTL = $(ECO_TRIAL_RTL_DIR)/rtl/haramosh_pkg.sv \
	$(filter-out $(ECO_TRIAL_RTL_DIR)/rtl/haramosh_pkg.sv,$(sort $(wildcard $(ECO_TRIAL_RTL_DIR)/rtl/*.sv)))

$(ECO_TRIAL_RTL_DIR)/rtl/regs.sv: $(RTL) $(ECO_TRIAL_PATCHES)
	rm -rf $(ECO_TRIAL_RTL_DIR) && mkdir -p $(ECO_TRIAL_RTL_DIR)
	cp -r rtl $(ECO_TRIAL_RTL_DIR)/
	@test -n "$(ECO_TRIAL_PATCHES)" || (echo "no RTL patch in $(ECO_TRIAL_CASE)"; false)
	@for patch in $(ECO_TRIAL_PATCHES); do echo "patch $$patch"; patch -p1 -s -d $(ECO_TRIAL_RTL_DIR) < $$patch || exit 1; done

$(TRIAL)/synth/haramosh.v: $(ECO_TRIAL_RTL_DIR)/rtl/regs.sv tools/synth.tcl
	@mkdir -p $(@D)
	$(call run_synth,$(@D),constraints/func.sdc,$(ECO_TRIAL_RTL)) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)
	@cat $(@D)/logic_cells.rpt

$(TRIAL)/equiv_in/haramosh.v: $(TRIAL)/final/haramosh.def $(TRIAL)/synth/haramosh.v flow/eco_map.py
	@mkdir -p $(@D)
	python3 flow/eco_map.py --map $(TRIAL)/rewire/register_map.txt --synth $(TRIAL)/synth/haramosh.v \
	    --netlist $(TRIAL)/final/haramosh.v --out $@

eco-trial-equivalence: $(TRIAL)/equiv_in/haramosh.v
	$(call run_equiv_routed,$<,$(TRIAL)/equiv,$(TRIAL)/synth/stages) $(ECO_TRIAL_RTL)

# BAD CASES
# The rewiring must refuse a change list that moves the taken register's output off its chain net, the splice a
# rewired DEF with that fault, and the chain trace a final DEF with it. The timing check must refuse a table with
# one negative slack, the map a register that the synthesis netlist does not hold, the chain comparison a
# swapped pair, and the equivalence checker the changed netlist without the map.
ECO_TRIAL_BAD := $(TRIAL)/cases

eco-trial-cases: $(TRIAL)/final/eco.rpt $(TRIAL)/final/chains.rpt $(TRIAL)/equiv_in/haramosh.v
	@mkdir -p $(ECO_TRIAL_BAD)
	{ cat $(ECO_TRIAL_CHANGES); \
	  source=$$(awk '!/^ *#/ {for (i = 1; i < NF; i++) if ($$i == "-source") {print $$(i + 1); exit}}' $(ECO_TRIAL_CHANGES)); \
	  awk -v net=$$source '{gsub(/\\/, "", $$1); printf "eco_move output_off -fix bad -net %s -count 1 -pins {{%s} %s}\n", \
	      net, $$1, $$2}' $(TRIAL)/rewire/held_pins.txt; } > $(ECO_TRIAL_BAD)/changes_output_off.tcl
	! FLOW_OUT=$(TRIAL)/start ECO_OUT=$(ECO_TRIAL_BAD)/output_off ECO_CHANGES=$(ECO_TRIAL_BAD)/changes_output_off.tcl \
	    $(call run_layout,flow/eco_rewire.tcl) > $(ECO_TRIAL_BAD)/rewire.log 2>&1
	grep -q "has left its chain net" $(ECO_TRIAL_BAD)/rewire.log
	python3 $(ECO_TRIAL_CASE)/move_output.py --held $(TRIAL)/rewire/held_pins.txt --def $(TRIAL)/rewire/haramosh.def \
	    --out $(ECO_TRIAL_BAD)/moved_q.def
	! python3 flow/eco_def.py splice --start $(TRIAL)/start/final/haramosh.def --patched $(ECO_TRIAL_BAD)/moved_q.def \
	    --trimmed $(TRIAL)/trim/haramosh.def --scratch $(TRIAL)/route/scratch.def --tech-lef $(TECH_LEF) $(ECO_TRIAL_NETS) \
	    --held $(TRIAL)/rewire/held_pins.txt --out $(ECO_TRIAL_BAD)/spliced.def > $(ECO_TRIAL_BAD)/splice.log 2>&1
	grep -q "is not on its chain net .* in the patched DEF" $(ECO_TRIAL_BAD)/splice.log
	python3 $(ECO_TRIAL_CASE)/move_output.py --held $(TRIAL)/rewire/held_pins.txt --def $(TRIAL)/final/haramosh.def \
	    --out $(ECO_TRIAL_BAD)/moved_q_final.def
	! ECO_CHAINS_DB=$(ECO_TRIAL_BAD)/moved_q_final.def ECO_CHAINS_REPORT=$(ECO_TRIAL_BAD)/chains.rpt \
	    $(call run_layout,flow/eco_chains.tcl) > $(ECO_TRIAL_BAD)/chains.log 2>&1
	grep -q "successors after" $(ECO_TRIAL_BAD)/chains.log
	awk '!done && $$1 == "scene" && $$3 == "min" {$$4 = "-0.004"; done = 1} {print}' $(TRIAL)/final/timing.txt \
	    > $(ECO_TRIAL_BAD)/timing.txt
	! python3 flow/eco_def.py timing-check --timing $(ECO_TRIAL_BAD)/timing.txt --out $(ECO_TRIAL_BAD)/timing_check.rpt \
	    > $(ECO_TRIAL_BAD)/timing.log 2>&1
	grep -q "^timing not met: .* hold: -0.004" $(ECO_TRIAL_BAD)/timing.log
	awk '{print $$1, $$2 "_missing"}' $(TRIAL)/rewire/register_map.txt > $(ECO_TRIAL_BAD)/register_map.txt
	! python3 flow/eco_map.py --map $(ECO_TRIAL_BAD)/register_map.txt --synth $(TRIAL)/synth/haramosh.v \
	    --netlist $(TRIAL)/final/haramosh.v --out $(ECO_TRIAL_BAD)/haramosh.v > $(ECO_TRIAL_BAD)/map.log 2>&1
	grep -q "holds 0 registers named" $(ECO_TRIAL_BAD)/map.log
	awk '/^  / && ++flops == 2 {held = $$0; next} {print} held != "" {print held; held = ""}' \
	    $(TRIAL)/start/cts/chains.rpt > $(ECO_TRIAL_BAD)/swapped.rpt
	! diff -q $(ECO_TRIAL_BAD)/swapped.rpt $(TRIAL)/final/chains.rpt > /dev/null
	! EQUIV_STEPS=layout $(call run_equiv_routed,$(TRIAL)/final/haramosh.v,$(ECO_TRIAL_BAD)/equiv,$(TRIAL)/synth/stages) $(ECO_TRIAL_RTL) \
	    > $(ECO_TRIAL_BAD)/equiv.log 2>&1
	grep -q "^layout: exit [1-9]" $(ECO_TRIAL_BAD)/equiv.log
	@echo "ECO trial checks: all seven bad cases fail, as they must"

# The whole trial. The checks run one after another, and the equivalence checker takes THREADS as well, so that
# no step uses more threads than make was given.
eco-trial-equivalence eco-trial-cases: EQUIV_THREADS = $(THREADS)
eco-trial: eco-trial-layout eco-trial-chains eco-trial-scan eco-trial-xor eco-trial-equivalence eco-trial-frozen \
	    eco-trial-cases

# SPARE GRID OF A CANDIDATE OUTLINE
# The scan stage stops unless the RTL holds exactly one spare register for each spare cluster, so the cluster
# count of a candidate outline is needed before the RTL is frozen. Each width (um, at SPARE_GRID_ROWS rows)
# gets a floorplan of this checkout's synthesis netlist in a folder of its own, where the spare step counts its
# clusters by its own rule and lists them in spare_grid.rpt.
SPARE_GRID_WIDTHS ?= 1680 1690 1700 1710
SPARE_GRID_ROWS ?= 397
SPARE_GRID := build/spare_grid

spare-grid: $(B)/synth/haramosh.v
	@for width in $(SPARE_GRID_WIDTHS); do \
	    out=$(SPARE_GRID)/$${width}x$(SPARE_GRID_ROWS); \
	    rm -rf $$out && mkdir -p $$out/synth && cp $< $$out/synth/ || exit 1; \
	    export FLOW_OUT=$$out SPARE_GRID_OUTLINE="$$width $(SPARE_GRID_ROWS)"; \
	    $(call run_layout,flow/floorplan.tcl) > $$out/floorplan.log 2>&1 || { tail -20 $$out/floorplan.log; exit 1; }; \
	    $(call run_layout,flow/spare_grid.tcl) > $$out/spare_grid.log 2>&1 || { tail -20 $$out/spare_grid.log; exit 1; }; \
	    grep '^spare grid:' $$out/spare_grid.log || { echo "no spare grid count in $$out/spare_grid.log"; exit 1; }; \
	done

.PHONY: spare-grid eco-trial eco-trial-layout eco-trial-chains eco-trial-scan eco-trial-xor eco-trial-frozen \
	eco-trial-equivalence eco-trial-cases
