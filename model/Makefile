# ============================================================================
# Makefile
# Murphi protocol models and their seeded faults
# ============================================================================

BUILD   := ../build/model
THREADS := 4
LIMIT   := 300

RUMUR   := rumur
RFLAGS  := --quiet --threads $(THREADS)
CC      := cc
CFLAGS  := -std=c11 -O2 -mcx16
LDLIBS  := -lpthread

.PHONY: all faults clean
.DELETE_ON_ERROR:

all: $(BUILD)/rpb_messages.pass $(BUILD)/rpb_messages_revb.pass \
     $(BUILD)/rpb_pipeline.pass

$(BUILD) $(BUILD)/faults:
	mkdir -p $@

# ----------------------------------------------------------------------------
# Checkers
# ----------------------------------------------------------------------------

# name, model source, deadlock detection, further options
define checker
$(BUILD)/$(1).c: $(2) Makefile | $(BUILD)/faults
	$(RUMUR) $(RFLAGS) --deadlock-detection $(3) $(4) --output $$@ $$<

$(BUILD)/$(1): $(BUILD)/$(1).c
	$(CC) $(CFLAGS) -o $$@ $$< $(LDLIBS)
endef

$(eval $(call checker,rpb_messages,rpb_messages.m,stuck))
$(eval $(call checker,rpb_messages_revb,$(BUILD)/rpb_messages_revb.m,stuck))
$(eval $(call checker,rpb_pipeline,rpb_pipeline.m,off))

$(BUILD)/rpb_messages_revb.m: rpb_messages.m | $(BUILD)
	sed 's/^  REVISION_B : false;/  REVISION_B : true;/' $< > $@
	! cmp -s $< $@

$(BUILD)/%.pass: $(BUILD)/%
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || { tail -n 60 $(BUILD)/$*.log; exit 1; }
	grep -q 'No error found' $(BUILD)/$*.log
	@echo "$*: $$(grep 'states,' $(BUILD)/$*.log)"
	touch $@

# ----------------------------------------------------------------------------
# Seeded faults
# ----------------------------------------------------------------------------

# Each fault undoes one rule of the protocol, and its checker must stop with
# the error named here. A sed script that no longer matches fails the target.
# Without the quiet period the shortest error is a dropped old syndrome, so
# that fault collects more errors to reach the one in which a new burst takes
# the old syndromes.

deadlock.rpb_messages.m := stuck
deadlock.rpb_pipeline.m := off

define fault
$(BUILD)/faults/$(1).m: $($(1).model) Makefile | $(BUILD)/faults
	sed $($(1).sed) $$< > $$@
	! cmp -s $$< $$@

$(call checker,faults/$(1),$(BUILD)/faults/$(1).m,$(deadlock.$($(1).model)),$($(1).options))

$(BUILD)/faults/$(1).caught: $(BUILD)/faults/$(1)
	! timeout $(LIMIT) $$< > $(BUILD)/faults/$(1).log 2>&1
	grep -q -F '$($(1).error)' $(BUILD)/faults/$(1).log
	@echo "$(1): $($(1).error)"
	touch $$@

FAULTS += $(BUILD)/faults/$(1).caught
endef

# Message model
same_address.model          := rpb_messages.m
same_address.sed            := 's/ & !controller_holds(a)//'
same_address.error          := at most one live burst per address

no_quiet_period.model       := rpb_messages.m
no_quiet_period.sed         := 's/^  quiet & forall.*/  quiet/'
no_quiet_period.error       := syndromes of another transmission taken
no_quiet_period.options     := --max-errors 50

try_number_ignored.model    := rpb_messages.m
try_number_ignored.sed      := 's/VERIFY & entry.e..try = t then/VERIFY then/'
try_number_ignored.error    := a stale read-back is taken

revision_b_every_try.model  := rpb_messages.m
revision_b_every_try.sed    := -e 's/^  REVISION_B : false;/  REVISION_B : true;/' \
                               -e 's/ & try = 0)/)/'
revision_b_every_try.error  := syndromes that were not uncorrectable

alloc_before_done.model     := rpb_messages.m
alloc_before_done.sed       := '/^  & !lane_holds_earlier/d'
alloc_before_done.error     := allocation report for a tag that is still live

window_above_entries.model  := rpb_messages.m
window_above_entries.sed    := -e 's/^  WINDOW     : 2;/  WINDOW     : 3;/' \
                               -e 's/^  ADDRESSES  : 2;/  ADDRESSES  : 3;/'
window_above_entries.error  := an admitted burst finds no free entry

tag_reused_early.model      := rpb_messages.m
tag_reused_early.sed        := 's/ & !reuses_tag(e)//'
tag_reused_early.error      := a verify-read tag is issued again

# Pipeline model
gap_counts_cycles.model     := rpb_pipeline.m
gap_counts_cycles.sed       := 's/c.gap_left > 0 & !accept then/c.gap_left > 0 then/'
gap_counts_cycles.error     := skid buffer overflow

gap_of_three.model          := rpb_pipeline.m
gap_of_three.sed            := 's/^  GAP_CYCLES   : 4;/  GAP_CYCLES   : 3;/'
gap_of_three.error          := skid buffer overflow

skid_of_three.model         := rpb_pipeline.m
skid_of_three.sed           := 's/^  SKID         : 4;/  SKID         : 3;/'
skid_of_three.error         := skid buffer overflow

no_beat_pairing.model       := rpb_pipeline.m
no_beat_pairing.sed         := 's/^  pair_wait := .*/  pair_wait := false;/'
no_beat_pairing.error       := the second beat does not follow its first

slice_pairs_beats.model     := rpb_pipeline.m
slice_pairs_beats.sed       := -e 's/^  pair_wait := .*/  pair_wait := false;/' \
                               -e 's/source_count > 1 | c.skid_count = 0 then/source_count > 1 then/'
slice_pairs_beats.error     := skid buffer overflow

no_spare_edge.model         := rpb_pipeline.m
no_spare_edge.sed           := 's/if first_beat(c.codeword) & !c.codeword.replay then/if false then/'
no_spare_edge.error         := a replay splits an ingress burst

replay_waits_for_skid.model := rpb_pipeline.m
replay_waits_for_skid.sed   := 's/^  if !busy then/  if !busy \& c.skid_count = 0 then/'
replay_waits_for_skid.error := later than 7 cycles

FAULT_NAMES := same_address no_quiet_period try_number_ignored \
               revision_b_every_try alloc_before_done window_above_entries \
               tag_reused_early gap_counts_cycles gap_of_three skid_of_three \
               no_beat_pairing slice_pairs_beats no_spare_edge \
               replay_waits_for_skid

$(foreach name,$(FAULT_NAMES),$(eval $(call fault,$(name))))

faults: $(FAULTS)

clean:
	rm -rf $(BUILD)
