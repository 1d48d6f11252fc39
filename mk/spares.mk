# SPARE CELLS
# Each level's final database against the plan of spare groups: the cells
# and wiring of every group, and a spare within 200 um of every placed
# standard cell.
CHECK_SPARES = $(OPENROAD_PYTHON) scripts/check_spares.py

.PHONY: check-spares check-spares-bad
check-spares:
	@mkdir -p $(CHECKS)/spares
	status=0; \
	$(CHECK_SPARES) --level dpc_beam --odb $(BEAM_FINAL_ODB) | tee $(CHECKS)/spares/dpc_beam.txt || status=1; \
	$(CHECK_SPARES) --level talus_dpc --odb $(TOP_FINAL_ODB) | tee $(CHECKS)/spares/talus_dpc.txt || status=1; \
	exit $$status

# The partition loses the group that lies farthest from the others, and its
# flops are bridged in their scan chains.
check-spares-bad:
	@mkdir -p $(CHECKS)/cases
	$(OPENROAD_PYTHON) $(CASES)/check_spares/remove_group.py $(BEAM_FINAL_ODB) $(CHECKS)/cases/no_group.odb \
	  > $(CHECKS)/cases/no_group.log 2>&1 || { tail -n 5 $(CHECKS)/cases/no_group.log; exit 1; }
	$(call expect_failure,check_spares,$(CHECK_SPARES) --level dpc_beam --odb $(CHECKS)/cases/no_group.odb)
