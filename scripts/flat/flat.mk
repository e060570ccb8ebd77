# Flat timing across the hierarchy
FLAT_BUILD := $(CURDIR)/build/flat
FLAT_PYTHON ?= $(or $(PYTHON_EXE),python3)
# final reads the routed databases; dev reads the placed bank and top without parasitics
FLAT_INPUTS ?= final
# Build folders of the levels, read only. Another checkout's can be named here.
FLAT_FLOW ?= $(CURDIR)/build/flow

.PHONY: check-flat check-flat-eco check-flat-selftest

check-flat:
	$(FLAT_PYTHON) scripts/flat/flat.py --inputs $(FLAT_INPUTS) --flow $(FLAT_FLOW) \
	  --build $(FLAT_BUILD)$(if $(filter dev,$(FLAT_INPUTS)),/dev)

# The ECO revision: every level from the ECO flow's routed databases
check-flat-eco:
	$(FLAT_PYTHON) scripts/flat/flat.py --inputs final --flow $(CURDIR)/build/eco/flow --build $(FLAT_BUILD)/eco

# Bad cases on the routed databases: the order partition's SPEF read without
# its instance path, the banks' ctx_valid pins left open at the top, and a
# slew limit of 100 ps on every pin
check-flat-selftest:
	$(FLAT_PYTHON) scripts/selftest.py --flat --flat-flow $(FLAT_FLOW) --flat-build $(FLAT_BUILD)/selftest
