# SIGN-OFF
# Both levels from synthesis to GDS and views, the sign-off command on each,
# and the project's own checks. Stages that are current are not rebuilt.
# Every project check runs even where an earlier one fails, and the target
# then fails.
# Each project check must exist: a missing script fails the target.

SIGNOFF_CHECK_SCRIPTS := scripts/check_scan_flush.py scripts/check_clock_slew.py scripts/check_clock_trunks.py \
  scripts/check_flat_timing.py scripts/merge_spef.py scripts/check_tm2_spacing.py scripts/check_antenna_strict.py

.PHONY: signoff signoff-beam signoff-top signoff-scripts
signoff: signoff-beam signoff-top signoff-scripts
	$(MAKE) -k project-checks

signoff-scripts:
	@for script in $(SIGNOFF_CHECK_SCRIPTS); do \
	  test -f $$script || { echo "signoff: $$script is missing"; exit 1; }; \
	done

# The partition's IR analysis is fed where the top's TopMetal2 straps cross
# its supply pins. The committed list must match the current floorplans.
.PHONY: beam-feeds
beam-feeds: top-floorplan beam-final
	$(OPENROAD_PYTHON) scripts/feed_points.py --top-odb $(TOP)/floorplan.odb --partition-odb $(BEAM)/final.odb \
	  --instance u_beam0 --out $(BUILD)/dpc_beam.feeds.toml
	diff -q $(BUILD)/dpc_beam.feeds.toml signoff/dpc_beam.feeds.toml || \
	  { echo "beam-feeds: signoff/dpc_beam.feeds.toml is stale, copy $(BUILD)/dpc_beam.feeds.toml over it"; exit 1; }

# The top's run reads the partition's, so the partition is judged first.
signoff-beam: beam-gds beam-abstract beam-feeds
	signoff run signoff/dpc_beam.toml --out $(BUILD)/signoff/dpc_beam.full -j $(SIGNOFF_CORES)

signoff-top: signoff-beam top-gds
	signoff run signoff/talus_dpc.toml --out $(BUILD)/signoff/talus_dpc.full -j $(SIGNOFF_CORES)
