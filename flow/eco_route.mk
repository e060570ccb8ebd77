# ECO layouts: each partition's change applied to a copy of its frozen routed
# database, into build/eco/flow/<level>/ with the base's file names

ECO_FLOW := $(CURDIR)/build/eco/flow
# The frozen databases; a snapshot can stand in while the main build is redone.
ECO_BASE ?= $(FLOW_BUILD)
ECO_REV_acs_bank ?= eco1
ECO_REV_acs_order ?= eco2
ECO_REV_acs ?= eco
ECO_PREFIX_acs_bank = eco1
ECO_PREFIX_acs_order = eco2
ECO_PREFIX_acs = eco

eco_src = $(CURDIR)/build/eco/$(ECO_REV_$(1))/src
eco_rtl = $(shell $(FLOW_PYTHON) $(SCRIPTS)/sources.py $(1) $(sort $(wildcard $(call eco_src,$(1))/rtl/*.sv)))
eco_liberty = $(foreach vt,L R SL,$(foreach group,AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  OA_$(vt)VT_SS_nldm_211120.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group))) \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/fake*.lib)

# Synthesis of the changed RTL, with the base's script and settings
define eco_synth
	mkdir -p $(ECO_FLOW)/$(1)
	$(STAGE) --dir $(ECO_FLOW)/$(1) --stage 1_synth \
	  --inputs $(call eco_rtl,$(1)) $(call flow_sdc,$(1)) $(CURDIR)/flow/$(1)/config.mk $(CURDIR)/flow/synth.mk $(SCRIPTS)/synth.sh \
	  --outputs $(ECO_FLOW)/$(1)/1_synth.v \
	  --env FLOW_BUILD=$(ECO_FLOW) ACS_RTL="$(call eco_rtl,$(1))" ACS_SDC=$(call flow_sdc,$(1)) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" FLOW_THREADS=$(THREADS_$(1)) \
	  -- $(SCRIPTS)/synth.sh $(1)
endef

# The base's netlist, and the cones that differ from the new one. Argument 2
# lists the hardened blocks' Liberty of a top, argument 3 the folder where
# the base's stages find those blocks.
define eco_patch
	$(STAGE) --dir $(ECO_FLOW)/$(1) --stage 16_base_netlist --after 1_synth \
	  --inputs $(ECO_BASE)/$(1)/17_final.odb $(CURDIR)/flow/eco/netlist.tcl $(COMMON) $(CURDIR)/flow/$(1)/settings.tcl \
	  --outputs $(ECO_FLOW)/$(1)/base.v \
	  --env LEVEL=$(1) SDC=$(call flow_sdc,$(1)) ODB_IN=$(ECO_BASE)/$(1)/17_final.odb NETLIST_OUT=$(ECO_FLOW)/$(1)/base.v \
	    FLOW_BUILD=$(or $(3),$(ECO_BASE)) \
	  -- $(OPENROAD_RUN) $(CURDIR)/flow/eco/netlist.tcl
	$(STAGE) --dir $(ECO_FLOW)/$(1) --stage 16_cones --after 16_base_netlist \
	  --inputs $(ECO_FLOW)/$(1)/1_synth.v $(ECO_FLOW)/$(1)/base.v $(CURDIR)/flow/eco/cones.py $(2) \
	  --outputs $(ECO_FLOW)/$(1)/patch.tcl \
	  -- $(FLOW_PYTHON) $(CURDIR)/flow/eco/cones.py --base $(ECO_FLOW)/$(1)/base.v --eco $(ECO_FLOW)/$(1)/1_synth.v \
	    --liberty $(call eco_liberty) $(2) --prefix $(ECO_PREFIX_$(1)) \
	    --out $(ECO_FLOW)/$(1)/patch.tcl --report $(ECO_FLOW)/$(1)/cones.txt $(if $(ECO_POINTS_$(1)),--points $(ECO_POINTS_$(1)))
endef

# Most rectification points of a level's patch, where cones.py's 40 are too
# few: ECO 2's threshold compare changes 84 sinks of the order partition, and
# most of them take a point of their own (40 points left 44 sinks wrong, run 153).
ECO_POINTS_acs_order = 120
# ECO 1 on the bank with the loop's new order changes 238 sinks, and each
# point set one of them right (40 points left 198 wrong, run 246).
ECO_POINTS_acs_bank = 280

# The change on a copy of the routed database, its route, a threshold swap
# on the slew that the route leaves, a threshold swap one flavour slower on
# the drivers of endpoints that it leaves short of hold at FF (hold.tcl),
# then the final stage of the base flow
# (fill, DEF, parasitics, timing) and the GDS. Argument 2 lists more
# inputs, argument 3 the folder where a top finds its blocks' views, and
# argument 4 the blocks' GDS that a top's merges. With argument 5 set, every
# signal net is routed again (route_all.tcl), and the base flow's threshold
# swap by slack (vt_swap.tcl) follows the slew swap: ECO 1 sits in the bank's
# one-cycle tag loop, its route read -83.0 ps of setup on the patched hit
# test (run 121), and the route of its own nets stopped at 596 violations
# on run 122's bank (run 124). With argument 6 set, the database goes
# through DEF into a fresh one ahead of the final stage (flow/eco/fresh.tcl):
# the final stage's fill never returned on ECO 1's database of run 311.
define eco_layout
	$(STAGE) --dir $(ECO_FLOW)/$(1) --stage 16_eco --after 16_cones \
	  --inputs $(ECO_BASE)/$(1)/17_final.odb $(CURDIR)/flow/eco/eco.tcl $(ECO_FLOW)/$(1)/patch.tcl $(COMMON) \
	    $(CURDIR)/flow/$(1)/settings.tcl $(call flow_sdc,$(1)) $(2) \
	  --outputs $(ECO_FLOW)/$(1)/16_eco_placed.odb \
	  --env LEVEL=$(1) SDC=$(call flow_sdc,$(1)) ODB_IN=$(ECO_BASE)/$(1)/17_final.odb ODB_OUT=$(ECO_FLOW)/$(1)/16_eco_placed.odb \
	    PATCH=$(ECO_FLOW)/$(1)/patch.tcl ECO_PREFIX=$(ECO_PREFIX_$(1)) \
	    FLOW_BUILD=$(or $(3),$(ECO_FLOW)) \
	  -- $(OPENROAD_RUN) $(CURDIR)/flow/eco/eco.tcl
	$(STAGE) --dir $(ECO_FLOW)/$(1) --stage 16_route --after 16_eco \
	  --inputs $(CURDIR)/flow/eco/$(if $(5),route_all,route).tcl $(CURDIR)/flow/settings.tcl $(CURDIR)/flow/$(1)/settings.tcl \
	  --outputs $(ECO_FLOW)/$(1)/16_eco.odb \
	  --env LEVEL=$(1) ODB_IN=$(ECO_FLOW)/$(1)/16_eco_placed.odb ODB_OUT=$(ECO_FLOW)/$(1)/16_eco.odb FLOW_BUILD=$(or $(3),$(ECO_FLOW)) \
	  -- $(OPENROAD_RUN) $(CURDIR)/flow/eco/$(if $(5),route_all,route).tcl
	$(STAGE) --dir $(ECO_FLOW)/$(1) --stage 16_slew --after 16_route \
	  --inputs $(CURDIR)/flow/eco/slew.tcl $(COMMON) $(CURDIR)/flow/$(1)/settings.tcl $(call flow_sdc,$(1)) $(2) \
	  --outputs $(ECO_FLOW)/$(1)/16_slew.odb \
	  --env LEVEL=$(1) SDC=$(call flow_sdc,$(1)) ODB_IN=$(ECO_FLOW)/$(1)/16_eco.odb ODB_OUT=$(ECO_FLOW)/$(1)/16_slew.odb \
	    FLOW_BUILD=$(or $(3),$(ECO_FLOW)) \
	  -- $(OPENROAD_RUN) $(CURDIR)/flow/eco/slew.tcl
	$(if $(5),$(STAGE) --dir $(ECO_FLOW)/$(1) --stage 16_vt --after 16_slew \
	  --inputs $(SCRIPTS)/vt_swap.tcl $(COMMON) $(CURDIR)/flow/$(1)/settings.tcl $(call flow_sdc,$(1)) $(2) \
	  --outputs $(ECO_FLOW)/$(1)/16_vt.odb \
	  --env LEVEL=$(1) SDC=$(call flow_sdc,$(1)) ODB_IN=$(ECO_FLOW)/$(1)/16_slew.odb ODB_OUT=$(ECO_FLOW)/$(1)/16_vt.odb \
	    FLOW_BUILD=$(or $(3),$(ECO_FLOW)) \
	  -- $(OPENROAD_RUN) $(SCRIPTS)/vt_swap.tcl)
	$(STAGE) --dir $(ECO_FLOW)/$(1) --stage 16_hold --after $(if $(5),16_vt,16_slew) \
	  --inputs $(CURDIR)/flow/eco/hold.tcl $(COMMON) $(CURDIR)/flow/$(1)/settings.tcl $(call flow_sdc,$(1)) $(2) \
	  --outputs $(ECO_FLOW)/$(1)/16_hold.odb \
	  --env LEVEL=$(1) SDC=$(call flow_sdc,$(1)) ODB_IN=$(ECO_FLOW)/$(1)/$(if $(5),16_vt,16_slew).odb ODB_OUT=$(ECO_FLOW)/$(1)/16_hold.odb \
	    FLOW_BUILD=$(or $(3),$(ECO_FLOW)) \
	  -- $(OPENROAD_RUN) $(CURDIR)/flow/eco/hold.tcl
	$(if $(6),$(STAGE) --dir $(ECO_FLOW)/$(1) --stage 16_fresh --after 16_hold \
	  --inputs $(CURDIR)/flow/eco/fresh.tcl $(CURDIR)/flow/settings.tcl $(CURDIR)/flow/$(1)/settings.tcl \
	  --outputs $(ECO_FLOW)/$(1)/16_fresh.odb \
	  --env LEVEL=$(1) ODB_IN=$(ECO_FLOW)/$(1)/16_hold.odb ODB_OUT=$(ECO_FLOW)/$(1)/16_fresh.odb FLOW_BUILD=$(or $(3),$(ECO_FLOW)) \
	  -- $(OPENROAD_RUN) $(CURDIR)/flow/eco/fresh.tcl)
	$(STAGE) --dir $(ECO_FLOW)/$(1) --stage 17_final --after $(if $(6),16_fresh,16_hold) \
	  --inputs $(SCRIPTS)/finish.tcl $(COMMON) $(CURDIR)/flow/$(1)/settings.tcl $(call flow_sdc,$(1)) $(2) \
	  --outputs $(ECO_FLOW)/$(1)/17_final.odb \
	  --env LEVEL=$(1) SDC=$(call flow_sdc,$(1)) ODB_IN=$(ECO_FLOW)/$(1)/$(if $(6),16_fresh,16_hold).odb ODB_OUT=$(ECO_FLOW)/$(1)/17_final.odb \
	    FLOW_BUILD=$(or $(3),$(ECO_FLOW)) \
	  -- $(OPENROAD_RUN) $(SCRIPTS)/finish.tcl
	$(call eco_gds,$(1),$(4))
endef

define eco_gds
	$(STAGE) --dir $(ECO_FLOW)/$(1) --stage 18_gds --after 17_final \
	  --inputs $(SCRIPTS)/gds.sh $(CURDIR)/flow/$(1)/settings.tcl $(2) \
	  --outputs $(ECO_FLOW)/$(1)/$(1).gds \
	  --env LEVEL=$(1) DEF_IN=$(ECO_FLOW)/$(1)/17_final.def GDS_OUT=$(ECO_FLOW)/$(1)/$(1).gds FLOW_BUILD=$(ECO_FLOW) \
	  -- bash $(SCRIPTS)/gds.sh
endef

# Hand-off views as in the base flow (route.mk), one corner a session
define eco_handoff
	mkdir -p $(ECO_FLOW)/$(1)/handoff
	sed '/set_driving_cell/d' $(call flow_sdc,$(1)) > $(ECO_FLOW)/$(1)/handoff/$(1)_views.sdc
	$(foreach view,$(HANDOFF_VIEWS),$(STAGE) --dir $(ECO_FLOW)/$(1) --stage 19_$(view) --after 17_final \
	  --inputs $(SCRIPTS)/handoff.tcl $(COMMON) $(CURDIR)/flow/$(1)/settings.tcl $(ECO_FLOW)/$(1)/handoff/$(1)_views.sdc \
	  --outputs $(ECO_FLOW)/$(1)/handoff/$(1)$(if $(filter lef,$(view)),.lef,_$(view).lib) \
	  --env LEVEL=$(1) SDC=$(ECO_FLOW)/$(1)/handoff/$(1)_views.sdc ODB_IN=$(ECO_FLOW)/$(1)/17_final.odb \
	    SPEF_IN=$(ECO_FLOW)/$(1)/17_final.spef VIEW=$(view) CORNERS=$(if $(filter lef,$(view)),slow,$(view)) FLOW_BUILD=$(ECO_FLOW) \
	  -- $(OPENROAD_RUN) $(SCRIPTS)/handoff.tcl$(newline))
	cp $(ECO_FLOW)/$(1)/17_final.spef $(ECO_FLOW)/$(1)/handoff/$(1).spef
	sed '/^# Margins of the flow.s reading only/,$$d' $(call flow_sdc,$(1)) > $(ECO_FLOW)/$(1)/handoff/$(1).sdc
endef

.PHONY: eco-order eco-bank eco-top eco-top-layout eco-top-copy eco-all check-eco-top-unchanged

eco-order:
	$(call eco_synth,acs_order)
	$(call eco_patch,acs_order)
	$(call eco_layout,acs_order)
	$(call eco_handoff,acs_order)

# The bank's detailed route takes about 14 minutes a pass on 4 threads.
eco-bank:
	$(call eco_synth,acs_bank)
	$(call eco_patch,acs_bank)
	$(call eco_layout,acs_bank,,,,vt,fresh)
	$(call eco_handoff,acs_bank)

# The top reads its blocks' views as the base flow does (route.mk): the base's
# to find what changed, the ECO partitions' from there on. When its own
# logic is unchanged, the ECO top is the base's routed database with a GDS
# that merges the ECO partitions.
ECO_TOP_VIEWS = $(ECO_FLOW)/top_views
ECO_BASE_VIEWS = $(ECO_FLOW)/base_views
ECO_BASE_LIBS = $(foreach level,acs_bank acs_order,$(ECO_BASE)/$(level)/handoff/$(level)_slow.lib)
ECO_PARTITION_LIBS = $(foreach level,acs_bank acs_order,$(foreach corner,slow fast,$(ECO_FLOW)/$(level)/handoff/$(level)_$(corner).lib))
ECO_PARTITION_GDS = $(foreach level,acs_bank acs_order,$(ECO_FLOW)/$(level)/$(level).gds)

eco-top:
	mkdir -p $(ECO_TOP_VIEWS) $(ECO_BASE_VIEWS)
	ln -sfn ../acs_bank/handoff $(ECO_TOP_VIEWS)/acs_bank
	ln -sfn ../acs_order/handoff $(ECO_TOP_VIEWS)/acs_order
	ln -sfn ../acs $(ECO_TOP_VIEWS)/acs
	ln -sfn $(ECO_BASE)/acs_bank/handoff $(ECO_BASE_VIEWS)/acs_bank
	ln -sfn $(ECO_BASE)/acs_order/handoff $(ECO_BASE_VIEWS)/acs_order
	$(call eco_synth,acs)
	$(call eco_patch,acs,$(ECO_BASE_LIBS),$(ECO_BASE_VIEWS))
	if grep -q '^  {' $(ECO_FLOW)/acs/patch.tcl; then \
	  $(MAKE) --no-print-directory eco-top-layout; else $(MAKE) --no-print-directory eco-top-copy; fi

eco-top-layout:
	$(call eco_layout,acs,$(ECO_PARTITION_LIBS),$(ECO_TOP_VIEWS),$(ECO_PARTITION_GDS))

eco-top-copy:
	$(STAGE) --dir $(ECO_FLOW)/acs --stage 17_final --after 16_cones \
	  --inputs $(foreach file,odb def spef,$(ECO_BASE)/acs/17_final.$(file)) \
	  --outputs $(ECO_FLOW)/acs/17_final.odb \
	  -- cp $(foreach file,odb def spef,$(ECO_BASE)/acs/17_final.$(file)) $(ECO_FLOW)/acs/
	$(call eco_gds,acs,$(ECO_PARTITION_GDS))

# While the top's own logic is unchanged, its ECO database is the base's,
# copied. Sign-off's frozen check refuses a start that is the final layout
# itself, so this comparison stands in for it: the ECO top's database and
# DEF must equal the base top's byte for byte, and it fails where either is
# missing or differs.
check-eco-top-unchanged:
	cmp $(ECO_BASE)/acs/17_final.odb $(ECO_FLOW)/acs/17_final.odb
	cmp $(ECO_BASE)/acs/17_final.def $(ECO_FLOW)/acs/17_final.def
	@echo "check-eco-top-unchanged: PASS, the ECO top's database and DEF are the base top's"

# Both partitions first, then the top on their views
eco-all: eco-sources
	$(MAKE) --no-print-directory eco-bank eco-order
	$(MAKE) --no-print-directory eco-top

# Design descriptions of the ECO revisions for sign-off, on the patched
# sources and bench
ECO_DESIGN_acs_bank = designs/acs_bank.json
ECO_DESIGN_acs_order = designs/acs_order.json
ECO_DESIGN_acs = design.json

eco-design-%:
	$(FLOW_PYTHON) flow/eco/design.py $(ECO_DESIGN_$*) build/eco/$(ECO_REV_$*)/src build/eco/$(ECO_REV_$*)/$*.json
