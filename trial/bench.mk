# Chip trial testbench

TRIAL_BENCH := trial/tb/chip_trial_tb.sv
TRIAL_BENCH_SOURCE := tb/csi_agg_tb.sv
TRIAL_BENCH_GENERATOR := trial/tb/generate_chip_trial_tb.py
TRIAL_BENCH_DIR ?= $(BUILD)/trial/tb

.PHONY: trial-bench trial-bench-update

# Regenerate into the build folder and compare with the committed copy
trial-bench:
	python3 $(TRIAL_BENCH_GENERATOR) --source $(TRIAL_BENCH_SOURCE) --output $(TRIAL_BENCH_DIR)/chip_trial_tb.sv
	@if cmp -s $(TRIAL_BENCH_DIR)/chip_trial_tb.sv $(TRIAL_BENCH); then \
	    echo "trial-bench: $(TRIAL_BENCH) matches the generator's output"; \
	else \
	    diff $(TRIAL_BENCH) $(TRIAL_BENCH_DIR)/chip_trial_tb.sv | head -n 20 || true; \
	    echo "trial-bench: $(TRIAL_BENCH) differs from the generator's output, so run make trial-bench-update"; \
	    exit 1; \
	fi

# Write the committed copy
trial-bench-update:
	python3 $(TRIAL_BENCH_GENERATOR) --source $(TRIAL_BENCH_SOURCE) --output $(TRIAL_BENCH)
