# INPUT ARRIVALS
# Flat, as check-flat-timing times the top: the earliest data arrival at each
# partition's functional inputs at the fast corner, and the arrival of
# scan_en in shift at the fast and slow aged corners, at each partition's pin
# and at the top's scan flops. A partition's minimum input delay counts from
# the early clock arrival at its register nearest the mean, so an input that
# arrives less than the partition's 0.1 ns after that fails.
ARRIVALS = $(PYTHON) scripts/input_arrivals.py --top-netlist $(TOP_FINAL_V) --partition-netlist $(BEAM_FINAL_V) \
  --top-odb $(TOP_FINAL_ODB) --partition-odb $(BEAM_FINAL_ODB) --extracted --jobs $(CHECK_THREADS)
ARRIVALS_FLOOR_NS := 0.1

.PHONY: input-arrivals input-arrivals-bad
input-arrivals:
	$(ARRIVALS) --floor $(ARRIVALS_FLOOR_NS) --work $(CHECKS)/arrivals

# The top's wire into u_beam1's tw_data[7] is left out of the fast corner's
# SPEF, so its driver is partly annotated and the measurement must fail.
input-arrivals-bad:
	@mkdir -p $(CHECKS)/cases
	$(PYTHON) $(CASES)/check_flat_timing/edit_top_spef.py --odb $(TOP_FINAL_ODB) --corner fast_1p32V_m40C --extracted \
	  --pin 'u_beam1:tw_data[7]' --drop $(CHECKS)/cases/arrivals_dropped.spef
	$(ARRIVALS) --floor $(ARRIVALS_FLOOR_NS) --runs func:fast_1p32V_m40C --top-spef $(CHECKS)/cases/arrivals_dropped.spef \
	  --work $(CHECKS)/cases/arrivals > $(CHECKS)/cases/input_arrivals.txt 2>&1; status=$$?; \
	  tail -n 5 $(CHECKS)/cases/input_arrivals.txt; \
	  if [ $$status -ne 1 ]; then echo "input_arrivals: exited $$status, expected 1"; exit 1; fi
	@grep -qF "FAIL func fast_1p32V_m40C driver partly annotated" $(CHECKS)/cases/input_arrivals.txt \
	  || { echo "input_arrivals: the partly annotated driver is not reported"; exit 1; }
	@echo "input_arrivals: the bad case failed as expected"

# PORT BUDGET REFERENCE
# The register that the top's port budgets count from, as the flow's
# two-corner set-up picks it and as sign-off does with one corner loaded,
# on the final database and the finish stage's extraction. A report.
TOP_FINAL_SPEF_DIR ?= $(TOP)/spef

.PHONY: reference-register
reference-register:
	$(PYTHON) scripts/reference_register.py --odb $(TOP_FINAL_ODB) --spef-dir $(TOP_FINAL_SPEF_DIR) \
	  --work $(CHECKS)/reference --jobs $(CHECK_THREADS)

# CLOCK WIRE VALUES
# The top's trunk nets as extracted, against the clock wire values that the
# tree stage estimates them with, and the second pair given here, the
# trunk's own extracted capacitance and wire resistance per um. A report.
CLOCK_WIRE_VALUES ?= 4.8e-4:1.08e-4

.PHONY: clock-wire-rc
clock-wire-rc:
	$(PYTHON) scripts/clock_wire_rc.py --odb $(TOP_FINAL_ODB) --spef-dir $(TOP_FINAL_SPEF_DIR) \
	  --values $(CLOCK_WIRE_VALUES) --work $(CHECKS)/wire_rc
