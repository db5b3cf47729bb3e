# ============================================================================
# Makefile
# Build flow of rpb_top and its rpb_slice partition
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export FLOW_LIB := flow/lib

# Single-threaded Yosys and four OpenROAD threads, so that runs repeat
export YOSYS_MAX_THREADS := 1
# Every tool step runs in the fixed environment of scripts/tool_env.sh.
TOOL_ENV := scripts/tool_env.sh
YOSYS    := $(TOOL_ENV) yosys -q
OPENROAD := $(TOOL_ENV) openroad -no_init -exit -threads 4
OPENROAD_ROUTE := $(TOOL_ENV) openroad -no_init -exit -threads 8
SIGNOFF  := $(TOOL_ENV) signoff

.DEFAULT_GOAL := all
.PHONY: all FORCE
FORCE:

# ----------------------------------------------------------------------------
# Stage stamps
# ----------------------------------------------------------------------------

# A stamp holds the hash of a stage's input files, the printout of its
# settings, the tools' versions and builds and the kit's content. It is
# rewritten only when that content changes, so a stage reruns on a change
# of content and never on a date alone.
# $(call stamp,SETUP,STAGE)
TOOL_VERSIONS := $(shell scripts/tool_stamp.sh || echo TOOL_STAMP_FAILED)
ifneq ($(findstring TOOL_STAMP_FAILED,$(TOOL_VERSIONS)),)
  $(error scripts/tool_stamp.sh failed: $(TOOL_VERSIONS))
endif

# The new stamp is written under a name of its own process, so that two
# makes that judge one stage side by side never share it.
define stamp
	@mkdir -p $(@D)
	@new=$@.$$$$; { sha256sum $(filter-out FORCE,$^) $(TOOL_ENV); tclsh $(FLOW_LIB)/settings.tcl $(1) $(2); \
	   echo "$(TOOL_VERSIONS)"; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(@F): inputs changed"; fi
endef

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS := $(foreach vt,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SLICE_LEFS := $(KIT_LEFS) $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeram7_128x64,$(KIT_DIR)/lef/$(macro).lef)
PYTHON_EXE ?= python3

# The SRAM views have no layout, so their cells stay empty in the GDS.
# The layer tech file names its LEFs relative to the DEF's folder.
# $(call stream_gds,DESIGN,BUILD,LEFS,GDS)
define stream_gds
	$(TOOL_ENV) $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_DIR)/KLayout/asap7.lyt \
	  --output $(2)/klayout.lyt --lef-files $(3) --reference-dir $(2)
	GDS_ALLOW_EMPTY='fakeram.*' $(TOOL_ENV) klayout -zz -rd design_name=$(1) -rd in_def=$(2)/7_final.def \
	  -rd in_files="$(4)" -rd seal_file="" -rd out_file=$(2)/7_final.tmp.gds -rd tech_file=$(2)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(2)/logs/7_gds.log 2>&1 \
	  || { tail -20 $(2)/logs/7_gds.log; exit 1; }
	mv $(2)/7_final.tmp.gds $(2)/7_final.gds
endef

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

LEVEL_TARGETS :=
include flow/rpb_slice/rules.mk
include flow/rpb_top/rules.mk
include eco/rules.mk

# Own checks of the finished layouts and netlists
include flow/checks.mk
include flow/signoff_checks.mk
include flow/handoff.mk
include flow/masks.mk

all: $(LEVEL_TARGETS)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci model
ci:
	scripts/ci.sh

model:
	$(MAKE) -C model

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------

.PHONY: signoff
signoff:
	scripts/signoff.sh
