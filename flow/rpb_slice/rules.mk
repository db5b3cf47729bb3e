# ============================================================================
# rules.mk
# rpb_slice stages from synthesis to GDS and views
# ============================================================================

SLICE_SETUP := flow/rpb_slice/setup.tcl
SLICE_BUILD := build/rpb_slice
SLICE_JSON  := designs/rpb_slice.json
SLICE_RTL   := $(shell jq -r '.files[]' $(SLICE_JSON))
SLICE_RUN   := LEVEL_SETUP=$(SLICE_SETUP) LEVEL_BUILD=$(SLICE_BUILD)
SLICE_VIEWS := $(SLICE_BUILD)/views/rpb_slice.lef \
               $(foreach corner,SS TT FF,$(SLICE_BUILD)/views/rpb_slice_$(corner).lib)

.PHONY: slice-synth slice-floorplan slice-place slice-scan slice-cts slice-route slice-hold slice-eco slice-final \
        slice-gds slice-views slice-early slice-picture slice-clean
slice-synth:     $(SLICE_BUILD)/1_synth.v
slice-floorplan: $(SLICE_BUILD)/2_floorplan.odb
slice-place:     $(SLICE_BUILD)/3_place.odb
slice-scan:      $(SLICE_BUILD)/4_scan.odb
slice-cts:       $(SLICE_BUILD)/5_cts.odb
slice-route:     $(SLICE_BUILD)/6_route.odb
slice-hold:      $(SLICE_BUILD)/6_hold.odb
slice-eco:       $(SLICE_BUILD)/6_eco.odb
slice-final:     $(SLICE_BUILD)/7_final.odb
slice-gds:       $(SLICE_BUILD)/7_final.gds
slice-views:     $(SLICE_VIEWS)
LEVEL_TARGETS += slice-gds slice-views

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
    $(FLOW_LIB)/place.tcl $(FLOW_LIB)/spares.tcl $(FLOW_LIB)/session.tcl $(FLOW_LIB)/kit.tcl \
    $(FLOW_LIB)/floorplan.tcl $(FLOW_LIB)/checks.tcl $(FLOW_LIB)/scan.tcl \
    $(FLOW_LIB)/reports.tcl FORCE
	$(call stamp,$(SLICE_SETUP),place)

$(SLICE_BUILD)/3_place.odb: $(SLICE_BUILD)/3_place.stamp | $(SLICE_BUILD)/logs
	$(SLICE_RUN) $(OPENROAD) $(FLOW_LIB)/place.tcl > $(SLICE_BUILD)/logs/3_place.log 2>&1 \
	  || { tail -30 $(SLICE_BUILD)/logs/3_place.log; exit 1; }

# ----------------------------------------------------------------------------
# Scan stitching
# ----------------------------------------------------------------------------

$(SLICE_BUILD)/4_scan.stamp: $(SLICE_BUILD)/3_place.odb $(FLOW_LIB)/stitch.tcl $(FLOW_LIB)/scan.tcl \
    $(FLOW_LIB)/session.tcl $(FLOW_LIB)/kit.tcl $(FLOW_LIB)/checks.tcl $(FLOW_LIB)/reports.tcl FORCE
	$(call stamp,$(SLICE_SETUP),scan place)

$(SLICE_BUILD)/4_scan.odb: $(SLICE_BUILD)/4_scan.stamp | $(SLICE_BUILD)/logs
	$(SLICE_RUN) $(OPENROAD) $(FLOW_LIB)/stitch.tcl > $(SLICE_BUILD)/logs/4_scan.log 2>&1 \
	  || { tail -30 $(SLICE_BUILD)/logs/4_scan.log; exit 1; }

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

$(SLICE_BUILD)/5_cts.stamp: $(SLICE_BUILD)/4_scan.odb flow/rpb_slice/clock.tcl $(FLOW_LIB)/cts.tcl $(FLOW_LIB)/clock.tcl $(FLOW_LIB)/scan.tcl \
    constraints/rpb_slice.func.sdc $(FLOW_LIB)/session.tcl $(FLOW_LIB)/kit.tcl $(FLOW_LIB)/checks.tcl \
    $(FLOW_LIB)/reports.tcl FORCE
	$(call stamp,$(SLICE_SETUP),clock place)

$(SLICE_BUILD)/5_cts.odb: $(SLICE_BUILD)/5_cts.stamp | $(SLICE_BUILD)/logs
	$(SLICE_RUN) $(OPENROAD) $(FLOW_LIB)/cts.tcl > $(SLICE_BUILD)/logs/5_cts.log 2>&1 \
	  || { tail -30 $(SLICE_BUILD)/logs/5_cts.log; exit 1; }

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

$(SLICE_BUILD)/6_route.stamp: $(SLICE_BUILD)/5_cts.odb $(FLOW_LIB)/route.tcl $(FLOW_LIB)/reroute.tcl $(FLOW_LIB)/check_boxes.tcl $(FLOW_LIB)/clock.tcl \
    constraints/rpb_slice.func.sdc $(FLOW_LIB)/session.tcl $(FLOW_LIB)/kit.tcl $(FLOW_LIB)/checks.tcl \
    $(FLOW_LIB)/reports.tcl FORCE
	$(call stamp,$(SLICE_SETUP),route clock place)

$(SLICE_BUILD)/6_route.odb: $(SLICE_BUILD)/6_route.stamp | $(SLICE_BUILD)/logs
	$(SLICE_RUN) $(OPENROAD_ROUTE) $(FLOW_LIB)/route.tcl > $(SLICE_BUILD)/logs/6_route.log 2>&1 \
	  || { tail -30 $(SLICE_BUILD)/logs/6_route.log; exit 1; }

# ----------------------------------------------------------------------------
# Timing ECO on the routed database
# ----------------------------------------------------------------------------

$(SLICE_BUILD)/6_hold.stamp: $(SLICE_BUILD)/6_route.odb $(FLOW_LIB)/hold.tcl $(FLOW_LIB)/clock.tcl \
    constraints/rpb_slice.func.sdc $(FLOW_LIB)/session.tcl $(FLOW_LIB)/kit.tcl $(FLOW_LIB)/checks.tcl \
    $(FLOW_LIB)/reports.tcl FORCE
	$(call stamp,$(SLICE_SETUP),hold route clock place)

$(SLICE_BUILD)/6_hold.odb: $(SLICE_BUILD)/6_hold.stamp | $(SLICE_BUILD)/logs
	$(SLICE_RUN) $(OPENROAD_ROUTE) $(FLOW_LIB)/hold.tcl > $(SLICE_BUILD)/logs/6_hold.log 2>&1 \
	  || { tail -30 $(SLICE_BUILD)/logs/6_hold.log; exit 1; }

# ----------------------------------------------------------------------------
# Cell ECO on the routed database
# ----------------------------------------------------------------------------

# The stage stands beside the chain until it routes clean: its first test
# on the slice stopped on one short (run 013), so finish reads the hold
# stage's database.

$(SLICE_BUILD)/6_eco.stamp: $(SLICE_BUILD)/6_hold.odb $(FLOW_LIB)/eco.tcl $(FLOW_LIB)/reroute.tcl $(FLOW_LIB)/check_boxes.tcl $(FLOW_LIB)/spares.tcl $(FLOW_LIB)/spare_eco.tcl $(FLOW_LIB)/clock.tcl \
    constraints/rpb_slice.func.sdc $(FLOW_LIB)/session.tcl $(FLOW_LIB)/kit.tcl $(FLOW_LIB)/checks.tcl \
    $(FLOW_LIB)/reports.tcl FORCE
	$(call stamp,$(SLICE_SETUP),eco route clock place)

$(SLICE_BUILD)/6_eco.odb: $(SLICE_BUILD)/6_eco.stamp | $(SLICE_BUILD)/logs
	$(SLICE_RUN) $(OPENROAD) $(FLOW_LIB)/eco.tcl > $(SLICE_BUILD)/logs/6_eco.log 2>&1 \
	  || { tail -30 $(SLICE_BUILD)/logs/6_eco.log; exit 1; }

# ----------------------------------------------------------------------------
# Fill, final netlist, parasitics and GDS
# ----------------------------------------------------------------------------

$(SLICE_BUILD)/7_final.stamp: $(SLICE_BUILD)/6_hold.odb $(FLOW_LIB)/finish.tcl $(FLOW_LIB)/spares.tcl \
    $(FLOW_LIB)/session.tcl $(FLOW_LIB)/kit.tcl $(FLOW_LIB)/checks.tcl $(FLOW_LIB)/reports.tcl FORCE
	$(call stamp,$(SLICE_SETUP),finish)

$(SLICE_BUILD)/7_final.odb: $(SLICE_BUILD)/7_final.stamp | $(SLICE_BUILD)/logs
	$(SLICE_RUN) $(OPENROAD) $(FLOW_LIB)/finish.tcl > $(SLICE_BUILD)/logs/7_final.log 2>&1 \
	  || { tail -30 $(SLICE_BUILD)/logs/7_final.log; exit 1; }

$(SLICE_BUILD)/7_final.v $(SLICE_BUILD)/7_final.def $(SLICE_BUILD)/7_final.spef: $(SLICE_BUILD)/7_final.odb

# The GDS depends on the database, whose recipe writes the DEF: make takes
# a target without a recipe of its own as unchanged within one run.
$(SLICE_BUILD)/7_final.gds: $(SLICE_BUILD)/7_final.odb
	$(call stream_gds,rpb_slice,$(SLICE_BUILD),$(SLICE_LEFS),$(KIT_GDS))

# ----------------------------------------------------------------------------
# Views for the top
# ----------------------------------------------------------------------------

# Each corner's Liberty is written in a session of its own.
$(SLICE_BUILD)/views/views.stamp: $(SLICE_BUILD)/7_final.odb flow/rpb_top/abstract.tcl $(FLOW_LIB)/view_checks.tcl constraints/rpb_slice.func.sdc \
    flow/rpb_top/slice_views.sdc $(FLOW_LIB)/session.tcl $(FLOW_LIB)/kit.tcl FORCE
	$(call stamp,$(TOP_SETUP),abstract)

$(SLICE_BUILD)/views/rpb_slice.lef: $(SLICE_BUILD)/views/rpb_slice_SS.lib

$(SLICE_BUILD)/views/rpb_slice_%.lib: $(SLICE_BUILD)/views/views.stamp | $(SLICE_BUILD)/logs
	ABSTRACT_CORNER=$* ABSTRACT_SOURCE=$(SLICE_BUILD)/7_final.odb ABSTRACT_DIR=$(SLICE_BUILD)/views \
	  ABSTRACT_SPEF=$(SLICE_BUILD)/7_final.spef LEVEL_SETUP=flow/rpb_top/setup.tcl LEVEL_BUILD=build/rpb_top \
	  $(OPENROAD) flow/rpb_top/abstract.tcl > $(SLICE_BUILD)/logs/8_views_$*.log 2>&1 \
	  || { tail -20 $(SLICE_BUILD)/logs/8_views_$*.log; exit 1; }

# ----------------------------------------------------------------------------
# Sign-off before routing
# ----------------------------------------------------------------------------

slice-early: $(SLICE_BUILD)/3_place.odb
	$(SIGNOFF) run signoff/rpb_slice.toml --early $< --out $(SLICE_BUILD)/early

# ----------------------------------------------------------------------------
# Pictures and cleaning
# ----------------------------------------------------------------------------

slice-picture: $(SLICE_BUILD)/3_place.png $(SLICE_BUILD)/7_final.png

$(SLICE_BUILD)/%.png: $(SLICE_BUILD)/%.odb $(FLOW_LIB)/picture.tcl $(FLOW_LIB)/picture_view.tcl
	$(SLICE_RUN) STAGE_DATABASE=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) $(FLOW_LIB)/picture.tcl > $(SLICE_BUILD)/logs/$*_picture.log 2>&1

slice-clean:
	rm -rf $(SLICE_BUILD)
