# UNIT EQUIVALENCE AGAINST RELEASE 1.7
# Every unit that a change leaves alone is proved against the same unit of release 1.7, registers paired, and the
# core with the units of the change (UNIT_CHANGES) taken as boxes. RTL_PATCH can name a patch that is applied to a
# copy of rtl/ first. The bad case changes one gate of the first unit that the change leaves alone. The target
# fails if any proof does not pass or the bad case is not found.
RELEASE_1V7 := 3d7944c
# The core is among them, since it takes the DS3 out-of-frame flags to the demultiplexers, so their boxes find no
# partners in the release core.
UNIT_CHANGES ?= haramosh_core,ds2_demux
RTL_PATCH ?=

unit-equivalence:
	EQUIV_THREADS=$(THREADS) tools/unit_equiv.sh $(RELEASE_1V7) $(B)/unit_equiv $(UNIT_CHANGES) $(RTL_PATCH)

.PHONY: unit-equivalence
