# Project checks that the sign-off command does not make
CHECKS_BUILD := $(CURDIR)/build/checks
CHECKS_PYTHON ?= python3
LEVEL ?= acs_bank
# Database stage that the scan shift reads, at the level and at its partitions.
# STAGE itself is the flow's stage runner.
SCAN_STAGE ?= 17_final

.PHONY: check-fourstate check-fourstate-selftest check-scanshift check-scanshift-selftest

check-fourstate:
	$(CHECKS_PYTHON) scripts/fourstate/fourstate.py --root $(CURDIR) --build $(CHECKS_BUILD)/fourstate

# The check must fail on a copy of the RTL with the ring node's hold register
# left without reset, and name the ring output that goes unknown.
check-fourstate-selftest:
	rm -rf $(CHECKS_BUILD)/fourstate_selftest
	mkdir -p $(CHECKS_BUILD)/fourstate_selftest/root
	cp -r design.json rtl sim $(CHECKS_BUILD)/fourstate_selftest/root/
	patch -d $(CHECKS_BUILD)/fourstate_selftest/root -p1 < tests/cases/fourstate_ring_hold_no_reset.patch
	@$(CHECKS_PYTHON) scripts/fourstate/fourstate.py --root $(CHECKS_BUILD)/fourstate_selftest/root \
	  --build $(CHECKS_BUILD)/fourstate_selftest > $(CHECKS_BUILD)/fourstate_selftest/check.log; \
	status=$$?; cat $(CHECKS_BUILD)/fourstate_selftest/check.log; \
	if [ $$status -eq 1 ] && grep -q '^UNKNOWN ring_out_valid' $(CHECKS_BUILD)/fourstate_selftest/check.log; then \
	  echo "FOURSTATE SELFTEST PASS: the check failed on the ring node without its hold reset"; \
	else \
	  echo "FOURSTATE SELFTEST FAIL: exit $$status, ring_out_valid not reported unknown"; exit 1; \
	fi

check-scanshift:
	$(CHECKS_PYTHON) scripts/scanshift/scanshift.py --level $(LEVEL) --stage $(SCAN_STAGE) --build $(CHECKS_BUILD)/scanshift/$(LEVEL)

# The check must fail on the level's netlist with two of its own scan links swapped.
check-scanshift-selftest:
	mkdir -p $(CHECKS_BUILD)/scanshift_selftest
	@$(CHECKS_PYTHON) scripts/scanshift/scanshift.py --level $(LEVEL) --stage $(SCAN_STAGE) --build $(CHECKS_BUILD)/scanshift_selftest/$(LEVEL) \
	  --mutate tests/cases/scanshift_swap_links.json > $(CHECKS_BUILD)/scanshift_selftest/$(LEVEL).log 2>&1; \
	status=$$?; cat $(CHECKS_BUILD)/scanshift_selftest/$(LEVEL).log; \
	if [ $$status -eq 1 ] && grep -q '^SCANSHIFT FAIL: chain' $(CHECKS_BUILD)/scanshift_selftest/$(LEVEL).log; then \
	  echo "SCANSHIFT SELFTEST PASS: the check failed on $(LEVEL) with two scan links swapped"; \
	else \
	  echo "SCANSHIFT SELFTEST FAIL: exit $$status, the check did not fail on the swapped links alone"; exit 1; \
	fi
