# RELEASE 1.3 LAYOUT
# The 1.3 layout is the signed-off 1.2 database with spare cells rewired and only the changed nets routed again.
# Each step saves its result, so that a step can be run again from the one before.
ECO_START_DEF_SHA := 532bcb7e8ed37f8dec92ac30f826b9a58e7a54140973040d4ffae55e8b3826ba
ECO_STEPS := flow/eco_rewire.tcl flow/eco_route.tcl flow/eco_timing.tcl flow/eco_final.tcl
export ECO_OUT := $(ECO)

# REWIRING
# The ECO starts only from the release 1.2 database, whose DEF has this hash.
$(ECO)/rewire/inputs.sha: $(B)/final/haramosh.odb $(B)/final/haramosh.def eco/changes.tcl flow/eco_rewire.tcl \
		$(SETTINGS) FORCE
	$(stamp)
$(ECO)/rewire/haramosh.odb: $(ECO)/rewire/inputs.sha
	@echo "$(ECO_START_DEF_SHA)  $(B)/final/haramosh.def" | sha256sum --check --quiet \
	    || (echo "$(B)/final/haramosh.def is not the release 1.2 layout"; false)
	$(call run_layout,flow/eco_rewire.tcl) > $(@D)/rewire.log 2>&1 || (tail -30 $(@D)/rewire.log; false)

# TRIM, SCRATCH ROUTE AND SPLICE
# The trim takes the dead branches off the nets that lost pins and finds where each new branch starts.
ECO_NETS := --nets $(ECO)/rewire/changed_nets.txt --pins $(ECO)/rewire/pin_shapes.txt
$(ECO)/trim/haramosh.def: $(ECO)/rewire/haramosh.odb flow/eco_def.py eco/changes.tcl
	@mkdir -p $(@D)
	python3 flow/eco_def.py trim --start $(B)/final/haramosh.def --patched $(ECO)/rewire/haramosh.def \
	    --tech-lef $(TECH_LEF) $(ECO_NETS) --gained $(ECO)/rewire/gained_pins.txt --changes eco/changes.tcl \
	    --attach $(@D)/attach.txt --stubs $(@D)/stubs.txt --report $(@D)/trim.rpt --out $@.new
	mv $@.new $@

$(ECO)/route/inputs.sha: $(ECO)/trim/haramosh.def eco/changes.tcl flow/eco_route.tcl $(SETTINGS) FORCE
	$(stamp)
$(ECO)/route/scratch.def: $(ECO)/route/inputs.sha
	$(call run_layout,flow/eco_route.tcl) > $(@D)/route.log 2>&1 || (tail -30 $(@D)/route.log; false)

$(ECO)/route/route_check.rpt: $(ECO)/route/scratch.def flow/eco_def.py
	python3 flow/eco_def.py route-check --drc $(@D)/route_drc.rpt --released $(@D)/released.txt --out $@

$(ECO)/splice/haramosh.def: $(ECO)/route/scratch.def $(ECO)/route/route_check.rpt flow/eco_def.py
	@mkdir -p $(@D)
	python3 flow/eco_def.py splice --start $(B)/final/haramosh.def --patched $(ECO)/rewire/haramosh.def \
	    --trimmed $(ECO)/trim/haramosh.def --scratch $< --tech-lef $(TECH_LEF) $(ECO_NETS) --out $@.new
	mv $@.new $@

# FINAL DATABASE AND REPORT
# The 1.2 database is timed through the same nets and pins, on its own parasitics, for the comparison.
$(ECO)/start/timing.txt: $(ECO)/rewire/haramosh.odb flow/eco_timing.tcl $(SDC)
	@mkdir -p $(@D)
	$(call run_layout,flow/eco_timing.tcl) > $(@D)/timing.log 2>&1 || (tail -30 $(@D)/timing.log; false)

$(ECO)/final/inputs.sha: $(ECO)/splice/haramosh.def flow/eco_final.tcl flow/eco_wiring.tcl flow/eco_timing.tcl \
		$(SETTINGS) $(SDC) FORCE
	$(stamp)
$(ECO)/final/haramosh.def: $(ECO)/final/inputs.sha
	$(call run_layout,flow/eco_final.tcl) > $(@D)/final.log 2>&1 || (tail -30 $(@D)/final.log; false)

$(ECO)/final/eco.rpt: $(ECO)/final/haramosh.def $(ECO)/start/timing.txt flow/eco_def.py
	python3 flow/eco_def.py compare --start $(B)/final/haramosh.def --final $(ECO)/final/haramosh.def \
	    --tech-lef $(TECH_LEF) --nets $(ECO)/rewire/changed_nets.txt --changes eco/changes.tcl \
	    --report $(ECO)/final/layers.rpt
	python3 flow/eco_def.py report --eco $(ECO) --out $@

eco-layout: $(ECO)/final/eco.rpt eco-layout-case
	@cat $<

# BAD CASES
# The splice must refuse a patched DEF in which a net outside the change list has moved, and a trimmed DEF that
# leaves a changed net in two parts. The comparison must refuse a final DEF with a new shape on Metal5, and one
# that lacks a Metal4 shape. The route check must refuse a short between two nets, and the wiring check of the
# final DEF a changed net that has lost a via.
ECO_CASE := $(ECO)/cases
eco-layout-case: $(ECO)/final/eco.rpt
	@mkdir -p $(ECO_CASE)
	awk '/^NETS / {nets = 1} nets && !done && /^      NEW Metal2 \( / {sub(/\( /, "( 1"); done = 1} {print}' \
	    $(ECO)/rewire/haramosh.def > $(ECO_CASE)/moved.def
	! python3 flow/eco_def.py splice --start $(B)/final/haramosh.def --patched $(ECO_CASE)/moved.def \
	    --trimmed $(ECO)/trim/haramosh.def --scratch $(ECO)/route/scratch.def --tech-lef $(TECH_LEF) $(ECO_NETS) \
	    --out $(ECO_CASE)/spliced.def > $(ECO_CASE)/splice.log 2>&1
	grep -q "is not in the change list but differs from the start DEF" $(ECO_CASE)/splice.log
	awk '/^NETS / {nets = 1} nets && !done && /^      NEW Metal2 / {sub(/NEW Metal2/, "NEW Metal5"); done = 1} {print}' \
	    $(ECO)/final/haramosh.def > $(ECO_CASE)/metal5.def
	! python3 flow/eco_def.py compare --start $(B)/final/haramosh.def --final $(ECO_CASE)/metal5.def \
	    --tech-lef $(TECH_LEF) --nets $(ECO)/rewire/changed_nets.txt --changes eco/changes.tcl \
	    --report $(ECO_CASE)/layers.rpt > $(ECO_CASE)/compare.log 2>&1
	grep -q "^Metal5 gains" $(ECO_CASE)/compare.log
	awk 'FNR == NR {changed[$$1] = 1; next} /^NETS / {nets = 1} nets && /^    - / {name = $$2} \
	    nets && !done && changed[name] && /^      NEW Metal1 \( [0-9]+ [0-9]+ \) Via1_[A-Z]+ *$$/ {done = 1; next} \
	    {print}' $(ECO)/rewire/changed_nets.txt $(ECO)/trim/haramosh.def > $(ECO_CASE)/open.def
	! python3 flow/eco_def.py splice --start $(B)/final/haramosh.def --patched $(ECO)/rewire/haramosh.def \
	    --trimmed $(ECO_CASE)/open.def --scratch $(ECO)/route/scratch.def --tech-lef $(TECH_LEF) $(ECO_NETS) \
	    --out $(ECO_CASE)/spliced.def > $(ECO_CASE)/open.log 2>&1
	grep -q "falls apart into" $(ECO_CASE)/open.log
	awk '/^NETS / {nets = 1} nets && !done && /^      NEW Metal4 \( / {done = 1; next} {print}' \
	    $(ECO)/final/haramosh.def > $(ECO_CASE)/metal4.def
	! python3 flow/eco_def.py compare --start $(B)/final/haramosh.def --final $(ECO_CASE)/metal4.def \
	    --tech-lef $(TECH_LEF) --nets $(ECO)/rewire/changed_nets.txt --changes eco/changes.tcl \
	    --report $(ECO_CASE)/layers4.rpt > $(ECO_CASE)/compare4.log 2>&1
	grep -q "^Metal4 loses" $(ECO_CASE)/compare4.log
	cp $(ECO)/route/route_drc.rpt $(ECO_CASE)/route_drc.rpt
	printf 'violation type: Short\n\tsrcs: net:%s net:%s\n\tbbox = (1.0, 1.0) - (1.2, 1.2) on Layer Metal2\n' \
	    eco_los_sync0 eco_los_sync1 >> $(ECO_CASE)/route_drc.rpt
	! python3 flow/eco_def.py route-check --drc $(ECO_CASE)/route_drc.rpt --released $(ECO)/route/released.txt \
	    --out $(ECO_CASE)/route_check.rpt > $(ECO_CASE)/route_check.log 2>&1
	grep -q "^Short on Metal2 at (1.0 1.0): net:eco_los_sync0 net:eco_los_sync1" $(ECO_CASE)/route_check.log
	awk 'FNR == NR {changed[$$1] = 1; next} /^NETS / {nets = 1} nets && /^    - / {name = $$2} \
	    nets && !done && changed[name] && /^      NEW Metal1 \( [0-9]+ [0-9]+ \) Via1_[A-Z]+ *$$/ {done = 1; next} \
	    {print}' $(ECO)/rewire/changed_nets.txt $(ECO)/final/haramosh.def > $(ECO_CASE)/open_final.def
	! ECO_WIRING_DEF=$(ECO_CASE)/open_final.def $(call run_layout,flow/eco_wiring.tcl) > $(ECO_CASE)/wiring.log 2>&1
	grep -q "wiring faults (opens, dead ends or rings)" $(ECO_CASE)/wiring.log
	@echo "ECO layout checks: all six bad cases fail, as they must"

.PHONY: eco-layout eco-layout-case
