# ============================================================================
# rules.mk
# rpb_top stages from the slice abstract to placement
# ============================================================================

TOP_SETUP    := flow/rpb_top/setup.tcl
TOP_BUILD    := build/rpb_top
TOP_JSON     := design.json
TOP_RTL      := $(shell jq -r '.files[]' $(TOP_JSON))
TOP_RUN      := LEVEL_SETUP=$(TOP_SETUP) LEVEL_BUILD=$(TOP_BUILD)
TOP_ABSTRACT := $(TOP_BUILD)/abstract
TOP_CORNERS  := SS TT FF
TOP_VIEWS    := $(TOP_ABSTRACT)/rpb_slice.lef $(foreach corner,$(TOP_CORNERS),$(TOP_ABSTRACT)/rpb_slice_$(corner).lib)
TOP_CHECK    := $(TOOL_ENV) openroad -python -exit scripts/check_floorplan.py

.PHONY: top-abstract top-synth top-floorplan top-place top-scan top-cts top-route top-hold top-eco top-final top-gds top-early top-early-synth top-check top-check-floorplan slice-check \
        top-check-cases top-check-cases-floorplan top-picture top-clean
top-abstract:  $(TOP_VIEWS)
top-synth:     $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-place:     $(TOP_BUILD)/3_place.odb
top-scan:      $(TOP_BUILD)/4_scan.odb
top-cts:       $(TOP_BUILD)/5_cts.odb
top-route:     $(TOP_BUILD)/6_route.odb
top-hold:      $(TOP_BUILD)/6_hold.odb
top-eco:       $(TOP_BUILD)/6_eco.odb
top-final:     $(TOP_BUILD)/7_final.odb
top-gds:       $(TOP_BUILD)/7_final.gds
LEVEL_TARGETS += top-gds

$(TOP_BUILD)/logs $(TOP_BUILD)/reports:
	mkdir -p $@

# ----------------------------------------------------------------------------
# Slice abstract
# ----------------------------------------------------------------------------

$(TOP_ABSTRACT)/abstract.stamp: $(SLICE_BUILD)/3_place.odb flow/rpb_top/abstract.tcl $(FLOW_LIB)/view_checks.tcl constraints/rpb_slice.func.sdc \
    flow/rpb_top/slice_views.sdc $(FLOW_LIB)/session.tcl $(FLOW_LIB)/kit.tcl FORCE
	$(call stamp,$(TOP_SETUP),abstract)

# The LEF comes with the view of the design corner.
$(TOP_ABSTRACT)/rpb_slice.lef: $(TOP_ABSTRACT)/rpb_slice_SS.lib

$(TOP_ABSTRACT)/rpb_slice_%.lib: $(TOP_ABSTRACT)/abstract.stamp | $(TOP_BUILD)/logs
	ABSTRACT_CORNER=$* $(TOP_RUN) $(OPENROAD) flow/rpb_top/abstract.tcl > $(TOP_BUILD)/logs/0_abstract_$*.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/0_abstract_$*.log; exit 1; }

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(TOP_BUILD)/1_synth.stamp: $(TOP_JSON) $(TOP_RTL) $(FLOW_LIB)/synth.tcl $(FLOW_LIB)/kit.tcl FORCE
	$(call stamp,$(TOP_SETUP),synth)

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/1_synth.stamp | $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	$(TOP_RUN) $(YOSYS) -l $(TOP_BUILD)/logs/1_synth.log -c $(FLOW_LIB)/synth.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

$(TOP_BUILD)/2_floorplan.stamp: $(TOP_BUILD)/1_synth.v $(TOP_VIEWS) flow/rpb_top/floorplan.tcl \
    $(FLOW_LIB)/session.tcl $(FLOW_LIB)/kit.tcl $(FLOW_LIB)/floorplan.tcl \
    $(FLOW_LIB)/reports.tcl FORCE
	$(call stamp,$(TOP_SETUP),floorplan)

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/2_floorplan.stamp | $(TOP_BUILD)/logs
	$(TOP_RUN) $(OPENROAD) flow/rpb_top/floorplan.tcl > $(TOP_BUILD)/logs/2_floorplan.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/2_floorplan.log; exit 1; }

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Scan stitching
# ----------------------------------------------------------------------------

$(TOP_BUILD)/4_scan.stamp: $(TOP_BUILD)/3_place.odb $(TOP_VIEWS) $(FLOW_LIB)/stitch.tcl $(FLOW_LIB)/scan.tcl \
    $(FLOW_LIB)/session.tcl $(FLOW_LIB)/kit.tcl $(FLOW_LIB)/checks.tcl $(FLOW_LIB)/reports.tcl FORCE
	$(call stamp,$(TOP_SETUP),scan place)

$(TOP_BUILD)/4_scan.odb: $(TOP_BUILD)/4_scan.stamp | $(TOP_BUILD)/logs
	$(TOP_RUN) $(OPENROAD) $(FLOW_LIB)/stitch.tcl > $(TOP_BUILD)/logs/4_scan.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/4_scan.log; exit 1; }

# ----------------------------------------------------------------------------
# Clock tree, on the routed slice's views
# ----------------------------------------------------------------------------

$(TOP_BUILD)/5_cts.stamp: $(TOP_BUILD)/4_scan.odb $(SLICE_VIEWS) flow/rpb_top/clock.tcl \
    $(FLOW_LIB)/cts.tcl $(FLOW_LIB)/clock.tcl $(FLOW_LIB)/scan.tcl constraints/rpb_top.func.sdc $(FLOW_LIB)/session.tcl \
    $(FLOW_LIB)/kit.tcl $(FLOW_LIB)/checks.tcl $(FLOW_LIB)/reports.tcl FORCE
	$(call stamp,$(TOP_SETUP),clock place)

$(TOP_BUILD)/5_cts.odb: $(TOP_BUILD)/5_cts.stamp | $(TOP_BUILD)/logs
	$(TOP_RUN) $(OPENROAD) $(FLOW_LIB)/cts.tcl > $(TOP_BUILD)/logs/5_cts.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/5_cts.log; exit 1; }

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

$(TOP_BUILD)/6_route.stamp: $(TOP_BUILD)/5_cts.odb $(SLICE_VIEWS) $(FLOW_LIB)/route.tcl $(FLOW_LIB)/reroute.tcl $(FLOW_LIB)/check_boxes.tcl $(FLOW_LIB)/clock.tcl \
    constraints/rpb_top.func.sdc $(FLOW_LIB)/session.tcl $(FLOW_LIB)/kit.tcl $(FLOW_LIB)/checks.tcl \
    $(FLOW_LIB)/reports.tcl FORCE
	$(call stamp,$(TOP_SETUP),route clock place)

$(TOP_BUILD)/6_route.odb: $(TOP_BUILD)/6_route.stamp | $(TOP_BUILD)/logs
	$(TOP_RUN) $(OPENROAD_ROUTE) $(FLOW_LIB)/route.tcl > $(TOP_BUILD)/logs/6_route.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/6_route.log; exit 1; }

# ----------------------------------------------------------------------------
# Timing ECO on the routed database
# ----------------------------------------------------------------------------

$(TOP_BUILD)/6_hold.stamp: $(TOP_BUILD)/6_route.odb $(SLICE_VIEWS) $(FLOW_LIB)/hold.tcl $(FLOW_LIB)/clock.tcl \
    constraints/rpb_top.func.sdc $(FLOW_LIB)/session.tcl $(FLOW_LIB)/kit.tcl $(FLOW_LIB)/checks.tcl \
    $(FLOW_LIB)/reports.tcl FORCE
	$(call stamp,$(TOP_SETUP),hold route clock place)

$(TOP_BUILD)/6_hold.odb: $(TOP_BUILD)/6_hold.stamp | $(TOP_BUILD)/logs
	$(TOP_RUN) $(OPENROAD_ROUTE) $(FLOW_LIB)/hold.tcl > $(TOP_BUILD)/logs/6_hold.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/6_hold.log; exit 1; }

# ----------------------------------------------------------------------------
# Cell ECO on the routed database
# ----------------------------------------------------------------------------

# Slew and hold are repaired on the extracted wires of the routed top, and
# only the changed nets are routed again; finish reads this database.

$(TOP_BUILD)/6_eco.stamp: $(TOP_BUILD)/6_hold.odb $(SLICE_VIEWS) $(FLOW_LIB)/eco.tcl $(FLOW_LIB)/reroute.tcl $(FLOW_LIB)/check_boxes.tcl $(FLOW_LIB)/spares.tcl $(FLOW_LIB)/spare_eco.tcl $(FLOW_LIB)/clock.tcl \
    constraints/rpb_top.func.sdc $(FLOW_LIB)/session.tcl $(FLOW_LIB)/kit.tcl $(FLOW_LIB)/checks.tcl \
    $(FLOW_LIB)/reports.tcl FORCE
	$(call stamp,$(TOP_SETUP),eco route clock place)

$(TOP_BUILD)/6_eco.odb: $(TOP_BUILD)/6_eco.stamp | $(TOP_BUILD)/logs
	$(TOP_RUN) $(OPENROAD) $(FLOW_LIB)/eco.tcl > $(TOP_BUILD)/logs/6_eco.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/6_eco.log; exit 1; }

# ----------------------------------------------------------------------------
# Fill, final netlist, parasitics and GDS
# ----------------------------------------------------------------------------

$(TOP_BUILD)/7_final.stamp: $(TOP_BUILD)/6_eco.odb $(FLOW_LIB)/finish.tcl $(FLOW_LIB)/spares.tcl \
    $(FLOW_LIB)/session.tcl $(FLOW_LIB)/kit.tcl $(FLOW_LIB)/checks.tcl $(FLOW_LIB)/reports.tcl FORCE
	$(call stamp,$(TOP_SETUP),finish)

$(TOP_BUILD)/7_final.odb: $(TOP_BUILD)/7_final.stamp | $(TOP_BUILD)/logs
	$(TOP_RUN) $(OPENROAD) $(FLOW_LIB)/finish.tcl > $(TOP_BUILD)/logs/7_final.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/7_final.log; exit 1; }

$(TOP_BUILD)/7_final.v $(TOP_BUILD)/7_final.def $(TOP_BUILD)/7_final.spef: $(TOP_BUILD)/7_final.odb

# The slices' own GDS replaces their abstracts.
TOP_LEFS := $(KIT_LEFS) $(KIT_DIR)/lef/fakeram_256x64.lef $(TOP_ABSTRACT)/rpb_slice.lef

# As in the slice, the GDS depends on the database that writes the DEF.
$(TOP_BUILD)/7_final.gds: $(TOP_BUILD)/7_final.odb $(SLICE_BUILD)/7_final.gds
	$(call stream_gds,rpb_top,$(TOP_BUILD),$(TOP_LEFS),$(KIT_GDS) $(SLICE_BUILD)/7_final.gds)

# ----------------------------------------------------------------------------

$(TOP_BUILD)/3_place.stamp: $(TOP_BUILD)/2_floorplan.odb $(TOP_VIEWS) constraints/rpb_top.func.sdc \
    $(FLOW_LIB)/place.tcl $(FLOW_LIB)/spares.tcl $(FLOW_LIB)/session.tcl $(FLOW_LIB)/kit.tcl \
    $(FLOW_LIB)/floorplan.tcl $(FLOW_LIB)/checks.tcl $(FLOW_LIB)/scan.tcl \
    $(FLOW_LIB)/reports.tcl FORCE
	$(call stamp,$(TOP_SETUP),place)

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/3_place.stamp | $(TOP_BUILD)/logs
	$(TOP_RUN) $(OPENROAD) $(FLOW_LIB)/place.tcl > $(TOP_BUILD)/logs/3_place.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/3_place.log; exit 1; }

# ----------------------------------------------------------------------------
# Checks before routing
# ----------------------------------------------------------------------------

top-early: $(TOP_BUILD)/3_place.odb
	$(SIGNOFF) run signoff/rpb_top.toml --early $< -D slice_views=$(TOP_ABSTRACT) --out $(TOP_BUILD)/early

# The same constraints on the synthesized netlist, which needs no layout
top-early-synth: $(TOP_BUILD)/1_synth.v $(TOP_VIEWS)
	$(SIGNOFF) run signoff/rpb_top.toml --early $< -D slice_views=$(TOP_ABSTRACT) --out $(TOP_BUILD)/early_synth

top-check: $(TOP_BUILD)/3_place.odb
	$(TOP_CHECK) $< $(TOP_SETUP)

top-check-floorplan: $(TOP_BUILD)/2_floorplan.odb
	$(TOP_CHECK) $< $(TOP_SETUP) --stage floorplan

slice-check: $(SLICE_BUILD)/3_place.odb
	$(TOP_CHECK) $< $(SLICE_SETUP)

# The same targets on the finished layouts
.PHONY: top-check-final slice-check-final
top-check-final: $(TOP_BUILD)/7_final.odb
	$(TOP_CHECK) $< $(TOP_SETUP)

slice-check-final: $(SLICE_BUILD)/7_final.odb
	$(TOP_CHECK) $< $(SLICE_SETUP)

# Each case breaks one rule of a placed database, by an edit of the loaded
# block (.py) or by a setting (.tcl). It is caught when its named check
# passes on the database as built and fails with the case applied.
FLOORPLAN_CASES := $(wildcard tests/cases/floorplan/*.py tests/cases/floorplan/*.tcl)

# $(call floorplan_cases,TOP DATABASE,STAGE)
define floorplan_cases
	@failed=0; skipped=0; \
	for case in $(FLOORPLAN_CASES); do \
	  check=$$(sed -n 's/^# expect: *//p' $$case); \
	  case $$(basename $$case) in \
	    top_*)   database=$(1); setup=$(TOP_SETUP); stage=$(2) ;; \
	    slice_*) database=$(SLICE_BUILD)/3_place.odb; setup=$(SLICE_SETUP); stage=placed ;; \
	  esac; \
	  if [ $$stage = floorplan ] && echo " $(PLACED_ONLY_CHECKS) " | grep -q " $$check "; then \
	    echo "skipped  $$case ($$check judges placed cells)"; skipped=$$((skipped + 1)); continue; \
	  fi; \
	  case $$case in \
	    *.py)  applied="$$setup --edit $$case" ;; \
	    *.tcl) applied="$$setup $$case" ;; \
	  esac; \
	  if ! $(TOP_CHECK) $$database $$setup --stage $$stage --only $$check > /dev/null 2>&1; then \
	    echo "unproven $$case: $$check fails without the case"; failed=$$((failed + 1)); \
	  elif $(TOP_CHECK) $$database $$applied --stage $$stage --only $$check 2>&1 | grep -q "^FAIL $$check:"; then \
	    echo "caught   $$case ($$check)"; \
	  else \
	    echo "missed   $$case ($$check)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "floorplan cases: $$(( $(words $(FLOORPLAN_CASES)) - failed - skipped )) passed, $$failed failed, $$skipped skipped"; \
	[ $$failed -eq 0 ]
endef

PLACED_ONLY_CHECKS := utilization scan port_registers channel_cells

top-check-cases: $(TOP_BUILD)/3_place.odb $(SLICE_BUILD)/3_place.odb
	$(call floorplan_cases,$(TOP_BUILD)/3_place.odb,placed)

# CI places the slice alone, so the top's cases run on its floorplan there,
# and those of placed cells in make signoff.
top-check-cases-floorplan: $(TOP_BUILD)/2_floorplan.odb $(SLICE_BUILD)/3_place.odb
	$(call floorplan_cases,$(TOP_BUILD)/2_floorplan.odb,floorplan)

top-clean:
	rm -rf $(TOP_BUILD)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

top-picture: $(TOP_BUILD)/3_place.png $(TOP_BUILD)/7_final.png

$(TOP_BUILD)/%.png: $(TOP_BUILD)/%.odb $(FLOW_LIB)/picture.tcl $(FLOW_LIB)/picture_view.tcl
	$(TOP_RUN) STAGE_DATABASE=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) $(FLOW_LIB)/picture.tcl > $(TOP_BUILD)/logs/$*_picture.log 2>&1
