# ECO OF THE TOP
# The ECO works on the release's routed top. Its RTL is the patched copy
# that eco-src writes, synthesized as top-synth does. The registers whose
# next state changed get their new logic on free sites clear of the held
# wiring, new registers join the scan chains, and only the nets whose pins
# changed are routed again, with every other net held as it is. A clock
# trunk net that the ECO changes (a new clock gate's output that feeds only
# buffers, or the release's net that the gate takes its clock from) is
# routed first, alone on the clock layers, and held while the other changed
# nets are routed, as the release's trunk is. reroutes.rpt lists every
# rerouted net with its cause.

ECO_SRC ?= $(BUILD)/eco/src
ECO_TOP ?= $(BUILD)/eco/talus_dpc
# The ECO has a thread count of its own, so that it can run at another count
# than the release's stages without making their stamps stale.
ECO_CORES ?= $(NUM_CORES)
ECO_BASE ?= $(TOP)
ECO_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))
ECO_ENV = ECO_BASE=$(ECO_BASE) ECO_DIR=$(ECO_TOP)
ECO_LIBS := --liberty $(LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C_aged.lib --block-liberty $(BEAM)/dpc_beam_slow.lib \
  $(foreach macro,$(TOP_MACROS),--block-liberty $(LIB_DIR)/$(macro)_slow_1p08V_125C_aged.lib)
ECO_NETLIST := scripts/eco_netlist.py scripts/netlist.py
# The chains are the layout's own: the partitions' scan inputs are tied low in
# the netlists, and the scan outputs too. Spare cells are the layout's alone.
ECO_IGNORE := --ignore 'u_beam*/scan_in*' 'port/scan_out*' 'spare_*/*'

$(TOP)/final.odb $(TOP)/final.v: top-final ;

# $(call eco_openroad_stage,BLOCK_DIR,NAME,SCRIPT,INPUTS,OUTPUTS[,ENV]), as openroad_stage
define eco_openroad_stage
$(call stage,$(1)/stamps/$(2).json,$(3) $(4),$(5),$(1)/logs/$(2).log,$(6) openroad -exit -no_init -threads $(ECO_CORES) $(3) > $(1)/logs/$(2).log 2>&1)
endef

.PHONY: eco-synth eco-route eco-gds eco-check eco-check-scan eco-checks signoff-eco
eco-synth: eco-src beam-synth
	$(call stage,$(ECO_TOP)/stamps/synth.json,$(ECO_RTL) $(BEAM)/synth.v $(SYNTH_INPUTS),$(ECO_TOP)/synth.v $(ECO_TOP)/synth_cells.txt,$(ECO_TOP)/logs/synth.log,\
	  DESIGN=talus_dpc OUT_DIR=$(ECO_TOP) MACROS="$(TOP_MACROS)" RTL_FILES="$(ECO_RTL)" CLOCK_PERIOD_NS=7.5 \
	  PARTITION_NETLISTS=$(BEAM)/synth.v $(YOSYS) -l $(ECO_TOP)/logs/synth.log -c flow/synth.tcl >/dev/null)
	$(call stage,$(ECO_TOP)/stamps/design.json,$(ECO_SRC)/design.json scripts/eco_design.py,$(ECO_TOP)/design.json,$(ECO_TOP)/logs/design.log,\
	  $(PYTHON) scripts/eco_design.py --source $(ECO_SRC) --out $(ECO_TOP)/design.json > $(ECO_TOP)/logs/design.log 2>&1)
	@cat $(ECO_TOP)/synth_cells.txt

# The edit list: the endpoints whose function changed between the release's
# netlist and the new one, each proved, and the new logic that they need.
eco-route: eco-synth $(ECO_BASE)/final.odb $(ECO_BASE)/final.v beam-abstract
	$(call stage,$(ECO_TOP)/stamps/plan.json,$(ECO_BASE)/synth.v $(ECO_TOP)/synth.v $(ECO_BASE)/final.v $(ECO_NETLIST),\
	  $(ECO_TOP)/edits.tcl $(ECO_TOP)/netlist.txt,$(ECO_TOP)/logs/plan.log,\
	  $(PYTHON) scripts/eco_netlist.py plan --top talus_dpc --old $(ECO_BASE)/synth.v --new $(ECO_TOP)/synth.v \
	  --layout $(ECO_BASE)/final.v $(ECO_LIBS) $(ECO_IGNORE) --work $(ECO_TOP)/netlist --edits $(ECO_TOP)/edits.tcl \
	  --report $(ECO_TOP)/netlist.txt > $(ECO_TOP)/logs/plan.log 2>&1)
	$(call eco_openroad_stage,$(ECO_TOP),edit,flow/eco/edit.tcl,\
	  $(ECO_BASE)/final.odb $(ECO_TOP)/edits.tcl flow/eco/cells.tcl flow/scan.tcl $(TOP_SETUP),\
	  $(ECO_TOP)/eco_edit.odb $(ECO_TOP)/fill.txt $(ECO_TOP)/changed_nets.txt $(ECO_TOP)/clock_taps.txt $(ECO_TOP)/new_cells.txt \
	  $(ECO_TOP)/removed_cells.txt,$(ECO_ENV))
	$(call eco_openroad_stage,$(ECO_TOP),repair,flow/eco/repair.tcl,\
	  $(ECO_TOP)/eco_edit.odb $(ECO_TOP)/changed_nets.txt $(ECO_TOP)/clock_taps.txt $(ECO_TOP)/new_cells.txt flow/eco/cells.tcl \
	  flow/report_timing.tcl $(TOP_SETUP),\
	  $(ECO_TOP)/eco_global.odb $(ECO_TOP)/eco.guide $(ECO_TOP)/rerouted.txt $(ECO_TOP)/placed_cells.txt,$(ECO_ENV))
	$(call stage,$(ECO_TOP)/stamps/hold.json,$(ECO_TOP)/eco_global.odb $(ECO_TOP)/placed_cells.txt scripts/eco_hold.py scripts/trunk_hold.py,\
	  $(ECO_TOP)/eco_held.odb $(ECO_TOP)/held_freed.txt,$(ECO_TOP)/logs/hold.log,\
	  $(OPENROAD_PYTHON) scripts/eco_hold.py hold $(ECO_TOP)/eco_global.odb $(ECO_TOP)/placed_cells.txt $(ECO_TOP)/eco_held.odb \
	  $(ECO_TOP)/held_freed.txt > $(ECO_TOP)/logs/hold.log 2>&1)
	$(call stage,$(ECO_TOP)/stamps/trunk.json,flow/eco/trunk.tcl scripts/eco_trunk.py scripts/eco_hold.py $(ECO_TOP)/eco_held.odb \
	  $(ECO_TOP)/eco.guide flow/trunk_guides.tcl $(TOP_SETUP),$(ECO_TOP)/trunk_routed.odb $(ECO_TOP)/trunk_freed.txt,$(ECO_TOP)/logs/trunk.log,\
	  $(ECO_ENV) $(PYTHON) scripts/eco_trunk.py --eco-dir $(ECO_TOP) --held $(ECO_TOP)/eco_held.odb --out $(ECO_TOP)/trunk_routed.odb \
	  --threads $(ECO_CORES) > $(ECO_TOP)/logs/trunk.log 2>&1)
	$(call stage,$(ECO_TOP)/stamps/trunk_hold.json,$(ECO_TOP)/trunk_routed.odb scripts/eco_hold.py scripts/trunk_hold.py,\
	  $(ECO_TOP)/trunk_held.odb,$(ECO_TOP)/logs/trunk_hold.log,\
	  $(OPENROAD_PYTHON) scripts/eco_hold.py trunk $(ECO_TOP)/trunk_routed.odb $(ECO_TOP)/trunk_held.odb > $(ECO_TOP)/logs/trunk_hold.log 2>&1)
	$(call stage,$(ECO_TOP)/stamps/route.json,flow/eco/route.tcl scripts/eco_route.py scripts/eco_hold.py $(ECO_TOP)/trunk_held.odb $(ECO_TOP)/trunk_freed.txt \
	  $(ECO_TOP)/eco.guide flow/trunk_guides.tcl $(TOP_SETUP),$(ECO_TOP)/routed_held.odb $(ECO_TOP)/route_freed.txt,$(ECO_TOP)/logs/route.log,\
	  $(PYTHON) scripts/eco_route.py --eco-dir $(ECO_TOP) --held $(ECO_TOP)/trunk_held.odb --threads $(ECO_CORES) > $(ECO_TOP)/logs/route.log 2>&1)
	$(call stage,$(ECO_TOP)/stamps/release.json,$(ECO_TOP)/routed_held.odb $(ECO_TOP)/eco_global.odb $(ECO_TOP)/trunk_routed.odb \
	  scripts/eco_hold.py scripts/trunk_hold.py,$(ECO_TOP)/routed_released.odb,$(ECO_TOP)/logs/release.log,\
	  $(OPENROAD_PYTHON) scripts/eco_hold.py release $(ECO_TOP)/routed_held.odb $(ECO_TOP)/eco_global.odb $(ECO_TOP)/routed_released.odb \
	  $(ECO_TOP)/trunk_routed.odb > $(ECO_TOP)/logs/release.log 2>&1)
	$(call stage,$(ECO_TOP)/stamps/trunk_patches.json,$(ECO_TOP)/routed_released.odb scripts/trunk_patches.py scripts/trunk_hold.py,\
	  $(ECO_TOP)/routed.odb,$(ECO_TOP)/logs/trunk_patches.log,\
	  $(OPENROAD_PYTHON) scripts/trunk_patches.py $(ECO_TOP)/routed_released.odb $(ECO_TOP)/routed.odb > $(ECO_TOP)/logs/trunk_patches.log 2>&1)
	$(call eco_openroad_stage,$(ECO_TOP),finish,flow/eco/finish.tcl,\
	  $(ECO_TOP)/routed.odb $(ECO_TOP)/fill.txt $(ECO_TOP)/placed_cells.txt flow/eco/cells.tcl $(TOP_SETUP) flow/extract.tcl \
	  flow/report_timing.tcl,$(ECO_TOP)/final.odb $(ECO_TOP)/final.def $(ECO_TOP)/final.v,$(ECO_ENV))
	$(call stage,$(ECO_TOP)/stamps/reroutes.json,$(ECO_BASE)/final.odb $(ECO_TOP)/final.odb $(ECO_TOP)/rerouted.txt \
	  $(ECO_TOP)/held_freed.txt $(ECO_TOP)/route_freed.txt scripts/eco_reroutes.py scripts/trunk_hold.py,\
	  $(ECO_TOP)/reroutes.rpt,$(ECO_TOP)/logs/reroutes.log,\
	  $(OPENROAD_PYTHON) scripts/eco_reroutes.py --base $(ECO_BASE)/final.odb --eco $(ECO_TOP)/final.odb \
	  --changed $(ECO_TOP)/rerouted.txt --held-freed $(ECO_TOP)/held_freed.txt --route-freed $(ECO_TOP)/route_freed.txt \
	  --report $(ECO_TOP)/reroutes.rpt > $(ECO_TOP)/logs/reroutes.log 2>&1)

# The routed netlist must match the new one at every register, clock gate,
# block pin and output.
eco-check: eco-route
	$(PYTHON) scripts/eco_netlist.py check --top talus_dpc --old $(ECO_TOP)/final.v --new $(ECO_TOP)/synth.v $(ECO_LIBS) \
	  $(ECO_IGNORE) --work $(ECO_TOP)/check --report $(ECO_TOP)/check.txt

eco-gds: eco-route beam-gds
	$(call stage,$(ECO_TOP)/stamps/gds.json,$(ECO_TOP)/final.def $(BEAM)/final.gds flow/stream.py,$(ECO_TOP)/final.gds,$(ECO_TOP)/logs/gds.log,\
	  klayout -zz -r flow/stream.py -rd design=talus_dpc -rd def_file=$(ECO_TOP)/final.def -rd out=$(ECO_TOP)/final.gds \
	  -rd lefs="$(TOP_LEFS)" -rd gds="$(CELL_GDS) $(BEAM_GDS) $(TOP_GDS) $(BEAM)/final.gds" > $(ECO_TOP)/logs/gds.log 2>&1)

eco-check-scan: eco-route
	$(PYTHON) scripts/check_scan_flush.py --top talus_dpc --netlist $(ECO_TOP)/final.v --netlist $(BEAM_FINAL_V) \
	  --liberty $(TYP_LIB) $(TOP_MACRO_LIBS) --work $(CHECKS)/eco/scan --jobs $(CHECK_THREADS)

# SLACK AGAINST THE RELEASE
# Sign-off times the ECO's top alone, so the slack that the ECO costs is a
# project check. Both tops are extracted and timed alike, and every endpoint
# is compared for setup and hold in both modes at the three corners. The
# endpoints whose function the ECO changed, from its edit list, are left out.
# So are the scan inputs of the release that a new register now launches
# to, where the new flops joined the chain: their paths start at a cell that
# the release does not have, so there is nothing to compare them with.
ECO_SETUP_LOSS := 0.02
ECO_SETUP = $(PYTHON) scripts/check_eco_setup.py --limit $(ECO_SETUP_LOSS) --jobs $(CHECK_THREADS) --threads 1

.PHONY: check-eco-setup check-eco-setup-bad
check-eco-setup:
	@mkdir -p $(CHECKS)/eco_setup
	sed -n '/^changed endpoints:/,/^changed clocks:/s/^  //p' $(ECO_TOP)/netlist.txt > $(CHECKS)/eco_setup/changed_endpoints.txt
	$(OPENROAD_PYTHON) scripts/eco_scan_hops.py $(ECO_TOP)/final.odb $(ECO_TOP)/placed_cells.txt $(CHECKS)/eco_setup/scan_hops.txt
	$(ECO_SETUP) --base-odb $(ECO_BASE)/final.odb --eco-odb $(ECO_TOP)/final.odb \
	  --exclude-file $(CHECKS)/eco_setup/changed_endpoints.txt --exclude-file $(CHECKS)/eco_setup/scan_hops.txt \
	  --work $(CHECKS)/eco_setup

# The ECO's top against a copy of itself with three faults. Every cell that
# drives the data of the worst setup path and the clock driver of a register
# on one of the worst hold paths take the weakest master of their function,
# and one register is renamed, so that its endpoints are missing.
check-eco-setup-bad:
	@mkdir -p $(CHECKS)/cases
	IN=$(ECO_TOP)/final.odb OUT=$(CHECKS)/cases/eco_faults.odb WORK=$(CHECKS)/cases/eco_faults \
	  openroad -exit -no_init -threads $(CHECK_THREADS) $(CASES)/check_eco_setup/faults.tcl \
	  > $(CHECKS)/cases/eco_faults.log 2>&1 || { tail -n 5 $(CHECKS)/cases/eco_faults.log; exit 1; }
	$(call expect_failure,check_eco_setup,$(ECO_SETUP) --base-odb $(ECO_TOP)/final.odb --eco-odb $(CHECKS)/cases/eco_faults.odb \
	  --work $(CHECKS)/cases/eco_setup)

# The project's checks of the top, on the ECO's database.
eco-checks: eco-gds
	$(MAKE) -k check-scan check-clock-slew check-trunks check-flat-timing check-floorplan-final check-tm2 check-antenna-strict \
	  check-eco-setup check-eco-setup-bad \
	  TOP_FINAL_ODB=$(ECO_TOP)/final.odb TOP_FINAL_V=$(ECO_TOP)/final.v TOP_FINAL_GDS=$(ECO_TOP)/final.gds CHECKS=$(CHECKS)/eco

signoff-eco: signoff-top eco-gds eco-check
	signoff run signoff/talus_dpc_eco.toml --out $(BUILD)/signoff/talus_dpc_eco.full -j $(SIGNOFF_CORES)

# SETUP LOST BY THE ECO, BY ENDPOINT
# Both tops extracted alike and timed in functional mode at the slow aged
# corner. Every endpoint that loses more than the ECO's limit is listed,
# those whose path passes no cell that the ECO added with the net that cost
# them the most and what changed on it. A report, not a check.
ECO_LOSS_ENDPOINTS ?= g_link[0].u_cfg_tx.payload[38]$$_DFF_P_/D

.PHONY: eco-endpoint-loss
eco-endpoint-loss:
	$(PYTHON) scripts/eco_endpoint_loss.py --base-odb $(ECO_BASE)/final.odb --eco-odb $(ECO_TOP)/final.odb \
	  --eco-dir $(ECO_TOP) --limit $(ECO_SETUP_LOSS) $(foreach pin,$(ECO_LOSS_ENDPOINTS),--endpoint '$(pin)') \
	  --work $(CHECKS)/eco_loss --jobs $(CHECK_THREADS)
