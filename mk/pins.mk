# PIN ORDER
# The pin order file of each level is compared with the level's LEF. The
# top's LEF is the hand-off one unless TOP_PIN_LEF names another.

PINS := $(BUILD)/pins
BEAM_PIN_LEF ?= $(BEAM)/dpc_beam.lef
TOP_PIN_LEF ?= $(BUILD)/handoff/talus_dpc/talus_dpc.lef
CHECK_PIN_ORDER := $(PYTHON) scripts/check_pin_order.py

# Both levels are reported before the target fails.
.PHONY: check-pin-order
check-pin-order:
	status=0; \
	$(CHECK_PIN_ORDER) --design dpc_beam --pins constraints/dpc_beam/pins.csv --lef $(BEAM_PIN_LEF) || status=1; \
	$(CHECK_PIN_ORDER) --design talus_dpc --pins constraints/talus_dpc/pins.csv --lef $(TOP_PIN_LEF) || status=1; \
	exit $$status

# $(call pin_order_case,CASE,TEXT): the check must exit 1 on the case's LEF and print TEXT.
define pin_order_case
$(CHECK_PIN_ORDER) --design dpc_beam --pins constraints/dpc_beam/pins.csv --lef $(PINS)/$(1).lef \
  > $(PINS)/$(1).txt 2>&1; status=$$?; cat $(PINS)/$(1).txt; \
  if [ $$status -ne 1 ]; then echo "$(1): exited $$status, expected 1"; exit 1; fi; \
  grep -qF -- '$(2)' $(PINS)/$(1).txt || { echo "$(1): no line with '$(2)'"; exit 1; }; \
  echo "$(1): the bad case failed as expected"
endef

# Copies of the partition's LEF, one with the clock pin moved 2 um north and
# one without scan_out[0].
.PHONY: check-pin-order-bad
check-pin-order-bad:
	@mkdir -p $(PINS)
	awk '/^  PIN clk$$/ {pin = 1} pin && $$1 == "RECT" {$$3 += 2; $$5 += 2; pin = 0} {print}' \
	  $(BEAM_PIN_LEF) > $(PINS)/moved_pin.lef
	awk '/^  PIN scan_out\[0\]$$/ {skip = 1} !skip {print} /^  END scan_out\[0\]$$/ {skip = 0}' \
	  $(BEAM_PIN_LEF) > $(PINS)/missing_pin.lef
	@$(call pin_order_case,moved_pin,clk: Metal4)
	@$(call pin_order_case,missing_pin,scan_out[0]: in the file)
