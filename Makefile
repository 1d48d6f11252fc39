SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

PYTHON ?= python3
NUM_CORES ?= 4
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
	@echo "beam-abstract    dpc_beam LEF and timing views for the top"
	@echo "top-route        talus_dpc floorplan, grid, placement and global route"
	@echo "beam-check-placed      constraints, endpoints, macros and supply pins of the placed dpc_beam"
	@echo "top-check-placed       the same for talus_dpc after its global route"
	@echo "check-floorplan        floorplan and scan targets of both levels"
	@echo "check-floorplan-cases  the floorplan check on its good and bad cases"
	@echo "check-ci-cases         the placed-design check on planted faults"
	@echo "ci-flow          dpc_beam through global placement with all its checks"
	@echo "clean-flow       remove the flow's build folders"

# KIT

KIT_LIBS := $(foreach corner,slow_1p08V_125C_aged typ_1p20V_25C fast_1p32V_m40C,$(KIT)/lib/sg13g2_stdcell_$(corner).lib)

# The script compares content hashes and rewrites nothing that is current,
# so it runs every time and leaves later stages alone when the kit is unchanged.
.PHONY: kit
kit:
	$(PYTHON) scripts/derive_kit.py --out $(KIT)

$(KIT_LIBS) $(KIT)/clock_ndr.tcl: kit ;

# SYNTHESIS

RTL := $(sort $(wildcard rtl/*.sv))
BEAM_RTL ?= $(filter-out rtl/talus_dpc.sv rtl/dpc_top_%.sv,$(RTL))
TOP_RTL ?= $(filter-out rtl/dpc_beam.sv,$(RTL))
BEAM_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist
TOP_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

.PHONY: synth
synth: $(BEAM)/synth.v $(TOP)/synth.v

$(BEAM)/synth.v: $(BEAM_RTL) flow/synth.tcl flow/synth.abc $(KIT_LIBS)
	@mkdir -p $(BEAM)/logs
	DESIGN=dpc_beam OUT_DIR=$(BEAM) MACROS="$(BEAM_MACROS)" RTL_FILES="$(BEAM_RTL)" CLOCK_PERIOD_NS=7.5 \
	  $(YOSYS) -l $(BEAM)/logs/synth.log -c flow/synth.tcl >/dev/null
	@cat $(BEAM)/synth_cells.txt

$(TOP)/synth.v: $(TOP_RTL) $(BEAM)/synth.v flow/synth.tcl flow/synth.abc $(KIT_LIBS)
	@mkdir -p $(TOP)/logs
	DESIGN=talus_dpc OUT_DIR=$(TOP) MACROS="$(TOP_MACROS)" RTL_FILES="$(TOP_RTL)" CLOCK_PERIOD_NS=7.5 \
	  PARTITION_NETLISTS=$(BEAM)/synth.v $(YOSYS) -l $(TOP)/logs/synth.log -c flow/synth.tcl >/dev/null
	@cat $(TOP)/synth_cells.txt

# PARTITION FLOW

CORE_UTILIZATION ?= 0.52
export CORE_UTILIZATION

.PHONY: beam-floorplan beam-place
beam-floorplan: $(BEAM)/floorplan.odb
beam-place: $(BEAM)/placed.odb

$(BEAM)/floorplan.odb: $(BEAM)/synth.v flow/setup.tcl flow/scan.tcl flow/dpc_beam/floorplan.tcl flow/dpc_beam/pdn.tcl constraints/dpc_beam/func.sdc
	$(call openroad,flow/dpc_beam/floorplan.tcl,$(BEAM)/logs/floorplan.log)

$(BEAM)/placed.odb: $(BEAM)/floorplan.odb flow/scan.tcl flow/dpc_beam/place.tcl flow/report_floorplan.tcl
	$(call openroad,flow/dpc_beam/place.tcl,$(BEAM)/logs/place.log)

# PARTITION VIEWS

BEAM_VIEWS := $(BEAM)/dpc_beam.lef $(foreach corner,slow typ fast,$(BEAM)/dpc_beam_$(corner).lib)

.PHONY: beam-abstract
beam-abstract: $(BEAM_VIEWS)

# One session a corner; the slow one also writes the LEF.
$(BEAM)/dpc_beam.lef: $(BEAM)/dpc_beam_slow.lib
$(BEAM)/dpc_beam_%.lib: $(BEAM)/placed.odb flow/abstract.tcl
	DESIGN=dpc_beam CORNER=$* $(call openroad,flow/abstract.tcl,$(BEAM)/logs/abstract_$*.log)

# TOP FLOW

.PHONY: top-floorplan top-route
top-floorplan: $(TOP)/floorplan.odb
top-route: $(TOP)/routed_global.odb

$(TOP)/floorplan.odb: $(TOP)/synth.v $(BEAM_VIEWS) flow/setup.tcl flow/scan.tcl flow/pins.tcl flow/talus_dpc/floorplan.tcl flow/talus_dpc/pdn.tcl constraints/talus_dpc/func.sdc
	$(call openroad,flow/talus_dpc/floorplan.tcl,$(TOP)/logs/floorplan.log)

$(TOP)/routed_global.odb: $(TOP)/floorplan.odb flow/talus_dpc/place.tcl flow/report_floorplan.tcl
	$(call openroad,flow/talus_dpc/place.tcl,$(TOP)/logs/place.log)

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
