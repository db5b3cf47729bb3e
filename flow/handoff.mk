# ============================================================================
# handoff.mk
# Hand-off views of both revisions
# ============================================================================

HANDOFF_DIR  := build/handoff
HANDOFF_REVS := rev_a rev_b
PIN_ORDER    := $(TOOL_ENV) openroad -python -exit scripts/pin_order.py

# Revision B is revision A's top layout with the ECO slice placed in it.
# Its ECO adds no flop, so the slice keeps revision A's chains.
HANDOFF_SLICE_rev_a  := $(SLICE_BUILD)
HANDOFF_SLICE_rev_b  := $(REV_B_SLICE)
HANDOFF_CHAINS_rev_a := $(SLICE_BUILD)/reports/5_cts_chains.tsv
HANDOFF_CHAINS_rev_b := $(SLICE_BUILD)/reports/5_cts_chains.tsv

.PHONY: handoff handoff-cases rev-b-block-gds
handoff: $(foreach rev,$(HANDOFF_REVS),$(HANDOFF_DIR)/$(rev)/MANIFEST.sha256)

# $(call slice_files,SLICE BUILD)
slice_files = $(addprefix $(1)/,7_final.odb 7_final.gds 7_final.v 7_final.spef \
  views/rpb_slice.lef views/rpb_slice_SS.lib views/rpb_slice_TT.lib views/rpb_slice_FF.lib)

HANDOFF_TOP_FILES := $(addprefix $(TOP_BUILD)/,7_final.odb 7_final.v 7_final.spef reports/5_cts_chains.tsv)
HANDOFF_COMMON    := $(foreach level,rpb_slice rpb_top,$(foreach mode,func shift,constraints/$(level).$(mode).sdc)) \
                     scripts/pin_order.py scripts/check_block_views.py flow/handoff.mk

# ----------------------------------------------------------------------------
# Block GDS of revision B
# ----------------------------------------------------------------------------

# The top's DEF is streamed again as the flow streams it, with the ECO
# slice's GDS in place of revision A's. Patching the cell inside revision
# A's block GDS would keep any stale cell that the ECO no longer uses.
HANDOFF_BLOCK_B := $(HANDOFF_DIR)/rev_b_block

rev-b-block-gds: $(HANDOFF_BLOCK_B)/rpb_top.gds

$(HANDOFF_BLOCK_B)/stream.stamp: $(TOP_BUILD)/7_final.def $(TOP_LEFS) $(HANDOFF_SLICE_rev_b)/7_final.gds FORCE
	$(call stamp,$(TOP_SETUP),handoff)

$(HANDOFF_BLOCK_B)/rpb_top.gds: $(HANDOFF_BLOCK_B)/stream.stamp
	$(TOOL_ENV) $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_DIR)/KLayout/asap7.lyt \
	  --output $(@D)/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(TOP_BUILD)
	GDS_ALLOW_EMPTY='fakeram.*' $(TOOL_ENV) klayout -zz -rd design_name=rpb_top -rd in_def=$(TOP_BUILD)/7_final.def \
	  -rd in_files="$(KIT_GDS) $(HANDOFF_SLICE_rev_b)/7_final.gds" -rd seal_file="" -rd out_file=$@.tmp.gds \
	  -rd tech_file=$(@D)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(@D)/stream.log 2>&1 \
	  || { tail -20 $(@D)/stream.log; exit 1; }
	mv $@.tmp.gds $@

HANDOFF_BLOCK_rev_a := $(TOP_BUILD)/7_final.gds
HANDOFF_BLOCK_rev_b := $(HANDOFF_BLOCK_B)/rpb_top.gds

# ----------------------------------------------------------------------------
# Block LEF and Liberty
# ----------------------------------------------------------------------------

# The block's views are written from the top's final database with the
# revision's slice views as its macros, one corner in each session. The LEF
# comes with the view of the design corner.
HANDOFF_CORNERS     := SS TT FF
HANDOFF_VIEWS       := $(HANDOFF_DIR)/block_views
HANDOFF_VIEWS_RUN   := $(TOOL_ENV) openroad -no_init -exit -threads 2
CHECK_BLOCK_VIEWS   := $(TOOL_ENV) openroad -python -exit scripts/check_block_views.py

# $(call block_views,REV)
block_views = $(HANDOFF_VIEWS)/$(1)/rpb_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/$(1)/rpb_top_$(corner).lib)

# $(call block_views_rules,REV)
define block_views_rules
$(HANDOFF_VIEWS)/$(1)/views.stamp: $(TOP_BUILD)/7_final.odb $(TOP_BUILD)/7_final.spef $(TOP_ABSTRACT)/rpb_slice.lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE_$(1))/views/rpb_slice_$(corner).lib) \
    constraints/rpb_top.func.sdc flow/rpb_top/block_views.tcl $(FLOW_LIB)/view_checks.tcl $(FLOW_LIB)/session.tcl $(FLOW_LIB)/kit.tcl \
    $(FLOW_LIB)/checks.tcl FORCE
	$$(call stamp,$(TOP_SETUP),floorplan)

$(HANDOFF_VIEWS)/$(1)/rpb_top.lef: $(HANDOFF_VIEWS)/$(1)/rpb_top_SS.lib

$(HANDOFF_VIEWS)/$(1)/rpb_top_%.lib: $(HANDOFF_VIEWS)/$(1)/views.stamp
	VIEWS_CORNER=$$* VIEWS_DIR=$$(@D) VIEWS_SLICE=$(HANDOFF_SLICE_$(1))/views \
	  VIEWS_DATABASE=$(TOP_BUILD)/7_final.odb VIEWS_SPEF=$(TOP_BUILD)/7_final.spef \
	  $(TOP_RUN) $(HANDOFF_VIEWS_RUN) flow/rpb_top/block_views.tcl > $$(@D)/views_$$*.log 2>&1 \
	  || { tail -20 $$(@D)/views_$$*.log; exit 1; }
endef

$(foreach rev,$(HANDOFF_REVS),$(eval $(call block_views_rules,$(rev))))

# ----------------------------------------------------------------------------
# Views of one revision
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so each corner's SPEF is the same
# extraction under the corner's name. The block GDS must hold exactly the
# slice GDS that goes with it, which strmxor compares cell by cell.
# $(call handoff_revision,REV)
define handoff_revision
	rm -rf $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/logs/$(1)
	mkdir -p $(HANDOFF_DIR)/$(1)/rpb_slice $(HANDOFF_DIR)/$(1)/rpb_top $(HANDOFF_DIR)/logs/$(1)

	strmxor -u -l --top-a=rpb_slice --top-b=rpb_slice $(HANDOFF_BLOCK_$(1)) $(HANDOFF_SLICE_$(1))/7_final.gds \
	  > $(HANDOFF_DIR)/logs/$(1)/gds_compare.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/logs/$(1)/gds_compare.log; \
	       echo "handoff: $(HANDOFF_BLOCK_$(1)) does not hold $(HANDOFF_SLICE_$(1))/7_final.gds"; exit 1; }

	cp $(HANDOFF_SLICE_$(1))/7_final.gds $(HANDOFF_DIR)/$(1)/rpb_slice/rpb_slice.gds
	cp $(HANDOFF_SLICE_$(1))/7_final.v $(HANDOFF_DIR)/$(1)/rpb_slice/rpb_slice.v
	cp $(HANDOFF_SLICE_$(1))/views/rpb_slice.lef $(foreach corner,SS TT FF,$(HANDOFF_SLICE_$(1))/views/rpb_slice_$(corner).lib) $(HANDOFF_DIR)/$(1)/rpb_slice/
	cp $(HANDOFF_CHAINS_$(1)) $(HANDOFF_DIR)/$(1)/rpb_slice/rpb_slice.chains.tsv
	cp $(HANDOFF_BLOCK_$(1)) $(HANDOFF_DIR)/$(1)/rpb_top/rpb_top.gds
	cp $(TOP_BUILD)/7_final.v $(HANDOFF_DIR)/$(1)/rpb_top/rpb_top.v
	cp $(TOP_BUILD)/reports/5_cts_chains.tsv $(HANDOFF_DIR)/$(1)/rpb_top/rpb_top.chains.tsv
	cp $(call block_views,$(1)) $(HANDOFF_DIR)/$(1)/rpb_top/

	cp $(HANDOFF_SLICE_$(1))/7_final.spef $(HANDOFF_DIR)/$(1)/rpb_slice/rpb_slice_SS.spef
	cp $(TOP_BUILD)/7_final.spef $(HANDOFF_DIR)/$(1)/rpb_top/rpb_top_SS.spef
	for level in rpb_slice rpb_top; do \
	  for corner in TT FF; do ln $(HANDOFF_DIR)/$(1)/$$level/$${level}_SS.spef $(HANDOFF_DIR)/$(1)/$$level/$${level}_$$corner.spef; done; \
	  for mode in func shift; do cp constraints/$$level.$$mode.sdc $(HANDOFF_DIR)/$(1)/$$level/; done; \
	done

	$(PIN_ORDER) $(HANDOFF_SLICE_$(1))/7_final.odb $(HANDOFF_DIR)/$(1)/rpb_slice/rpb_slice.pins.txt \
	  > $(HANDOFF_DIR)/logs/$(1)/rpb_slice.pins.log 2>&1 || { cat $(HANDOFF_DIR)/logs/$(1)/rpb_slice.pins.log; exit 1; }
	$(PIN_ORDER) $(TOP_BUILD)/7_final.odb $(HANDOFF_DIR)/$(1)/rpb_top/rpb_top.pins.txt \
	  > $(HANDOFF_DIR)/logs/$(1)/rpb_top.pins.log 2>&1 || { cat $(HANDOFF_DIR)/logs/$(1)/rpb_top.pins.log; exit 1; }
	$(CHECK_BLOCK_VIEWS) $(TOP_BUILD)/7_final.odb $(TOP_SETUP) $(HANDOFF_DIR)/$(1)/rpb_top \
	  > $(HANDOFF_DIR)/logs/$(1)/block_views.log 2>&1 || { grep -v '^PASS' $(HANDOFF_DIR)/logs/$(1)/block_views.log | tail -20; exit 1; }
endef

# $(call handoff_manifest,REV)
define handoff_manifest
	(cd $(HANDOFF_DIR)/$(1) && find rpb_slice rpb_top -type f | sort | xargs sha256sum) > $(HANDOFF_DIR)/$(1)/MANIFEST.tmp
	mv $(HANDOFF_DIR)/$(1)/MANIFEST.tmp $(HANDOFF_DIR)/$(1)/MANIFEST.sha256
endef

# ----------------------------------------------------------------------------
# Revision A
# ----------------------------------------------------------------------------

$(HANDOFF_DIR)/rev_a.stamp: $(call slice_files,$(HANDOFF_SLICE_rev_a)) $(HANDOFF_CHAINS_rev_a) \
    $(HANDOFF_TOP_FILES) $(HANDOFF_BLOCK_rev_a) $(call block_views,rev_a) $(HANDOFF_COMMON) FORCE
	$(call stamp,$(TOP_SETUP),handoff)

$(HANDOFF_DIR)/rev_a/MANIFEST.sha256: $(HANDOFF_DIR)/rev_a.stamp
	$(call handoff_revision,rev_a)
	$(call handoff_manifest,rev_a)

# ----------------------------------------------------------------------------
# Revision B
# ----------------------------------------------------------------------------

# The top was placed on revision A's slice pins, so the ECO slice must keep
# every pin where it was.
$(HANDOFF_DIR)/rev_b.stamp: $(call slice_files,$(HANDOFF_SLICE_rev_b)) $(HANDOFF_CHAINS_rev_b) \
    $(HANDOFF_TOP_FILES) $(HANDOFF_BLOCK_rev_b) $(call block_views,rev_b) $(HANDOFF_SLICE_rev_a)/7_final.odb \
    $(HANDOFF_COMMON) FORCE
	$(call stamp,$(TOP_SETUP),handoff)

$(HANDOFF_DIR)/rev_b/MANIFEST.sha256: $(HANDOFF_DIR)/rev_b.stamp
	$(call handoff_revision,rev_b)
	$(PIN_ORDER) $(HANDOFF_SLICE_rev_a)/7_final.odb $(HANDOFF_DIR)/logs/rev_b/rev_a_slice.pins.txt \
	  > $(HANDOFF_DIR)/logs/rev_b/rev_a_slice.pins.log 2>&1 || { cat $(HANDOFF_DIR)/logs/rev_b/rev_a_slice.pins.log; exit 1; }
	cmp $(HANDOFF_DIR)/logs/rev_b/rev_a_slice.pins.txt $(HANDOFF_DIR)/rev_b/rpb_slice/rpb_slice.pins.txt \
	  || { echo "handoff: the revision B slice's pins differ from revision A's"; exit 1; }
	$(call handoff_manifest,rev_b)

# ----------------------------------------------------------------------------
# Bad inputs of the hand-off checks
# ----------------------------------------------------------------------------

# pin_inside and pin_unplaced must stop the pin order writer. pin_shifted
# keeps every pin on the edge and must change the order file, which the
# revision B rule compares with revision A's. slice_gds_edited removes one
# cell from a copy of the slice GDS, which the block GDS must then no
# longer match. Each block_ case edits revision A's block views, and the
# view check must fail with the fault that its expect line names. Each runs
# on revision A's slice and block.
HANDOFF_CASES       := $(HANDOFF_DIR)/cases
HANDOFF_GDS_COMPARE := strmxor -u -l --top-a=rpb_slice --top-b=rpb_slice $(TOP_BUILD)/7_final.gds
HANDOFF_VIEW_CASES  := $(wildcard tests/cases/handoff/block_*.py)
HANDOFF_VIEW_CHECK  := $(CHECK_BLOCK_VIEWS) $(TOP_BUILD)/7_final.odb $(TOP_SETUP) $(HANDOFF_VIEWS)/rev_a
HANDOFF_CASE_COUNT  := $(words pin_inside pin_unplaced pin_shifted slice_gds_edited $(HANDOFF_VIEW_CASES))

handoff-cases: $(SLICE_BUILD)/7_final.odb $(SLICE_BUILD)/7_final.gds $(TOP_BUILD)/7_final.gds \
    $(call block_views,rev_a)
	@mkdir -p $(HANDOFF_CASES)
	@caught=0; \
	if ! $(PIN_ORDER) $(SLICE_BUILD)/7_final.odb $(HANDOFF_CASES)/clean.pins.txt > $(HANDOFF_CASES)/clean.log 2>&1; then \
	  echo "unproven pin cases: the clean slice fails"; \
	else \
	  for case in pin_inside pin_unplaced; do \
	    if $(PIN_ORDER) $(SLICE_BUILD)/7_final.odb $(HANDOFF_CASES)/$$case.pins.txt \
	        --edit tests/cases/handoff/$$case.py > $(HANDOFF_CASES)/$$case.log 2>&1; then \
	      echo "missed   $$case"; \
	    elif grep -q '^FAIL' $(HANDOFF_CASES)/$$case.log; then \
	      echo "caught   $$case ($$(grep -m1 '^FAIL' $(HANDOFF_CASES)/$$case.log))"; caught=$$((caught + 1)); \
	    else \
	      echo "crashed  $$case"; tail -5 $(HANDOFF_CASES)/$$case.log; \
	    fi; \
	  done; \
	  if ! $(PIN_ORDER) $(SLICE_BUILD)/7_final.odb $(HANDOFF_CASES)/pin_shifted.pins.txt \
	      --edit tests/cases/handoff/pin_shifted.py > $(HANDOFF_CASES)/pin_shifted.log 2>&1; then \
	    echo "crashed  pin_shifted"; tail -5 $(HANDOFF_CASES)/pin_shifted.log; \
	  elif cmp -s $(HANDOFF_CASES)/clean.pins.txt $(HANDOFF_CASES)/pin_shifted.pins.txt; then \
	    echo "missed   pin_shifted"; \
	  else \
	    echo "caught   pin_shifted (its order file differs from the clean slice's)"; caught=$$((caught + 1)); \
	  fi; \
	fi; \
	if ! $(HANDOFF_GDS_COMPARE) $(SLICE_BUILD)/7_final.gds > $(HANDOFF_CASES)/slice_gds_clean.log 2>&1; then \
	  echo "unproven slice_gds_edited: the clean slice GDS differs"; \
	elif ! $(PYTHON_EXE) tests/cases/handoff/slice_gds_edited.py $(SLICE_BUILD)/7_final.gds \
	    $(HANDOFF_CASES)/slice_edited.gds > $(HANDOFF_CASES)/slice_gds_edited.log 2>&1; then \
	  echo "crashed  slice_gds_edited"; tail -5 $(HANDOFF_CASES)/slice_gds_edited.log; \
	elif $(HANDOFF_GDS_COMPARE) $(HANDOFF_CASES)/slice_edited.gds >> $(HANDOFF_CASES)/slice_gds_edited.log 2>&1; then \
	  echo "missed   slice_gds_edited"; \
	elif grep -q '^  [0-9]*/[0-9]' $(HANDOFF_CASES)/slice_gds_edited.log; then \
	  echo "caught   slice_gds_edited (differences on $$(grep -c '^  [0-9]*/[0-9]' $(HANDOFF_CASES)/slice_gds_edited.log) layers)"; caught=$$((caught + 1)); \
	else \
	  echo "crashed  slice_gds_edited (no difference listed)"; \
	fi; \
	rm -f $(HANDOFF_CASES)/slice_edited.gds; \
	if ! $(HANDOFF_VIEW_CHECK) > $(HANDOFF_CASES)/block_clean.log 2>&1; then \
	  echo "unproven block view cases: the clean views fail"; \
	else \
	  for case in $(HANDOFF_VIEW_CASES); do \
	    name=$$(basename $$case .py); \
	    expect=$$(sed -n 's/^# expect: *//p' $$case); \
	    if $(HANDOFF_VIEW_CHECK) --edit $$case > $(HANDOFF_CASES)/$$name.log 2>&1; then \
	      echo "missed   $$name"; \
	    elif grep -q "^FAIL .*$$expect" $(HANDOFF_CASES)/$$name.log; then \
	      echo "caught   $$name ($$(grep -m1 "^FAIL .*$$expect" $(HANDOFF_CASES)/$$name.log))"; caught=$$((caught + 1)); \
	    else \
	      echo "crashed  $$name"; tail -5 $(HANDOFF_CASES)/$$name.log; \
	    fi; \
	  done; \
	fi; \
	echo "handoff cases: $$caught of $(HANDOFF_CASE_COUNT) caught"; \
	[ $$caught -eq $(HANDOFF_CASE_COUNT) ]
