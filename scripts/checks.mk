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

# Every bench run on RTL from all ones and from random starts, which the
# four-state check cannot stand in for: Icarus takes the else branch of an
# if on an unknown reset, so a register that misses its reset is loaded at
# the first edge and looks reset.
STARTS ?= ones,1,2,3
STARTS_JOBS ?= 4

.PHONY: check-starts check-starts-selftest

check-starts:
	$(CHECKS_PYTHON) scripts/starts/bench_starts.py --root $(CURDIR) --starts $(STARTS) --jobs $(STARTS_JOBS) --build $(CHECKS_BUILD)/starts

# The check must fail from all ones on a copy of the RTL with a lost reset
# that no run from zeros sees: a bank's miss pulse register, and the ring
# return register at the top's pins.
STARTS_CASES := starts_bank_miss_seen_no_reset starts_top_return_valid_no_reset

check-starts-selftest:
	@rm -rf $(CHECKS_BUILD)/starts_selftest; \
	for case in $(STARTS_CASES); do \
	  root=$(CHECKS_BUILD)/starts_selftest/$$case/root; mkdir -p $$root; \
	  cp -r design.json rtl sim tb $$root/; \
	  patch -s -d $$root -p1 < tests/cases/$$case.patch || exit 1; \
	  ( $(CHECKS_PYTHON) scripts/starts/bench_starts.py --root $$root --starts ones --runs '+test=directed' --jobs 2 \
	      --build $(CHECKS_BUILD)/starts_selftest/$$case/build > $(CHECKS_BUILD)/starts_selftest/$$case.log 2>&1; \
	    echo $$? > $(CHECKS_BUILD)/starts_selftest/$$case.status ) & \
	done; wait; \
	failed=0; \
	for case in $(STARTS_CASES); do \
	  cat $(CHECKS_BUILD)/starts_selftest/$$case.log; \
	  if [ "$$(cat $(CHECKS_BUILD)/starts_selftest/$$case.status)" = 1 ] && \
	     grep -q '^STARTS RUN FAIL: all ones, +test=directed: BENCH FAIL' $(CHECKS_BUILD)/starts_selftest/$$case.log; then \
	    echo "STARTS SELFTEST PASS: the check failed on $$case"; \
	  else \
	    echo "STARTS SELFTEST FAIL: exit $$(cat $(CHECKS_BUILD)/starts_selftest/$$case.status), $$case not caught by a bench failure"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# Reset assertion at the gated outputs, from a routed level's database
RESET_FLOW ?= $(CURDIR)/build/flow

.PHONY: check-reset-assertion check-reset-assertion-selftest

check-reset-assertion:
	$(CHECKS_PYTHON) scripts/reset/reset_assertion.py --level $(LEVEL) --flow $(RESET_FLOW) --build $(CHECKS_BUILD)/reset/$(LEVEL)

# On the routed order partition the check must fail with the shares cut to
# 500 and 150 ps, on the groups over them alone, and with the preset arcs left off.
check-reset-assertion-selftest:
	mkdir -p $(CHECKS_BUILD)/reset_selftest
	@$(CHECKS_PYTHON) scripts/reset/reset_assertion.py --level acs_order --flow $(RESET_FLOW) --build $(CHECKS_BUILD)/reset_selftest/share \
	  --case tests/cases/reset_share_small.json > $(CHECKS_BUILD)/reset_selftest/share.log 2>&1; \
	status=$$?; cat $(CHECKS_BUILD)/reset_selftest/share.log; \
	counts=$$(awk '/^RESET (PASS|FAIL): .* ps of / { over = ($$5 > $$8); if (over != ($$2 == "FAIL:")) wrong++; else if (over) failed++; else passed++ } \
	  END { printf "%d %d %d", failed, passed, wrong }' $(CHECKS_BUILD)/reset_selftest/share.log); \
	read failed passed wrong <<< "$$counts"; \
	if [ $$status -eq 1 ] && [ $$failed -gt 0 ] && [ $$passed -gt 0 ] && [ $$wrong -eq 0 ]; then \
	  echo "RESET SELFTEST PASS: the check failed on the $$failed groups over the cut shares and passed the other $$passed"; \
	else \
	  echo "RESET SELFTEST FAIL: exit $$status, $$failed groups failed, $$passed passed, $$wrong verdicts against their figures"; exit 1; \
	fi
	@$(CHECKS_PYTHON) scripts/reset/reset_assertion.py --level acs_order --flow $(RESET_FLOW) --build $(CHECKS_BUILD)/reset_selftest/arcs \
	  --case tests/cases/reset_preset_arcs_off.json > $(CHECKS_BUILD)/reset_selftest/arcs.log 2>&1; \
	status=$$?; cat $(CHECKS_BUILD)/reset_selftest/arcs.log; \
	unreached=$$(grep -c 'no path through a gate flop' $(CHECKS_BUILD)/reset_selftest/arcs.log); \
	if [ $$status -eq 1 ] && [ $$unreached -eq 7 ] && grep -q 'arcs are not enabled' $(CHECKS_BUILD)/reset_selftest/arcs.log; then \
	  echo "RESET SELFTEST PASS: with the preset arcs off the check found none of the 7 groups"; \
	else \
	  echo "RESET SELFTEST FAIL: exit $$status, $$unreached of 7 groups unreached"; exit 1; \
	fi

# Sustained workloads, one-beat and two-beat releases, over seeds 1 to 100,
# each seed a run of its own. Sign-off runs the bench's configured seed alone,
# because its bench already has the twelve runs that it allows.
WORKLOAD_SEEDS ?= 1-100
WORKLOAD_TESTS ?= workload,two_beat
WORKLOAD_JOBS ?= 3

.PHONY: check-workload-seeds

check-workload-seeds:
	$(CHECKS_PYTHON) scripts/workload/workload_seeds.py --seeds $(WORKLOAD_SEEDS) --tests $(WORKLOAD_TESTS) --jobs $(WORKLOAD_JOBS) --build $(CHECKS_BUILD)/workload_seeds
