# PROJECT CHECKS
# What signoff does not measure: scan flush, clock-path slew, clock trunk
# layers and width, and flat timing across the partitions. Each check reads
# the final database or netlist of a level; a missing input fails the check.

CHECKS := $(BUILD)/checks
BEAM_FINAL_ODB ?= $(BEAM)/final.odb
TOP_FINAL_ODB ?= $(TOP)/final.odb
BEAM_FINAL_V ?= $(BEAM)/final.v
TOP_FINAL_V ?= $(TOP)/final.v
CHECK_THREADS ?= 4
OPENROAD_PYTHON := openroad -python -exit -no_init
CASES := tests/cases

LIB_DIR := $(KIT)/lib
TYP_LIB := $(LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib
BEAM_MACRO_LIBS := $(foreach macro,$(BEAM_MACROS),--macro-liberty $(LIB_DIR)/$(macro)_typ_1p20V_25C.lib)
TOP_MACRO_LIBS := $(foreach macro,$(BEAM_MACROS) $(TOP_MACROS),--macro-liberty $(LIB_DIR)/$(macro)_typ_1p20V_25C.lib)

# $(call expect_failure,NAME,COMMAND): the command must exit 1 and print every line of the case's expected file.
define expect_failure
@mkdir -p $(CHECKS)/cases
$(2) > $(CHECKS)/cases/$(1).txt 2>&1; status=$$?; tail -n 15 $(CHECKS)/cases/$(1).txt; \
  if [ $$status -ne 1 ]; then echo "$(1): exited $$status, expected 1"; exit 1; fi
@while read -r line; do \
  grep -qF -- "$$line" $(CHECKS)/cases/$(1).txt || { echo "$(1): missing '$$line'"; exit 1; }; \
done < $(CASES)/$(1)/expected
@echo "$(1): the bad case failed as expected"
endef

.PHONY: project-checks check-scan check-clock-slew check-trunks check-flat-timing
project-checks: check-scan check-clock-slew check-trunks check-flat-timing check-floorplan-final \
  check-scan-bad check-clock-slew-bad check-trunks-bad check-flat-timing-bad

# SCAN FLUSH
check-scan:
	$(PYTHON) scripts/check_scan_flush.py --top dpc_beam --netlist $(BEAM_FINAL_V) \
	  --liberty $(TYP_LIB) $(BEAM_MACRO_LIBS) --work $(CHECKS)/scan/dpc_beam --jobs $(CHECK_THREADS)
	$(PYTHON) scripts/check_scan_flush.py --top talus_dpc --netlist $(TOP_FINAL_V) --netlist $(BEAM_FINAL_V) \
	  --liberty $(TYP_LIB) $(TOP_MACRO_LIBS) --work $(CHECKS)/scan/talus_dpc --jobs $(CHECK_THREADS)

# One chain of a copy of the partition's netlist is cut in its middle.
.PHONY: check-scan-bad
check-scan-bad:
	@mkdir -p $(CHECKS)/cases
	$(PYTHON) $(CASES)/check_scan_flush/cut_chain.py --top dpc_beam --chain 1 --liberty $(TYP_LIB) \
	  --work $(CHECKS)/cases/cut_chain $(BEAM_FINAL_V) $(CHECKS)/cases/cut_chain.v
	$(call expect_failure,check_scan_flush,$(PYTHON) scripts/check_scan_flush.py --top dpc_beam \
	  --netlist $(CHECKS)/cases/cut_chain.v --liberty $(TYP_LIB) $(BEAM_MACRO_LIBS) \
	  --work $(CHECKS)/cases/scan --jobs $(CHECK_THREADS))

# CLOCK-PATH SLEW
# The checks extract the databases themselves. signoff's SPEF writes the
# tree builder's names, which hold an escaped '/' in the database, with a
# bare '/', and OpenSTA then leaves the nets of five clock gates in the
# partition unannotated.
check-clock-slew:
	$(PYTHON) scripts/check_clock_slew.py --level dpc_beam --odb $(BEAM_FINAL_ODB) --work $(CHECKS)/slew/dpc_beam --jobs $(CHECK_THREADS) --extracted
	$(PYTHON) scripts/check_clock_slew.py --level talus_dpc --odb $(TOP_FINAL_ODB) --work $(CHECKS)/slew/talus_dpc --jobs $(CHECK_THREADS) --extracted

# The strongest buffer of the partition's clock tree is swapped for the
# weakest; the copy keeps its nets, so the original's parasitics serve.
.PHONY: check-clock-slew-bad
check-clock-slew-bad:
	@mkdir -p $(CHECKS)/cases
	IN=$(BEAM_FINAL_ODB) OUT=$(CHECKS)/cases/weak_clock.odb openroad -exit -no_init $(CASES)/check_clock_slew/weaken.tcl \
	  > $(CHECKS)/cases/weaken.log 2>&1 || { tail -n 5 $(CHECKS)/cases/weaken.log; exit 1; }
	$(call expect_failure,check_clock_slew,$(PYTHON) scripts/check_clock_slew.py --level dpc_beam \
	  --odb $(CHECKS)/cases/weak_clock.odb --parasitics-of $(BEAM_FINAL_ODB) --modes func --corners typ_1p20V_25C \
	  --work $(CHECKS)/cases/slew --jobs $(CHECK_THREADS) --extracted)

# CLOCK TRUNKS
# The report lists every trunk piece below Metal4 or narrower than the trunk
# rule, and the check fails on a list that is not empty. Both levels are
# reported before the target fails.
TRUNK_ARGS_dpc_beam := --clocks clk
TRUNK_ARGS_talus_dpc := --clocks clk reg_clk --partition-pins dpc_beam/clk

check-trunks:
	status=0; \
	$(OPENROAD_PYTHON) scripts/check_clock_trunks.py --odb $(BEAM_FINAL_ODB) $(TRUNK_ARGS_dpc_beam) --report $(CHECKS)/trunks/dpc_beam.txt || status=1; \
	$(OPENROAD_PYTHON) scripts/check_clock_trunks.py --odb $(TOP_FINAL_ODB) $(TRUNK_ARGS_talus_dpc) --report $(CHECKS)/trunks/talus_dpc.txt || status=1; \
	exit $$status

# A small routed block with five bad trunk nets: one at default width, one
# at default width into the clock pin of a stub partition, one with the
# trunk rule, a 2 um Metal3 stub away from its pins and a default-width
# chain of 5 um from its partition pin, one whose double-width feed ends in
# a straight 2 um default-width stub at the pin, and one whose feed reaches
# the pin through four bent default-width pieces within 1.6 um of it. The
# straight feed also has a default-width patch beyond its wire's end.
.PHONY: check-trunks-bad
check-trunks-bad:
	@mkdir -p $(CHECKS)/cases
	OUT=$(CHECKS)/cases/trunk_case.odb openroad -exit -no_init -threads $(CHECK_THREADS) $(CASES)/check_clock_trunks/make_layout.tcl \
	  > $(CHECKS)/cases/trunk_case.log 2>&1 || { tail -n 5 $(CHECKS)/cases/trunk_case.log; exit 1; }
	$(call expect_failure,check_clock_trunks,$(OPENROAD_PYTHON) scripts/check_clock_trunks.py \
	  --odb $(CHECKS)/cases/trunk_case.odb --clocks clk --partition-pins beam_stub/clk --report $(CHECKS)/cases/trunk_case.txt)

# FLAT TIMING
# The check extracts both levels itself, as the clock-path slew check does,
# and joins the top's SPEF and the partitions' at the partition pins.
FLAT_TIMING = $(PYTHON) scripts/check_flat_timing.py --top-netlist $(TOP_FINAL_V) --partition-netlist $(BEAM_FINAL_V) \
  --top-odb $(TOP_FINAL_ODB) --partition-odb $(BEAM_FINAL_ODB) --jobs $(CHECK_THREADS) --extracted
FLAT_CASE_PIN := u_beam1:tw_data[7]
FLAT_CASE = --odb $(TOP_FINAL_ODB) --corner typ_1p20V_25C --extracted --pin '$(FLAT_CASE_PIN)'
FLAT_SLOW_CASE_PIN := u_beam3:scan_out[2]
FLAT_SLOW_CASE = --odb $(TOP_FINAL_ODB) --corner slow_1p08V_125C_aged --extracted --pin '$(FLAT_SLOW_CASE_PIN)'

check-flat-timing:
	$(FLAT_TIMING) --work $(CHECKS)/flat

# Each case runs in functional mode and must fail, the first three at the
# typical corner. The first takes 7 ns of the 7.5 ns cycle as setup
# uncertainty. The second leaves out the top's wire of a twiddle broadcast
# net, so that its driver is partly annotated, and reads a list of
# unannotated drivers without the input SRAM's. The third puts 10 Mohm in
# series with the same wire at the partition pin, which fails only if the
# partition's flop sees the top's wire: about 30 ns into the partition's
# input, where 1 Mohm (about 3 ns) stopped failing once the top buffered
# that net. A defect of some kohm cannot fail that path (its README). The
# fourth runs at the slow aged corner and puts 50 kohm at u_beam3's
# scan_out[2], on the top's worst output path (u_beam3's chain out to
# scan_out[2], +0.355 ns at the top of release 1.9), the worst path that
# crosses a partition pin; the top's flat worst path of release 1.9 lies
# in its own logic. 25 kohm served up to release 1.8 and no longer fails
# (check-flat-timing-bad-25k). The fifth runs at the fast corner with 0.15 ns of hold uncertainty
# in place of 0.05 ns. It turned the flat worst hold to -0.025 ns on
# release 1.3's top and -0.030 ns on release
# 1.4's ECO, on different paths, so its expected lines name no path.
# The sixth wires one spare inverter's open output to a new buffer in a
# copy of the top's netlist, so its driver, still without parasitics, must
# fail although a pattern of open spares matches it. The seventh wires it
# to one bit of a new macro's address bus alone, written as a concatenation
# as the netlist writer writes bus pins, and must fail the same way. Each
# of the two reads the project's list with the outputs of the cell that it
# adds, which drive nothing.
.PHONY: check-flat-timing-bad
check-flat-timing-bad:
	$(call expect_failure,check_flat_timing,$(FLAT_TIMING) --modes func --corners typ_1p20V_25C \
	  --sdc func=$(CASES)/check_flat_timing/tight.sdc --work $(CHECKS)/cases/flat)
	@mkdir -p $(CHECKS)/cases/check_flat_timing
	$(PYTHON) $(CASES)/check_flat_timing/edit_top_spef.py $(FLAT_CASE) --drop $(CHECKS)/cases/flat_dropped.spef
	$(call expect_failure,check_flat_timing/dropped_wire,$(FLAT_TIMING) --modes func --corners typ_1p20V_25C \
	  --top-spef $(CHECKS)/cases/flat_dropped.spef --unannotated $(CASES)/check_flat_timing/dropped_wire/unannotated.txt \
	  --work $(CHECKS)/cases/flat_dropped)
	$(PYTHON) $(CASES)/check_flat_timing/edit_top_spef.py $(FLAT_CASE) --add-ohms 1e7 $(CHECKS)/cases/flat_resistive.spef
	$(call expect_failure,check_flat_timing/resistive_wire,$(FLAT_TIMING) --modes func --corners typ_1p20V_25C \
	  --top-spef $(CHECKS)/cases/flat_resistive.spef --work $(CHECKS)/cases/flat_resistive)
	$(PYTHON) $(CASES)/check_flat_timing/edit_top_spef.py $(FLAT_SLOW_CASE) --add-ohms 50e3 $(CHECKS)/cases/flat_slow_50k.spef
	$(call expect_failure,check_flat_timing/slow_boundary_50k,$(FLAT_TIMING) --modes func --corners slow_1p08V_125C_aged \
	  --top-spef $(CHECKS)/cases/flat_slow_50k.spef --work $(CHECKS)/cases/flat_slow_50k)
	$(call expect_failure,check_flat_timing/hold_uncertainty,$(FLAT_TIMING) --modes func --corners fast_1p32V_m40C \
	  --sdc func=$(CASES)/check_flat_timing/hold_uncertainty/uncertainty.sdc --work $(CHECKS)/cases/flat_hold)
	$(PYTHON) $(CASES)/check_flat_timing/wire_spare.py $(TOP_FINAL_V) $(CHECKS)/cases/flat_wired_spare.v
	cat constraints/talus_dpc/flat_unannotated.txt $(CASES)/check_flat_timing/wired_spare/unannotated.txt \
	  > $(CHECKS)/cases/flat_wired_spare.txt
	$(call expect_failure,check_flat_timing/wired_spare,$(FLAT_TIMING) --modes func --corners typ_1p20V_25C \
	  --top-netlist $(CHECKS)/cases/flat_wired_spare.v --unannotated $(CHECKS)/cases/flat_wired_spare.txt \
	  --work $(CHECKS)/cases/flat_wired_spare)
	$(PYTHON) $(CASES)/check_flat_timing/wire_spare.py --bus $(TOP_FINAL_V) $(CHECKS)/cases/flat_bus_spare.v
	cat constraints/talus_dpc/flat_unannotated.txt $(CASES)/check_flat_timing/bus_spare/unannotated.txt \
	  > $(CHECKS)/cases/flat_bus_spare.txt
	$(call expect_failure,check_flat_timing/bus_spare,$(FLAT_TIMING) --modes func --corners typ_1p20V_25C \
	  --top-netlist $(CHECKS)/cases/flat_bus_spare.v --unannotated $(CHECKS)/cases/flat_bus_spare.txt \
	  --work $(CHECKS)/cases/flat_bus_spare)

# The fourth case as it stood up to release 1.8, with 25 kohm at
# u_beam3's scan_out[2]. On release 1.9's top that output path has
# +0.355 ns, and the case leaves +0.007 ns flat, so the check passes it and
# this target fails: a listed miss, kept beside the 50 kohm case above.
.PHONY: check-flat-timing-bad-25k
check-flat-timing-bad-25k:
	@mkdir -p $(CHECKS)/cases/check_flat_timing
	$(PYTHON) $(CASES)/check_flat_timing/edit_top_spef.py $(FLAT_SLOW_CASE) --add-ohms 25e3 $(CHECKS)/cases/flat_slow.spef
	$(call expect_failure,check_flat_timing/slow_boundary,$(FLAT_TIMING) --modes func --corners slow_1p08V_125C_aged \
	  --top-spef $(CHECKS)/cases/flat_slow.spef --work $(CHECKS)/cases/flat_slow)

project-checks: check-flat-timing-bad-25k

# FLOORPLAN OF THE FINAL DATABASES
# The floorplan check on reports written from the final databases.
.PHONY: check-floorplan-final
check-floorplan-final:
	@mkdir -p $(CHECKS)/floorplan
	ODB=$(BEAM_FINAL_ODB) OUT=$(CHECKS)/floorplan/dpc_beam.json openroad -exit -no_init scripts/report_final.tcl \
	  > $(CHECKS)/floorplan/dpc_beam.log 2>&1 || { tail -n 5 $(CHECKS)/floorplan/dpc_beam.log; exit 1; }
	$(PYTHON) scripts/check_floorplan.py $(CHECKS)/floorplan/dpc_beam.json
	MOUTHS="$$($(PYTHON) -c 'import json, sys; print(json.dumps(json.load(open(sys.argv[1]))["mouths"]))' $(TOP)/route_report.json)" \
	  ODB=$(TOP_FINAL_ODB) OUT=$(CHECKS)/floorplan/talus_dpc.json openroad -exit -no_init scripts/report_final.tcl \
	  > $(CHECKS)/floorplan/talus_dpc.log 2>&1 || { tail -n 5 $(CHECKS)/floorplan/talus_dpc.log; exit 1; }
	$(PYTHON) scripts/check_floorplan.py $(CHECKS)/floorplan/talus_dpc.json

# TOPMETAL2 SPACING
# Lines wider than 5 um keep 5 um to their neighbours where they run side by
# side for over 50 um, power straps and rings included. Only the top has
# TopMetal2.
TOP_FINAL_GDS ?= $(TOP)/final.gds

.PHONY: check-tm2 check-tm2-bad
check-tm2:
	$(PYTHON) scripts/check_tm2_spacing.py $(TOP_FINAL_GDS)

# Two 10 um straps 4 um apart over 80 um must fail; the same 6 um apart passes.
check-tm2-bad:
	@mkdir -p $(CHECKS)/tm2
	$(PYTHON) $(CASES)/tm2_spacing/make_cases.py $(CHECKS)/tm2
	$(PYTHON) scripts/check_tm2_spacing.py $(CHECKS)/tm2/good.gds
	$(call expect_failure,tm2_spacing,$(PYTHON) scripts/check_tm2_spacing.py $(CHECKS)/tm2/bad.gds)

project-checks: check-tm2 check-tm2-bad

# STRICT ANTENNAS
# Sign-off's antenna check reads each partition as an abstract without gate
# area, and the kit's deck counts a diode that only a higher metal joins. The
# kit's deck made strict about diodes runs on each level's GDS, partitions
# and SRAMs included, and any gate that it reports fails.
BEAM_FINAL_GDS ?= $(BEAM)/final.gds
ANTENNA_STRICT = $(PYTHON) scripts/check_antenna_strict.py

.PHONY: check-antenna-strict check-antenna-strict-bad
check-antenna-strict:
	status=0; \
	$(ANTENNA_STRICT) --gds $(BEAM_FINAL_GDS) --top dpc_beam --work $(CHECKS)/antenna/dpc_beam || status=1; \
	$(ANTENNA_STRICT) --gds $(TOP_FINAL_GDS) --top talus_dpc --work $(CHECKS)/antenna/talus_dpc || status=1; \
	exit $$status

# An inverter alone, and with a 300 um Metal1 wire that runs into a diode,
# must pass; the same wire without the diode, or with the diode joined only
# through Metal2, must fail. So must the partition's route of a76cb12 into
# the input SRAM's B_ADDR[1], which had no diode.
check-antenna-strict-bad:
	@mkdir -p $(CHECKS)/antenna/cases $(CHECKS)/cases/check_antenna_strict
	$(PYTHON) $(CASES)/check_antenna_strict/make_cases.py $(CHECKS)/antenna/cases
	$(ANTENNA_STRICT) --gds $(CHECKS)/antenna/cases/good.gds --top antenna_case --work $(CHECKS)/antenna/cases/good
	$(ANTENNA_STRICT) --gds $(CHECKS)/antenna/cases/diode_below.gds --top antenna_case --work $(CHECKS)/antenna/cases/diode_below
	$(call expect_failure,check_antenna_strict/long_wire,$(ANTENNA_STRICT) --gds $(CHECKS)/antenna/cases/long_wire.gds \
	  --top antenna_case --work $(CHECKS)/antenna/cases/long_wire)
	$(call expect_failure,check_antenna_strict/diode_above,$(ANTENNA_STRICT) --gds $(CHECKS)/antenna/cases/diode_above.gds \
	  --top antenna_case --work $(CHECKS)/antenna/cases/diode_above)
	$(call expect_failure,check_antenna_strict/sram_wire,$(ANTENNA_STRICT) --gds $(CHECKS)/antenna/cases/sram_wire.gds \
	  --top sram_case --work $(CHECKS)/antenna/cases/sram_wire)

project-checks: check-antenna-strict check-antenna-strict-bad

# SRAM LEF COPIES FOR THE TOP'S ANTENNA CHECKS
# OpenROAD's check_antennas, reading the top's copy of an SRAM LEF
# (scripts/sram_antenna_lef.py), must report 185 um of Metal2 on an SRAM
# input whose only diode is joined through Metal3, or that has none, and
# must pass the same wire with a diode joined on Metal2. The kit's LEF is
# read too, for the record: there OpenROAD counts only the routed metal.
SRAM_ANTENNA_CASE := $(CASES)/sram_antenna_lef/case.tcl
SRAM_ANTENNA_DIR := $(CHECKS)/sram_antenna_lef
SRAM_CASE_LEF := RM_IHPSG13_1P_256x64_c2_bm_bist.lef

.PHONY: check-sram-antenna-lef
check-sram-antenna-lef:
	@mkdir -p $(SRAM_ANTENNA_DIR)
	$(PYTHON) scripts/sram_antenna_lef.py --tech $(PLATFORM_DIR)/lef/sg13g2_tech.lef --out $(SRAM_ANTENNA_DIR)/lef \
	  $(SRAM_DIR)/lef/$(SRAM_CASE_LEF)
	@status=0; \
	for lef in kit:$(SRAM_DIR)/lef/$(SRAM_CASE_LEF) copy:$(SRAM_ANTENNA_DIR)/lef/$(SRAM_CASE_LEF); do \
	  for case in bare diode_m3 diode_m2; do \
	    log=$(SRAM_ANTENNA_DIR)/$${lef%%:*}_$$case.log; \
	    SRAM_LEF=$${lef#*:} CASE=$$case openroad -exit -no_init $(SRAM_ANTENNA_CASE) > $$log 2>&1; \
	    line=$$(grep -a '^sram_antenna_lef: ' $$log); \
	    if [ -z "$$line" ]; then echo "check_sram_antenna_lef: $${lef%%:*} $$case did not run, see $$log"; status=1; continue; fi; \
	    echo "check_sram_antenna_lef: $${lef%%:*} LEF, $${line#sram_antenna_lef: }"; \
	    if [ "$${lef%%:*}" = copy ]; then \
	      expected=$$([ $$case = diode_m2 ] && echo 0 || echo 1); \
	      [ "$$line" = "sram_antenna_lef: $$case $$expected net violations" ] || \
	        { echo "check_sram_antenna_lef: copy $$case expected $$expected net violations"; status=1; }; \
	    fi; \
	  done; \
	done; \
	[ $$status -eq 0 ] && echo "check_sram_antenna_lef: PASS" || echo "check_sram_antenna_lef: FAIL"; \
	exit $$status

project-checks: check-sram-antenna-lef
