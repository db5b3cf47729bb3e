# ============================================================================
# rules.mk
# Revision B source tree and slice synthesis
# ============================================================================

REV_B_BUILD     := build/rev_b
REV_B_SETUP     := eco/rpb_slice_setup.tcl
REV_B_PATCHES   := $(sort $(wildcard eco/*.patch))
REV_B_JSON      := design.json designs/rpb_slice.json
REV_B_SOURCES   := $(sort $(shell find rtl tb model tests/cases -type f)) $(REV_B_JSON)
REV_B_SLICE     := $(REV_B_BUILD)/rpb_slice
REV_B_SLICE_RTL := $(addprefix $(REV_B_BUILD)/,designs/rpb_slice.json $(SLICE_RTL))
REV_B_RUN       := LEVEL_SETUP=$(REV_B_SETUP) LEVEL_BUILD=$(REV_B_SLICE)

.PHONY: rev-b-tree rev-b-synth rev-b-clean
rev-b-tree:  $(REV_B_BUILD)/tree.done
rev-b-synth: $(REV_B_SLICE)/1_synth.v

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

rev-b-clean:
	rm -rf $(REV_B_BUILD)
