# Simulation with Poppy and Verilator

POPPY := poppy
VERILATOR := verilator
SIM_DIR ?= $(BUILD)/tb
TB_TOP := csi_agg_tb
TB_SOURCES ?= model/csi_agg_ref_pkg.sv tb/csi_agg_tb.sv
TB_INCLUDE ?= tb
TB_HEADERS := $(wildcard tb/*.svh)
TB_RUNS ?= workload stagger errors samevc banks backpressure registers resets corereset disable frames models \
    rxsweep coresweep firstcycle saturate
SIM_PERIOD := +period_ns=12.5
SIM_SEED ?= 1
SIM_THREADS ?= 2
SIM_TIMEOUT ?= 300

# Packages first, since both simulators read the files in order
SIM_RTL ?= $(filter %_pkg.sv,$(RTL_SOURCES)) $(filter-out %_pkg.sv,$(RTL_SOURCES))

# The kit's SRAM model prints every access. A quiet copy is made for the runs and never committed. With
# +random_memory the copy also draws each word at time zero, because Verilator's random start gives every word of
# a memory the same value.
SRAM_KIT_MODEL := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
SRAM_SIM_MODEL := $(SIM_DIR)/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
SIM_MODELS ?= $(SRAM_SIM_MODEL) $(wildcard tests/models/*.sv)

VERILATOR_FLAGS := --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style \
    -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-ZERODLY -Wno-MULTIDRIVEN --timescale 1ns/1ps \
    --top-module $(TB_TOP) -Itb
VERILATOR_BIN := $(SIM_DIR)/verilator/V$(TB_TOP)

.PHONY: sim sim-poppy sim-verilator sim-random sim-random-poppy sim-random-verilator sim-resets ci-resets xcheck \
    sim-pool128

sim: sim-poppy sim-verilator sim-random

$(SRAM_SIM_MODEL): $(SRAM_KIT_MODEL)
	@mkdir -p $(@D)
	sed -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
	    -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/a\
	integer random_word;\
	initial if ($$test$$plusargs("random_memory"))\
	  for (random_word = 0; random_word < RAM_DEPTH; random_word = random_word + 1)\
	    mem[random_word] = $$random;' \
	    $< > $@.new
	grep -q 'random_memory' $@.new
	mv $@.new $@

# Poppy, four-state, one compile per run
sim-poppy: $(SRAM_SIM_MODEL)
	@mkdir -p $(SIM_DIR)/poppy
	@pass=0; fail=0; \
	for run in $(TB_RUNS); do \
	    log=$(SIM_DIR)/poppy/$$run.log; \
	    echo "sim: poppy run $$run"; \
	    if timeout $(SIM_TIMEOUT) $(POPPY) sim --top $(TB_TOP) --timescale 1ns/1ps $(addprefix -I,$(TB_INCLUDE)) --seed $(SIM_SEED) --threads $(SIM_THREADS) \
	        $(SIM_MODELS) $(SIM_RTL) $(TB_SOURCES) +test=$$run +seed=$(SIM_SEED) $(SIM_PERIOD) > $$log 2>&1 \
	        && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	        pass=$$((pass + 1)); echo "sim: $$run passed"; \
	    else \
	        fail=$$((fail + 1)); echo "sim: $$run FAILED, see $$log"; grep -m 5 'BENCH FAIL\|%Error\|%Fatal\|FATAL' $$log || true; \
	    fi; \
	    grep '^FIGURE' $$log || true; \
	done; \
	echo "poppy: $$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]

# Verilator, as the sign-off bench check builds it
$(VERILATOR_BIN): $(SIM_RTL) $(TB_SOURCES) $(TB_HEADERS) $(SRAM_SIM_MODEL)
	@mkdir -p $(SIM_DIR)/verilator
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(SIM_DIR)/verilator $(SIM_MODELS) $(SIM_RTL) $(TB_SOURCES) \
	    > $(SIM_DIR)/verilator/build.log 2>&1 || { tail -n 30 $(SIM_DIR)/verilator/build.log; exit 1; }

sim-verilator: $(VERILATOR_BIN)
	@pass=0; fail=0; \
	for run in $(TB_RUNS); do \
	    log=$(SIM_DIR)/verilator/$$run.log; \
	    echo "sim: verilator run $$run"; \
	    start=$$(date +%s.%N); \
	    if timeout $(SIM_TIMEOUT) $(VERILATOR_BIN) +test=$$run +seed=$(SIM_SEED) $(SIM_PERIOD) > $$log 2>&1 \
	        && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	        pass=$$((pass + 1)); echo "sim: $$run passed in $$(echo "$$(date +%s.%N) - $$start" | bc) s"; \
	    else \
	        fail=$$((fail + 1)); echo "sim: $$run FAILED, see $$log"; grep -m 5 'BENCH FAIL\|%Error\|%Fatal\|FATAL' $$log || true; \
	    fi; \
	    grep '^FIGURE' $$log || true; \
	done; \
	echo "verilator: $$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]

# Random start runs
# Each run starts every flop and memory word of the design at a value drawn from its seed. Poppy runs the design
# in two states for that. Verilator builds with --x-initial unique by default, so the bench binary draws its
# start state at run time.
RANDOM_RUNS ?= randomall randomcore randomrx randomreg
RANDOM_SEEDS ?= 1 2 3
POPPY_RANDOM = --two-state=random:$$seed --two-state-module $(TOP)
VERILATOR_RANDOM = +verilator+rand+reset+2 +verilator+seed+$$seed +random_memory

sim-random: sim-random-poppy sim-random-verilator

sim-random-poppy: $(SRAM_SIM_MODEL)
	@mkdir -p $(SIM_DIR)/poppy
	@pass=0; fail=0; \
	for run in $(RANDOM_RUNS); do \
	    for seed in $(RANDOM_SEEDS); do \
	        log=$(SIM_DIR)/poppy/$$run-$$seed.log; \
	        echo "sim: poppy run $$run from random start $$seed"; \
	        start=$$(date +%s.%N); \
	        if timeout $(SIM_TIMEOUT) $(POPPY) sim --top $(TB_TOP) --timescale 1ns/1ps -Itb --seed $$seed \
	            --threads $(SIM_THREADS) $(POPPY_RANDOM) $(SIM_MODELS) $(SIM_RTL) $(TB_SOURCES) \
	            +test=$$run +seed=$$seed $(SIM_PERIOD) > $$log 2>&1 \
	            && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	            pass=$$((pass + 1)); echo "sim: $$run $$seed passed in $$(echo "$$(date +%s.%N) - $$start" | bc) s"; \
	        else \
	            fail=$$((fail + 1)); echo "sim: $$run $$seed FAILED, see $$log"; \
	            grep -m 5 'BENCH FAIL\|ERROR\|FATAL' $$log || true; \
	        fi; \
	    done; \
	done; \
	echo "poppy random start: $$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]

sim-random-verilator: $(VERILATOR_BIN)
	@grep -q 'random_memory' $(SRAM_SIM_MODEL) || \
	    { echo "sim: $(SRAM_SIM_MODEL) draws no memory words, remove it to have it made again"; exit 1; }
	@pass=0; fail=0; \
	for run in $(RANDOM_RUNS); do \
	    for seed in $(RANDOM_SEEDS); do \
	        log=$(SIM_DIR)/verilator/$$run-$$seed.log; \
	        echo "sim: verilator run $$run from random start $$seed"; \
	        start=$$(date +%s.%N); \
	        if timeout $(SIM_TIMEOUT) $(VERILATOR_BIN) $(VERILATOR_RANDOM) +test=$$run +seed=$$seed $(SIM_PERIOD) \
	            > $$log 2>&1 \
	            && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	            pass=$$((pass + 1)); echo "sim: $$run $$seed passed in $$(echo "$$(date +%s.%N) - $$start" | bc) s"; \
	        else \
	            fail=$$((fail + 1)); echo "sim: $$run $$seed FAILED, see $$log"; \
	            grep -m 5 'BENCH FAIL\|%Error\|%Fatal\|FATAL' $$log || true; \
	        fi; \
	    done; \
	done; \
	echo "verilator random start: $$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]

# Reset runs alone, in both simulators
RESET_RUNS := rxsweep coresweep firstcycle saturate

sim-resets:
	$(MAKE) sim-poppy sim-verilator TB_RUNS="$(RESET_RUNS)"
	$(MAKE) sim-random

# Reset runs in the four-state simulator, for CI
ci-resets:
	$(MAKE) sim-poppy TB_RUNS="$(RESET_RUNS)"
	$(MAKE) sim-random-poppy

# Runs of the extra testbench in Poppy
EXTRA_SIM = TB_TOP=$(EXTRA_TB_TOP) TB_SOURCES="model/csi_agg_ref_pkg.sv $(EXTRA_TB)" TB_INCLUDE=tests/extra

.PHONY: sim-extra
sim-extra:
	$(MAKE) --no-print-directory sim-poppy $(EXTRA_SIM) TB_RUNS="$(EXTRA_RUNS)" SIM_DIR=$(SIM_DIR)/extra

# Runs of the chip trial's testbench in Poppy
# The trial's top goes with the block's RTL, and the testbench reads the block's runs and the trial's own cases.
# The runs are those of the trial's design file.
TRIAL_SIM = TB_TOP=chip_trial_tb TB_SOURCES="model/csi_agg_ref_pkg.sv trial/tb/chip_trial_tb.sv" \
    TB_INCLUDE="tb trial/tb" SIM_RTL="$(SIM_RTL) trial/rtl/chip_trial.sv"
TRIAL_RUNS ?= $(shell python3 -c 'import json; print(" ".join(arg.split("=", 1)[1] for arg in \
    json.load(open("designs/chip_trial.json"))["bench"]["plusargs"]))')

.PHONY: sim-trial
sim-trial:
	$(MAKE) --no-print-directory sim-poppy $(TRIAL_SIM) TB_RUNS="$(TRIAL_RUNS)" SIM_DIR=$(SIM_DIR)/trial

# Runs at 128 chunks in Poppy
# POOL_CHUNKS is a package parameter, so the runs read an edited copy of the RTL, as pool-trial does, and each
# log must report the size that the copy was given. The extra testbench holds every run.
POOL_RUNS ?= dropline regreset
POOL_SIM_CHUNKS := 128
POOL_SIM_DIR ?= $(SIM_DIR)/pool$(POOL_SIM_CHUNKS)
POOL_SIM_SOURCES ?= $(RTL_SOURCES)
POOL_SIM_RTL = $(addprefix $(POOL_SIM_DIR)/rtl/,$(notdir $(filter %_pkg.sv,$(POOL_SIM_SOURCES)) \
    $(filter-out %_pkg.sv,$(POOL_SIM_SOURCES))))

sim-pool128:
	rm -rf $(POOL_SIM_DIR)/rtl
	mkdir -p $(POOL_SIM_DIR)/rtl
	cp $(POOL_SIM_SOURCES) $(POOL_SIM_DIR)/rtl/
	sed -i -E 's/(parameter int POOL_CHUNKS = )[0-9]+;/\1$(POOL_SIM_CHUNKS);/' $(POOL_SIM_DIR)/rtl/csi_agg_pkg.sv
	@grep -q 'parameter int POOL_CHUNKS = $(POOL_SIM_CHUNKS);' $(POOL_SIM_DIR)/rtl/csi_agg_pkg.sv || \
	    { echo "sim: POOL_CHUNKS was not set to $(POOL_SIM_CHUNKS) in $(POOL_SIM_DIR)/rtl/csi_agg_pkg.sv"; exit 1; }
	@status=0; \
	$(MAKE) --no-print-directory sim-poppy $(EXTRA_SIM) TB_RUNS="$(POOL_RUNS)" SIM_RTL="$(POOL_SIM_RTL)" SIM_DIR=$(POOL_SIM_DIR) \
	    || status=1; \
	for run in $(POOL_RUNS); do \
	    grep -q '^\[tb\] POOL_CHUNKS $(POOL_SIM_CHUNKS)$$' $(POOL_SIM_DIR)/poppy/$$run.log || \
	        { echo "sim: $$run did not run at POOL_CHUNKS $(POOL_SIM_CHUNKS)"; status=1; }; \
	done; \
	[ $$status -eq 0 ]

# Four-state check of the control outputs after reset
XCHECK_SIM := $(POPPY) sim --top $(TB_TOP) --timescale 1ns/1ps -Itb --seed $(SIM_SEED) --threads $(SIM_THREADS)

xcheck: $(SRAM_SIM_MODEL)
	XCHECK_SIM="$(XCHECK_SIM)" SIM_MODELS="$(SIM_MODELS)" SIM_RTL="$(SIM_RTL)" SIM_DIR=$(SIM_DIR)/xcheck \
	    tests/xcheck
