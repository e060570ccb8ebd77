# Clock tree, routing and GDS of a hardened level, after its detailed placement

# Clock tree and global route, where overflow and setup are judged
define clock_and_global_route
	$(call openroad_stage,$(1),12_detail_place,14_cts,$(SCRIPTS)/cts.tcl)
	$(call openroad_stage,$(1),14_cts,15_global_route,$(SCRIPTS)/groute.tcl)
endef

# Detailed route, fill and the final database with its DEF, then the GDS
define detail_route_and_finish
	$(call openroad_stage,$(1),15_global_route,16_detail_route,$(SCRIPTS)/droute.tcl)
	$(call openroad_stage,$(1),16_detail_route,17_final,$(SCRIPTS)/finish.tcl)
	$(STAGE) --dir $(FLOW_BUILD)/$(1) --stage 18_gds --after 17_final \
	  --inputs $(SCRIPTS)/gds.sh $(CURDIR)/flow/$(1)/settings.tcl \
	  --outputs $(FLOW_BUILD)/$(1)/$(1).gds \
	  --env LEVEL=$(1) DEF_IN=$(FLOW_BUILD)/$(1)/17_final.def GDS_OUT=$(FLOW_BUILD)/$(1)/$(1).gds \
	  -- bash $(SCRIPTS)/gds.sh
endef

.PHONY: route-order-global route-order flow-order-gds

# These start from the placed database as it stands, so that the placement
# stages are not run again underneath.
route-order-global:
	$(call clock_and_global_route,acs_order)

route-order: route-order-global
	$(call detail_route_and_finish,acs_order)

flow-order-gds: flow-order
	$(MAKE) --no-print-directory route-order
