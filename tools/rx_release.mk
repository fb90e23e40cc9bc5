# Receive reset release bench with Poppy and Verilator

RX_RELEASE_DIR := $(BUILD)/rx_release
RX_RELEASE_TOP := rx_release_tb
RX_RELEASE_BENCH := tests/rx_release/rx_release_tb.sv
RX_RELEASE_SEED ?= 1
RX_RELEASE_THREADS ?= 4
RX_RELEASE_TIMEOUT ?= 600
RX_RELEASE_ARGS ?= +period_ns=12.5 +seed=$(RX_RELEASE_SEED)
RX_RELEASE_NETLIST ?=
RX_RELEASE_EXPECT ?= pass
POPPY ?= poppy
VERILATOR ?= verilator
SYNTH ?= gatesyn
EQUIV ?= eqcheck
KIT_REF ?= $(PDK_ROOT)/sky130A/libs.ref

# Sources, packages first
RX_RELEASE_RTL := $(filter %_pkg.sv,$(RTL_SOURCES)) $(filter-out %_pkg.sv,$(RTL_SOURCES))
RX_RELEASE_GATE_CELLS := $(KIT_REF)/sky130_fd_sc_hd/verilog/primitives.v $(KIT_REF)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v

# Quiet copy of the kit's SRAM model
RX_RELEASE_SRAM := $(RX_RELEASE_DIR)/models/sky130_sram_2kbyte_1rw1r_32x512_8.v

$(RX_RELEASE_SRAM): $(KIT_REF)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
	@mkdir -p $(@D)
	sed -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@.new
	grep -q 'parameter VERBOSE = 0' $@.new
	mv $@.new $@

# The RTL needs the clock gate cell's model from tests/models, the netlist takes it from the kit
RX_RELEASE_MODELS = $(RX_RELEASE_SRAM) $(wildcard tests/models/*.sv)

RX_RELEASE_POPPY = $(POPPY) sim --top $(RX_RELEASE_TOP) --timescale 1ns/1ps --seed $(RX_RELEASE_SEED) \
    --threads $(RX_RELEASE_THREADS)

RX_RELEASE_VERILATOR_FLAGS := --binary --timing -j $(RX_RELEASE_THREADS) -Wno-fatal -Wno-lint -Wno-style \
    -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-ZERODLY -Wno-MULTIDRIVEN --timescale 1ns/1ps \
    --top-module $(RX_RELEASE_TOP)

# Verdict of one log: pass only with BENCH PASS as the bench's last line. Verilator's closing report and Poppy's
# count of repeated warnings come after it and are set aside. A run that judged its phases and printed BENCH FAIL
# is a fail, a wall time-out or watchdog a hang, anything else broken.
define rx_release_verdict
verdict() { \
    if [ "$$(grep -v -e '^- ' -e '^poppy: ' $$1 | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$1; then echo pass; \
    elif grep -q '^\[rx_release\] phase 0:' $$1 && grep -q 'BENCH FAIL' $$1; then echo fail; \
    elif [ "$$(cat $$1.rc)" = 124 ] || grep -q 'BENCH FAIL watchdog' $$1; then echo hang; \
    else echo broken; fi; }
endef

# Run the bench in one simulator: label, models, design sources, log file or build folder
define rx_release_poppy
	@mkdir -p $(dir $(4))
	@echo "rx-release: $(1): poppy, log $(4)"
	@start=$$(date +%s.%N); \
	timeout $(RX_RELEASE_TIMEOUT) $(RX_RELEASE_POPPY) $(2) $(3) $(RX_RELEASE_BENCH) $(RX_RELEASE_ARGS) \
	    > $(4) 2>&1 && status=0 || status=$$?; echo $$status > $(4).rc; \
	grep '^\[rx_release\] phase' $(4) | sed 's/^/rx-release: $(1): /' || true; \
	echo "rx-release: $(1): poppy took $$(echo "$$(date +%s.%N) - $$start" | bc | xargs printf '%.1f') s"
endef

define rx_release_verilator
	@mkdir -p $(4)
	@echo "rx-release: $(1): verilator build in $(4)"
	@start=$$(date +%s.%N); \
	$(VERILATOR) $(RX_RELEASE_VERILATOR_FLAGS) -Mdir $(4) $(2) $(3) $(RX_RELEASE_BENCH) > $(4)/build.log 2>&1 \
	    || { tail -n 30 $(4)/build.log; exit 1; }; \
	echo "rx-release: $(1): verilator build took $$(echo "$$(date +%s.%N) - $$start" | bc | xargs printf '%.1f') s"; \
	start=$$(date +%s.%N); \
	timeout $(RX_RELEASE_TIMEOUT) $(4)/V$(RX_RELEASE_TOP) $(RX_RELEASE_ARGS) > $(4)/sim.log 2>&1 \
	    && status=0 || status=$$?; echo $$status > $(4)/sim.log.rc; \
	grep '^\[rx_release\] phase' $(4)/sim.log | sed 's/^/rx-release: $(1): /' || true; \
	echo "rx-release: $(1): verilator run took $$(echo "$$(date +%s.%N) - $$start" | bc | xargs printf '%.1f') s"
endef

.PHONY: rx-release-rtl rx-release-gates rx-release-mutants

# Current RTL, both simulators must pass
rx-release-rtl: $(RX_RELEASE_SRAM)
	$(call rx_release_poppy,rtl,$(RX_RELEASE_MODELS),$(RX_RELEASE_RTL),$(RX_RELEASE_DIR)/rtl/poppy.log)
	$(call rx_release_verilator,rtl,$(RX_RELEASE_MODELS),$(RX_RELEASE_RTL),$(RX_RELEASE_DIR)/rtl/verilator)
	@$(rx_release_verdict); \
	poppy_verdict=$$(verdict $(RX_RELEASE_DIR)/rtl/poppy.log); \
	verilator_verdict=$$(verdict $(RX_RELEASE_DIR)/rtl/verilator/sim.log); \
	echo "rx-release: rtl: poppy $$poppy_verdict, verilator $$verilator_verdict"; \
	[ $$poppy_verdict = pass ] && [ $$verilator_verdict = pass ]

# Routed netlist with the kit's cell models and no timing
# The netlist's ports must match the bench's instance, so they are checked against the RTL's port names first.
RX_RELEASE_PORTS := clk_core rst_core_n clk_rx rst_rx_n clk_reg rst_reg_n lane_data lane_valid usb_data usb_keep \
    usb_ep usb_last usb_valid usb_ready usb_sof reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata scan_en \
    scan_mode scan_in scan_out

rx-release-gates: $(RX_RELEASE_SRAM)
	@if [ -z "$(RX_RELEASE_NETLIST)" ] || [ ! -f "$(RX_RELEASE_NETLIST)" ]; then \
	    echo "rx-release-gates: give RX_RELEASE_NETLIST=path/final.v"; exit 1; fi
	@case "$(RX_RELEASE_EXPECT)" in pass|fail) ;; *) echo "rx-release-gates: RX_RELEASE_EXPECT is pass or fail"; exit 1;; esac
	@mkdir -p $(RX_RELEASE_DIR)/gates
	@awk '/^module $(TOP)[ (]/,/;/' $(RX_RELEASE_NETLIST) | tr -d '\n ' | sed -e 's/^module$(TOP)(//' -e 's/).*//' \
	    | tr ',' '\n' | sort > $(RX_RELEASE_DIR)/gates/ports.txt
	@echo $(RX_RELEASE_PORTS) | tr ' ' '\n' | sort > $(RX_RELEASE_DIR)/gates/ports_expected.txt
	@diff $(RX_RELEASE_DIR)/gates/ports_expected.txt $(RX_RELEASE_DIR)/gates/ports.txt \
	    || { echo "rx-release-gates: the netlist's ports differ from the bench's instance"; exit 1; }
	@echo "rx-release: gates: $(RX_RELEASE_NETLIST) has the RTL's $(words $(RX_RELEASE_PORTS)) ports"
	$(call rx_release_poppy,gates,-nospecify -DFUNCTIONAL -DUNIT_DELAY= $(RX_RELEASE_GATE_CELLS) $(RX_RELEASE_SRAM),$(RX_RELEASE_NETLIST),$(RX_RELEASE_DIR)/gates/poppy.log)
	@$(rx_release_verdict); \
	seen=$$(verdict $(RX_RELEASE_DIR)/gates/poppy.log); \
	grep -m 12 'BENCH FAIL' $(RX_RELEASE_DIR)/gates/poppy.log | sed 's/^/    /' || true; \
	grep 'BENCH FAIL .* errors in' $(RX_RELEASE_DIR)/gates/poppy.log | sed 's/^/    /' || true; \
	echo "rx-release: gates: $$seen, $(RX_RELEASE_EXPECT) expected"; \
	[ $$seen = $(RX_RELEASE_EXPECT) ]

# Mutants of the receiver's reset values
# Each mutant is a copy of rx_lane_align.sv with one sed edit. The pattern that the edit removes must match the
# RTL and be gone from the copy, and the new text must be in it, so that an edit that no longer matches fails the
# target instead of testing a clean copy.
RX_RELEASE_MUTANTS := none state_bit0 state_bit1 state_no_reset tap_inverted tap_no_reset
RX_RELEASE_MUTANT_DIR := $(RX_RELEASE_DIR)/mutants
RX_RELEASE_STATE_RESET := ^\s*state\s*<=\s*DRAIN;
RX_RELEASE_TAP_RESET := ^\s*tap_valid\[1\]\[0\]\s*<=\s*1'b1;

rx_release_edit_state_bit0 := -e "s/$(RX_RELEASE_STATE_RESET)/      state      <= state_t'(DRAIN ^ 2'b01);/"
rx_release_gone_state_bit0 := $(RX_RELEASE_STATE_RESET)
rx_release_new_state_bit0 := state_t'(DRAIN ^ 2'b01);
rx_release_edit_state_bit1 := -e "s/$(RX_RELEASE_STATE_RESET)/      state      <= state_t'(DRAIN ^ 2'b10);/"
rx_release_gone_state_bit1 := $(RX_RELEASE_STATE_RESET)
rx_release_new_state_bit1 := state_t'(DRAIN ^ 2'b10);
rx_release_edit_state_no_reset := -e "/$(RX_RELEASE_STATE_RESET)/d"
rx_release_gone_state_no_reset := $(RX_RELEASE_STATE_RESET)
rx_release_new_state_no_reset := early_lane <= 1'b0;
rx_release_edit_tap_inverted := -e "s/$(RX_RELEASE_TAP_RESET)/      tap_valid[1][0] <= 1'b0;/"
rx_release_gone_tap_inverted := $(RX_RELEASE_TAP_RESET)
rx_release_new_tap_inverted := tap_valid[1][0] <= 1'b0;
rx_release_edit_tap_no_reset := -e "/$(RX_RELEASE_TAP_RESET)/d" \
    -e "s/^(\s*)tap_valid\s*<=\s*'0;/\1tap_valid[0] <= '0;\n\1tap_valid[1][MAX_SKEW:1] <= '0;/"
rx_release_gone_tap_no_reset := $(RX_RELEASE_TAP_RESET)
rx_release_new_tap_no_reset := tap_valid[1][MAX_SKEW:1] <= '0;

RX_RELEASE_MUTANT ?= none
RX_RELEASE_MUTANT_FILE = $(RX_RELEASE_MUTANT_DIR)/$(RX_RELEASE_MUTANT)/rx_lane_align.sv

# Proof of a surviving mutant
# A mutant that the bench does not catch is synthesized beside the unmutated module and compared from reset. One
# that the checker proves equal can't be caught at any port and is listed as equivalent. RX_RELEASE_STRICT=1 fails
# the target on it all the same.
RX_RELEASE_STRICT ?= 0
RX_RELEASE_PROOF_LIB := $(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

define rx_release_prove
prove() { \
    proof=$(RX_RELEASE_MUTANT_DIR)/$(RX_RELEASE_MUTANT)/proof; mkdir -p $$proof/in; \
    cp rtl/rx_lane_align.sv $$proof/in/golden.sv; cp $(RX_RELEASE_MUTANT_FILE) $$proof/in/candidate.sv; \
    cp $(RX_RELEASE_PROOF_LIB) $$proof/in/cells.lib; \
    for design in golden candidate; do \
        $(SYNTH) --top rx_lane_align --lib $$proof/in/cells.lib --threads $(RX_RELEASE_THREADS) --same-polarity \
            -o $$proof/in/$$design.v $$proof/in/$$design.sv > $$proof/synth_$$design.log 2>&1 || return 2; \
    done; \
    ( cd $$proof && $(EQUIV) in/golden.v in/candidate.v --top rx_lane_align --lib in/cells.lib --mode reset \
        --reset rst_n=0 --reset-cycles 1 --clock clk --threads $(RX_RELEASE_THREADS) --wall 300 \
        --report report.json --log eqcheck.log > eqcheck.out 2>&1 ); }
endef

rx-release-mutants: $(RX_RELEASE_SRAM)
	@mkdir -p $(RX_RELEASE_MUTANT_DIR)
	@rm -f $(RX_RELEASE_MUTANT_DIR)/table.txt
	@for mutant in $(RX_RELEASE_MUTANTS); do \
	    $(MAKE) --no-print-directory rx-release-mutant RX_RELEASE_MUTANT=$$mutant || exit 1; \
	done
	@echo "rx-release: mutant          verdict"
	@sed 's/^/rx-release: /' $(RX_RELEASE_MUTANT_DIR)/table.txt
	@! grep -q 'SURVIVED\|BROKEN' $(RX_RELEASE_MUTANT_DIR)/table.txt

.PHONY: rx-release-mutant
rx-release-mutant: $(RX_RELEASE_SRAM)
	@mkdir -p $(dir $(RX_RELEASE_MUTANT_FILE))
	@echo "rx-release: mutant $(RX_RELEASE_MUTANT): edit a copy of rtl/rx_lane_align.sv"
	@if [ "$(RX_RELEASE_MUTANT)" = none ]; then cp rtl/rx_lane_align.sv $(RX_RELEASE_MUTANT_FILE); exit 0; fi; \
	grep -qE "$(rx_release_gone_$(RX_RELEASE_MUTANT))" rtl/rx_lane_align.sv \
	    || { echo "rx-release: mutant $(RX_RELEASE_MUTANT): its pattern matches nothing in rtl/rx_lane_align.sv"; exit 1; }; \
	sed -E $(rx_release_edit_$(RX_RELEASE_MUTANT)) rtl/rx_lane_align.sv > $(RX_RELEASE_MUTANT_FILE); \
	if grep -qE "$(rx_release_gone_$(RX_RELEASE_MUTANT))" $(RX_RELEASE_MUTANT_FILE) || \
	    ! grep -qF "$(rx_release_new_$(RX_RELEASE_MUTANT))" $(RX_RELEASE_MUTANT_FILE); then \
	    echo "rx-release: mutant $(RX_RELEASE_MUTANT): the edit did not take"; exit 1; fi; \
	diff rtl/rx_lane_align.sv $(RX_RELEASE_MUTANT_FILE) | sed 's/^/    /' || true
	$(call rx_release_verilator,mutant $(RX_RELEASE_MUTANT),$(RX_RELEASE_MODELS),$(patsubst rtl/rx_lane_align.sv,$(RX_RELEASE_MUTANT_FILE),$(RX_RELEASE_RTL)),$(RX_RELEASE_MUTANT_DIR)/$(RX_RELEASE_MUTANT)/verilator)
	@$(rx_release_verdict); $(rx_release_prove); \
	log=$(RX_RELEASE_MUTANT_DIR)/$(RX_RELEASE_MUTANT)/verilator/sim.log; \
	seen=$$(verdict $$log); \
	if [ "$(RX_RELEASE_MUTANT)" = none ]; then \
	    if [ $$seen = pass ]; then result="passed"; else result="BROKEN, the unmutated copy gave $$seen"; fi; \
	elif [ $$seen = fail ]; then result="caught: $$(grep -m 1 'BENCH FAIL' $$log | cut -c 12-140)"; \
	elif [ $$seen = hang ]; then result="caught, the bench hung"; \
	elif [ $$seen = broken ]; then result="BROKEN, no verdict, see $$log"; \
	else \
	    echo "rx-release: mutant $(RX_RELEASE_MUTANT): survived, compare it with the RTL from reset"; \
	    prove && status=0 || status=$$?; \
	    if [ $$status = 0 ] && [ $(RX_RELEASE_STRICT) = 0 ]; then result="equivalent, proved equal to the RTL from reset"; \
	    elif [ $$status = 0 ]; then result="SURVIVED, proved equal to the RTL from reset"; \
	    else result="SURVIVED, not proved equal (exit $$status)"; fi; \
	fi; \
	printf '%-16s %s\n' $(RX_RELEASE_MUTANT) "$$result" | tee -a $(RX_RELEASE_MUTANT_DIR)/table.txt
