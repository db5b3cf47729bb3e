# ============================================================================
# checks.mk
# Scan shift and reset simulations of the final netlists
# ============================================================================

CHECKS_BUILD        ?= build/checks
SCAN_SHIFT          := python3 scripts/scan_shift.py
RESET_XCHECK        := python3 scripts/reset_xcheck.py

CHECK_SLICE_NETLIST ?= build/rpb_slice/7_final.v
CHECK_SLICE_CHAINS  ?= build/rpb_slice/reports/5_cts_chains.tsv
CHECK_TOP_NETLIST   ?= build/rpb_top/7_final.v
CHECK_TOP_CHAINS    ?= build/rpb_top/reports/5_cts_chains.tsv

.PHONY: scan-shift-slice scan-shift-top xcheck-slice xcheck-top check-cases-own

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

scan-shift-slice:
	$(SCAN_SHIFT) $(CHECK_SLICE_NETLIST) $(CHECK_SLICE_CHAINS) --out $(CHECKS_BUILD)/scan_shift_slice

# Chains 8 to 39 run through the four slice instances
scan-shift-top:
	$(SCAN_SHIFT) $(CHECK_TOP_NETLIST) $(CHECK_TOP_CHAINS) \
	  --partition $(CHECK_SLICE_NETLIST):$(CHECK_SLICE_CHAINS) --out $(CHECKS_BUILD)/scan_shift_top

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------

xcheck-slice:
	$(RESET_XCHECK) $(CHECK_SLICE_NETLIST) scripts/xcheck_rpb_slice.txt --out $(CHECKS_BUILD)/xcheck_slice

xcheck-top:
	$(RESET_XCHECK) $(CHECK_TOP_NETLIST) scripts/xcheck_rpb_top.txt \
	  --partition $(CHECK_SLICE_NETLIST) --out $(CHECKS_BUILD)/xcheck_top

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Each case is name:netlist:chain file or list:options:expected result, with
# the files in the case folder and - for no options. Files named absent are
# missing on purpose.
SCAN_CASES := \
  good:chain.v:chain.tsv:-:PASS \
  missing_hop:chain_missing_hop.v:chain.tsv:-:FAIL \
  inverted:chain_inverted.v:chain.tsv:-:FAIL \
  wrong_order:chain.v:chain_wrong_order.tsv:-:FAIL \
  unparsed:chain.v:chain_unparsed.tsv:-:FAIL \
  unknown_cell:chain_unknown_cell.v:chain.tsv:-:FAIL \
  no_netlist:absent.v:chain.tsv:-:FAIL \
  no_chains:chain.v:absent.tsv:-:FAIL \
  time_out:chain_ring.v:chain.tsv:--timeout=10:FAIL

XCHECK_CASES := \
  good:flops.v:flops.txt:-:PASS \
  unreset:flops_unreset.v:flops.txt:-:FAIL \
  data_as_control:flops.v:flops_data_as_control.txt:-:FAIL \
  unlisted:flops.v:flops_unlisted.txt:-:FAIL \
  unparsed:flops.v:flops_unparsed.txt:-:FAIL \
  unknown_cell:flops_unknown_cell.v:flops.txt:-:FAIL \
  no_netlist:absent.v:flops.txt:-:FAIL \
  no_list:flops.v:absent.txt:-:FAIL \
  time_out:flops_ring.v:flops.txt:--timeout=10:FAIL

# A case passes when the script ends on the expected line and exits 0 for
# PASS and 1 for FAIL.
# $(call run_cases,SCRIPT,WORD,FOLDER,CASES)
define run_cases
	@failed=0; \
	for entry in $(4); do \
	  set -- $$(echo $$entry | tr ':' ' '); \
	  options=$$4; [ "$$options" = "-" ] && options=; \
	  out=$(CHECKS_BUILD)/cases/$(2)_$$1; \
	  $(1) $(3)/$$2 $(3)/$$3 $$options --out $$out > $$out.log 2>&1; status=$$?; \
	  last=$$(tail -1 $$out.log); \
	  expected=0; [ $$5 = FAIL ] && expected=1; \
	  if [ "$$last" = "$(2) $$5" ] && [ $$status -eq $$expected ]; then \
	    echo "as expected  $(2) $$1: $$5 ($$(grep -m1 '^FAIL' $$out.log || echo $$(tail -2 $$out.log | head -1)))"; \
	  else \
	    echo "unexpected   $(2) $$1: exit $$status, $$last"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$(2) cases: $$(( $(words $(4)) - failed )) as expected, $$failed not"; \
	[ $$failed -eq 0 ]
endef

check-cases-own:
	@mkdir -p $(CHECKS_BUILD)/cases
	$(call run_cases,$(SCAN_SHIFT),SCAN,tests/cases/scan,$(SCAN_CASES))
	$(call run_cases,$(RESET_XCHECK),XCHECK,tests/cases/xcheck,$(XCHECK_CASES))

# ----------------------------------------------------------------------------
# Route stage's marker rounds
# ----------------------------------------------------------------------------

# One short laid on the routed slice: the route stage's check must fail on
# it with no round, and its rounds must mend it (tests/cases/route).
.PHONY: route-repair-case
route-repair-case: $(SLICE_BUILD)/6_route.odb
	@mkdir -p $(CHECKS_BUILD)
	$(SLICE_RUN) CHECK_OUT=$(CHECKS_BUILD)/route_case $(OPENROAD_ROUTE) tests/cases/route/short_case.tcl \
	  > $(CHECKS_BUILD)/route_case.log 2>&1 || true
	@grep -E '^(case|ROUTE CASE)' $(CHECKS_BUILD)/route_case.log || tail -20 $(CHECKS_BUILD)/route_case.log
	@grep -q '^ROUTE CASE PASS' $(CHECKS_BUILD)/route_case.log
