# FROZEN OUTLINE
# Release 1.2 keeps the pad ring, pin order, outline, macro places and power grid of release 1.1. make frozen
# builds the final layout of the 1.1 release commit in build/release-1.1 from that commit's own sources, then
# runs the sign-off command's frozen check of this checkout's final layout against it. It is run once per
# release and recorded, not in every make signoff.
RELEASE_1V1 := 77636e02c6fc50dd66be589beb47d58deed7517e
RELEASE_1V1_DIR := build/release-1.1
FROZEN_OUT ?= build/signoff/frozen

$(RELEASE_1V1_DIR)/build/flow/final/haramosh.def:
	rm -rf $(RELEASE_1V1_DIR)
	@mkdir -p $(RELEASE_1V1_DIR)
	git archive $(RELEASE_1V1) | tar -x -C $(RELEASE_1V1_DIR)
	$(MAKE) -C $(RELEASE_1V1_DIR) THREADS=$(THREADS) final > $(RELEASE_1V1_DIR).log 2>&1 || (tail -30 $(RELEASE_1V1_DIR).log; false)

frozen: $(B)/final/haramosh.odb $(RELEASE_1V1_DIR)/build/flow/final/haramosh.def
	signoff run signoff/frozen.toml -j $(THREADS) --only frozen --out $(FROZEN_OUT) -v

.PHONY: frozen
