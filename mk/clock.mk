# CLOCK TREE REPORT
# Insertion delay, depth and cells of each level's clock tree at the three
# corners, from its final database and its own extraction, and the clock
# power of the top with its four partitions, flat at the typical corner on
# the sign-off runs' activity. The report fails when a clock target is
# missed.

CLOCK_REPORT := $(PYTHON) scripts/clock_report.py
CLOCK_DIR := $(CHECKS)/clock
CLOCK_CORNERS ?= slow_1p08V_125C_aged typ_1p20V_25C fast_1p32V_m40C
BEAM_SPEF_DIR ?= $(BEAM)/spef
TOP_SPEF_DIR ?= $(TOP)/spef
SIGNOFF_RUNS ?= $(BUILD)/signoff

POWER_TOP_V ?= $(TOP_FINAL_V)
POWER_TOP_SPEF ?= $(TOP_SPEF_DIR)/typ.spef
POWER_TOP_RUN ?= $(SIGNOFF_RUNS)/talus_dpc.full
POWER_BEAM_RUN ?= $(SIGNOFF_RUNS)/dpc_beam.full
POWER_ARGS = --kit $(LIB_DIR) --top-netlist $(POWER_TOP_V) --top-spef $(POWER_TOP_SPEF) --partition-spef $(BEAM_SPEF_DIR)/typ.spef \
  --top-activity $(POWER_TOP_RUN)/activity/activity.tcl --partition-activity $(POWER_BEAM_RUN)/activity/activity.tcl

# CLOCK TARGETS
# Insertion and balance are judged on the late arrival at the slow aged
# corner. The ceiling of the flat block's clock power is in mW, and without
# one that target fails.
CLOCK_TARGET_CORNER := slow_1p08V_125C_aged
CLOCK_INSERTION_MAX_NS := 1.6
CLOCK_PORT_INSERTION_MAX_NS := 3.2
CLOCK_BALANCE_MAX_PS := 50
# Release 1.5's flat block took 71.58 mW, and the spare flops add 424 sinks
# to its 22,263 registers (1.9%).
CLOCK_POWER_MAX_MW ?= 72.94
CLOCK_TARGETS = --insertion-max-ns $(CLOCK_INSERTION_MAX_NS) --port-insertion-max-ns $(CLOCK_PORT_INSERTION_MAX_NS) \
  --balance-max-ps $(CLOCK_BALANCE_MAX_PS) $(if $(CLOCK_POWER_MAX_MW),--clock-power-max-mw $(CLOCK_POWER_MAX_MW))

# Each extraction directory holds one SPEF for each corner, named by its
# first word (slow, typ, fast).
.PHONY: clock-report clock-report-bad
clock-report:
	@mkdir -p $(CLOCK_DIR)
	for corner in $(CLOCK_CORNERS); do \
	  view=$${corner%%_*}; \
	  $(CLOCK_REPORT) tree --level dpc_beam --corner $$corner --kit $(LIB_DIR) --odb $(BEAM_FINAL_ODB) \
	    --spef $(BEAM_SPEF_DIR)/$$view.spef --out $(CLOCK_DIR)/dpc_beam_$$corner || exit 1; \
	  $(CLOCK_REPORT) tree --level talus_dpc --corner $$corner --kit $(LIB_DIR) --odb $(TOP_FINAL_ODB) \
	    --spef $(TOP_SPEF_DIR)/$$view.spef --partition-lib $(BEAM)/dpc_beam_$$view.lib \
	    --insertion $(BEAM)/insertion_$$view.json --out $(CLOCK_DIR)/talus_dpc_$$corner || exit 1; \
	done
	$(CLOCK_REPORT) power $(POWER_ARGS) --partition-netlist $(BEAM_FINAL_V) \
	  --signoff-report $(POWER_TOP_RUN)/report.json --work $(CLOCK_DIR)/power
	$(CLOCK_REPORT) verdict --partition $(CLOCK_DIR)/dpc_beam_$(CLOCK_TARGET_CORNER).json \
	  --top $(CLOCK_DIR)/talus_dpc_$(CLOCK_TARGET_CORNER).json \
	  --power $(CLOCK_DIR)/power/power.json $(CLOCK_TARGETS) --out $(CLOCK_DIR)/verdict

# The partition's typical SPEF cut after half its nets leaves clock nets
# without parasitics, and the report must stop rather than time them on
# pin loads alone.
# Each clock target must then fail on a copy with a fault. The partition's
# pin buffer becomes the weakest buffer, which delays all its registers. The
# buffer that drives u_beam0's clock pin at the top becomes the weakest too,
# which puts that partition's registers out of balance. Both copies keep
# their nets, so the original's SPEF serves. The power case takes every leaf
# buffer of the partition's netlist one size up.
clock-report-bad:
	@mkdir -p $(CLOCK_DIR)/cases $(CHECKS)/cases/clock_report
	nets=$$(grep -c '^\*D_NET' $(BEAM_SPEF_DIR)/typ.spef); \
	  awk -v keep=$$((nets / 2)) '/^\*D_NET/ { count++ } count <= keep' $(BEAM_SPEF_DIR)/typ.spef > $(CLOCK_DIR)/cases/truncated.spef
	$(call expect_failure,clock_report,$(CLOCK_REPORT) tree --level dpc_beam --corner typ_1p20V_25C --kit $(LIB_DIR) \
	  --odb $(BEAM_FINAL_ODB) --spef $(CLOCK_DIR)/cases/truncated.spef --out $(CLOCK_DIR)/cases/truncated)

	IN=$(BEAM_FINAL_ODB) OUT=$(CLOCK_DIR)/cases/slow_pin_run.odb PIN=clkbuf_0_clk/A openroad -exit -no_init \
	  $(CASES)/clock_report/weaken_driver.tcl > $(CLOCK_DIR)/cases/slow_pin_run.log 2>&1 \
	  || { tail -n 5 $(CLOCK_DIR)/cases/slow_pin_run.log; exit 1; }
	$(CLOCK_REPORT) tree --level dpc_beam --corner $(CLOCK_TARGET_CORNER) --kit $(LIB_DIR) --odb $(CLOCK_DIR)/cases/slow_pin_run.odb \
	  --spef $(BEAM_SPEF_DIR)/slow.spef --out $(CLOCK_DIR)/cases/dpc_beam_slow_pin_run
	$(call expect_failure,clock_report/insertion,$(CLOCK_REPORT) verdict --partition $(CLOCK_DIR)/cases/dpc_beam_slow_pin_run.json \
	  $(CLOCK_TARGETS) --out $(CLOCK_DIR)/cases/insertion)

	IN=$(TOP_FINAL_ODB) OUT=$(CLOCK_DIR)/cases/late_beam0.odb PIN=u_beam0/clk openroad -exit -no_init \
	  $(CASES)/clock_report/weaken_driver.tcl > $(CLOCK_DIR)/cases/late_beam0.log 2>&1 \
	  || { tail -n 5 $(CLOCK_DIR)/cases/late_beam0.log; exit 1; }
	$(CLOCK_REPORT) tree --level talus_dpc --corner $(CLOCK_TARGET_CORNER) --kit $(LIB_DIR) --odb $(CLOCK_DIR)/cases/late_beam0.odb \
	  --spef $(TOP_SPEF_DIR)/slow.spef --partition-lib $(BEAM)/dpc_beam_slow.lib --insertion $(BEAM)/insertion_slow.json \
	  --out $(CLOCK_DIR)/cases/talus_dpc_late_beam0
	$(call expect_failure,clock_report/balance,$(CLOCK_REPORT) verdict --top $(CLOCK_DIR)/cases/talus_dpc_late_beam0.json \
	  $(CLOCK_TARGETS) --out $(CLOCK_DIR)/cases/balance)

	sed 's/sg13g2_buf_8 clkbuf_leaf_/sg13g2_buf_16 clkbuf_leaf_/' $(BEAM_FINAL_V) > $(CLOCK_DIR)/cases/strong_leaves.v
	grep -q 'sg13g2_buf_16 clkbuf_leaf_' $(CLOCK_DIR)/cases/strong_leaves.v
	$(CLOCK_REPORT) power $(POWER_ARGS) --partition-netlist $(CLOCK_DIR)/cases/strong_leaves.v --work $(CLOCK_DIR)/cases/strong_leaves
	$(call expect_failure,clock_report/power,$(CLOCK_REPORT) verdict --power $(CLOCK_DIR)/cases/strong_leaves/power.json \
	  $(CLOCK_TARGETS) --out $(CLOCK_DIR)/cases/power)
