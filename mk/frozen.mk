# FROZEN PAD ORDER
# Release 1.6 draws a new outline, so pad positions and the outline move, while every pad keeps its side and its
# place in the order of release 1.5. make frozen builds the final layout of the 1.5 release commit in
# build/release-1.5 from that commit's own sources, then runs the sign-off command's frozen check of this
# checkout's final layout against it, with the pin order alone kept and no exception. It is run once per release
# and recorded, not in every make signoff.
RELEASE_1V5 := b2455c7
RELEASE_1V5_DIR := build/release-1.5
FROZEN_OUT ?= build/signoff/frozen

$(RELEASE_1V5_DIR)/build/flow/final/haramosh.def:
	rm -rf $(RELEASE_1V5_DIR)
	@mkdir -p $(RELEASE_1V5_DIR)
	git archive $(RELEASE_1V5) | tar -x -C $(RELEASE_1V5_DIR)
	$(MAKE) -C $(RELEASE_1V5_DIR) THREADS=$(THREADS) final > $(RELEASE_1V5_DIR).log 2>&1 || (tail -30 $(RELEASE_1V5_DIR).log; false)

frozen: $(B)/final/haramosh.odb $(RELEASE_1V5_DIR)/build/flow/final/haramosh.def
	signoff run signoff/frozen.toml -j $(THREADS) --only frozen --out $(FROZEN_OUT) -v

.PHONY: frozen
