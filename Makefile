# ============================================================================
# Makefile
# Build flow of rpb_top and its rpb_slice partition
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export FLOW_LIB := flow/lib

# Single-threaded Yosys and four OpenROAD threads, so that runs repeat
export YOSYS_MAX_THREADS := 1
YOSYS    := yosys -q
OPENROAD := openroad -no_init -exit -threads 4
SIGNOFF  := signoff

.DEFAULT_GOAL := all
.PHONY: all FORCE
FORCE:

# ----------------------------------------------------------------------------
# Stage stamps
# ----------------------------------------------------------------------------

# A stamp holds the hash of a stage's input files, the printout of its
# settings and the tool versions. It is rewritten only when that content
# changes, so a stage reruns on a change of content and never on a date
# alone.
# $(call stamp,SETUP,STAGE)
TOOL_VERSIONS := $(shell yosys -V; openroad -version)

define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); tclsh $(FLOW_LIB)/settings.tcl $(1) $(2); \
	   echo "$(TOOL_VERSIONS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

LEVEL_TARGETS :=
include flow/rpb_slice/rules.mk
-include flow/rpb_top/rules.mk

all: $(LEVEL_TARGETS)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci model
ci:
	scripts/ci.sh

model:
	$(MAKE) -C model
