# DATAPATH ACCURACY

ACCURACY := $(BUILD)/accuracy

.PHONY: accuracy accuracy-bad
accuracy: accuracy-bad
	@mkdir -p $(ACCURACY)
	OPENBLAS_NUM_THREADS=1 $(PYTHON) model/accuracy.py | tee $(ACCURACY)/report.txt

# Uniform white input at full scale clips, and a clip must fail the measurement.
accuracy-bad:
	@mkdir -p $(ACCURACY)
	OPENBLAS_NUM_THREADS=1 $(PYTHON) model/accuracy.py --white-amplitude 2047 --blocks 8 --inputs white > $(ACCURACY)/bad.txt 2>&1; \
	  status=$$?; tail -n 3 $(ACCURACY)/bad.txt; \
	  if [ $$status -ne 1 ]; then echo "accuracy-bad: exited $$status, expected 1"; exit 1; fi; \
	  grep -q "^FAIL .* blocks clipped" $(ACCURACY)/bad.txt || { echo "accuracy-bad: no clip reported"; exit 1; }
	@echo "accuracy-bad: the full-scale case failed as expected"

# INSTANCE COUNTS
# Placed instances of each level's final database by kind, and of the whole
# block with its four partitions.
.PHONY: instance-counts
instance-counts:
	openroad -python -exit -no_init scripts/instance_counts.py \
	  --level $(BEAM)/final.odb $(BEAM)/synth.v 4 --level $(TOP)/final.odb $(TOP)/synth.v 1 \
	  --report $(BUILD)/checks/instances.txt
