# METAL-ONLY ECO
# The metal-only ECO starts from the cadence ECO's top and is held to the
# same slack limit against it as that ECO is against the release. Its
# changed endpoints come as a file of names or patterns, one a line.
METAL_TOP ?= $(BUILD)/metal/talus_dpc
METAL_BASE ?= $(ECO_TOP)
METAL_CHANGED ?= $(METAL_TOP)/changed_endpoints.txt

.PHONY: check-metal-setup check-metal-setup-bad
check-metal-setup:
	$(ECO_SETUP) --base-odb $(METAL_BASE)/final.odb --eco-odb $(METAL_TOP)/final.odb --exclude-file $(METAL_CHANGED) \
	  --work $(CHECKS)/metal_setup

# The faults of check-eco-setup-bad, on the metal ECO's top.
check-metal-setup-bad:
	@mkdir -p $(CHECKS)/cases/check_eco_setup
	IN=$(METAL_TOP)/final.odb OUT=$(CHECKS)/cases/metal_faults.odb WORK=$(CHECKS)/cases/metal_faults \
	  openroad -exit -no_init -threads $(CHECK_THREADS) $(CASES)/check_eco_setup/faults.tcl \
	  > $(CHECKS)/cases/metal_faults.log 2>&1 || { tail -n 5 $(CHECKS)/cases/metal_faults.log; exit 1; }
	$(call expect_failure,check_eco_setup/metal,$(ECO_SETUP) --base-odb $(METAL_TOP)/final.odb \
	  --eco-odb $(CHECKS)/cases/metal_faults.odb --work $(CHECKS)/cases/metal_setup)

# CHECKS ON THE METAL ECO'S TOP
.PHONY: metal-checks signoff-metal
metal-checks: metal-gds
	$(MAKE) -k check-scan check-clock-slew check-trunks check-flat-timing check-floorplan-final check-tm2 check-antenna-strict \
	  check-metal-setup check-metal-setup-bad check-metal-reroutes-bad compare-masks compare-masks-bad \
	  TOP_FINAL_ODB=$(METAL_TOP)/final.odb TOP_FINAL_V=$(METAL_TOP)/final.v TOP_FINAL_GDS=$(METAL_TOP)/final.gds \
	  CHECKS=$(CHECKS)/metal

signoff-metal: signoff-eco metal-synth metal-gds
	signoff run signoff/talus_dpc_metal.toml --out $(BUILD)/signoff/talus_dpc_metal.full -j $(SIGNOFF_CORES)

# MASKS OF THE METAL ECO
# The metal ECO's GDS may differ from the cadence ECO's on these layers only.
METAL_LAYERS := Metal1 Via1 Metal2 Via2 Metal3
PYTHON_EXE ?= $(PYTHON)
COMPARE_MASKS = $(PYTHON_EXE) scripts/compare_masks.py

.PHONY: compare-masks compare-masks-bad
compare-masks:
	@mkdir -p $(CHECKS)/masks
	$(COMPARE_MASKS) --eco $(METAL_TOP)/final.gds --base $(ECO_TOP)/final.gds --allowed $(METAL_LAYERS) \
	  | tee $(CHECKS)/masks/talus_dpc_metal.txt

# The base as read and written again must pass, and the same with one filler
# moved by one site must fail.
compare-masks-bad:
	@mkdir -p $(CHECKS)/cases
	$(PYTHON_EXE) $(CASES)/compare_masks/move_filler.py $(ECO_TOP)/final.gds $(CHECKS)/cases/masks_copy.gds $(CHECKS)/cases/masks_moved.gds
	$(COMPARE_MASKS) --eco $(CHECKS)/cases/masks_copy.gds --base $(ECO_TOP)/final.gds --allowed $(METAL_LAYERS)
	$(call expect_failure,compare_masks,$(COMPARE_MASKS) --eco $(CHECKS)/cases/masks_moved.gds \
	  --base $(ECO_TOP)/final.gds --allowed $(METAL_LAYERS))
	rm -f $(CHECKS)/cases/masks_copy.gds $(CHECKS)/cases/masks_moved.gds
