# ============================================================================
# masks.mk
# Mask layers that a metal-only revision re-cuts
# ============================================================================

GDS_LAYERS_BUILD := build/checks/gds_layers
GDS_LAYERS_CASES := $(shell grep -v '^\#' tests/cases/gds_layers/cases.txt)
GDS_LAYERS        = $(PYTHON_EXE) scripts/gds_layers.py --layers $(KIT_DIR)/KLayout/asap7.lyp $(KIT_DIR)/KLayout/asap7.lyt

.PHONY: gds-layers-cases

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

# Each case is name:exit:count:layers. A case passes on the expected exit,
# a last line with the expected count of differing layers and the expected
# list of their names. A case that cannot be judged must end on the line
# that says so, with exit 2.
gds-layers-cases:
	@rm -rf $(GDS_LAYERS_BUILD)
	@$(PYTHON_EXE) tests/cases/gds_layers/make_cases.py $(GDS_LAYERS_BUILD)
	@failed=0; \
	for entry in $(GDS_LAYERS_CASES); do \
	  set -- $$(echo $$entry | tr ':' ' '); \
	  out=$(GDS_LAYERS_BUILD)/$$1; \
	  $(GDS_LAYERS) --before $$out.before.gds --after $$out.after.gds --top rpb_top \
	    --report $$out.txt > $$out.log 2>&1; status=$$?; \
	  last=$$(tail -1 $$out.log); \
	  layers=$$(sed -n 's/^differing layers: //p' $$out.log); \
	  case $$2 in 0) want="LAYERS PASS: $$3 of ";; 1) want="LAYERS FAIL: $$3 of ";; *) want="LAYERS FAIL: cannot judge";; esac; \
	  [ $$2 -eq 2 ] && layers=-; \
	  case "$$last" in "$$want"*) matched=1;; *) matched=0;; esac; \
	  if [ $$status -eq $$2 ] && [ $$matched -eq 1 ] && [ "$$layers" = "$$4" ]; then \
	    echo "as expected  $$1: exit $$status, $$last"; \
	  else \
	    echo "unexpected   $$1: exit $$status, $$last"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "gds layer cases: $$(( $(words $(GDS_LAYERS_CASES)) - failed )) as expected, $$failed not"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Masks of revision B
# ----------------------------------------------------------------------------

# Revision B must differ from revision A in metal and via layers only.
# The stream writes the top's placement blockages over the channels on
# 31/0, which the kit's maps do not name. It is no mask, and the check
# names it so that it is compared like the others, as a base layer.
# The block's GDS of revision A is the top's own stream, and revision B's
# is the same top with the revision B slice.
.PHONY: rev-b-masks
rev-b-masks: $(SLICE_BUILD)/7_final.gds $(REV_B_SLICE)/7_final.gds $(TOP_BUILD)/7_final.gds \
    $(HANDOFF_BLOCK_B)/rpb_top.gds
	@mkdir -p $(REV_B_CHECKS)
	$(GDS_LAYERS) --before $(SLICE_BUILD)/7_final.gds --after $(REV_B_SLICE)/7_final.gds --top rpb_slice \
	  --report $(REV_B_CHECKS)/masks_slice.txt
	$(GDS_LAYERS) --before $(TOP_BUILD)/7_final.gds --after $(HANDOFF_BLOCK_B)/rpb_top.gds --top rpb_top \
	  --name 31/0=channel_blockage --report $(REV_B_CHECKS)/masks_block.txt
