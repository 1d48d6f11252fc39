# MUTANT PROOFS
# Each survivor of sign-off's mutation check that changes no output has a
# proof here. tb/formal/mutate.py writes the mutated files of a copy, and
# SBY compares the copy with the RTL. SBY exits 0 only when every task of a
# proof passes, so a failed, undecided or timed-out proof fails the target.

FORMAL := $(BUILD)/formal
FORMAL_JOBS ?= 2
MUTANT_PROOFS := dpc_beam_25 dpc_beam_104 dpc_beam_95 talus_dpc_1

# $(call mutant_proof,NAME) runs one proof and leaves SBY's exit status in $(FORMAL)/NAME/status
define mutant_proof
@mkdir -p $(FORMAL)/$(1)
$(PYTHON) tb/formal/mutate.py $(1) $(FORMAL)/$(1)/gate
@start=$$(date +%s); \
  sby -f -j $(FORMAL_JOBS) --prefix $(FORMAL)/$(1)/run tb/formal/$(1).sby > $(FORMAL)/$(1)/sby.log 2>&1; \
  status=$$?; echo $$status > $(FORMAL)/$(1)/status; \
  grep -E "summary: (engine_|successful|counterexample)|DONE" $(FORMAL)/$(1)/sby.log; \
  echo "$(1): sby exited $$status after $$(( $$(date +%s) - start )) s"
endef

.PHONY: mutant-proofs mutant-proofs-bad $(addprefix mutant-proof-,$(MUTANT_PROOFS))
mutant-proofs: mutant-proofs-bad $(addprefix mutant-proof-,$(MUTANT_PROOFS))

$(addprefix mutant-proof-,$(MUTANT_PROOFS)): mutant-proof-%:
	$(call mutant_proof,$*)
	@[ "$$(cat $(FORMAL)/$*/status)" = 0 ] || { echo "$*: the proof did not pass"; exit 1; }

# The change of mutants 25 and 104 in the FFT's input slot swaps the input
# words, so the proof must end in a counterexample (SBY exit status 2).
mutant-proofs-bad:
	$(call mutant_proof,bad_slot_0)
	@[ "$$(cat $(FORMAL)/bad_slot_0/status)" = 2 ] || { echo "mutant-proofs-bad: expected a counterexample"; exit 1; }
	@grep -q "BMC failed" $(FORMAL)/bad_slot_0/run_prove/engine_0/logfile_basecase.txt || \
	  { echo "mutant-proofs-bad: the proof failed for another reason"; exit 1; }
	@echo "mutant-proofs-bad: the proof of the bad mutant failed as expected"
