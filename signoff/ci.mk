# Checks of every landing, and the sign-off runs

SIGNOFF_WORK := build/signoff_work
SIGNOFF_JOBS ?= 4
SIGNOFF_LEVELS := acs_bank acs_order acs
CI_CHECKS ?= lock,design,bench,coverage,mutants
PYTHON ?= python3

# What each level's early run reads: the bank's placed database from flow-ci,
# the other levels' synthesised netlists
EARLY_acs_bank ?= build/flow/acs_bank/8_global_place.odb
EARLY_acs_order ?= build/flow/acs_order/1_synth.v
EARLY_acs ?= build/flow/acs/1_synth.v

# CI steps. The first three are independent and run side by side, each into
# its own log, and the later ones read what they built.
CI_PARALLEL := ci-function ci-eco-function flow-ci ci-synth
CI_SERIAL := early check-floorplan check-selftest model-test check-fourstate check-fourstate-selftest check-starts check-starts-selftest
CI_LOGS := $(SIGNOFF_WORK)/ci

.PHONY: ci ci-function ci-eco-function ci-synth early check-floorplan check-selftest model-test

ci:
	@mkdir -p $(CI_LOGS); rm -f $(CI_LOGS)/*.log $(CI_LOGS)/*.status; \
	for step in $(CI_PARALLEL); do \
	  ( $(MAKE) -k -j 3 --no-print-directory $$step > $(CI_LOGS)/$$step.log 2>&1; echo $$? > $(CI_LOGS)/$$step.status ) & \
	done; wait; \
	passed=0; failed=0; failures=""; \
	for step in $(CI_PARALLEL); do \
	  echo "=== $$step (log $(CI_LOGS)/$$step.log, last lines)"; tail -n 40 $(CI_LOGS)/$$step.log; \
	  if [ "$$(cat $(CI_LOGS)/$$step.status 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	for step in $(CI_SERIAL); do \
	  echo "=== $$step"; \
	  if $(MAKE) -k --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "ci: failed:$$failures"; fi; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# lock, design and bench at every level
ci-function: $(SIGNOFF_LEVELS:%=function-%)

function-%:
	signoff run signoff/$*.toml --only $(CI_CHECKS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_WORK)/function/$*

# The ECO revision: its patches must apply without fuzz to the sources of
# this landing, and its levels' lock, design and bench checks must pass on
# the patched copy.
ECO_CI_CHECKS ?= lock,design,bench

ci-eco-function: eco-sources
	$(MAKE) --no-print-directory $(SIGNOFF_LEVELS:%=eco-design-%)
	$(MAKE) -k --no-print-directory $(SIGNOFF_LEVELS:%=eco-function-%) check-eco-runs

eco-function-%:
	signoff run signoff/$*_eco.toml --only $(ECO_CI_CHECKS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_WORK)/function/$*_eco

# The ECO levels' sign-off lists hold the twelve base runs alone, so the runs
# that the ECO bench patches add are run here, each revision with the runs of
# its own ECOs.
ECO_RUNS_JOBS ?= 3

.PHONY: check-eco-runs

check-eco-runs: check-eco-runs-eco1 check-eco-runs-eco2 check-eco-runs-eco

check-eco-runs-%: eco-sources
	$(PYTHON) scripts/eco/eco_runs.py --revision $* --source $(ECO_BUILD)/$*/src \
	  --runs $(ECO_CHANGES_$*:%=eco/%/runs.txt) --jobs $(ECO_RUNS_JOBS) --build build/checks/eco_runs/$*

# synthesised netlists of the levels that CI doesn't place
ci-synth:
	$(call synth_stage,acs_order)
	$(call synth_stage,acs)

# constraints and taps before routing
early: $(SIGNOFF_LEVELS:%=early-%)

early-%:
	@test -f "$(EARLY_$*)" || { echo "early-$*: $(EARLY_$*) is missing, so the early run of $* can't run"; exit 1; }
	signoff run signoff/$*.toml --early $(EARLY_$*) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_WORK)/early/$*

# floorplan and scan targets on the placed bank and on every level's flow settings
# CI places the bank only up to global placement, ahead of chain stitching.
check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --level acs_bank --database $(EARLY_acs_bank) --unstitched
	$(PYTHON) scripts/check_floorplan.py --level acs_order
	$(PYTHON) scripts/check_floorplan.py --level acs

# A built level's floorplan database against the same targets, the top's die
# against its outline among them: make check-floorplan-layout LEVEL=acs
FLOORPLAN_DATABASE ?= build/flow/$(LEVEL)/12_detail_place.odb
.PHONY: check-floorplan-layout
check-floorplan-layout:
	$(PYTHON) scripts/check_floorplan.py --level $(LEVEL) --database $(FLOORPLAN_DATABASE)

# each project check must fail on its bad input
check-selftest: eco-sources
	$(PYTHON) scripts/selftest.py

# event-level reference model
model-test:
	$(PYTHON) -m pytest -q model/test_acs_model.py

# Whole rebuild and sign-off. Every level is rebuilt to its GDS, the
# partitions first with their hand-off views, then the top on those views.
# The sign-off command and our own checks then run on each level, all of
# them even when one fails.
SIGNOFF_OWN := check-fourstate check-fourstate-selftest check-starts check-starts-selftest check-floorplan check-selftest model-test \
  check-flat check-flat-eco check-eco-top-unchanged check-flat-selftest check-layout-selftest check-reset-assertion-selftest check-workload-seeds check-eco-runs
.PHONY: signoff signoff-build signoff-levels
# Only SIGNOFF PASS counts: a run that ends OPEN, with every miss pending,
# exits 0 but leaves its level not signed off.
signoff: signoff-build
	@failed=""; \
	for level in $(SIGNOFF_LEVELS) $(SIGNOFF_ECO_LEVELS); do \
	  log=$(SIGNOFF_WORK)/signoff/$$level.log; mkdir -p $(SIGNOFF_WORK)/signoff; \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_WORK)/signoff/$$level 2>&1 | tee $$log; \
	  tail -n 1 $$log | grep -q '^SIGNOFF PASS' || failed="$$failed $$level"; \
	done; \
	$(MAKE) --no-print-directory check-floorplan-layout LEVEL=acs || failed="$$failed floorplan-acs"; \
	for level in $(SIGNOFF_LEVELS); do \
	  $(MAKE) --no-print-directory check-scanshift LEVEL=$$level || failed="$$failed scanshift-$$level"; \
	  $(MAKE) --no-print-directory check-layout LEVEL=$$level LAYOUT_REPORTS=$(SIGNOFF_WORK)/signoff || failed="$$failed layout-$$level"; \
	  $(MAKE) --no-print-directory check-reset-assertion LEVEL=$$level || failed="$$failed reset-assertion-$$level"; \
	done; \
	for check in $(SIGNOFF_OWN); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and check passed"

# The ECO revision: each partition's change on a copy of its routed
# database, then the top on their views
SIGNOFF_ECO_LEVELS := acs_bank_eco acs_order_eco acs_eco

signoff-build: route-all flow-pictures route-pictures
	$(MAKE) --no-print-directory eco-all
	$(MAKE) --no-print-directory $(addprefix eco-design-,acs_bank acs_order acs)
