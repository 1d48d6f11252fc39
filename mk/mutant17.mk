# MUTANT 17 SIDE BY SIDE
# dpc_beam and a copy that carries top mutant 17 run under the top's own
# framer, sequencer, twiddle broadcast, link and branch, with the same
# random host traffic and samples, and every output is compared in every
# cycle. The nominal cadence has 96 valid cycles a frame. A frame 0 of 95 or
# 97 valid cycles stops the block, so those runs need not differ, and the
# mixed ones (95a, 97a) alternate them with starts at 96. A bad case alters
# one sample of the mutant copy and must differ in every seed.

MUTANT17 := $(BUILD)/mutant17
MUTANT17_JOBS ?= 4
MUTANT17_RUNS ?= 12
MUTANT17_SEEDS ?= 6000
MUTANT17_FAULTY_SEEDS ?= 200

.PHONY: mutant17-side
mutant17-side:
	bash tb/mutant17/run.sh $(MUTANT17) rtl $(MUTANT17_JOBS) $(MUTANT17_RUNS) report \
	  96:$(MUTANT17_SEEDS) 95:$(MUTANT17_FAULTY_SEEDS) 97:$(MUTANT17_FAULTY_SEEDS) \
	  95a:$(MUTANT17_FAULTY_SEEDS) 97a:$(MUTANT17_FAULTY_SEEDS)
