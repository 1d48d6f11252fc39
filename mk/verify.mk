# VERIFICATION

SIGNOFF_CORES ?= 8
LEVELS := dpc_beam talus_dpc

.PHONY: model-check schedule-check bench unit-tests function-signoff early-signoff ci ci-model ci-parallel

model-check:
	$(PYTHON) model/test_dpc_model.py
	$(PYTHON) tests/cases/generate.py --check

schedule-check:
	$(PYTHON) model/schedule.py --random 500

bench:
	bash tb/run_bench.sh

unit-tests:
	bash tb/unit/run_fft.sh --simulator verilator 12
	bash tb/unit/run_beam.sh --simulator verilator 12

# Each sign-off run gets its own folder, since a run empties its folder first.
function-signoff:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	    --out $(BUILD)/signoff/$$level.function || exit 1; \
	done

early-signoff: $(BEAM)/placed.odb $(TOP)/synth.v
	signoff run signoff/dpc_beam.toml --early $(BEAM)/placed.odb -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/dpc_beam.early
	signoff run signoff/talus_dpc.toml --early $(TOP)/synth.v -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/talus_dpc.early

# CI

ci-model: model-check schedule-check

ci-parallel: function-signoff ci-flow

ci: kit ci-model
	$(MAKE) -j2 ci-parallel
	$(MAKE) early-signoff
