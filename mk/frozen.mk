# FROZEN OUTLINE
# Release 1.5 keeps the pad ring, pin order, outline, macro places, power grid and clk trunk of release 1.4.
# make frozen builds the final layout of the 1.4 release commit in build/release-1.4 from that commit's own
# sources, then runs the sign-off command's frozen check of this checkout's final layout against it. It is run
# once per release and recorded, not in every make signoff.
RELEASE_1V4 := 787a550bac72d78ea9499be11d3d812f8e911d3e
RELEASE_1V4_DIR := build/release-1.4
FROZEN_OUT ?= build/signoff/frozen

$(RELEASE_1V4_DIR)/build/flow/final/haramosh.def:
	rm -rf $(RELEASE_1V4_DIR)
	@mkdir -p $(RELEASE_1V4_DIR)
	git archive $(RELEASE_1V4) | tar -x -C $(RELEASE_1V4_DIR)
	$(MAKE) -C $(RELEASE_1V4_DIR) THREADS=$(THREADS) final > $(RELEASE_1V4_DIR).log 2>&1 || (tail -30 $(RELEASE_1V4_DIR).log; false)

frozen: $(B)/final/haramosh.odb $(RELEASE_1V4_DIR)/build/flow/final/haramosh.def
	signoff run signoff/frozen.toml -j $(THREADS) --only frozen --out $(FROZEN_OUT) -v

.PHONY: frozen
