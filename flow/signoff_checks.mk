# ============================================================================
# signoff_checks.mk
# Flat timing, clock report and targets of the finished levels
# ============================================================================

STA          := $(TOOL_ENV) sta -no_init -no_splash -exit -threads 4
STA_CORNERS  := SS FF
FLAT_MODES   := func shift
FLAT_DIR     := build/flat_sta
CLOCK_DIR    := build/clock_report
CLOCK_LEVELS := rpb_slice rpb_top flat
TARGETS      := $(TOOL_ENV) openroad -python -exit scripts/check_targets.py
CASES_DIR    := build/check_cases

.PHONY: flat-sta clock-report check-targets check-cases-targets

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# One sta session for each mode and corner. Each writes its row of the
# table, and the verdict fails if any session fails or writes none.
flat-sta:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/*.tsv
	@failed=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(STA_CORNERS); do \
	    log=$(FLAT_DIR)/$${mode}_$$corner.log; \
	    STA_OUT=$(FLAT_DIR) STA_MODE=$$mode STA_CORNER=$$corner $(STA) scripts/flat_sta.tcl < /dev/null > $$log 2>&1 || failed=1; \
	    grep -h '^FLAT ' $$log || { echo "FLAT FAIL $$mode $$corner: no verdict, see $$log"; failed=1; }; \
	  done; \
	done; \
	first=1; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(STA_CORNERS); do \
	    row=$(FLAT_DIR)/$${mode}_$$corner.tsv; \
	    [ -f $$row ] || continue; \
	    if [ $$first = 1 ]; then head -1 $$row; first=0; fi; \
	    tail -n +2 $$row; \
	  done; \
	done > $(FLAT_DIR)/flat_sta.tsv; \
	column -t $(FLAT_DIR)/flat_sta.tsv; \
	if [ $$failed = 0 ]; then echo "FLAT PASS"; else echo "FLAT FAIL"; exit 1; fi

# ----------------------------------------------------------------------------
# Clock tree report
# ----------------------------------------------------------------------------

# The slice goes first, since the top adds the slice's own insertion delay
# from the slice's table.
clock-report:
	@mkdir -p $(CLOCK_DIR)
	@failed=0; \
	for corner in $(STA_CORNERS); do \
	  for level in $(CLOCK_LEVELS); do \
	    log=$(CLOCK_DIR)/$${level}_$$corner.log; \
	    STA_OUT=$(CLOCK_DIR) STA_LEVEL=$$level STA_CORNER=$$corner $(STA) scripts/clock_report.tcl < /dev/null > $$log 2>&1 || failed=1; \
	    sed -n '/^level /,$$p' $$log; \
	    grep -q '^CLOCK PASS' $$log || { grep -h '^CLOCK FAIL' $$log || echo "CLOCK FAIL $$level $$corner: no verdict, see $$log"; failed=1; }; \
	  done; \
	done; \
	[ $$failed = 0 ]

# ----------------------------------------------------------------------------
# Clock slew and the top's slice branches
# ----------------------------------------------------------------------------

# Sign-off judges clock slew on register and macro clock pins. make
# clock-slew lists the worst clock pins of each level at TT, SS and FF, the
# slice clock pins' slew and the slew that the slice's constraints give its
# clock port, and judges two targets on them: every clock-net pin of both
# levels within the clock slew limit at TT (clock_net_slew), and each
# slice clock pin within the slice's own port slew at each corner
# (slice_pin_slew). The branch report fails only when it cannot be made.
SLEW_DIR     := build/clock_slew
SLEW_CORNERS := TT SS FF
BRANCH_DIR   := build/branch_report

.PHONY: clock-slew branch-report
clock-slew:
	@mkdir -p $(SLEW_DIR)
	@rm -f $(SLEW_DIR)/*.tsv
	@failed=0; \
	for corner in $(SLEW_CORNERS); do \
	  for level in rpb_slice rpb_top; do \
	    log=$(SLEW_DIR)/$${level}_$$corner.log; \
	    STA_OUT=$(SLEW_DIR) STA_LEVEL=$$level STA_CORNER=$$corner $(STA) scripts/clock_slew.tcl < /dev/null > $$log 2>&1 || failed=1; \
	    if [ $$corner = TT ]; then sed -n '/^clock slew: /,$$p' $$log; else sed -n '/slice clock pins\|clock port as/,$$p' $$log; fi; \
	    grep -h '^CLOCK SLEW FAIL' $$log; \
	  done; \
	done; \
	$(TARGETS) --only clock_net_slew,slice_pin_slew --slew-dir $(SLEW_DIR) || failed=1; \
	[ $$failed = 0 ]

branch-report:
	@mkdir -p $(BRANCH_DIR)
	@failed=0; \
	for corner in $(STA_CORNERS); do \
	  log=$(BRANCH_DIR)/branches_$$corner.log; \
	  BRANCH_OUT=$(BRANCH_DIR) BRANCH_CORNER=$$corner $(TOOL_ENV) openroad -no_init -exit -threads 4 scripts/branch_report.tcl \
	    < /dev/null > $$log 2>&1 || failed=1; \
	  grep -h '^branches: \|^BRANCH FAIL' $$log || { echo "BRANCH FAIL $$corner: no report, see $$log"; failed=1; }; \
	  column -t $(BRANCH_DIR)/branches_$$corner.tsv 2>/dev/null; \
	done; \
	[ $$failed = 0 ]

# ----------------------------------------------------------------------------
# Slice-pin paths, top and flat
# ----------------------------------------------------------------------------

# The ten worst setup and hold paths through slice pins as the top's timing
# reads them on the slice views, beside flat timing's reading of the same
# pins, and the worst phy_ and dfi_ path of each slice. A report: it fails
# only when it cannot be made.
PINS_DIR := build/slice_pins

.PHONY: slice-pin-paths
slice-pin-paths:
	@mkdir -p $(PINS_DIR)
	@rm -f $(PINS_DIR)/*.tsv
	@failed=0; \
	for corner in $(STA_CORNERS); do \
	  for level in rpb_top flat; do \
	    log=$(PINS_DIR)/$${level}_$$corner.log; \
	    STA_OUT=$(PINS_DIR) STA_LEVEL=$$level STA_CORNER=$$corner $(STA) scripts/slice_pin_paths.tcl < /dev/null > $$log 2>&1 || failed=1; \
	    grep -h '^PINS ' $$log || { echo "PINS FAIL $$level $$corner: no verdict, see $$log"; failed=1; }; \
	  done; \
	  column -t -s '	' $(PINS_DIR)/paths_$$corner.tsv 2>/dev/null; \
	done; \
	[ $$failed = 0 ]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

check-targets:
	$(TARGETS)

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# The cases run on the final netlists and databases once they all exist,
# and until then on the placed slice and the top's floorplan, which is as
# far as CI builds the top.
CASES_FINAL := $(foreach level,rpb_slice rpb_top,build/$(level)/7_final.v build/$(level)/7_final.spef \
                 build/$(level)/7_final.odb) build/rpb_slice/views/rpb_slice_SS.lib build/rpb_slice/views/rpb_slice_FF.lib
ifeq ($(filter-out $(wildcard $(CASES_FINAL)),$(CASES_FINAL)),)
CASES_STA     := STA_STAGE=final
CASES_TARGETS :=
CASES_NEEDS   :=
else
CASES_STA     := STA_STAGE=placed STA_TOP_NETLIST=$(CASES_DIR)/rpb_top.v STA_SLICE_NETLIST=$(CASES_DIR)/rpb_slice.v \
                 STA_SLICE_VIEWS=build/rpb_top/abstract
CASES_TARGETS := --rpb-slice-db build/rpb_slice/3_place.odb --rpb-top-db build/rpb_top/2_floorplan.odb
CASES_NEEDS   := $(CASES_DIR)/rpb_top.v $(CASES_DIR)/rpb_slice.v
endif

define case_netlist
	@mkdir -p $(@D)
	@printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(@:.v=_netlist.tcl)
	$(TOOL_ENV) openroad -no_init -exit $(@:.v=_netlist.tcl) > $(@:.v=_netlist.log) 2>&1
endef

$(CASES_DIR)/rpb_slice.v: build/rpb_slice/3_place.odb
	$(case_netlist)

$(CASES_DIR)/rpb_top.v: build/rpb_top/2_floorplan.odb
	$(case_netlist)

# A case is caught when its script or check fails with the expected words.
check-cases-targets: $(CASES_NEEDS)
	@mkdir -p $(CASES_DIR)
	@failed=0; total=0; tab=$$(printf '\t'); \
	while IFS="$$tab" read -r name script settings expected; do \
	  case "$$name" in ''|'#'*) continue ;; esac; \
	  total=$$((total + 1)); \
	  log=$(CASES_DIR)/sta_$$name.log; \
	  env $(CASES_STA) STA_OUT=$(CASES_DIR)/out $$settings $(STA) scripts/$$script.tcl < /dev/null > $$log 2>&1; \
	  if [ $$? -ne 0 ] && grep -E '^(FLAT|CLOCK) FAIL' $$log | grep -qF -- "$$expected"; then \
	    echo "caught   sta/$$name"; \
	  else \
	    echo "missed   sta/$$name, see $$log"; failed=$$((failed + 1)); \
	  fi; \
	done < tests/cases/sta/cases.tsv; \
	while IFS="$$tab" read -r name check arguments expected; do \
	  case "$$name" in ''|'#'*) continue ;; esac; \
	  total=$$((total + 1)); \
	  log=$(CASES_DIR)/targets_$$name.log; \
	  $(TARGETS) --only $$check $(CASES_TARGETS) $$arguments < /dev/null > $$log 2>&1; \
	  if [ $$? -ne 0 ] && grep -q "^FAIL $$check:" $$log && grep -qF -- "$$expected" $$log; then \
	    echo "caught   targets/$$name ($$check)"; \
	  else \
	    echo "missed   targets/$$name ($$check), see $$log"; failed=$$((failed + 1)); \
	  fi; \
	done < tests/cases/targets/cases.tsv; \
	echo "target cases: $$((total - failed)) caught, $$failed missed"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Placed cells by kind
# ----------------------------------------------------------------------------

# A report, not a check: the placed cells of each final database by kind,
# for the block's count against the plan. It fails on a missing database.
CELLS_DIR := build/cell_count
CELLS_DBS := rpb_slice:$(SLICE_BUILD)/7_final.odb rpb_top:$(TOP_BUILD)/7_final.odb \
             rpb_slice_rev_b:build/rev_b/rpb_slice/7_final.odb

.PHONY: cell-count
cell-count:
	@mkdir -p $(CELLS_DIR)
	@for entry in $(CELLS_DBS); do \
	  name=$${entry%%:*}; db=$${entry#*:}; \
	  CELL_DB=$$db CELL_OUT=$(CELLS_DIR)/$$name.txt $(TOOL_ENV) openroad -no_init -exit -threads 1 scripts/cell_count.tcl \
	    > $(CELLS_DIR)/$$name.log 2>&1 || { tail -3 $(CELLS_DIR)/$$name.log; exit 1; }; \
	  grep '^CELLS' $(CELLS_DIR)/$$name.log; \
	done
	@cd $(CELLS_DIR) && { echo "kind rpb_slice rpb_top rpb_slice_rev_b"; paste -d' ' rpb_slice.txt rpb_top.txt rpb_slice_rev_b.txt | awk 'NR > 1 {print $$1, $$2, $$4, $$6}'; } | column -t

# ----------------------------------------------------------------------------
# Wires the ECO stage kept
# ----------------------------------------------------------------------------

# The ECO stage counts a kept net as disturbed when its wire's encoding
# changed. This compares those nets shape by shape against the database
# before the stage, on the top's chain and on revision B's slice. The cases
# compare the nets that the stage rerouted, which must differ.
ECO_WIRES_DIR := build/eco_wires
ECO_WIRES := $(TOOL_ENV) openroad -python -exit scripts/compare_wires.py
ECO_WIRES_PAIRS := rpb_top:$(TOP_BUILD)/6_hold.odb:$(TOP_BUILD)/6_eco.odb:$(TOP_BUILD)/reports \
                   rpb_slice_rev_b:$(SLICE_BUILD)/6_hold.odb:build/rev_b/rpb_slice/6_eco.odb:build/rev_b/rpb_slice/reports

.PHONY: eco-wires eco-wires-cases
eco-wires:
	@mkdir -p $(ECO_WIRES_DIR)
	@failed=0; \
	for pair in $(ECO_WIRES_PAIRS); do \
	  set -- $$(echo $$pair | tr : " "); name=$$1; before=$$2; after=$$3; reports=$$4; \
	  $(ECO_WIRES) $$before $$after $$reports/6_eco_disturbed.txt > $(ECO_WIRES_DIR)/$$name.log 2>&1 || failed=1; \
	  echo "$$name: $$(grep -h '^WIRES' $(ECO_WIRES_DIR)/$$name.log || echo 'WIRES FAIL: no verdict')"; \
	done; \
	exit $$failed

eco-wires-cases:
	@mkdir -p $(ECO_WIRES_DIR)
	@failed=0; \
	for pair in $(ECO_WIRES_PAIRS); do \
	  set -- $$(echo $$pair | tr : " "); name=$$1; before=$$2; after=$$3; reports=$$4; \
	  awk 'NR > 1 {print $$1}' $$reports/6_eco_nets.txt > $(ECO_WIRES_DIR)/$$name.rerouted.txt; \
	  if $(ECO_WIRES) $$before $$after $(ECO_WIRES_DIR)/$$name.rerouted.txt > $(ECO_WIRES_DIR)/$$name.case.log 2>&1; then \
	    echo "$$name: rerouted nets not found different"; failed=1; \
	  else \
	    echo "$$name: rerouted nets: $$(grep -h '^WIRES' $(ECO_WIRES_DIR)/$$name.case.log || echo 'no verdict')"; \
	  fi; \
	done; \
	exit $$failed
