# SIGN-OFF
# Both levels from synthesis to GDS and views, the sign-off command on each,
# and the project's own checks on both levels. Stages that are current are
# not rebuilt.
# Every project check runs even where an earlier one fails, and the target
# then fails.
# Each project check must exist: a missing script fails the target.

SIGNOFF_CHECK_SCRIPTS := scripts/check_scan_flush.py scripts/check_clock_slew.py scripts/check_clock_trunks.py \
  scripts/check_flat_timing.py scripts/merge_spef.py scripts/check_tm2_spacing.py scripts/check_antenna_strict.py \
  scripts/check_spares.py

.PHONY: signoff signoff-beam signoff-top signoff-scripts
signoff: signoff-beam signoff-top signoff-scripts
	$(MAKE) -k project-checks check-spares check-spares-bad clock-report clock-report-bad

signoff-scripts:
	@for script in $(SIGNOFF_CHECK_SCRIPTS); do \
	  test -f $$script || { echo "signoff: $$script is missing"; exit 1; }; \
	done

# The partition's IR analysis is fed where the top's TopMetal2 straps cross
# one copy's supply pins, with a list for each copy. The committed lists
# must match the current floorplans.
BEAM_COPIES := u_beam0 u_beam1 u_beam2 u_beam3
.PHONY: beam-feeds
beam-feeds: top-floorplan beam-final
	for copy in $(BEAM_COPIES); do \
	  $(OPENROAD_PYTHON) scripts/feed_points.py --top-odb $(TOP)/floorplan.odb --partition-odb $(BEAM)/final.odb \
	    --instance $$copy --out $(BUILD)/dpc_beam.feeds.$$copy.toml || exit 1; \
	  diff -q $(BUILD)/dpc_beam.feeds.$$copy.toml signoff/dpc_beam.feeds.$$copy.toml || \
	    { echo "beam-feeds: signoff/dpc_beam.feeds.$$copy.toml is stale, copy $(BUILD)/dpc_beam.feeds.$$copy.toml over it"; exit 1; }; \
	done

# The partition's IR drop fed at each copy's place under the top's straps.
.PHONY: beam-ir-positions
beam-ir-positions: beam-gds beam-feeds
	for copy in $(BEAM_COPIES); do \
	  signoff run signoff/dpc_beam.toml --only ir -D feeds=$$copy --out $(BUILD)/signoff/dpc_beam.ir_$$copy -j $(SIGNOFF_CORES) \
	    > $(BUILD)/signoff/dpc_beam.ir_$$copy.log 2>&1; \
	  $(PYTHON) -c "import json, sys; items = json.load(open(sys.argv[1]))['checks']['ir']['items']; \
	    [print(sys.argv[2], item['name'], item['status'], item['text']) for item in items]; \
	    sys.exit(0 if items and all(item['status'] == 'pass' for item in items) else 1)" \
	    $(BUILD)/signoff/dpc_beam.ir_$$copy/report.json $$copy || exit 1; \
	done

# The top's run reads the partition's, so the partition is judged first.
signoff-beam: beam-gds beam-abstract beam-feeds
	signoff run signoff/dpc_beam.toml --out $(BUILD)/signoff/dpc_beam.full -j $(SIGNOFF_CORES)

signoff-top: signoff-beam top-gds
	signoff run signoff/talus_dpc.toml --out $(BUILD)/signoff/talus_dpc.full -j $(SIGNOFF_CORES)
