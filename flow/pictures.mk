# Routed layout pictures, congestion maps and the top's strip cuts

PICTURE_LEVELS ?= acs_bank acs_order acs
PICTURE_FLOW = $(or $(FLOW_BUILD),$(CURDIR)/build/flow)
PICTURE_BUILD = $(CURDIR)/build/pictures
PICTURE_SCRIPTS = $(CURDIR)/flow/scripts
PICTURE_WIDTH_acs = 800
PICTURE_WIDTH_acs_bank = 300
PICTURE_WIDTH_acs_order = 300
CONGESTION_WIDTH_acs = 600
CONGESTION_WIDTH_acs_bank = 300
CONGESTION_WIDTH_acs_order = 300
# Layers that a level's global route holds nothing back of above its macros
CONGESTION_OPEN_acs_bank = M3 M5

# The share of each layer that groute.tcl holds back from the router
ROUTE_ADJUSTMENT = 0.15

PICTURE_PYTHON = OMP_NUM_THREADS=2 OPENBLAS_NUM_THREADS=2 openroad -no_init -no_splash -exit -threads 2 -python
# A stage's stamp is removed when it starts and written when it ends, so it
# tells a finished database and log from those of a run in progress.
CONGESTION_INPUTS = 15_global_route.odb 15_global_route.stamp logs/15_global_route.log
PICTURE_INPUTS = $(CONGESTION_INPUTS) 17_final.odb 17_final.stamp 18_gds.stamp

# Fail on the first input of a level that is not there
define require_inputs
	@missing=""; \
	for file in $(2); do [ -f $(PICTURE_FLOW)/$(1)/$$file ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "$(1): missing in $(PICTURE_FLOW)/$(1):$$missing"; exit 1; fi
endef

# Congestion map from the global route, with the strip cuts at the top.
# Argument 2 adds the routed database to the cuts.
define congestion_map
	mkdir -p $(PICTURE_BUILD)/$(1)
	set -o pipefail; $(PICTURE_PYTHON) $(PICTURE_SCRIPTS)/congestion.py --level $(1) --flow-build $(PICTURE_FLOW) \
	  --out $(PICTURE_BUILD)/$(1) --width $(CONGESTION_WIDTH_$(1)) --adjustment $(ROUTE_ADJUSTMENT) \
	  $(if $(CONGESTION_OPEN_$(1)),--open-above-macros $(CONGESTION_OPEN_$(1))) \
	  $(if $(filter acs,$(1)),--cuts $(2)) 2>&1 | tee $(PICTURE_BUILD)/$(1)/congestion.log
	cp $(PICTURE_BUILD)/$(1)/congestion.png runs/$(1)_congestion.png
endef

.PHONY: route-pictures

route-pictures: $(addprefix route-pictures-,$(PICTURE_LEVELS))

route-pictures-%:
	$(call require_inputs,$*,$(PICTURE_INPUTS) $*.gds)
	@[ $(PICTURE_FLOW)/$*/17_final.stamp -nt $(PICTURE_FLOW)/$*/15_global_route.stamp ] || \
	  { echo "$*: 17_final is older than 15_global_route, so it was routed from another global route"; exit 1; }
	$(call congestion_map,$*,--final $(PICTURE_FLOW)/$*/17_final.odb)
	set -o pipefail; $(PICTURE_PYTHON) $(PICTURE_SCRIPTS)/route_picture.py --level $* --flow-build $(PICTURE_FLOW) \
	  --width $(PICTURE_WIDTH_$*) --output $(PICTURE_FLOW)/$*/routed.png 2>&1 | tee $(PICTURE_BUILD)/$*/route_picture.log
	cp $(PICTURE_FLOW)/$*/routed.png runs/$*_routed.png

# The map alone, as soon as a level's global route exists
congestion-%:
	$(call require_inputs,$*,$(CONGESTION_INPUTS))
	$(call congestion_map,$*)
