# Layout targets that the sign-off command does not measure
LAYOUT_BUILD := build/layout
LAYOUT_PYTHON ?= python3
LAYOUT_OPENROAD := openroad -no_init -no_splash -exit -threads 2 -python

# A placed database can stand in while the level is not routed:
# make check-layout LEVEL=acs LAYOUT_STAGE=12_detail_place
LAYOUT_STAGE ?= 17_final
LAYOUT_DATABASE ?= build/flow/$(LEVEL)/$(LAYOUT_STAGE).odb
LAYOUT_FLOORPLAN ?= build/flow/$(LEVEL)/2_floorplan.odb

# Sign-off output folders of the three levels, for the drop per rail
LAYOUT_REPORTS ?= build/signoff

.PHONY: check-layout check-layout-selftest

# The top also joins each partition's drop to its own.
check-layout:
	@case "$(LEVEL)" in acs|acs_bank|acs_order) ;; \
	  *) echo "LAYOUT FAIL: LEVEL must be acs, acs_bank or acs_order, not '$(LEVEL)'"; exit 1;; esac
	@mkdir -p $(LAYOUT_BUILD)
	@status=0; \
	$(LAYOUT_OPENROAD) scripts/layout/check_layout.py --level $(LEVEL) \
	  --database $(LAYOUT_DATABASE) --floorplan $(LAYOUT_FLOORPLAN); result=$$?; \
	if [ $$result -gt 1 ]; then echo "LAYOUT FAIL $(LEVEL): the check stopped with exit $$result"; fi; \
	[ $$result -eq 0 ] || status=1; \
	if [ "$(LEVEL)" = acs ]; then \
	  $(LAYOUT_PYTHON) scripts/layout/ir_share.py --reports $(LAYOUT_REPORTS) || status=1; \
	fi; \
	exit $$status

# Good inputs that the self-test breaks: the placed top and order partition,
# which exist before anything is routed
LAYOUT_SELFTEST_TOP ?= build/flow/acs/12_detail_place.odb
LAYOUT_SELFTEST_PARTITION ?= build/flow/acs_order/12_detail_place.odb

check-layout-selftest:
	@rm -rf $(LAYOUT_BUILD)/selftest
	$(LAYOUT_PYTHON) scripts/layout/selftest.py --build $(LAYOUT_BUILD)/selftest \
	  --top $(LAYOUT_SELFTEST_TOP) --partition $(LAYOUT_SELFTEST_PARTITION) \
	  --floorplan build/flow/acs_order/2_floorplan.odb --reports tests/cases/layout_ir_over
