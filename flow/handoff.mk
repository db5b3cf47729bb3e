# ============================================================================
# handoff.mk
# Hand-off views of the finished levels
# ============================================================================

HANDOFF_DIR  := build/handoff
PIN_ORDER    := openroad -python -exit scripts/pin_order.py
HANDOFF_REVS := rev_a

.PHONY: handoff
handoff: $(foreach rev,$(HANDOFF_REVS),$(HANDOFF_DIR)/$(rev)/MANIFEST.sha256)

# ----------------------------------------------------------------------------
# Revision A
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so each corner's SPEF is the same
# extraction under the corner's name.
# $(call handoff_level,REV,LEVEL,BUILD)
define handoff_level
	mkdir -p $(HANDOFF_DIR)/$(1)/$(2)
	cp $(3)/7_final.gds $(HANDOFF_DIR)/$(1)/$(2)/$(2).gds
	cp $(3)/7_final.v $(HANDOFF_DIR)/$(1)/$(2)/$(2).v
	for corner in SS TT FF; do cp $(3)/7_final.spef $(HANDOFF_DIR)/$(1)/$(2)/$(2)_$$corner.spef; done
	for mode in func shift; do cp constraints/$(2).$$mode.sdc $(HANDOFF_DIR)/$(1)/$(2)/$(2).$$mode.sdc; done
	$(PIN_ORDER) $(3)/7_final.odb $(HANDOFF_DIR)/$(1)/$(2)/$(2).pins.txt > $(HANDOFF_DIR)/$(1)/$(2).pins.log 2>&1 \
	  || { cat $(HANDOFF_DIR)/$(1)/$(2).pins.log; exit 1; }
endef

$(HANDOFF_DIR)/rev_a/MANIFEST.sha256: $(SLICE_BUILD)/7_final.gds $(SLICE_VIEWS) $(TOP_BUILD)/7_final.gds \
    scripts/pin_order.py
	rm -rf $(HANDOFF_DIR)/rev_a
	$(call handoff_level,rev_a,rpb_slice,$(SLICE_BUILD))
	$(call handoff_level,rev_a,rpb_top,$(TOP_BUILD))
	cp $(SLICE_VIEWS) $(HANDOFF_DIR)/rev_a/rpb_slice/
	(cd $(HANDOFF_DIR)/rev_a && find rpb_slice rpb_top -type f | sort | xargs sha256sum) > $@.tmp
	mv $@.tmp $@
