# METAL-ONLY CHANGES
# A later metal-only change of this layout starts with a triage of the spare cells and ends with an XOR of its GDS
# against this one. The rewiring, routing and splice scripts of such a change are flow/eco_*, and the make rules
# that ran them for release 1.3 are those of its commit (mk/eco_layout.mk, mk/eco_gds.mk at tag v1.3).

# The spare clusters within reach of the registers that a fix touches, e.g.
# make spare-reach REACH_INSTANCES='u_core.u_add_if.add_data*' REACH_SOURCES='core_rst_tree_2_*'
spare-reach: $(B)/final/haramosh.odb
	REACH_INSTANCES='$(REACH_INSTANCES)' REACH_SOURCES='$(REACH_SOURCES)' $(call run_layout,scripts/spare_reach.tcl)

# XOR of two layouts, e.g. make gds-xor XOR_FROM=<earlier GDS> XOR_ALLOW='Metal2 Via2 Metal3'
LAYER_NAMES := $(KIT)/libs.tech/klayout/tech/sg13g2.lyp
gds_xor = python3 scripts/gds_xor.py $(1) $(2) --allow $(XOR_ALLOW) --layer-names $(LAYER_NAMES) \
	--threads $(THREADS) --report $(3)

gds-xor: $(B)/final/haramosh.gds check-gds-xor-case
	@test -s "$(XOR_FROM)" || (echo "XOR_FROM names no GDS"; false)
	$(call gds_xor,$(XOR_FROM),$(B)/final/haramosh.gds,build/checks/gds_xor.rpt)

# The bad case is this layout's GDS with one inverter moved by one site along its row. It must fail on the base
# layers of that cell, and a missing file must fail too.
XOR_ALLOW ?= Metal1 Via1 Metal2 Via2 Metal3

build/checks/gds_moved_cell.gds: $(B)/final/haramosh.gds tests/cases/gds_moved_cell/move_cell.py
	@mkdir -p $(@D)
	python3 tests/cases/gds_moved_cell/move_cell.py --input $< --output $@

check-gds-xor-case: build/checks/gds_moved_cell.gds
	$(call gds_xor,$(B)/final/haramosh.gds,$<,build/checks/gds_xor_moved.rpt) > build/checks/gds_xor_moved.log; \
	    test $$? -eq 1
	grep -q "^FAIL layers outside the allowed list differ: .*Activ.drawing 1/0" build/checks/gds_xor_moved.log
	grep -q "^FAIL layers outside the allowed list differ: .*GatPoly.drawing 5/0" build/checks/gds_xor_moved.log
	$(call gds_xor,$(B)/final/haramosh.gds,build/checks/missing.gds,build/checks/gds_xor_missing.rpt) \
	    > build/checks/gds_xor_missing.log; test $$? -eq 1
	grep -q "^FAIL cannot read build/checks/missing.gds" build/checks/gds_xor_missing.log
	@echo "gds_xor: the moved cell and the missing file fail, as they must"

.PHONY: spare-reach gds-xor check-gds-xor-case
