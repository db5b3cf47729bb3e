# ============================================================================
# rules.mk
# rpb_slice stages from synthesis to placement
# ============================================================================

SLICE_SETUP := flow/rpb_slice/setup.tcl
SLICE_BUILD := build/rpb_slice
SLICE_JSON  := designs/rpb_slice.json
SLICE_RTL   := $(shell jq -r '.files[]' $(SLICE_JSON))
SLICE_RUN   := LEVEL_SETUP=$(SLICE_SETUP) LEVEL_BUILD=$(SLICE_BUILD)

.PHONY: slice-synth slice-floorplan slice-place slice-early slice-picture slice-clean
slice-synth:     $(SLICE_BUILD)/1_synth.v
slice-floorplan: $(SLICE_BUILD)/2_floorplan.odb
slice-place:     $(SLICE_BUILD)/3_place.odb
LEVEL_TARGETS += slice-place

$(SLICE_BUILD)/logs $(SLICE_BUILD)/reports:
	mkdir -p $@

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(SLICE_BUILD)/1_synth.stamp: $(SLICE_JSON) $(SLICE_RTL) \
    $(FLOW_LIB)/synth.tcl $(FLOW_LIB)/kit.tcl FORCE
	$(call stamp,$(SLICE_SETUP),synth)

$(SLICE_BUILD)/1_synth.v: $(SLICE_BUILD)/1_synth.stamp | $(SLICE_BUILD)/logs $(SLICE_BUILD)/reports
	$(SLICE_RUN) $(YOSYS) -l $(SLICE_BUILD)/logs/1_synth.log -c $(FLOW_LIB)/synth.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

$(SLICE_BUILD)/2_floorplan.stamp: $(SLICE_BUILD)/1_synth.v flow/rpb_slice/floorplan.tcl \
    $(FLOW_LIB)/session.tcl $(FLOW_LIB)/kit.tcl $(FLOW_LIB)/floorplan.tcl \
    $(FLOW_LIB)/checks.tcl $(FLOW_LIB)/reports.tcl FORCE
	$(call stamp,$(SLICE_SETUP),floorplan)

$(SLICE_BUILD)/2_floorplan.odb: $(SLICE_BUILD)/2_floorplan.stamp | $(SLICE_BUILD)/logs
	$(SLICE_RUN) $(OPENROAD) flow/rpb_slice/floorplan.tcl > $(SLICE_BUILD)/logs/2_floorplan.log 2>&1 \
	  || { tail -30 $(SLICE_BUILD)/logs/2_floorplan.log; exit 1; }

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

$(SLICE_BUILD)/3_place.stamp: $(SLICE_BUILD)/2_floorplan.odb constraints/rpb_slice.func.sdc \
    $(FLOW_LIB)/place.tcl $(FLOW_LIB)/session.tcl $(FLOW_LIB)/kit.tcl \
    $(FLOW_LIB)/floorplan.tcl $(FLOW_LIB)/checks.tcl $(FLOW_LIB)/scan.tcl \
    $(FLOW_LIB)/reports.tcl FORCE
	$(call stamp,$(SLICE_SETUP),place)

$(SLICE_BUILD)/3_place.odb: $(SLICE_BUILD)/3_place.stamp | $(SLICE_BUILD)/logs
	$(SLICE_RUN) $(OPENROAD) $(FLOW_LIB)/place.tcl > $(SLICE_BUILD)/logs/3_place.log 2>&1 \
	  || { tail -30 $(SLICE_BUILD)/logs/3_place.log; exit 1; }

# ----------------------------------------------------------------------------
# Sign-off before routing
# ----------------------------------------------------------------------------

slice-early: $(SLICE_BUILD)/3_place.odb
	$(SIGNOFF) run signoff/rpb_slice.toml --early $< --out $(SLICE_BUILD)/early

# ----------------------------------------------------------------------------
# Pictures and cleaning
# ----------------------------------------------------------------------------

slice-picture: $(SLICE_BUILD)/3_place.png

$(SLICE_BUILD)/3_place.png: $(SLICE_BUILD)/3_place.odb $(FLOW_LIB)/picture.tcl $(FLOW_LIB)/picture_view.tcl
	$(SLICE_RUN) STAGE_DATABASE=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) $(FLOW_LIB)/picture.tcl > $(SLICE_BUILD)/logs/3_place_picture.log 2>&1

slice-clean:
	rm -rf $(SLICE_BUILD)
