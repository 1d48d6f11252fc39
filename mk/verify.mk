# VERIFICATION

SIGNOFF_CORES ?= 8
LEVELS := dpc_beam talus_dpc

.PHONY: model-check run-lists schedule-check bench bench-misses unit-tests four-state four-state-bad sram-steps sram-steps-bad function-signoff early-signoff ci ci-model ci-parallel

model-check:
	$(PYTHON) model/test_dpc_model.py
	$(PYTHON) tests/cases/generate.py --check

# The sign-off's bench runs are those of tb/runs.txt. The bad case drops
# the last run from a copy of the file.
run-lists:
	$(PYTHON) tb/check_run_lists.py
	@awk '/^[^#[:space:]]/ { last = NR } { line[NR] = $$0 } END { for (i = 1; i <= NR; i++) if (i != last) print line[i] }' \
	  tb/runs.txt > $(BUILD)/runs_short.txt
	@if $(PYTHON) tb/check_run_lists.py --runs $(BUILD)/runs_short.txt > $(BUILD)/run_lists_bad.txt 2>&1; then \
	  cat $(BUILD)/run_lists_bad.txt; echo "run-lists: the dropped run was not caught"; exit 1; \
	fi
	@grep -q "differs from $(BUILD)/runs_short.txt" $(BUILD)/run_lists_bad.txt || \
	  { cat $(BUILD)/run_lists_bad.txt; echo "run-lists: the bad case failed for another reason"; exit 1; }
	@echo "run-lists: the dropped run failed the check as expected"

schedule-check:
	$(PYTHON) model/schedule.py --random 500

bench:
	bash tb/run_bench.sh

# Runs that the design is known to fail. The target fails while one of them stands.
bench-misses:
	@if grep -q '^[^#[:space:]]' tb/misses.txt; then \
	  BENCH_RUNS=tb/misses.txt bash tb/run_bench.sh; \
	else \
	  echo "bench-misses: no run is listed in tb/misses.txt"; \
	fi

unit-tests:
	bash tb/unit/run_fft.sh --simulator verilator 12
	bash tb/unit/run_beam.sh --simulator verilator 12

# No control output and no data output may be unknown after reset, with
# X-filled SRAM models in a four-state simulator.
four-state:
	bash tb/four_state/run.sh

# The same run with one X driven into the ingress must fail.
four-state-bad:
	@if bash tb/four_state/run.sh --inject-x > $(BUILD)/four_state_bad.txt 2>&1; then \
	  cat $(BUILD)/four_state_bad.txt; echo "four-state-bad: the injected X was not caught"; exit 1; \
	fi
	@grep -m1 "^X at" $(BUILD)/four_state/run_inject_x.log || { echo "four-state-bad: the run failed for another reason"; exit 1; }
	@echo "four-state-bad: the injected X failed the run as expected"

# Every SRAM control input may change only at a rising edge of its clock,
# under core resets at random points of the cycle in mid-traffic. The
# checker is bound into the kit's macros, which sign-off's bench may not do,
# so it is built beside the bench here.
sram-steps:
	bash tb/sram_steps/run.sh

# The core reset asserting at once and the single-port wrappers' controls
# cleared by it, as before release 1.7, must fail.
sram-steps-bad:
	@mkdir -p $(BUILD)/sram_steps_bad
	rtl="$$($(PYTHON) tb/sram_steps/async_reset.py $(BUILD)/sram_steps_bad/rtl)" && \
	  BENCH_RTL="$$rtl" SRAM_STEPS_BUILD=$(BUILD)/sram_steps_bad bash tb/sram_steps/run.sh > $(BUILD)/sram_steps_bad.txt 2>&1; \
	  status=$$?; tail -n 5 $(BUILD)/sram_steps_bad.txt; \
	  if [ $$status -ne 1 ]; then echo "sram-steps-bad: exited $$status, expected 1"; exit 1; fi
	@grep -q "u_twiddle_ram.*changed to .* after the rising edge of A_CLK" $(BUILD)/sram_steps_bad.txt || \
	  { echo "sram-steps-bad: the run failed for another reason"; exit 1; }
	@echo "sram-steps-bad: the controls that change between edges failed the run as expected"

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

ci-model: model-check schedule-check run-lists

ci-parallel: function-signoff ci-flow four-state sram-steps sram-steps-bad

ci: kit ci-model
	$(MAKE) -j2 ci-parallel
	$(MAKE) early-signoff

# DOCUMENT PICTURES
# The committed picture under doc/images is made by this target, from the
# top's GDS.
.PHONY: pictures
pictures: top-gds
	GDS=$(TOP)/final.gds PNG=doc/images/talus_dpc.png WIDTH=900 LYP=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	  klayout -zz -r scripts/layout_picture.py
