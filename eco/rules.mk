# ============================================================================
# rules.mk
# Revision B of the slice as an ECO on revision A
# ============================================================================

REV_B_BUILD     := build/rev_b
REV_B_SETUP     := eco/rpb_slice_setup.tcl
REV_B_PATCHES   := $(sort $(wildcard eco/*.patch))
REV_B_JSON      := design.json designs/rpb_slice.json
REV_B_SOURCES   := $(sort $(shell find rtl tb model tests/cases -type f)) $(REV_B_JSON)
REV_B_SLICE     := $(REV_B_BUILD)/rpb_slice
REV_B_SLICE_RTL := $(addprefix $(REV_B_BUILD)/,designs/rpb_slice.json $(SLICE_RTL))
REV_B_RUN       := LEVEL_SETUP=$(REV_B_SETUP) LEVEL_BUILD=$(REV_B_SLICE)
REV_B_VIEWS     := $(REV_B_SLICE)/views/rpb_slice.lef \
                   $(foreach corner,SS TT FF,$(REV_B_SLICE)/views/rpb_slice_$(corner).lib)
REV_B_CHECKS    := $(REV_B_BUILD)/checks

.PHONY: rev-b-tree rev-b-synth rev-b-patch rev-b-eco rev-b-final rev-b-gds rev-b-views rev-b-layout \
        rev-b-signoff rev-b-scan-shift rev-b-xcheck rev-b-patch-cases rev-b-clean
rev-b-tree:   $(REV_B_BUILD)/tree.done
rev-b-synth:  $(REV_B_SLICE)/1_synth.v
rev-b-patch:  $(REV_B_SLICE)/eco_patch.tcl
rev-b-eco:    $(REV_B_SLICE)/6_eco.odb
rev-b-final:  $(REV_B_SLICE)/7_final.odb
rev-b-gds:    $(REV_B_SLICE)/7_final.gds
rev-b-views:  $(REV_B_VIEWS)
rev-b-layout: rev-b-gds rev-b-views

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------

# The patches are written against the repository's own files, so the paths
# in the design files are pointed into the copy only after every patch has
# applied. git apply refuses paths behind the build link, so patch applies
# them, without fuzz.
$(REV_B_BUILD)/tree.stamp: $(REV_B_SOURCES) $(REV_B_PATCHES) eco/rules.mk FORCE
	$(call stamp,$(REV_B_SETUP),tree)

$(REV_B_BUILD)/tree.done: $(REV_B_BUILD)/tree.stamp
	rm -rf $@ $(addprefix $(REV_B_BUILD)/,rtl tb model tests designs design.json)
	cp --parents $(REV_B_SOURCES) $(REV_B_BUILD)

	for file in $(REV_B_PATCHES); do \
	  patch -p1 -F0 --batch --forward --no-backup-if-mismatch --reject-file=- \
	    -d $(REV_B_BUILD) -i $(CURDIR)/$$file \
	    || { echo "rev-b-tree: $$file does not apply"; exit 1; }; \
	done

	for file in $(REV_B_JSON); do \
	  jq --arg root $(REV_B_BUILD)/ \
	    'walk(if type == "string" and test("^(rtl|tb|model|tests)/") then $$root + . else . end)' \
	    $(REV_B_BUILD)/$$file > $(REV_B_BUILD)/$$file.new || exit 1; \
	  mv $(REV_B_BUILD)/$$file.new $(REV_B_BUILD)/$$file; \
	done

	(cd $(REV_B_BUILD) && find rtl tb model tests designs design.json -type f | sort | xargs sha256sum) > $@.new
	mv $@.new $@

# The copied files change only with the tree, and the synthesis stamp reads
# their content.
$(REV_B_SLICE_RTL): $(REV_B_BUILD)/tree.done ;

# ----------------------------------------------------------------------------
# Slice synthesis
# ----------------------------------------------------------------------------

$(REV_B_SLICE)/logs $(REV_B_SLICE)/reports:
	mkdir -p $@

$(REV_B_SLICE)/1_synth.stamp: $(REV_B_SLICE_RTL) $(FLOW_LIB)/synth.tcl $(FLOW_LIB)/kit.tcl FORCE
	$(call stamp,$(REV_B_SETUP),synth)

$(REV_B_SLICE)/1_synth.v: $(REV_B_SLICE)/1_synth.stamp | $(REV_B_SLICE)/logs $(REV_B_SLICE)/reports
	$(REV_B_RUN) $(YOSYS) -l $(REV_B_SLICE)/logs/1_synth.log -c $(FLOW_LIB)/synth.tcl

# ----------------------------------------------------------------------------
# Start database
# ----------------------------------------------------------------------------

# Revision B starts from revision A's routed database before fill, which
# the ECO stage opens as the hold stage's database of its own folder.
$(REV_B_SLICE)/6_hold.stamp: $(SLICE_BUILD)/6_hold.odb $(SLICE_BUILD)/6_hold.spef FORCE
	$(call stamp,$(REV_B_SETUP),start)

$(REV_B_SLICE)/6_hold.odb: $(REV_B_SLICE)/6_hold.stamp
	cp $(SLICE_BUILD)/6_hold.spef $(REV_B_SLICE)/6_hold.spef.tmp
	mv $(REV_B_SLICE)/6_hold.spef.tmp $(REV_B_SLICE)/6_hold.spef
	cp $(SLICE_BUILD)/6_hold.odb $@.tmp
	mv $@.tmp $@

$(REV_B_SLICE)/6_hold.v: $(REV_B_SLICE)/6_hold.odb | $(REV_B_SLICE)/logs
	printf 'read_db %s\nwrite_verilog -remove_cells {TAPCELL*} %s.tmp\n' $< $@ > $(REV_B_SLICE)/6_hold_netlist.tcl
	$(TOOL_ENV) openroad -no_init -exit $(REV_B_SLICE)/6_hold_netlist.tcl > $(REV_B_SLICE)/logs/6_hold_netlist.log 2>&1 \
	  || { tail -20 $(REV_B_SLICE)/logs/6_hold_netlist.log; exit 1; }
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# Functional patch
# ----------------------------------------------------------------------------

# Cell functions are read from the typical Liberty files, since every
# corner gives the same ones.
REV_B_LIBERTY := $(foreach vt,LVT RVT SLVT, \
                   $(KIT_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
                   $(KIT_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
                   $(KIT_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
                   $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
                   $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib) \
                 $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeram7_128x64,$(KIT_DIR)/lib/NLDM/$(macro).lib)
# The spare families that the slice stocks, from its spare kinds
REV_B_STOCK   := $(shell echo 'source $(SLICE_SETUP); set f {}; foreach {k n} $$place_spare_kinds \
                   {regsub {(x[0-9]+(p[0-9]+)?f?|xp[0-9]+)$$} $$k {} k; lappend f $$k}; puts [join $$f ,]' | tclsh)
ifeq ($(REV_B_STOCK),)
  $(error the slice's spare kinds could not be read from $(SLICE_SETUP))
endif
REV_B_PATCH   := $(PYTHON_EXE) eco/functional_patch.py --liberty $(REV_B_LIBERTY) \
                   --clock clk --test-input scan_en --test-output 'scan_out*' --stock $(REV_B_STOCK)

$(REV_B_SLICE)/eco_patch.stamp: $(SLICE_BUILD)/1_synth.v $(REV_B_SLICE)/1_synth.v $(REV_B_SLICE)/6_hold.v \
    eco/functional_patch.py FORCE
	$(call stamp,$(REV_B_SETUP),patch)

$(REV_B_SLICE)/eco_patch.tcl: $(REV_B_SLICE)/eco_patch.stamp | $(REV_B_SLICE)/logs $(REV_B_SLICE)/reports
	$(REV_B_PATCH) --before $(SLICE_BUILD)/1_synth.v --after $(REV_B_SLICE)/1_synth.v \
	  --routed $(REV_B_SLICE)/6_hold.v --prefix rev_b_eco --max-cells 150 --edit $@ \
	  --report $(REV_B_SLICE)/reports/eco_patch.txt > $(REV_B_SLICE)/logs/eco_patch.log 2>&1 \
	  || { tail -20 $(REV_B_SLICE)/logs/eco_patch.log; exit 1; }

# Each case is name:before:after:routed:options:expected, with the files
# in tests/cases/eco, options joined by commas and - for none. A case passes
# when the generator ends on the expected line and exits 0 for PASS and 1
# for FAIL.
REV_B_PATCH_CASES := $(shell grep -v '^\#' tests/cases/eco/cases.txt)

rev-b-patch-cases:
	@mkdir -p $(REV_B_CHECKS)/cases
	@failed=0; \
	for entry in $(REV_B_PATCH_CASES); do \
	  set -- $$(echo $$entry | tr ':' ' '); \
	  options=$$(echo $$5 | tr ',' ' '); [ "$$options" = "-" ] && options=; \
	  out=$(REV_B_CHECKS)/cases/$$1; \
	  $(REV_B_PATCH) --before tests/cases/eco/$$2 --after tests/cases/eco/$$3 --routed tests/cases/eco/$$4 \
	    $$options --edit $$out.tcl --report $$out.txt > $$out.log 2>&1; status=$$?; \
	  last=$$(tail -1 $$out.log); \
	  expected=0; [ $$6 = FAIL ] && expected=1; \
	  if [ "$$last" = "PATCH $$6" ] && [ $$status -eq $$expected ]; then \
	    echo "as expected  $$1: $$6 ($$(grep -m1 '^FAIL' $$out.log || echo proved))"; \
	  else \
	    echo "unexpected   $$1: exit $$status, $$last"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "patch cases: $$(( $(words $(REV_B_PATCH_CASES)) - failed )) as expected, $$failed not"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Cell ECO stage
# ----------------------------------------------------------------------------

$(REV_B_SLICE)/6_eco.stamp: $(REV_B_SLICE)/6_hold.odb $(REV_B_SLICE)/eco_patch.tcl flow/rpb_slice/eco.tcl \
    $(FLOW_LIB)/eco.tcl $(FLOW_LIB)/reroute.tcl $(FLOW_LIB)/check_boxes.tcl $(FLOW_LIB)/spares.tcl $(FLOW_LIB)/spare_eco.tcl $(FLOW_LIB)/clock.tcl \
    constraints/rpb_slice.func.sdc $(FLOW_LIB)/session.tcl $(FLOW_LIB)/kit.tcl $(FLOW_LIB)/checks.tcl $(FLOW_LIB)/reports.tcl FORCE
	$(call stamp,$(REV_B_SETUP),eco route clock place)

$(REV_B_SLICE)/6_eco.odb: $(REV_B_SLICE)/6_eco.stamp | $(REV_B_SLICE)/logs $(REV_B_SLICE)/reports
	$(REV_B_RUN) $(OPENROAD) $(FLOW_LIB)/eco.tcl > $(REV_B_SLICE)/logs/6_eco.log 2>&1 \
	  || { tail -30 $(REV_B_SLICE)/logs/6_eco.log; exit 1; }

# ----------------------------------------------------------------------------
# Fill, final netlist, parasitics and GDS
# ----------------------------------------------------------------------------

# finish.tcl opens the hold stage's database of its folder, so revision B
# finishes in a folder of its own, where that name points at the ECO's
# database, and the results are then moved up.
REV_B_FINISH := $(REV_B_SLICE)/finish

$(REV_B_SLICE)/7_final.stamp: $(REV_B_SLICE)/6_eco.odb $(FLOW_LIB)/finish.tcl $(FLOW_LIB)/spares.tcl \
    $(FLOW_LIB)/session.tcl $(FLOW_LIB)/kit.tcl $(FLOW_LIB)/checks.tcl $(FLOW_LIB)/reports.tcl FORCE
	$(call stamp,$(REV_B_SETUP),finish)

$(REV_B_SLICE)/7_final.odb: $(REV_B_SLICE)/7_final.stamp | $(REV_B_SLICE)/logs $(REV_B_SLICE)/reports
	rm -rf $(REV_B_FINISH)
	mkdir -p $(REV_B_FINISH)
	ln -s ../6_eco.odb $(REV_B_FINISH)/6_hold.odb
	ln -s ../6_eco.odb $(REV_B_FINISH)/6_eco.odb
	ln -s ../reports $(REV_B_FINISH)/reports
	LEVEL_SETUP=$(REV_B_SETUP) LEVEL_BUILD=$(REV_B_FINISH) $(OPENROAD) $(FLOW_LIB)/finish.tcl \
	  > $(REV_B_SLICE)/logs/7_final.log 2>&1 || { tail -30 $(REV_B_SLICE)/logs/7_final.log; exit 1; }
	mv $(addprefix $(REV_B_FINISH)/7_final.,def v spef) $(REV_B_SLICE)/
	mv $(REV_B_FINISH)/7_final.odb $@
	rm -rf $(REV_B_FINISH)

$(REV_B_SLICE)/7_final.v $(REV_B_SLICE)/7_final.def $(REV_B_SLICE)/7_final.spef: $(REV_B_SLICE)/7_final.odb

$(REV_B_SLICE)/7_final.gds: $(REV_B_SLICE)/7_final.odb
	$(call stream_gds,rpb_slice,$(REV_B_SLICE),$(SLICE_LEFS),$(KIT_GDS))

# ----------------------------------------------------------------------------
# Views for the top
# ----------------------------------------------------------------------------

# Each corner's Liberty is written in a session of its own.
$(REV_B_SLICE)/views/views.stamp: $(REV_B_SLICE)/7_final.odb flow/rpb_top/abstract.tcl $(FLOW_LIB)/view_checks.tcl constraints/rpb_slice.func.sdc \
    flow/rpb_top/slice_views.sdc $(FLOW_LIB)/session.tcl $(FLOW_LIB)/kit.tcl FORCE
	$(call stamp,$(TOP_SETUP),abstract)

$(REV_B_SLICE)/views/rpb_slice.lef: $(REV_B_SLICE)/views/rpb_slice_SS.lib

$(REV_B_SLICE)/views/rpb_slice_%.lib: $(REV_B_SLICE)/views/views.stamp | $(REV_B_SLICE)/logs
	ABSTRACT_CORNER=$* ABSTRACT_SOURCE=$(REV_B_SLICE)/7_final.odb ABSTRACT_DIR=$(REV_B_SLICE)/views \
	  ABSTRACT_SPEF=$(REV_B_SLICE)/7_final.spef LEVEL_SETUP=flow/rpb_top/setup.tcl LEVEL_BUILD=build/rpb_top \
	  $(OPENROAD) flow/rpb_top/abstract.tcl > $(REV_B_SLICE)/logs/8_views_$*.log 2>&1 \
	  || { tail -20 $(REV_B_SLICE)/logs/8_views_$*.log; exit 1; }

# ----------------------------------------------------------------------------
# Spare picture
# ----------------------------------------------------------------------------

# The caption with the counts is written beside the picture, as
# 7_final_spares.txt.
.PHONY: rev-b-picture
rev-b-picture: $(REV_B_SLICE)/7_final_spares.png

$(REV_B_SLICE)/reports/6_eco_spare_map.txt $(REV_B_SLICE)/reports/6_eco_nets.txt: $(REV_B_SLICE)/6_eco.odb

$(REV_B_SLICE)/7_final_spares.png: $(REV_B_SLICE)/7_final.odb $(REV_B_SLICE)/reports/6_eco_spare_map.txt \
    $(REV_B_SLICE)/reports/6_eco_nets.txt $(FLOW_LIB)/picture.tcl $(FLOW_LIB)/picture_spares.tcl | $(REV_B_SLICE)/logs
	$(REV_B_RUN) STAGE_DATABASE=$< PICTURE=$@ PICTURE_VIEW=picture_spares.tcl QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) $(FLOW_LIB)/picture.tcl > $(REV_B_SLICE)/logs/7_final_spares_picture.log 2>&1 \
	  || { tail -20 $(REV_B_SLICE)/logs/7_final_spares_picture.log; exit 1; }

# ----------------------------------------------------------------------------
# Sign-off and own checks
# ----------------------------------------------------------------------------

rev-b-signoff: rev-b-layout
	$(SIGNOFF) run signoff/rpb_slice_eco.toml --out $(REV_B_BUILD)/signoff_slice

# The block of revision B is revision A's top layout with the ECO slice in
# it, since the slice's abstract and pins are frozen.
rev-b-signoff-top: rev-b-views rev-b-block-gds
	$(SIGNOFF) run signoff/rpb_top_eco.toml --out $(REV_B_BUILD)/signoff_top

# The ECO adds no flop, so revision A's chains stand. The top's checks run
# revision A's top netlist with the ECO slice's netlist in its instances.
REV_B_CHECK := $(MAKE) --no-print-directory CHECK_SLICE_NETLIST=$(REV_B_SLICE)/7_final.v CHECKS_BUILD=$(REV_B_CHECKS)

.PHONY: rev-b-scan-shift-top rev-b-xcheck-top rev-b-signoff-top rev-b-flat-sta rev-b-targets rev-b-checks
rev-b-scan-shift: $(REV_B_SLICE)/7_final.v
	$(REV_B_CHECK) scan-shift-slice

rev-b-scan-shift-top: $(REV_B_SLICE)/7_final.v
	$(REV_B_CHECK) scan-shift-top

rev-b-xcheck: $(REV_B_SLICE)/7_final.v
	$(REV_B_CHECK) xcheck-slice

rev-b-xcheck-top: $(REV_B_SLICE)/7_final.v
	$(REV_B_CHECK) xcheck-top

# Flat timing of revision A's top netlist with the ECO slice's netlist and
# parasitics in every instance
rev-b-flat-sta: $(REV_B_SLICE)/7_final.v $(REV_B_SLICE)/7_final.spef
	STA_SLICE_NETLIST=$(REV_B_SLICE)/7_final.v STA_SLICE_SPEF=$(REV_B_SLICE)/7_final.spef \
	  $(MAKE) --no-print-directory flat-sta FLAT_DIR=$(REV_B_BUILD)/flat_sta

# The targets of revision B read its two sign-off runs (make rev-b-signoff,
# rev-b-signoff-top)
rev-b-targets:
	$(TARGETS) --rpb-slice-db $(REV_B_SLICE)/7_final.odb --flat-table $(REV_B_BUILD)/flat_sta/flat_sta.tsv \
	  --rpb-slice-report $(REV_B_BUILD)/signoff_slice/report.json --rpb-slice-config signoff/rpb_slice_eco.toml \
	  --rpb-top-report $(REV_B_BUILD)/signoff_top/report.json --rpb-top-config signoff/rpb_top_eco.toml

rev-b-checks: rev-b-scan-shift rev-b-scan-shift-top rev-b-xcheck rev-b-xcheck-top rev-b-flat-sta

rev-b-clean:
	rm -rf $(REV_B_BUILD)
