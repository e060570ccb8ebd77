# Physical flow: ORFS synthesis, then the team's own OpenROAD stages.
# Every stage runs again only when the hash of its inputs changes.

FLOW_BUILD := $(CURDIR)/build/flow
# Threads are pinned per level, because placement differs with their number.
# The bank, the largest partition and the last to route, takes 8. The top
# takes 12: it is built alone once the partitions are routed, and on 8 its
# detailed route and the hold ECO's route again took 98.5 and 104 minutes
# (runs 136 and 141).
THREADS_acs_bank = 8
THREADS_acs_order = 4
THREADS_acs = 12
FLOW_PYTHON ?= $(or $(PYTHON_EXE),python3)
STAGE = $(FLOW_PYTHON) $(CURDIR)/flow/scripts/stage.py

# Each level reads only the files that its top module reaches, so that an edit
# elsewhere leaves its synthesis alone.
ACS_RTL_ALL ?= $(sort $(wildcard $(CURDIR)/rtl/*.sv))
level_rtl = $(shell $(FLOW_PYTHON) $(CURDIR)/flow/scripts/sources.py $(1) $(ACS_RTL_ALL))
flow_sdc = $(firstword $(wildcard $(CURDIR)/constraints/$(1).sdc) $(FLOW_BUILD)/sdc/$(1).sdc)

# DFFHQx4 has no scan twin, and the platform overwrites this list unless it
# comes from the command line.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

export ACS_ROOT := $(CURDIR)
export FLOW_DIR := $(CURDIR)/flow
export FLOW_BUILD SYNTH_DONT_USE FLOW_PYTHON

OPENROAD_RUN = openroad -no_init -no_splash -exit -threads $(THREADS_$(1))
SCRIPTS = $(CURDIR)/flow/scripts
COMMON = $(SCRIPTS)/open.tcl $(CURDIR)/flow/settings.tcl

# Synthesis of one level
define synth_stage
	mkdir -p $(FLOW_BUILD)/$(1)
	$(STAGE) --dir $(FLOW_BUILD)/$(1) --stage 1_synth \
	  --inputs $(call level_rtl,$(1)) $(call flow_sdc,$(1)) $(CURDIR)/flow/$(1)/config.mk $(CURDIR)/flow/synth.mk $(SCRIPTS)/synth.sh \
	  --outputs $(FLOW_BUILD)/$(1)/1_synth.v \
	  --env ACS_RTL="$(call level_rtl,$(1))" ACS_SDC=$(call flow_sdc,$(1)) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" FLOW_THREADS=$(THREADS_$(1)) \
	  -- $(SCRIPTS)/synth.sh $(1)
endef

# One OpenROAD stage: level, previous stage, this stage, script, more inputs,
# more settings
define openroad_stage
	$(STAGE) --dir $(FLOW_BUILD)/$(1) --stage $(3) --after $(2) \
	  --inputs $(4) $(COMMON) $(CURDIR)/flow/$(1)/settings.tcl $(call flow_sdc,$(1)) $(5) \
	  --outputs $(FLOW_BUILD)/$(1)/$(3).odb \
	  --env LEVEL=$(1) SDC=$(call flow_sdc,$(1)) ODB_IN=$(FLOW_BUILD)/$(1)/$(2).odb ODB_OUT=$(FLOW_BUILD)/$(1)/$(3).odb $(6) \
	  -- $(OPENROAD_RUN) $(4)
endef

# A stage that writes views or reports instead of a database
define view_stage
	$(STAGE) --dir $(FLOW_BUILD)/$(1) --stage $(3) --after $(2) \
	  --inputs $(4) $(COMMON) $(CURDIR)/flow/$(1)/settings.tcl $(call flow_sdc,$(1)) \
	  --outputs $(5) \
	  --env LEVEL=$(1) SDC=$(call flow_sdc,$(1)) ODB_IN=$(FLOW_BUILD)/$(1)/$(2).odb $(6) \
	  -- $(OPENROAD_RUN) $(4)
endef

# Synthesis to global placement. The top reads its partitions' views, and its
# own floorplan and macro scripts.
define global_place
	$(call synth_stage,$(1))
	$(STAGE) --dir $(FLOW_BUILD)/$(1) --stage 2_floorplan --after 1_synth \
	  --inputs $(call level_script,$(1),floorplan) $(COMMON) $(CURDIR)/flow/$(1)/settings.tcl $(call flow_sdc,$(1)) $(2) \
	  --outputs $(FLOW_BUILD)/$(1)/2_floorplan.odb \
	  --env LEVEL=$(1) SDC=$(call flow_sdc,$(1)) NETLIST=$(FLOW_BUILD)/$(1)/1_synth.v ODB_OUT=$(FLOW_BUILD)/$(1)/2_floorplan.odb \
	    $(if $(filter acs,$(1)),BLOCK_LEF_FOLDER=handoff) \
	  -- $(OPENROAD_RUN) $(call level_script,$(1),floorplan)
	$(call openroad_stage,$(1),2_floorplan,3_macros,$(call level_script,$(1),macros))
	$(call openroad_stage,$(1),3_macros,4_pins,$(SCRIPTS)/pins.tcl)
	$(call openroad_stage,$(1),4_pins,5_taps,$(SCRIPTS)/taps.tcl)
	$(call openroad_stage,$(1),5_taps,6_pdn,$(call level_script,$(1),pdn))
	$(call openroad_stage,$(1),6_pdn,7_scan,$(SCRIPTS)/scan.tcl)
	$(call openroad_stage,$(1),7_scan,8_global_place,$(SCRIPTS)/place.tcl)
endef

# A level's own script where it has one, else the shared one
level_script = $(firstword $(wildcard $(CURDIR)/flow/$(1)/$(2).tcl) $(SCRIPTS)/$(2).tcl)

# The top takes its scan outputs back from placement's buffers, and the bank
# places its port chains again (flow/scripts/port_chains.tcl) and moves its
# port buffers to them (flow/scripts/port_buffers.tcl).
detail_first = $(if $(filter acs,$(1)),8_scan_ports,$(if $(filter acs_bank,$(1)),8_port_chains,8_global_place))

define detail_place
	$(if $(filter acs,$(1)),$(call openroad_stage,$(1),8_global_place,8_scan_ports,$(CURDIR)/flow/acs/scan_ports.tcl))
	$(if $(filter acs_bank,$(1)),$(call openroad_stage,$(1),8_global_place,8_port_chains,$(SCRIPTS)/port_chains.tcl))
	$(call openroad_stage,$(1),$(call detail_first,$(1)),9_chains,$(SCRIPTS)/chains.tcl)
	$(call openroad_stage,$(1),9_chains,10_spares,$(SCRIPTS)/spares.tcl)
	$(call openroad_stage,$(1),10_spares,11_repair,$(SCRIPTS)/repair.tcl)
	$(if $(filter acs_bank,$(1)),$(call openroad_stage,$(1),11_repair,11_port_buffers,$(SCRIPTS)/port_buffers.tcl))
	$(call openroad_stage,$(1),$(if $(filter acs_bank,$(1)),11_port_buffers,11_repair),12_detail_place,$(SCRIPTS)/detail.tcl)
endef

# Abstract and timing views of a placed partition, one corner a session
define partition_views
	$(call view_stage,$(1),12_detail_place,13_lef,$(SCRIPTS)/abstract.tcl,$(FLOW_BUILD)/$(1)/$(1).lef,VIEW=lef CORNERS=slow)
	$(call view_stage,$(1),12_detail_place,13_slow,$(SCRIPTS)/abstract.tcl,$(FLOW_BUILD)/$(1)/$(1)_slow.lib,VIEW=slow CORNERS=slow)
	$(call view_stage,$(1),12_detail_place,13_fast,$(SCRIPTS)/abstract.tcl,$(FLOW_BUILD)/$(1)/$(1)_fast.lib,VIEW=fast CORNERS=fast)
	$(call view_stage,$(1),12_detail_place,13_typical,$(SCRIPTS)/abstract.tcl,$(FLOW_BUILD)/$(1)/$(1)_typical.lib,VIEW=typical CORNERS=typical)
endef

PARTITION_VIEWS = $(foreach level,acs_bank acs_order,$(FLOW_BUILD)/$(level)/handoff/$(level).lef \
  $(FLOW_BUILD)/$(level)/$(level)_slow.lib $(FLOW_BUILD)/$(level)/$(level)_fast.lib)

# Placed layout picture of a level, for the run records. The top draws its
# partitions' cells from their own databases.
define picture
	$(STAGE) --dir $(FLOW_BUILD)/$(1) --stage 12_picture --after 12_detail_place \
	  --inputs $(SCRIPTS)/picture.tcl $(SCRIPTS)/picture.py $(3) \
	  --outputs $(FLOW_BUILD)/$(1)/placed.png \
	  --env LEVEL=$(1) ODB_IN=$(FLOW_BUILD)/$(1)/12_detail_place.odb PICTURE_WIDTH=$(2) \
	  -- $(OPENROAD_RUN) $(SCRIPTS)/picture.tcl
endef

.PHONY: flow-bank flow-order flow-top flow-place flow-ci flow-synth flow-pictures

flow-synth: flow-synth-acs_bank flow-synth-acs_order flow-synth-acs

flow-synth-%:
	$(call synth_stage,$*)

flow-bank:
	$(call global_place,acs_bank)
	$(call detail_place,acs_bank)
	$(call partition_views,acs_bank)

flow-order:
	$(call global_place,acs_order)
	$(call detail_place,acs_order)
	$(call partition_views,acs_order)

# The top is placed on the routed partitions' abstracts.
flow-top: handoff-bank handoff-order
	$(call global_place,acs,$(PARTITION_VIEWS))
	$(call detail_place,acs)

flow-place: flow-top

flow-pictures: flow-place
	$(call picture,acs_bank,240)
	$(call picture,acs_order,140)
	$(call picture,acs,800,$(FLOW_BUILD)/acs_bank/12_detail_place.odb $(FLOW_BUILD)/acs_order/12_detail_place.odb)

# CI: the bank through global placement, then the checks that must hold there
flow-ci:
	$(call global_place,acs_bank)
	$(call view_stage,acs_bank,8_global_place,ci_checks,$(SCRIPTS)/checks.tcl,,)
