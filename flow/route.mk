# Clock tree, routing, GDS and hand-off views of a level, after its detailed placement

# Clock tree and global route, where overflow and setup are judged.
# Argument 2 lists the partitions' views that a top's timing reads.
define clock_and_global_route
	$(call openroad_stage,$(1),12_detail_place,14_cts,$(call level_script,$(1),cts),$(2),$(3))
	$(call openroad_stage,$(1),14_cts,15_global_route,$(call level_script,$(1),groute),$(2),$(3))
endef

# Detailed route, the threshold swap by slack, fill and the final database
# with its DEF and SPEF, then the
# GDS, which at a top merges the partitions' GDS (argument 3). Argument 4
# holds settings for the final stage's timing. With argument 5 set, hold is
# repaired on the routed database by an ECO before the final stage; no level
# sets it yet, since the ECO's detailed route took up the whole design again
# in its trial (run 43 in runs/12_clock_branches.rst).
define detail_route_and_finish
	$(call openroad_stage,$(1),15_global_route,16_detail_route,$(call level_script,$(1),droute))
	$(if $(5),$(call openroad_stage,$(1),16_detail_route,16_eco,$(SCRIPTS)/eco_hold.tcl,$(2),$(4)))
	$(call openroad_stage,$(1),$(if $(5),16_eco,16_detail_route),16_vt,$(SCRIPTS)/vt_swap.tcl,$(2),$(4))
	$(call openroad_stage,$(1),16_vt,17_final,$(SCRIPTS)/finish.tcl,$(2),$(4))
	$(STAGE) --dir $(FLOW_BUILD)/$(1) --stage 18_gds --after 17_final \
	  --inputs $(SCRIPTS)/gds.sh $(CURDIR)/flow/$(1)/settings.tcl $(3) \
	  --outputs $(FLOW_BUILD)/$(1)/$(1).gds \
	  --env LEVEL=$(1) DEF_IN=$(FLOW_BUILD)/$(1)/17_final.def GDS_OUT=$(FLOW_BUILD)/$(1)/$(1).gds \
	  -- bash $(SCRIPTS)/gds.sh
endef

# Hand-off views of a routed partition, in handoff/ of its build folder: the
# LEF abstract, Liberty at each corner from a session of its own, the netlist,
# the SPEF and the SDC. The timing views are written from a copy of the SDC
# without set_driving_cell, since the timing model counts a port's driving
# cell into every arc and the top brings its own drivers.
HANDOFF_VIEWS = lef slow fast typical
define handoff_views
	mkdir -p $(FLOW_BUILD)/$(1)/handoff
	sed '/set_driving_cell/d' $(call flow_sdc,$(1)) > $(FLOW_BUILD)/$(1)/handoff/$(1)_views.sdc
	$(foreach view,$(HANDOFF_VIEWS),$(STAGE) --dir $(FLOW_BUILD)/$(1) --stage 19_$(view) --after 17_final \
	  --inputs $(SCRIPTS)/handoff.tcl $(COMMON) $(CURDIR)/flow/$(1)/settings.tcl $(FLOW_BUILD)/$(1)/handoff/$(1)_views.sdc \
	  --outputs $(FLOW_BUILD)/$(1)/handoff/$(1)$(if $(filter lef,$(view)),.lef,_$(view).lib) \
	  --env LEVEL=$(1) SDC=$(FLOW_BUILD)/$(1)/handoff/$(1)_views.sdc ODB_IN=$(FLOW_BUILD)/$(1)/17_final.odb \
	    SPEF_IN=$(FLOW_BUILD)/$(1)/17_final.spef VIEW=$(view) CORNERS=$(if $(filter lef,$(view)),slow,$(view)) \
	  -- $(OPENROAD_RUN) $(SCRIPTS)/handoff.tcl$(newline))
	cp $(FLOW_BUILD)/$(1)/17_final.spef $(FLOW_BUILD)/$(1)/handoff/$(1).spef
	cp $(call flow_sdc,$(1)) $(FLOW_BUILD)/$(1)/handoff/$(1).sdc
endef

define newline


endef

.PHONY: route-bank route-order route-top route-all handoff-bank handoff-order

route-bank: flow-bank
	$(call clock_and_global_route,acs_bank)
	$(call detail_route_and_finish,acs_bank)

route-order: flow-order
	$(call clock_and_global_route,acs_order)
	$(call detail_route_and_finish,acs_order)

# Up to the global route only, where a change is judged before detailed routing
.PHONY: groute-bank groute-order
groute-bank: flow-bank
	$(call clock_and_global_route,acs_bank)

groute-order: flow-order
	$(call clock_and_global_route,acs_order)

handoff-bank: route-bank
	$(call handoff_views,acs_bank)

handoff-order: route-order
	$(call handoff_views,acs_order)

# The top is placed on the placed partitions' views, whose arcs start at an
# ideal clock like the top's own. From the clock tree on it reads the routed
# partitions' hand-off views, the ones that sign-off reads: views of their
# clock-tree databases differ from the routed ones (the bank's clock-to-output
# at FF: shortest 120.2 ps against 108.9, longest 392.3 against 502.3), and a
# top balanced to such views misses hold on the final ones. The top's stages
# see a build folder in which each partition's folder is its handoff/.
PARTITION_GDS = $(FLOW_BUILD)/acs_bank/acs_bank.gds $(FLOW_BUILD)/acs_order/acs_order.gds
ROUTED_VIEWS = $(FLOW_BUILD)/top_views
ROUTED_VIEW_FILES = $(foreach level,acs_bank acs_order,$(foreach corner,slow fast,$(FLOW_BUILD)/$(level)/handoff/$(level)_$(corner).lib))

# route-all makes the hand-off views first; route-top alone takes them as they stand.
route-top:
	mkdir -p $(ROUTED_VIEWS)
	ln -sfn ../acs_bank/handoff $(ROUTED_VIEWS)/acs_bank
	ln -sfn ../acs_order/handoff $(ROUTED_VIEWS)/acs_order
	ln -sfn ../acs $(ROUTED_VIEWS)/acs
	$(call clock_and_global_route,acs,$(ROUTED_VIEW_FILES),FLOW_BUILD=$(ROUTED_VIEWS))
	$(call detail_route_and_finish,acs,$(ROUTED_VIEW_FILES),$(PARTITION_GDS),FLOW_BUILD=$(ROUTED_VIEWS))

route-all: flow-top
	$(MAKE) --no-print-directory route-top
