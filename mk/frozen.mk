# FROZEN OUTLINE
# Release 1.4 keeps the pad ring, pin order, outline, macro places and power grid of release 1.3, whose pins and
# outline are those of release 1.2. make frozen builds the final layout of the 1.2 release commit in
# build/release-1.2 from that commit's own sources, then runs the sign-off command's frozen check of this
# checkout's final layout against it. It is run once per release and recorded, not in every make signoff.
RELEASE_1V2 := c4ac77f23956ac56d05d4f26a6ff25da0eed0724
RELEASE_1V2_DIR := build/release-1.2
FROZEN_OUT ?= build/signoff/frozen

$(RELEASE_1V2_DIR)/build/flow/final/haramosh.def:
	rm -rf $(RELEASE_1V2_DIR)
	@mkdir -p $(RELEASE_1V2_DIR)
	git archive $(RELEASE_1V2) | tar -x -C $(RELEASE_1V2_DIR)
	$(MAKE) -C $(RELEASE_1V2_DIR) THREADS=$(THREADS) final > $(RELEASE_1V2_DIR).log 2>&1 || (tail -30 $(RELEASE_1V2_DIR).log; false)

frozen: $(B)/final/haramosh.odb $(RELEASE_1V2_DIR)/build/flow/final/haramosh.def
	signoff run signoff/frozen.toml -j $(THREADS) --only frozen --out $(FROZEN_OUT) -v

.PHONY: frozen
