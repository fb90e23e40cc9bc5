# Scan shift check with Poppy

SCAN_SIMULATOR := poppy
SCAN_DIR ?= $(BUILD)/scan
SCAN_NETLIST ?= $(PNR_DIR)/6_detail.v
SCAN_REPORT ?= $(PNR_DIR)/reports/scan_chains.rpt
SCAN_SEED ?= 1
SCAN_THREADS ?= 2
SCAN_TIMEOUT ?= 300

# Kit cell models without timing, and a quiet copy of the SRAM model
SCAN_CELL_MODELS := $(KIT_REF)/sky130_fd_sc_hd/verilog/primitives.v $(KIT_REF)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SCAN_SRAM_KIT_MODEL := $(KIT_REF)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
SCAN_SRAM_MODEL := $(SCAN_DIR)/models/sky130_sram_2kbyte_1rw1r_32x512_8.v

$(SCAN_SRAM_MODEL): $(SCAN_SRAM_KIT_MODEL)
	@mkdir -p $(@D)
	sed -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@
	grep -q 'parameter VERBOSE = 0' $@

SCAN_SIM = $(SCAN_SIMULATOR) sim --top scan_shift_tb --timescale 1ns/1ps -nospecify -DFUNCTIONAL -DUNIT_DELAY= \
    --threads $(SCAN_THREADS) --seed $(SCAN_SEED)

.PHONY: scan-shift
scan-shift: $(SCAN_SRAM_MODEL)
	SCAN_SIM="$(SCAN_SIM)" SCAN_MODELS="$(SCAN_CELL_MODELS) $(SCAN_SRAM_MODEL)" \
	    scripts/scan_shift --netlist $(SCAN_NETLIST) --report $(SCAN_REPORT) --out $(SCAN_DIR) \
	    --seed $(SCAN_SEED) --timeout $(SCAN_TIMEOUT)
