# GDS OF THE 1.3 ECO
# The ECO moves no cell, so every base layer, the seal ring and the kit's Activ, GatPoly and TopMetal fill are
# taken from the 1.2 GDS and their masks are used again. Metal fill is redone on the metals that the ECO changed
# and taken over on the others. ECO_LAYERS names the changed layers.
ECO_LAYERS ?= Metal1 Metal2 Metal3
ECO_GDS := $(ECO)/final/haramosh.gds
LAYER_NAMES := $(KIT)/libs.tech/klayout/tech/sg13g2.lyp

# The signed-off 1.2 GDS is made by its own recipe when it is missing, but never remade by date: a checkout
# leaves every script newer than the build, and remaking it costs the 16 minutes of Activ and GatPoly fill.
RELEASE_GDS := $(B)/final/haramosh.gds
RELEASE_GDS_IF_MISSING := $(if $(wildcard $(RELEASE_GDS)),,$(RELEASE_GDS))

# The list is kept in a file that changes only with it, so that a new list remakes the GDS.
$(ECO)/final/eco_layers: FORCE
	@mkdir -p $(@D)
	@echo "$(ECO_LAYERS)" | cmp -s - $@ || echo "$(ECO_LAYERS)" > $@

$(ECO_GDS): $(ECO)/final/haramosh.def $(ECO)/final/eco_layers $(RELEASE_GDS_IF_MISSING) flow/stream.py \
	    flow/eco_fill.py flow/metal_fill.py
	python3 flow/stream.py --def $< --top haramosh --map $(PLATFORM)/sg13g2.map \
	    $(foreach lef,$(LEF_FILES),--lef $(lef)) $(foreach gds,$(GDS_FILES),--gds $(gds)) \
	    --out $(@D)/merged.gds > $(@D)/gds.log 2>&1 || (tail $(@D)/gds.log; false)
	python3 flow/eco_fill.py take --input $(@D)/merged.gds --release $(RELEASE_GDS) \
	    --layers $(ECO_LAYERS) --top haramosh --output $(@D)/kept.gds >> $(@D)/gds.log 2>&1 \
	    || (tail $(@D)/gds.log; false)
	python3 flow/metal_fill.py --input $(@D)/kept.gds --output $(@D)/metal.gds --top haramosh \
	    --threads $(THREADS) >> $(@D)/gds.log 2>&1 || (tail $(@D)/gds.log; false)
	python3 flow/eco_fill.py finish --input $(@D)/metal.gds --top haramosh --output $@.new >> $(@D)/gds.log 2>&1 \
	    || (tail $(@D)/gds.log; false)
	mv $@.new $@
	rm -f $(@D)/merged.gds $(@D)/kept.gds $(@D)/metal.gds
eco-gds: $(ECO_GDS)

# XOR AGAINST 1.2
# A rerouted net may change the vias between two changed metals, so those vias may differ as well.
via_between = $(if $(and $(filter $(1),$(ECO_LAYERS)),$(filter $(3),$(ECO_LAYERS))),$(2))
ECO_MASKS := $(sort $(ECO_LAYERS) $(call via_between,Metal1,Via1,Metal2) $(call via_between,Metal2,Via2,Metal3) \
	$(call via_between,Metal3,Via3,Metal4) $(call via_between,Metal4,Via4,Metal5))
gds_xor = python3 scripts/gds_xor.py $(1) $(2) --allow $(ECO_MASKS) --layer-names $(LAYER_NAMES) \
	--threads $(THREADS) --report $(3)

check-gds-xor: $(ECO_GDS) check-gds-xor-case
	$(call gds_xor,$(RELEASE_GDS),$(ECO_GDS),build/checks/gds_xor.rpt)

# The bad case is the 1.2 GDS with one inverter moved by one site along its row. It must fail on the base
# layers of that cell, and a missing file must fail too.
build/checks/gds_moved_cell.gds: $(RELEASE_GDS_IF_MISSING) tests/cases/gds_moved_cell/move_cell.py
	@mkdir -p $(@D)
	python3 tests/cases/gds_moved_cell/move_cell.py --input $(RELEASE_GDS) --output $@

check-gds-xor-case: build/checks/gds_moved_cell.gds
	$(call gds_xor,$(RELEASE_GDS),$<,build/checks/gds_xor_moved.rpt) > build/checks/gds_xor_moved.log; \
	    test $$? -eq 1
	grep -q "^FAIL layers outside the allowed list differ: .*Activ.drawing 1/0" build/checks/gds_xor_moved.log
	grep -q "^FAIL layers outside the allowed list differ: .*GatPoly.drawing 5/0" build/checks/gds_xor_moved.log
	$(call gds_xor,$(RELEASE_GDS),build/checks/missing.gds,build/checks/gds_xor_missing.rpt) \
	    > build/checks/gds_xor_missing.log; test $$? -eq 1
	grep -q "^FAIL cannot read build/checks/missing.gds" build/checks/gds_xor_missing.log
	@echo "gds_xor: the moved cell and the missing file fail, as they must"

.PHONY: eco-gds check-gds-xor check-gds-xor-case
