# UNIT EQUIVALENCE AGAINST RELEASE 1.4
# Every unit that a functional change leaves alone is proved against the same unit of release 1.4, registers
# paired, with the units of the change (UNIT_CHANGES) taken as boxes. The core is compared without its spare
# registers, which 1.4 lacks. RTL_PATCH can name a patch that is applied to a copy of rtl/ first. The target fails
# if any proof does not pass or the bad case is not found.
RELEASE_1V4 := 787a550bac72d78ea9499be11d3d812f8e911d3e
UNIT_CHANGES ?= vt_mapper,add_if
RTL_PATCH ?=

unit-equivalence:
	EQUIV_THREADS=$(THREADS) tools/unit_equiv.sh $(RELEASE_1V4) $(B)/unit_equiv $(UNIT_CHANGES) $(RTL_PATCH)

.PHONY: unit-equivalence
