SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

PYTHON ?= python3
# Routing can differ at another thread count, so the count is part of each
# flow stage's command and stamp.
NUM_CORES ?= 8
BUILD := build
KIT := $(BUILD)/kit
BEAM := $(BUILD)/dpc_beam
TOP := $(BUILD)/talus_dpc

export TMPDIR ?= /tmp
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export KIT_DIR := $(KIT)
export BUILD_DIR := $(BUILD)

YOSYS := yosys -q

# openroad SCRIPT LOG
define openroad
openroad -exit -no_init -threads $(NUM_CORES) $(1) > $(2) 2>&1 || { tail -n 20 $(2); exit 1; }
endef

.PHONY: help
help:
	@echo "kit              aged, typical and fast views of the kit, clock rule"
	@echo "synth            netlists of dpc_beam and talus_dpc"
	@echo "beam-place       dpc_beam floorplan, scan, grid, global placement, chains, legalization"
	@echo "beam-final       dpc_beam repair, clock tree, routing, fill, final database and netlist"
	@echo "beam-gds         dpc_beam GDS"
	@echo "beam-abstract    dpc_beam LEF and timing views for the top, from the routed database"
	@echo "top-route        talus_dpc floorplan, grid, placement and global route"
	@echo "beam-check-placed      constraints, endpoints, macros and supply pins of the placed dpc_beam"
	@echo "top-check-placed       the same for talus_dpc after its global route"
	@echo "check-floorplan        floorplan and scan targets of both levels"
	@echo "check-floorplan-cases  the floorplan check on its good and bad cases"
	@echo "check-ci-cases         the placed-design check on planted faults"
	@echo "ci-flow          dpc_beam through global placement with all its checks"
	@echo "clean-flow       remove the flow's build folders"
	@echo "handoff          hand-off views and timing reports of both levels in build/handoff"
	@echo "handoff-checks   read-back check of every view and the pin order, each with its bad case"
	@echo "mutant-proofs    the proofs that the surviving mutants change no output"
	@echo "accuracy         error of the 12-bit datapath against an exact reference"

# STAGES
# A stage runs only when the content of its inputs or its command changed
# since its stamp was written, or an output is missing or was changed, so a
# fresh checkout rebuilds nothing that is current.
STAGE := $(PYTHON) scripts/stage.py

# $(call stage,STAMP,INPUTS,OUTPUTS,LOG,COMMAND)
define stage
@mkdir -p $(dir $(1)) $(dir $(4))
$(STAGE) --stamp $(1) --inputs $(2) --outputs $(3) --log $(4) -- '$(5)'
endef

# $(call openroad_stage,BLOCK_DIR,NAME,SCRIPT,INPUTS,OUTPUTS[,ENV])
define openroad_stage
$(call stage,$(1)/stamps/$(2).json,$(3) $(4),$(5),$(1)/logs/$(2).log,$(6) openroad -exit -no_init -threads $(NUM_CORES) $(3) > $(1)/logs/$(2).log 2>&1)
endef

# The clock trunk route of a level and the hold of its wiring.
# $(call trunk_route,BLOCK_DIR,DESIGN,NAME,GLOBAL_ODB,LAYERS,SETUP) writes NAME_routed.odb and NAME_held.odb
define trunk_route
$(call openroad_stage,$(1),$(3)_route,flow/trunk_route.tcl,$(4) $(6),$(1)/$(3)_routed.odb,\
  DESIGN=$(2) TRUNK_IN=$(4) TRUNK_OUT=$(1)/$(3)_routed.odb TRUNK_LAYERS=$(5))
$(call stage,$(1)/stamps/$(3)_hold.json,$(1)/$(3)_routed.odb scripts/trunk_hold.py,$(1)/$(3)_held.odb,$(1)/logs/$(3)_hold.log,\
  openroad -python -exit -no_init scripts/trunk_hold.py hold $(1)/$(3)_routed.odb $(1)/$(3)_held.odb > $(1)/logs/$(3)_hold.log 2>&1)
endef

# $(call trunk_release,BLOCK_DIR,NAME,ROUTED_HELD_ODB,OUT_ODB) gives the trunk its wiring back
define trunk_release
$(call stage,$(1)/stamps/$(2)_release.json,$(3) $(1)/$(2)_routed.odb scripts/trunk_hold.py,$(4),$(1)/logs/$(2)_release.log,\
  openroad -python -exit -no_init scripts/trunk_hold.py release $(3) $(1)/$(2)_routed.odb $(4) > $(1)/logs/$(2)_release.log 2>&1)
endef

# KIT

KIT_LIBS := $(foreach corner,slow_1p08V_125C_aged typ_1p20V_25C fast_1p32V_m40C,$(KIT)/lib/sg13g2_stdcell_$(corner).lib)

# The script compares content hashes and rewrites nothing that is current,
# so it runs every time and leaves later stages alone when the kit is unchanged.
.PHONY: kit
kit:
	$(PYTHON) scripts/derive_kit.py --out $(KIT)

$(KIT_LIBS) $(KIT)/clock_ndr.tcl: kit ;

# LAYOUT VIEWS
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CELL_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
BEAM_LEFS := $(CELL_LEFS) $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# SYNTHESIS

RTL := $(sort $(wildcard rtl/*.sv))
BEAM_RTL ?= $(filter-out rtl/talus_dpc.sv rtl/dpc_top_%.sv,$(RTL))
TOP_RTL ?= $(filter-out rtl/dpc_beam.sv,$(RTL))
BEAM_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist
TOP_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
KIT_STAMP := $(KIT)/kit.stamp
SYNTH_INPUTS := flow/synth.tcl flow/synth.abc $(KIT_STAMP)

.PHONY: synth beam-synth top-synth
synth: beam-synth top-synth

beam-synth: kit
	$(call stage,$(BEAM)/stamps/synth.json,$(BEAM_RTL) $(SYNTH_INPUTS),$(BEAM)/synth.v $(BEAM)/synth_cells.txt,$(BEAM)/logs/synth.log,\
	  DESIGN=dpc_beam OUT_DIR=$(BEAM) MACROS="$(BEAM_MACROS)" RTL_FILES="$(BEAM_RTL)" CLOCK_PERIOD_NS=7.5 \
	  $(YOSYS) -l $(BEAM)/logs/synth.log -c flow/synth.tcl >/dev/null)
	@cat $(BEAM)/synth_cells.txt

top-synth: beam-synth
	$(call stage,$(TOP)/stamps/synth.json,$(TOP_RTL) $(BEAM)/synth.v $(SYNTH_INPUTS),$(TOP)/synth.v $(TOP)/synth_cells.txt,$(TOP)/logs/synth.log,\
	  DESIGN=talus_dpc OUT_DIR=$(TOP) MACROS="$(TOP_MACROS)" RTL_FILES="$(TOP_RTL)" CLOCK_PERIOD_NS=7.5 \
	  PARTITION_NETLISTS=$(BEAM)/synth.v $(YOSYS) -l $(TOP)/logs/synth.log -c flow/synth.tcl >/dev/null)
	@cat $(TOP)/synth_cells.txt

$(BEAM)/synth.v: beam-synth ;
$(TOP)/synth.v: top-synth ;

# PARTITION FLOW
# Each stage writes a database that the next one reads.

CORE_UTILIZATION ?= 0.52
export CORE_UTILIZATION
BEAM_SETUP := flow/setup.tcl flow/wire_rc.tcl constraints/dpc_beam/func.sdc $(KIT_STAMP)

.PHONY: beam-floorplan beam-place beam-repair beam-clock beam-groute beam-droute beam-final beam-gds
beam-floorplan: beam-synth
	$(call openroad_stage,$(BEAM),floorplan,flow/dpc_beam/floorplan.tcl,\
	  $(BEAM)/synth.v $(BEAM_SETUP) flow/scan.tcl flow/pins.tcl constraints/dpc_beam/pins.csv flow/dpc_beam/pdn.tcl flow/report_floorplan.tcl,\
	  $(BEAM)/floorplan.odb $(BEAM)/floorplan_report.json,CORE_UTILIZATION=$(CORE_UTILIZATION))

beam-place: beam-floorplan
	$(call openroad_stage,$(BEAM),place,flow/dpc_beam/place.tcl,\
	  $(BEAM)/floorplan.odb $(BEAM_SETUP) flow/scan.tcl flow/spares.tcl flow/report_floorplan.tcl,\
	  $(BEAM)/placed.odb $(BEAM)/place_report.json)

beam-repair: beam-place
	$(call openroad_stage,$(BEAM),repair,flow/dpc_beam/repair.tcl,$(BEAM)/placed.odb $(BEAM_SETUP),$(BEAM)/repaired.odb)

beam-clock: beam-repair
	$(call openroad_stage,$(BEAM),clock,flow/dpc_beam/clock.tcl,\
	  $(BEAM)/repaired.odb $(BEAM_SETUP) flow/clock.tcl $(KIT)/clock_ndr.tcl,$(BEAM)/clocked.odb)

beam-groute: beam-clock
	$(call openroad_stage,$(BEAM),route,flow/dpc_beam/route.tcl,\
	  flow/drivers.tcl flow/diodes.tcl $(BEAM)/clocked.odb $(BEAM_SETUP) flow/report_timing.tcl,$(BEAM)/routed_global.odb $(BEAM)/route.guide)

# The clock trunk is routed alone on Metal4 and Metal5 and held as fixed
# wiring while every other net is routed (flow/trunk_route.tcl,
# scripts/trunk_hold.py).
beam-droute: beam-groute
	$(call trunk_route,$(BEAM),dpc_beam,trunk,$(BEAM)/routed_global.odb,Metal4-Metal5,$(BEAM_SETUP))
	$(call openroad_stage,$(BEAM),detail,flow/dpc_beam/detail.tcl,\
	  $(BEAM)/trunk_held.odb $(BEAM)/route.guide flow/trunk_guides.tcl $(BEAM_SETUP),$(BEAM)/routed_held.odb)
	$(call trunk_release,$(BEAM),trunk,$(BEAM)/routed_held.odb,$(BEAM)/routed.odb)

beam-final: beam-droute
	$(call openroad_stage,$(BEAM),finish,flow/dpc_beam/finish.tcl,\
	  $(BEAM)/routed.odb $(BEAM_SETUP) flow/extract.tcl flow/report_timing.tcl,$(BEAM)/final.odb $(BEAM)/final.def $(BEAM)/final.v)

BEAM_GDS := $(SRAM_DIR)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds
beam-gds: beam-final
	$(call stage,$(BEAM)/stamps/gds.json,$(BEAM)/final.def flow/stream.py,$(BEAM)/final.gds,$(BEAM)/logs/gds.log,\
	  klayout -zz -r flow/stream.py -rd design=dpc_beam -rd def_file=$(BEAM)/final.def -rd out=$(BEAM)/final.gds \
	  -rd lefs="$(BEAM_LEFS)" -rd gds="$(CELL_GDS) $(BEAM_GDS)" > $(BEAM)/logs/gds.log 2>&1)

$(BEAM)/placed.odb: beam-place ;

# PARTITION VIEWS
# Each corner's view is written in a session with that corner alone; the
# slow session also writes the LEF.

BEAM_VIEWS := $(BEAM)/dpc_beam.lef $(foreach corner,slow typ fast,$(BEAM)/dpc_beam_$(corner).lib)
# Only the stages that balance the top's clock read the insertion delays.
BEAM_INSERTION := $(foreach corner,slow typ fast,$(BEAM)/insertion_$(corner).json)

# $(call beam_view,CORNER,EXTRA_OUTPUT)
define beam_view
$(call openroad_stage,$(BEAM),abstract_$(1),flow/abstract.tcl,$(BEAM)/final.odb $(BEAM_SETUP) flow/extract.tcl flow/timing_views.tcl,$(BEAM)/dpc_beam_$(1).lib $(BEAM)/insertion_$(1).json $(2),DESIGN=dpc_beam CORNER=$(1))
endef

.PHONY: beam-abstract
beam-abstract: beam-final
	$(call beam_view,slow,$(BEAM)/dpc_beam.lef)
	$(call beam_view,typ)
	$(call beam_view,fast)

$(BEAM_VIEWS) $(BEAM_INSERTION): beam-abstract ;

# TOP FLOW

TOP_SETUP := flow/setup.tcl flow/wire_rc.tcl constraints/talus_dpc/func.sdc $(KIT_STAMP) $(BEAM_VIEWS)

.PHONY: top-floorplan top-place top-repair top-clock top-route top-droute top-final top-gds
TOP_SRAM_LEFS := $(foreach macro,$(BEAM_MACROS) $(TOP_MACROS),$(TOP)/sram_lef/$(macro).lef)
top-floorplan: top-synth beam-abstract
	$(call stage,$(TOP)/stamps/sram_lef.json,scripts/sram_antenna_lef.py $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	  $(foreach macro,$(BEAM_MACROS) $(TOP_MACROS),$(SRAM_DIR)/lef/$(macro).lef),$(TOP_SRAM_LEFS),$(TOP)/logs/sram_lef.log,\
	  $(PYTHON) scripts/sram_antenna_lef.py --tech $(PLATFORM_DIR)/lef/sg13g2_tech.lef --out $(TOP)/sram_lef \
	  $(foreach macro,$(BEAM_MACROS) $(TOP_MACROS),$(SRAM_DIR)/lef/$(macro).lef) > $(TOP)/logs/sram_lef.log 2>&1)
	$(call openroad_stage,$(TOP),floorplan,flow/talus_dpc/floorplan.tcl,\
	  $(TOP)/synth.v $(TOP_SETUP) $(TOP_SRAM_LEFS) flow/scan.tcl flow/pins.tcl constraints/talus_dpc/pins.csv flow/talus_dpc/pdn.tcl,\
	  $(TOP)/floorplan.odb)

top-place: top-floorplan
	$(call openroad_stage,$(TOP),place,flow/talus_dpc/place.tcl,\
	  $(TOP)/floorplan.odb $(TOP_SETUP) flow/scan.tcl flow/spares.tcl,$(TOP)/placed.odb)

top-repair: top-place
	$(call openroad_stage,$(TOP),repair,flow/talus_dpc/repair.tcl,$(TOP)/placed.odb $(TOP_SETUP),$(TOP)/repaired.odb)

top-clock: top-repair
	$(call openroad_stage,$(TOP),clock,flow/talus_dpc/clock.tcl,\
	  $(TOP)/repaired.odb $(TOP_SETUP) $(BEAM_INSERTION) flow/clock.tcl flow/scan.tcl flow/talus_dpc/balance.tcl $(KIT)/clock_ndr.tcl,$(TOP)/clocked.odb)

top-route: top-clock
	$(call openroad_stage,$(TOP),route,flow/talus_dpc/route.tcl,\
	  flow/drivers.tcl flow/diodes.tcl $(TOP)/clocked.odb $(TOP_SETUP) flow/report_timing.tcl flow/report_floorplan.tcl,\
	  $(TOP)/routed_global.odb $(TOP)/route_report.json $(TOP)/route.guide $(TOP)/congestion.rpt)

# The trial route is extracted, the repairs it calls for are made on the
# globally routed database, and the top is routed again from there. Each
# route first routes the clock trunk alone on Metal4 to TopMetal1 and holds
# it as fixed wiring while every other net is routed.
# The reg_clk trunk leaves its pin on Metal3 and is routed with the other
# nets (scripts/trunk_port_nets.py).
# Router patches on the trunk that the hold could not widen without coming
# too close to another shape are squared on the routed top where there is
# room (scripts/trunk_patches.py); at d349ef8 two were left narrow at the top
# and none in the partition.
TRIAL_SPEF := $(TOP)/spef_trial/slow.spef $(TOP)/spef_trial/fast.spef
top-droute: top-route
	$(call stage,$(TOP)/stamps/trunk_ports.json,$(TOP)/routed_global.odb scripts/trunk_port_nets.py,$(TOP)/routed_global_ports.odb,$(TOP)/logs/trunk_ports.log,\
	  openroad -python -exit -no_init scripts/trunk_port_nets.py $(TOP)/routed_global.odb $(TOP)/routed_global_ports.odb > $(TOP)/logs/trunk_ports.log 2>&1)
	$(call trunk_route,$(TOP),talus_dpc,trunk_trial,$(TOP)/routed_global_ports.odb,Metal4-TopMetal1,$(TOP_SETUP))
	$(call openroad_stage,$(TOP),detail,flow/talus_dpc/detail.tcl,\
	  $(TOP)/trunk_trial_held.odb $(TOP)/route.guide flow/trunk_guides.tcl $(TOP_SETUP),$(TOP)/routed_trial_held.odb,ROUTE_PASS=trial)
	$(call trunk_release,$(TOP),trunk_trial,$(TOP)/routed_trial_held.odb,$(TOP)/routed_trial.odb)
	$(call openroad_stage,$(TOP),resize_plan,flow/talus_dpc/resize_plan.tcl,\
	  $(TOP)/routed_trial.odb $(TOP_SETUP) $(BEAM_INSERTION) flow/extract.tcl flow/report_timing.tcl flow/clock.tcl flow/scan.tcl \
	  flow/talus_dpc/balance.tcl,$(TOP)/resize_plan.tcl $(TRIAL_SPEF))
	$(call openroad_stage,$(TOP),resize,flow/talus_dpc/resize.tcl,\
	  $(TOP)/routed_global_ports.odb $(TOP)/resize_plan.tcl $(TRIAL_SPEF) $(TOP_SETUP) flow/clock.tcl flow/talus_dpc/balance.tcl flow/diodes.tcl,\
	  $(TOP)/resize_global.odb $(TOP)/resize.guide)
	$(call trunk_route,$(TOP),talus_dpc,trunk_final,$(TOP)/resize_global.odb,Metal4-TopMetal1,$(TOP_SETUP))
	$(call openroad_stage,$(TOP),resize_route,flow/talus_dpc/detail.tcl,\
	  $(TOP)/trunk_final_held.odb $(TOP)/resize.guide flow/trunk_guides.tcl $(TOP_SETUP),$(TOP)/routed_final_held.odb,ROUTE_PASS=final)
	$(call trunk_release,$(TOP),trunk_final,$(TOP)/routed_final_held.odb,$(TOP)/routed_released.odb)
	$(call stage,$(TOP)/stamps/trunk_patches.json,$(TOP)/routed_released.odb scripts/trunk_patches.py scripts/trunk_hold.py,$(TOP)/routed.odb,$(TOP)/logs/trunk_patches.log,\
	  openroad -python -exit -no_init scripts/trunk_patches.py $(TOP)/routed_released.odb $(TOP)/routed.odb > $(TOP)/logs/trunk_patches.log 2>&1)

top-final: top-droute
	$(call openroad_stage,$(TOP),finish,flow/talus_dpc/finish.tcl,\
	  $(TOP)/routed.odb $(TOP_SETUP) $(BEAM_INSERTION) flow/extract.tcl flow/report_timing.tcl flow/clock.tcl flow/scan.tcl \
	  flow/talus_dpc/balance.tcl,$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v)

TOP_LEFS := $(CELL_LEFS) $(BEAM)/dpc_beam.lef $(foreach macro,$(TOP_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
TOP_GDS := $(foreach macro,$(TOP_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
top-gds: top-final beam-gds
	$(call stage,$(TOP)/stamps/gds.json,$(TOP)/final.def $(BEAM)/final.gds flow/stream.py,$(TOP)/final.gds,$(TOP)/logs/gds.log,\
	  klayout -zz -r flow/stream.py -rd design=talus_dpc -rd def_file=$(TOP)/final.def -rd out=$(TOP)/final.gds \
	  -rd lefs="$(TOP_LEFS)" -rd gds="$(CELL_GDS) $(BEAM_GDS) $(TOP_GDS) $(BEAM)/final.gds" > $(TOP)/logs/gds.log 2>&1)

$(TOP)/routed_global.odb: top-route ;

# FLOW CHECKS

# Unconstrained endpoints, constraints that match nothing, illegal macros and
# open supply pins, in each mode on the placed partition.
.PHONY: beam-check-placed
beam-check-placed: $(BEAM)/placed.odb
	for mode in func shift; do \
	  DESIGN=dpc_beam MODE=$$mode openroad -exit -no_init -threads $(NUM_CORES) flow/check_ci.tcl \
	    > $(BEAM)/logs/check_$$mode.log 2>&1 || { tail -n 20 $(BEAM)/logs/check_$$mode.log; exit 1; }; \
	  grep "^check_ci:" $(BEAM)/logs/check_$$mode.log; \
	done

.PHONY: top-check-placed
top-check-placed: $(TOP)/routed_global.odb
	for mode in func shift; do \
	  DESIGN=talus_dpc MODE=$$mode ODB=$(TOP)/routed_global.odb openroad -exit -no_init -threads $(NUM_CORES) flow/check_ci.tcl \
	    > $(TOP)/logs/check_$$mode.log 2>&1 || { tail -n 20 $(TOP)/logs/check_$$mode.log; exit 1; }; \
	  grep "^check_ci:" $(TOP)/logs/check_$$mode.log; \
	done

# The same check on the placed partition with planted faults must fail on each.
.PHONY: check-ci-cases
check-ci-cases: $(BEAM)/placed.odb
	DESIGN=dpc_beam MODE=func FAULT_TCL=tests/cases/check_ci/faults.tcl FAULT_SDC=tests/cases/check_ci/faults.sdc \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/check_ci.tcl > $(BEAM)/logs/check_faults.log 2>&1; \
	  status=$$?; sed -n '/^check_ci:/,$$p' $(BEAM)/logs/check_faults.log; \
	  if [ $$status -ne 1 ]; then echo "check-ci-cases: faults case exited $$status, expected 1"; exit 1; fi
	while read -r line; do \
	  grep -qF -- "$$line" $(BEAM)/logs/check_faults.log || { echo "check-ci-cases: missing '$$line'"; exit 1; }; \
	done < tests/cases/check_ci/faults.expected
	@echo "check-ci-cases: planted faults failed as expected"

.PHONY: check-floorplan beam-check-floorplan top-check-floorplan
check-floorplan: beam-check-floorplan top-check-floorplan
beam-check-floorplan: $(BEAM)/placed.odb
	$(PYTHON) scripts/check_floorplan.py $(BEAM)/floorplan_report.json
	$(PYTHON) scripts/check_floorplan.py $(BEAM)/place_report.json

# The top's chains are not stitched yet.
top-check-floorplan: $(TOP)/routed_global.odb
	$(PYTHON) scripts/check_floorplan.py --allow-unstitched $(TOP)/route_report.json

# The checker must pass the good case and fail the bad one on each planted fault.
.PHONY: check-floorplan-cases
check-floorplan-cases:
	@mkdir -p $(BUILD)
	$(PYTHON) scripts/check_floorplan.py tests/cases/floorplan/good.json
	$(PYTHON) scripts/check_floorplan.py tests/cases/floorplan/bad.json > $(BUILD)/floorplan_bad.txt; \
	  status=$$?; cat $(BUILD)/floorplan_bad.txt; \
	  if [ $$status -ne 1 ]; then echo "check-floorplan-cases: bad case exited $$status, expected 1"; exit 1; fi
	while read -r line; do \
	  grep -qF -- "$$line" $(BUILD)/floorplan_bad.txt || { echo "check-floorplan-cases: missing '$$line'"; exit 1; }; \
	done < tests/cases/floorplan/bad.expected
	@echo "check-floorplan-cases: bad case failed as expected"

# CI

.PHONY: ci-flow
ci-flow: check-floorplan-cases beam-check-placed beam-check-floorplan check-ci-cases

.PHONY: clean-flow
clean-flow:
	rm -rf $(BEAM) $(TOP)
include mk/verify.mk

include mk/checks.mk

include mk/handoff.mk

include mk/signoff.mk

include mk/pins.mk

include mk/docs.mk

include mk/formal.mk

include mk/mutant17.mk

# The cadence-count ECO and the metal-only change of releases 1.4 to 1.6
# (mk/eco_*.mk, mk/metal_*.mk, flow/eco, flow/metal, eco/) ran on the tops
# of those releases and are not part of this build. They run at e1070c9.

include mk/clock.mk

include mk/spares.mk

include mk/arrivals.mk
