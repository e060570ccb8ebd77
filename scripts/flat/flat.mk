# Flat timing across the hierarchy
FLAT_BUILD := $(CURDIR)/build/flat
FLAT_PYTHON ?= $(or $(PYTHON_EXE),python3)
# final reads the routed databases; dev reads the placed bank and top without parasitics
FLAT_INPUTS ?= final

.PHONY: check-flat check-flat-selftest

check-flat:
	$(FLAT_PYTHON) scripts/flat/flat.py --inputs $(FLAT_INPUTS) --build $(FLAT_BUILD)$(if $(filter dev,$(FLAT_INPUTS)),/dev)

# The check must fail when the order partition's SPEF is read without its
# instance path, and name the partition's unannotated drivers.
check-flat-selftest:
	mkdir -p $(FLAT_BUILD)/selftest
	@$(FLAT_PYTHON) scripts/flat/flat.py --inputs $(FLAT_INPUTS) --build $(FLAT_BUILD)/selftest --only func:slow \
	  --case tests/cases/flat_order_spef_without_path.json > $(FLAT_BUILD)/selftest/check.log 2>&1; \
	status=$$?; cat $(FLAT_BUILD)/selftest/check.log; \
	if [ $$status -eq 1 ] && grep -q '^FLAT FAIL: func_slow: u_order has [1-9][0-9]* unannotated' $(FLAT_BUILD)/selftest/check.log; then \
	  echo "FLAT SELFTEST PASS: the check failed with the order partition's SPEF read at the top"; \
	else \
	  echo "FLAT SELFTEST FAIL: exit $$status, no unannotated drivers reported in u_order"; exit 1; \
	fi
