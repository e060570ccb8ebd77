# Clock tree, routing, GDS and hand-off views of a level, after its detailed placement

# Clock tree and global route, where overflow and setup are judged.
# Argument 2 lists the partitions' views that a top's timing reads. With
# argument 4 set, registers that the tree left on branch nets move to the
# nearest leaf net (flow/scripts/clock_sinks.tcl); the bank sets it. A level
# with a script in GROUTE_HOLD_<level> repairs hold on the global route's
# parasitics in a stage of its own, which the detailed route then follows
# (the top, flow/acs/hold.tcl).
define clock_and_global_route
	$(call openroad_stage,$(1),12_detail_place,14_cts,$(call level_script,$(1),cts),$(2),$(3))
	$(if $(4),$(call openroad_stage,$(1),14_cts,14_sinks,$(SCRIPTS)/clock_sinks.tcl,$(2),$(3)))
	$(call openroad_stage,$(1),$(if $(4),14_sinks,14_cts),15_global_route,$(call level_script,$(1),groute),$(2),$(3))
	$(if $(GROUTE_HOLD_$(1)),$(call openroad_stage,$(1),15_global_route,15_hold,$(GROUTE_HOLD_$(1)),$(2) $(call level_shared,$(1)),$(3)))
endef
GROUTE_HOLD_acs = $(CURDIR)/flow/acs/hold.tcl
routed_from = $(if $(GROUTE_HOLD_$(1)),15_hold,15_global_route)
# Procedures that a level's stages source (the top's late port registers)
level_shared = $(wildcard $(CURDIR)/flow/$(1)/late_ports.tcl)

# Detailed route, the threshold swap by slack, fill and the final database
# with its DEF and SPEF, then the GDS, which at a top merges the partitions'
# GDS (argument 3). Argument 4 holds settings for the final stage's timing.
# With argument 5 set, hold is repaired on the routed database by an ECO
# before the threshold swap (flow/scripts/eco_hold.tcl), and the drivers of
# pins that its route leaves near the slew limit move to a faster threshold,
# as in the ECO flow (flow/eco/slew.tcl); the bank sets it (trials: runs 103
# to 105 and 113 to 115 in runs/17_bank_port_bands.rst, run 116 in
# runs/18_bank_clocks_budgets.rst). Argument 6 names a script that edits the
# routed database ahead of that ECO, whose route takes its changes up (the
# top's repeaters and clock leaves, flow/acs/repeaters.tcl). Argument 7 names
# a script that closes the routed database in sign-off's readings, one corner
# per session and without the flow's margins, by threshold swaps that change
# no wire (the top's flow/acs/close.tcl).
# With argument 8 set, the nets around the detailed route's last markers are
# routed again (flow/scripts/droute_repair.tcl), and with argument 9 the
# drivers of pins near the slew limit move to a faster threshold as after the
# hold ECO (flow/eco/slew.tcl); the order partition sets both.
# With argument 10 set, the drivers of clock pins near the 60 ps clock slew
# at TT move to a faster threshold after the threshold swap
# (flow/scripts/clock_slew.tcl); the bank sets it. With argument 11 set, the
# drivers of endpoints short of hold at FF move one flavour slower as in the
# ECO flow (flow/eco/hold.tcl); the order partition sets it.
# Argument 12 gives the settings of one more hold ECO after the closure stage
# (flow/scripts/eco_hold.tcl), which also repairs slew (the top).
define detail_route_and_finish
	$(call openroad_stage,$(1),$(call routed_from,$(1)),16_detail_route,$(call level_script,$(1),droute))
	$(if $(8),$(call openroad_stage,$(1),16_detail_route,16_droute_repair,$(SCRIPTS)/droute_repair.tcl))
	$(if $(6),$(call openroad_stage,$(1),16_detail_route,16_repeaters,$(6),$(2) $(if $(7),$(CURDIR)/flow/$(1)/close_read.tcl) $(call level_shared,$(1)),$(4)))
	$(if $(5),$(call openroad_stage,$(1),$(if $(6),16_repeaters,16_detail_route),16_eco,$(SCRIPTS)/eco_hold.tcl,$(2),$(4) $(if $(ECO_DROUTE_PASSES_$(1)),ECO_DROUTE_PASSES=$(ECO_DROUTE_PASSES_$(1))) $(if $(ECO_ROUTE_SCOPE_$(1)),ECO_ROUTE_SCOPE=$(ECO_ROUTE_SCOPE_$(1)))))
	$(if $(5),$(call openroad_stage,$(1),16_eco,16_slew,$(CURDIR)/flow/eco/slew.tcl,$(2),$(4)))
	$(if $(9),$(call openroad_stage,$(1),$(if $(8),16_droute_repair,16_detail_route),16_slew,$(CURDIR)/flow/eco/slew.tcl,$(2),$(4)))
	$(call openroad_stage,$(1),$(if $(or $(5),$(9)),16_slew,$(if $(8),16_droute_repair,16_detail_route)),16_vt,$(SCRIPTS)/vt_swap.tcl,$(2),$(4))
	$(if $(10),$(call openroad_stage,$(1),16_vt,16_clock_slew,$(SCRIPTS)/clock_slew.tcl,$(2),$(4) CORNERS=typical))
	$(if $(7),$(call openroad_stage,$(1),16_vt,16_close,$(7),$(2) $(CURDIR)/flow/$(1)/close_read.tcl $(CURDIR)/constraints/$(1)_shift.sdc $(call level_shared,$(1)),$(4) SIGNOFF_MODE=1 CORNERS=slow))
	$(if $(11),$(call openroad_stage,$(1),$(if $(10),16_clock_slew,16_vt),16_hold,$(CURDIR)/flow/eco/hold.tcl,$(2),$(4)))
	$(if $(12),$(call openroad_stage,$(1),16_close,16_eco_final,$(SCRIPTS)/eco_hold.tcl,$(2),$(4) $(12)))
	$(call openroad_stage,$(1),$(if $(12),16_eco_final,$(if $(7),16_close,$(if $(11),16_hold,$(if $(10),16_clock_slew,16_vt)))),17_final,$(SCRIPTS)/finish.tcl,$(2),$(4))
	$(STAGE) --dir $(FLOW_BUILD)/$(1) --stage 18_gds --after 17_final \
	  --inputs $(SCRIPTS)/gds.sh $(SCRIPTS)/merge_gds.py $(CURDIR)/flow/$(1)/settings.tcl $(3) \
	  --outputs $(FLOW_BUILD)/$(1)/$(1).gds \
	  --env LEVEL=$(1) DEF_IN=$(FLOW_BUILD)/$(1)/17_final.def GDS_OUT=$(FLOW_BUILD)/$(1)/$(1).gds \
	  -- bash $(SCRIPTS)/gds.sh
endef

# Hand-off views of a routed level: the LEF abstract and netlist, then SPEF
# and Liberty at each corner, each corner in an openroad session of its own,
# and the SDC of both modes. Arguments: level, folder of its routed database,
# folder of the views, folder of the stamps and logs, and for a top the folder
# that holds its partitions' views. The Liberty is written from a copy of the
# functional SDC without set_driving_cell, since the timing model counts a
# port's driving cell into every arc and the top brings its own drivers. The
# hand-off SDC leaves out the top's block of margins for the flow's reading.
HANDOFF_VIEWS = lef slow typical fast
HANDOFF_THREADS ?= 4
HANDOFF_RUN = openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
handoff_block_views = $(if $(1),$(foreach block,acs_bank acs_order,$(1)/$(block)/$(block)_$(2).lib))

define handoff_views
	mkdir -p $(3) $(4)
	sed '/set_driving_cell/d' $(CURDIR)/constraints/$(1).sdc > $(4)/$(1)_views.sdc
	$(foreach view,$(HANDOFF_VIEWS),$(STAGE) --dir $(4) --stage 19_$(view) \
	  --inputs $(SCRIPTS)/handoff.tcl $(COMMON) $(CURDIR)/flow/$(1)/settings.tcl $(4)/$(1)_views.sdc $(2)/17_final.odb \
	    $(call handoff_block_views,$(5),$(if $(filter lef,$(view)),slow,$(view))) \
	  --outputs $(if $(filter lef,$(view)),$(3)/$(1).lef $(3)/$(1).v,$(3)/$(1)_$(view).lib $(3)/$(1)_$(view).spef) \
	  --env LEVEL=$(1) SDC=$(4)/$(1)_views.sdc ODB_IN=$(2)/17_final.odb VIEW=$(view) VIEW_DIR=$(3) REPORT_DIR=$(4) \
	    CORNERS=$(if $(filter lef,$(view)),slow,$(view)) $(if $(5),FLOW_BUILD=$(5)) \
	  -- $(HANDOFF_RUN) $(SCRIPTS)/handoff.tcl$(newline))
	sed '/^# Margins of the flow.s reading only/,$$d' $(CURDIR)/constraints/$(1).sdc > $(3)/$(1).sdc
	cp $(CURDIR)/constraints/$(1)_shift.sdc $(3)/
endef

define newline


endef

.PHONY: route-bank route-order route-top route-all handoff-bank handoff-order

# The bank repairs hold on its routed database (flow/scripts/eco_hold.tcl,
# argument 5): the gated leaves of the context queue take their clock over
# long branch wires, and hold at FF moved from -1.9 ps at global route to
# -13.6 ps on the detailed route's wires (runs 100 and 109).
route-bank: flow-bank
	$(call clock_and_global_route,acs_bank,,,sinks)
	$(call detail_route_and_finish,acs_bank,,,,eco,,,,,clock)

# The order partition's port budgets at SS count from a register whose clock
# comes 14.5 ps earlier in sign-off's reading than in the flow's, and run 291
# missed by 12.0 ps at three rpl_desc outputs with +2.5 ps in the flow's
# reading, so its threshold swap keeps 25 ps of setup. The same run left four
# scan links short of hold at FF by up to 3.1 ps, which the hold stage takes.
route-order: flow-order
	$(call clock_and_global_route,acs_order)
	$(call detail_route_and_finish,acs_order,,,VT_SWAP_TARGET_PS=25,,,,repair,slew,,hold)

# Up to the global route only, where a change is judged before detailed routing
.PHONY: groute-bank groute-order groute-top
groute-bank: flow-bank
	$(call clock_and_global_route,acs_bank,,,sinks)

groute-order: flow-order
	$(call clock_and_global_route,acs_order)

handoff-bank: route-bank
	$(call handoff_views,acs_bank,$(FLOW_BUILD)/acs_bank,$(FLOW_BUILD)/acs_bank/handoff,$(FLOW_BUILD)/acs_bank)

handoff-order: route-order
	$(call handoff_views,acs_order,$(FLOW_BUILD)/acs_order,$(FLOW_BUILD)/acs_order/handoff,$(FLOW_BUILD)/acs_order)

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

# flow/acs/clock_fix.tcl (an ECO that names the nets of run 163's route),
# flow/acs/pin_slew.tcl and flow/acs/pin_route.tcl (repeaters into the
# partitions' pins, a trial) are outside the build; the README names the
# commits at which they run.
# The hold ECO's route on the top (run 199) ended its ten passes with 8
# violations, two of which failed sign-off's routing and LVS checks (run
# 211), and no later stage routes again; the top's takes up to 30 passes,
# which stop as soon as no violation is left.
ECO_DROUTE_PASSES_acs = 30
# The top's hold cells are placed ahead of its detailed route (flow/acs/hold.tcl
# after the global route), so its hold ECO routes only the nets of the few
# cells that it adds, where routing every signal net again took 122.7 minutes
# (run 328).
ECO_ROUTE_SCOPE_acs = touched
# The closure stage's threshold swaps left hold at FF -16.1 ps at 17 endpoints
# and five data pins over the slew limit (run 328). One more hold ECO on the
# closed database takes those up with cells, and repairs the nets over 97% of
# the slew limit first; it routes only the nets that it changes.
FINAL_ECO_acs = ECO_ROUTE_SCOPE=touched ECO_SLEW_SHARE=0.97 ECO_DROUTE_PASSES=30

# route-all makes the hand-off views first; route-top alone takes them as they stand.
# The top repairs hold on its routed database as the bank does: the routed
# top of run 136 kept -29.4 ps at FF on scan links from gated registers.
route-top:
	mkdir -p $(ROUTED_VIEWS)
	ln -sfn ../acs_bank/handoff $(ROUTED_VIEWS)/acs_bank
	ln -sfn ../acs_order/handoff $(ROUTED_VIEWS)/acs_order
	ln -sfn ../acs $(ROUTED_VIEWS)/acs
	$(call clock_and_global_route,acs,$(ROUTED_VIEW_FILES),FLOW_BUILD=$(ROUTED_VIEWS))
	$(call detail_route_and_finish,acs,$(ROUTED_VIEW_FILES),$(PARTITION_GDS),FLOW_BUILD=$(ROUTED_VIEWS),eco,$(CURDIR)/flow/acs/repeaters.tcl,$(CURDIR)/flow/acs/close.tcl,,,,,$(FINAL_ECO_acs))

# The top up to its global route, where a change is judged
groute-top:
	mkdir -p $(ROUTED_VIEWS)
	ln -sfn ../acs_bank/handoff $(ROUTED_VIEWS)/acs_bank
	ln -sfn ../acs_order/handoff $(ROUTED_VIEWS)/acs_order
	ln -sfn ../acs $(ROUTED_VIEWS)/acs
	$(call clock_and_global_route,acs,$(ROUTED_VIEW_FILES),FLOW_BUILD=$(ROUTED_VIEWS))

route-all: flow-top
	$(MAKE) --no-print-directory route-top

# Hand-off of a revision, in build/handoff/REVISION/LEVEL: the views above
# and the GDS of every level. An ECO flow writes its routed partitions to
# build/eco/flow. Where the top has no ECO database of its own there, its ECO
# revision is the base top timed on the ECO partitions' views, with their GDS
# in place of the base partitions'. Either folder can name a copy (HANDOFF_FLOW_base=..., HANDOFF_LEVELS=...).
REVISION ?= base
HANDOFF_BUILD := $(CURDIR)/build/handoff
HANDOFF_FLOW_base ?= $(FLOW_BUILD)
HANDOFF_FLOW_eco ?= $(CURDIR)/build/eco/flow
HANDOFF_LEVELS ?= acs_bank acs_order acs
HANDOFF_OUT = $(HANDOFF_BUILD)/$(REVISION)
HANDOFF_TOP = $(firstword $(if $(filter eco,$(REVISION)),$(patsubst %/17_final.odb,%,$(wildcard $(HANDOFF_FLOW_eco)/acs/17_final.odb))) $(HANDOFF_FLOW_base)/acs)
HANDOFF_PARTITION_GDS = $(foreach block,acs_bank acs_order,$(HANDOFF_OUT)/$(block)/$(block).gds)

define handoff_partition
	$(call handoff_views,$(1),$(HANDOFF_FLOW_$(REVISION))/$(1),$(HANDOFF_OUT)/$(1),$(HANDOFF_OUT)/stages/$(1))
	$(STAGE) --dir $(HANDOFF_OUT)/stages/$(1) --stage 19_gds \
	  --inputs $(HANDOFF_FLOW_$(REVISION))/$(1)/$(1).gds --outputs $(HANDOFF_OUT)/$(1)/$(1).gds \
	  -- cp $(HANDOFF_FLOW_$(REVISION))/$(1)/$(1).gds $(HANDOFF_OUT)/$(1)/$(1).gds
endef

# The top's own GDS holds each leaf cell once for every GDS that its stream
# merged (kit cells, bank, order partition), so taking the partitions' cells
# whole from their hand-off GDS also leaves one copy of each.
define handoff_top
	$(call handoff_views,acs,$(HANDOFF_TOP),$(HANDOFF_OUT)/acs,$(HANDOFF_OUT)/stages/acs,$(HANDOFF_OUT))
	$(STAGE) --dir $(HANDOFF_OUT)/stages/acs --stage 19_gds \
	  --inputs $(HANDOFF_TOP)/acs.gds $(SCRIPTS)/merge_gds.py $(HANDOFF_PARTITION_GDS) \
	  --outputs $(HANDOFF_OUT)/acs/acs.gds \
	  -- $(FLOW_PYTHON) $(SCRIPTS)/merge_gds.py --top $(HANDOFF_TOP)/acs.gds \
	    --partitions $(HANDOFF_PARTITION_GDS) --out $(HANDOFF_OUT)/acs/acs.gds
endef

.PHONY: handoff handoff-base handoff-eco

handoff:
	@case "$(REVISION)" in base|eco) ;; *) echo "handoff: REVISION is base or eco, not '$(REVISION)'"; exit 1;; esac
	$(foreach level,$(filter acs_bank acs_order,$(HANDOFF_LEVELS)),$(call handoff_partition,$(level))$(newline))
	$(if $(filter acs,$(HANDOFF_LEVELS)),$(call handoff_top))

handoff-base handoff-eco:
	$(MAKE) --no-print-directory handoff REVISION=$(@:handoff-%=%)
