# UNIT EQUIVALENCE AGAINST RELEASE 1.5
# Every unit that a change leaves alone is proved against the same unit of release 1.5, registers paired, and the
# core with the units of the change (UNIT_CHANGES) taken as boxes. RTL_PATCH can name a patch that is applied to a
# copy of rtl/ first. The bad case changes one gate of the first unit that the change leaves alone. The target
# fails if any proof does not pass or the bad case is not found.
RELEASE_1V5 := b2455c7
UNIT_CHANGES ?= vt_mapper
RTL_PATCH ?=

unit-equivalence:
	EQUIV_THREADS=$(THREADS) tools/unit_equiv.sh $(RELEASE_1V5) $(B)/unit_equiv $(UNIT_CHANGES) $(RTL_PATCH)

.PHONY: unit-equivalence
