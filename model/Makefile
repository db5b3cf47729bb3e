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

# A pipeline fault can break more than one check. One thread keeps the
# search order, and so the first error found, the same on every run.
order.rpb_messages.m    :=
order.rpb_pipeline.m    := --threads 1

define fault
$(BUILD)/faults/$(1).m: $($(1).model) Makefile | $(BUILD)/faults
	sed $($(1).sed) $$< > $$@
	! cmp -s $$< $$@

$(call checker,faults/$(1),$(BUILD)/faults/$(1).m,$(deadlock.$($(1).model)),$(order.$($(1).model)) $($(1).options))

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
skid_of_three.model         := rpb_pipeline.m
skid_of_three.sed           := 's/^  SKID         : 4;/  SKID         : 3;/'
skid_of_three.error         := skid buffer overflow

hold_of_four.model          := rpb_pipeline.m
hold_of_four.sed            := 's/^  hold_longer := first_beat(c.ingress) | c.skid_count = SKID;/  hold_longer := false;/'
hold_of_four.error          := later than 7 cycles

top_hold_late.model         := rpb_pipeline.m
top_hold_late.sed           := 's/^  n.top_hold := c.hold;/  n.top_hold := c.hold_past[0];/'
top_hold_late.error         := the top admits a burst that the hold forbids

beat_zero_not_held.model    := rpb_pipeline.m
beat_zero_not_held.sed      := -e 's/^  cw_forward := second_beat(c.codeword) | load_second;/  cw_forward := has(c.codeword);/' \
                               -e 's/^  load_second := burst_open & !block_second;/  load_second := second_beat(source) \& !block_second;/' \
                               -e '/out of turn/d'
beat_zero_not_held.error    := beats of two bursts interleave

beat_one_in_window.model    := rpb_pipeline.m
beat_one_in_window.sed      := 's/^  block_second := replay_start | window_busy;/  block_second := block_first;/'
beat_one_in_window.error    := PHY output register claimed twice

no_spare_edge.model         := rpb_pipeline.m
no_spare_edge.sed           := -e 's/^  direct_now := direct & !burst_open;/  direct_now := direct;/' \
                               -e 's/^  defer := direct & burst_open;/  defer := false;/'
no_spare_edge.error         := skid buffer overflow

replay_waits_for_skid.model := rpb_pipeline.m
replay_waits_for_skid.sed   := 's/^  direct := eligible & !window_busy;/  direct := eligible \& !window_busy \& skid_empty;/'
replay_waits_for_skid.error := later than 7 cycles

early_syndromes.model       := rpb_pipeline.m
early_syndromes.sed         := 's/^  if second_beat(n.phy) & n.phy.tag != BACKGROUND then/  if first_beat(n.phy) \& n.phy.tag != BACKGROUND then/'
early_syndromes.error       := later than 7 cycles

early_without_room.model    := rpb_pipeline.m
early_without_room.sed      := -e 's/^  if second_beat(n.phy) & n.phy.tag != BACKGROUND then/  if first_beat(n.phy) \& n.phy.tag != BACKGROUND then/' \
                               -e 's/^  room_now := peak_now.*/  room_now := true;/' \
                               -e 's/^  room_next := peak_next.*/  room_next := true;/'
early_without_room.error    := skid buffer overflow

FAULT_NAMES := same_address no_quiet_period try_number_ignored \
               revision_b_every_try alloc_before_done window_above_entries \
               tag_reused_early skid_of_three hold_of_four top_hold_late \
               beat_zero_not_held beat_one_in_window no_spare_edge \
               replay_waits_for_skid early_syndromes early_without_room

$(foreach name,$(FAULT_NAMES),$(eval $(call fault,$(name))))

faults: $(FAULTS)

clean:
	rm -rf $(BUILD)
