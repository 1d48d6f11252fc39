# HAND-OFF VIEWS
# Each level's views are written from its final database as it stands, and
# nothing here rebuilds the flow or the kit. Every view is a stage, and each
# timing session holds one corner.

HANDOFF := $(BUILD)/handoff
HANDOFF_KIT ?= $(KIT)
HANDOFF_THREADS ?= 2
HANDOFF_LEVELS := dpc_beam talus_dpc
HANDOFF_CORNERS := slow slow_fresh typ fast
HANDOFF_MODES := func shift
HANDOFF_RC := max nom min
HANDOFF_TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef

# kit and RC corner of each view corner
LIBRARY_CORNER_slow := slow_1p08V_125C_aged
LIBRARY_CORNER_slow_fresh := slow_1p08V_125C
LIBRARY_CORNER_typ := typ_1p20V_25C
LIBRARY_CORNER_fast := fast_1p32V_m40C
RC_CORNER_slow := max
RC_CORNER_slow_fresh := max
RC_CORNER_typ := nom
RC_CORNER_fast := min

# $(call handoff_lib,LEVEL,CORNER)
handoff_lib = $(HANDOFF)/$(1)/$(1)_$(LIBRARY_CORNER_$(2)).lib
# $(call handoff_spef,LEVEL,CORNER)
handoff_spef = $(HANDOFF)/$(1)/$(1)_$(RC_CORNER_$(2)).spef
# $(call handoff_report,LEVEL,MODE,CORNER)
handoff_report = $(HANDOFF)/$(1)/timing/$(1)_$(2)_$(LIBRARY_CORNER_$(3)).rpt

# The database that each level's views are written from.
HANDOFF_DB_dpc_beam = $(BEAM)
HANDOFF_DB_talus_dpc = $(TOP)

HANDOFF_PARTITIONS_dpc_beam :=
HANDOFF_PARTITIONS_talus_dpc := dpc_beam
HANDOFF_SUPPLY_LAYER_dpc_beam := TopMetal1
HANDOFF_SUPPLY_LAYER_talus_dpc := TopMetal2

# $(call handoff_partition_libs,LEVEL,CORNER)
handoff_partition_libs = $(foreach partition,$(HANDOFF_PARTITIONS_$(1)),$(call handoff_lib,$(partition),$(2)))

# $(call handoff_openroad,LEVEL,NAME,SCRIPT,INPUTS,OUTPUTS,ENV[,THEN])
define handoff_openroad
$(call stage,$(HANDOFF)/work/$(1)/stamps/$(2).json,$(3) $(4),$(5),$(HANDOFF)/work/$(1)/logs/$(2).log,\
  mkdir -p $(HANDOFF)/$(1)/timing && $(6) openroad -exit -no_init -threads $(HANDOFF_THREADS) $(3) > $(HANDOFF)/work/$(1)/logs/$(2).log 2>&1\
  $(if $(7),&& $(7) >> $(HANDOFF)/work/$(1)/logs/$(2).log 2>&1))
endef

# $(call handoff_session_env,LEVEL,CORNER)
handoff_session_env = DESIGN=$(1) CORNER=$(2) ODB=$(HANDOFF_DB_$(1))/final.odb KIT_DIR=$(HANDOFF_KIT) \
  SPEF=$(call handoff_spef,$(1),$(2)) PARTITION_LIBS="$(call handoff_partition_libs,$(1),$(2))" WORK=$(HANDOFF)/work/$(1)
handoff_session_inputs = $(HANDOFF_DB_$(1))/final.odb $(call handoff_spef,$(1),$(2)) $(call handoff_partition_libs,$(1),$(2)) \
  flow/handoff/load.tcl flow/setup.tcl flow/wire_rc.tcl $(HANDOFF_KIT)/kit.stamp $(HANDOFF_KIT)/lib/sg13g2_stdcell_$(LIBRARY_CORNER_$(2)).lib

# The trunk report is handed off whether its list is empty or not, so its
# stage fails only when the report cannot run (exit 2). make check-trunks is
# the check that fails on a list that is not empty.
# The flow's GDS is copied: it already holds the partitions' own GDS. It
# has filler cells and no metal fill.
# $(call handoff_views,LEVEL)
define handoff_views
$(call stage,$(HANDOFF)/work/$(1)/stamps/gds.json,$(HANDOFF_DB_$(1))/final.gds,$(HANDOFF)/$(1)/$(1).gds,$(HANDOFF)/work/$(1)/logs/gds.log,\
  mkdir -p $(HANDOFF)/$(1) && cp $(HANDOFF_DB_$(1))/final.gds $(HANDOFF)/$(1)/$(1).gds)
$(call stage,$(HANDOFF)/work/$(1)/stamps/lef.json,$(HANDOFF_DB_$(1))/final.odb scripts/handoff_lef.py,$(HANDOFF)/$(1)/$(1).lef,$(HANDOFF)/work/$(1)/logs/lef.log,\
  mkdir -p $(HANDOFF)/$(1) && openroad -python -exit -no_init scripts/handoff_lef.py $(HANDOFF_DB_$(1))/final.odb $(HANDOFF)/$(1)/$(1).lef > $(HANDOFF)/work/$(1)/logs/lef.log 2>&1)
$(call handoff_openroad,$(1),netlist,flow/handoff/netlist.tcl,$(HANDOFF_DB_$(1))/final.odb,$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_pg.v,\
  ODB=$(HANDOFF_DB_$(1))/final.odb OUT=$(HANDOFF)/$(1)/$(1).v OUT_SUPPLY=$(HANDOFF)/$(1)/$(1)_pg.v)
$(call handoff_openroad,$(1),spef,flow/handoff/spef.tcl,$(HANDOFF_DB_$(1))/final.odb flow/extract.tcl,$(foreach rc,$(HANDOFF_RC),$(HANDOFF)/$(1)/$(1)_$(rc).spef),\
  ODB=$(HANDOFF_DB_$(1))/final.odb OUT_MAX=$(HANDOFF)/$(1)/$(1)_max.spef OUT_NOM=$(HANDOFF)/$(1)/$(1)_nom.spef OUT_MIN=$(HANDOFF)/$(1)/$(1)_min.spef)
$(foreach corner,$(HANDOFF_CORNERS),
$(call handoff_openroad,$(1),liberty_$(corner),flow/handoff/liberty.tcl,\
  $(call handoff_session_inputs,$(1),$(corner)) constraints/$(1)/func.sdc flow/timing_views.tcl scripts/handoff_liberty.py,\
  $(call handoff_lib,$(1),$(corner)),$(call handoff_session_env,$(1),$(corner)) OUT=$(HANDOFF)/work/$(1)/timing_model_$(corner).lib,\
  $(PYTHON) scripts/handoff_liberty.py --power VDD --ground VSS $(HANDOFF)/work/$(1)/timing_model_$(corner).lib $(call handoff_lib,$(1),$(corner))))
$(foreach mode,$(HANDOFF_MODES),
$(call handoff_openroad,$(1),sdc_$(mode),flow/handoff/sdc.tcl,\
  $(HANDOFF_DB_$(1))/final.odb $(call handoff_spef,$(1),slow) $(call handoff_partition_libs,$(1),slow) constraints/$(1)/$(mode).sdc /opt/signoff/sdc.tcl $(HANDOFF_KIT)/kit.stamp,\
  $(HANDOFF)/$(1)/$(1)_$(mode).sdc,$(call handoff_session_env,$(1),slow) MODE=$(mode) OUT=$(HANDOFF)/$(1)/$(1)_$(mode).sdc))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),
$(call handoff_openroad,$(1),timing_$(mode)_$(corner),flow/handoff/timing.tcl,\
  $(call handoff_session_inputs,$(1),$(corner)) constraints/$(1)/$(mode).sdc /opt/signoff/sdc.tcl,\
  $(call handoff_report,$(1),$(mode),$(corner)),$(call handoff_session_env,$(1),$(corner)) MODE=$(mode) OUT=$(call handoff_report,$(1),$(mode),$(corner)))))
$(call stage,$(HANDOFF)/work/$(1)/stamps/trunks.json,$(HANDOFF_DB_$(1))/final.odb scripts/check_clock_trunks.py,$(HANDOFF)/$(1)/$(1)_trunks.txt,$(HANDOFF)/work/$(1)/logs/trunks.log,\
  mkdir -p $(HANDOFF)/$(1) && openroad -python -exit -no_init scripts/check_clock_trunks.py --odb $(HANDOFF_DB_$(1))/final.odb $(TRUNK_ARGS_$(1)) \
  --report $(HANDOFF)/$(1)/$(1)_trunks.txt > $(HANDOFF)/work/$(1)/logs/trunks.log 2>&1 || test $$? -eq 1)
@if [ -f constraints/$(1)/pins.csv ]; then \
  $(STAGE) --stamp $(HANDOFF)/work/$(1)/stamps/pins.json --inputs constraints/$(1)/pins.csv --outputs $(HANDOFF)/$(1)/$(1)_pins.csv \
    -- 'cp constraints/$(1)/pins.csv $(HANDOFF)/$(1)/$(1)_pins.csv'; \
else \
  rm -f $(HANDOFF)/$(1)/$(1)_pins.csv; \
  echo "handoff: constraints/$(1)/pins.csv is missing, so $(1) has no pin order view and check-handoff fails"; \
fi
endef

.PHONY: handoff handoff-beam handoff-top
handoff: handoff-beam handoff-top

handoff-beam:
	$(call handoff_views,dpc_beam)

handoff-top: handoff-beam
	$(call handoff_views,talus_dpc)

# READ-BACK CHECK
# Every view of both levels is read back, and both levels are reported
# before the target fails.
HANDOFF_CHECKS := $(CHECKS)/handoff
HANDOFF_CELL_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach macro,$(BEAM_MACROS) $(TOP_MACROS),$(SRAM_DIR)/lef/$(macro).lef)

# $(call check_handoff_command,LEVEL,WORK,EXTRA)
define check_handoff_command
$(PYTHON) scripts/check_handoff.py --level $(1) --views $(HANDOFF)/$(1) --def $(HANDOFF_DB_$(1))/final.def \
  --tech-lef $(HANDOFF_TECH_LEF) $(foreach lef,$(HANDOFF_CELL_LEFS),--lef $(lef)) --kit $(HANDOFF_KIT) --supply-layer $(HANDOFF_SUPPLY_LAYER_$(1)) \
  $(foreach partition,$(HANDOFF_PARTITIONS_$(1)),--partition $(HANDOFF)/$(partition)) --work $(2) $(3)
endef

.PHONY: check-handoff check-handoff-bad
check-handoff:
	status=0; \
	$(call check_handoff_command,dpc_beam,$(HANDOFF_CHECKS)/dpc_beam) || status=1; \
	$(call check_handoff_command,talus_dpc,$(HANDOFF_CHECKS)/talus_dpc) || status=1; \
	exit $$status

# $(call handoff_case,NAME,COMMAND): the command must exit 1 and print every
# line of tests/cases/handoff/NAME.expected.
HANDOFF_BAD := $(CHECKS)/handoff_bad
define handoff_case
$(2) > $(HANDOFF_BAD)/$(1).txt 2>&1; status=$$?; tail -n 15 $(HANDOFF_BAD)/$(1).txt; \
  if [ $$status -ne 1 ]; then echo "$(1): exited $$status, expected 1"; exit 1; fi
@while read -r line; do \
  grep -qF -- "$$line" $(HANDOFF_BAD)/$(1).txt || { echo "$(1): missing '$$line'"; exit 1; }; \
done < tests/cases/handoff/$(1).expected
@echo "$(1): the bad case failed as expected"
endef

# The partition's typical Liberty cut off after 200 lines, its LEF without
# the pin scan_out[0] and its pin order file absent, and the top's LEF as
# write_abstract_lef writes it, a rectangle with obstructions over the notch.
check-handoff-bad:
	@mkdir -p $(HANDOFF_BAD)
	head -n 200 $(call handoff_lib,dpc_beam,typ) > $(HANDOFF_BAD)/dpc_beam_$(LIBRARY_CORNER_typ).lib
	awk '/^  PIN scan_out\[0\]$$/ {skip = 1} !skip {print} /^  END scan_out\[0\]$$/ {skip = 0}' \
	  $(HANDOFF)/dpc_beam/dpc_beam.lef > $(HANDOFF_BAD)/dpc_beam.lef
	head -n -1 $(HANDOFF)/dpc_beam/dpc_beam_trunks.txt > $(HANDOFF_BAD)/dpc_beam_trunks.txt
	$(call handoff_case,views,$(call check_handoff_command,dpc_beam,$(HANDOFF_BAD)/views,\
	  --only lef liberty netlist pins trunks --replace $(HANDOFF_BAD)/dpc_beam.lef $(HANDOFF_BAD)/dpc_beam_$(LIBRARY_CORNER_typ).lib \
	  $(HANDOFF_BAD)/absent/dpc_beam_pins.csv $(HANDOFF_BAD)/dpc_beam_trunks.txt))
	ODB=$(HANDOFF_DB_talus_dpc)/final.odb OUT=$(HANDOFF_BAD)/talus_dpc.lef openroad -exit -no_init tests/cases/handoff/raw_abstract.tcl \
	  > $(HANDOFF_BAD)/raw_abstract.log 2>&1 || { tail -n 5 $(HANDOFF_BAD)/raw_abstract.log; exit 1; }
	$(call handoff_case,outline,$(call check_handoff_command,talus_dpc,$(HANDOFF_BAD)/outline,\
	  --only lef --replace $(HANDOFF_BAD)/talus_dpc.lef))

# RUN EXCERPTS
# The summary and the worst setup path of each level, mode and corner, for
# the run records. HANDOFF_COMMIT names the commit of the databases, and
# HANDOFF_VIEWS_COMMIT the later commit whose scripts wrote the views, if any.
# HANDOFF_LEVEL_COMMITS gives a level whose database is older, as NAME=REV.
HANDOFF_COMMIT ?= $(shell git rev-parse --short HEAD)
HANDOFF_VIEWS_COMMIT ?= $(HANDOFF_COMMIT)
HANDOFF_LEVEL_COMMITS ?=
HANDOFF_EXCERPTS ?= runs/handoff

.PHONY: handoff-excerpts
handoff-excerpts:
	$(PYTHON) scripts/handoff_excerpts.py --commit $(HANDOFF_COMMIT) --views-commit $(HANDOFF_VIEWS_COMMIT) --out $(HANDOFF_EXCERPTS) \
	  $(foreach entry,$(HANDOFF_LEVEL_COMMITS),--level-commit $(entry)) \
	  $(foreach level,$(HANDOFF_LEVELS),--level $(level) $(HANDOFF)/$(level)/timing)

.PHONY: handoff-checks
handoff-checks:
	$(MAKE) -k check-handoff check-handoff-bad check-pin-order check-pin-order-bad
