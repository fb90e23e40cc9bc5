# Synthesis, technology set-up and equivalence

SYNTH := gatesyn
EQUIV := eqcheck
TIMER := sta
TCLSH := tclsh
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 600
EQUIV_HINTS ?= $(SYNTH_DIR)/hints
SLOW_LIB := $(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_LIB := $(TECH_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
STAMP_INPUTS_script = tools/synth.tcl
STAMP_INPUTS_equiv = tools/eqcheck/job.yaml.in tools/eqcheck/remove_port.tcl $(EQUIV_NETLIST) \
    $(wildcard $(EQUIV_HINTS)/*)

# Technology set-up
$(TECH_OUTPUTS) &: $(TECH_DIR)/.stamps/tech.sha256
	$(TCLSH) flow/tech/dont_use.tcl $(TECH_DIR)
	$(TCLSH) flow/tech/clock_cells.tcl $(TECH_DIR)
	$(TCLSH) flow/tech/layer_rc.tcl $(TECH_DIR)
	$(TCLSH) flow/tech/sram_views.tcl $(TECH_DIR)

# Synthesis
$(SYNTH_NETLIST): $(SYNTH_DIR)/.stamps/rtl.sha256 $(SYNTH_DIR)/.stamps/sdc.sha256 $(SYNTH_DIR)/.stamps/script.sha256 $(TECH_OUTPUTS)
	@if [ -z "$(SYNTH_RTL)" ]; then echo "synth: no RTL sources"; exit 1; fi
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(SYNTH_DIR) TECH_DIR=$(TECH_DIR) SYNTH_SDC=$(SDC_FUNC) \
	SYNTH_SOURCES="$(SYNTH_RTL)" \
	    $(SYNTH) --run-record $(SYNTH_DIR)/run_record.txt tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log
	grep -E 'FLOW-04[0-2]|PROOF-001' $(SYNTH_DIR)/synth.log > $(SYNTH_DIR)/summary.txt || true

# Cell count
$(CELL_COUNT): $(SYNTH_NETLIST) flow/synth/cell_count.tcl
	TOP=$(TOP) NETLIST=$(SYNTH_NETLIST) SDC=$(SDC_FUNC) LIBS="$(SLOW_LIB) $(SRAM_LIB)" \
	    $(TIMER) -no_init -no_splash -exit flow/synth/cell_count.tcl 2>&1 | tee $@.log
	mv $(SYNTH_DIR)/cell_count.new $@

# Equivalence
# The checker refuses inputs in its working folder and paths through a link, so it runs in the real folder with
# its inputs one level below.
# The job holds scan_en and scan_mode at 0, because scan_mode routes the reset pins around the synchronizers. It
# takes an x of the reference as any value, because the packetizer reads its five-entry skid buffer with a 3-bit
# pointer. The checker allows that only with free registers, which also lets the unread register bits that
# synthesis removes (the queue's tail fields among them) go without a partner.
$(EQUIV_DIR)/passed: $(EQUIV_DIR)/.stamps/rtl.sha256 $(EQUIV_DIR)/.stamps/equiv.sha256 $(TECH_OUTPUTS)
	rm -rf $(EQUIV_DIR)/in $(EQUIV_DIR)/passed
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top $(TOP) --lib $(SLOW_LIB) --lib $(SRAM_LIB) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(SYNTH_RTL)
	$(TCLSH) tools/eqcheck/remove_port.tcl $(EQUIV_NETLIST) $(TOP) scan_out $(EQUIV_DIR)/in/net.v
	@if [ ! -f $(EQUIV_HINTS)/hints.lec ]; then echo "equiv: no hints in $(EQUIV_HINTS), run make synth"; exit 1; fi
	cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/in/hints
	sed -e 's|@TOP@|$(TOP)|g' -e "s|@SLOW_LIB@|$$(realpath $(SLOW_LIB))|" -e "s|@SRAM_LIB@|$$(realpath $(SRAM_LIB))|" \
	    -e 's|@WALL@|$(EQUIV_WALL_S)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' tools/eqcheck/job.yaml.in > $(EQUIV_DIR)/in/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && $(EQUIV) --config in/job.yaml 2>&1 | tee equiv.log
	grep -q 'Verdict: EQUIVALENT (exit 0)' $(EQUIV_DIR)/equiv.log
	touch $@

# Broken netlist
# The passing job is run again on a copy of its netlist with one gate changed, and must end as not equivalent.
EQUIV_BROKEN_DIR := $(EQUIV_DIR)/broken
$(EQUIV_DIR)/broken.failed: $(EQUIV_DIR)/passed tools/eqcheck/break_gate.tcl
	rm -rf $(EQUIV_BROKEN_DIR) $@
	mkdir -p $(EQUIV_BROKEN_DIR)
	cp -r $(EQUIV_DIR)/in $(EQUIV_BROKEN_DIR)/in
	$(TCLSH) tools/eqcheck/break_gate.tcl $(EQUIV_DIR)/in/net.v $(EQUIV_BROKEN_DIR)/in/net.v
	status=0; (cd "$$(realpath $(EQUIV_BROKEN_DIR))" && $(EQUIV) --config in/job.yaml 2>&1 | tee equiv.log) || status=$$?; \
	    echo "equiv-broken: the checker ended with exit $$status on the broken copy"; test $$status -eq 1
	grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(EQUIV_BROKEN_DIR)/equiv.log
	touch $@

.PHONY: equiv-broken
equiv-broken: $(EQUIV_DIR)/broken.failed

# Placed netlist against the synthesized one
# The placement stage copies wide clock gates, and a copy has no partner among the RTL's
# registers, so the job that starts from the RTL finds no relation with free registers.
# This job pairs the placed netlist's registers with the synthesized netlist's by name,
# takes a copy of a gate to power up as its original does, and must also fail on a copy
# of the placed netlist with one gate changed. With make equiv it proves the placed
# netlist equal to the RTL. On the broken copy the checker names the points that differ
# but ends with no answer (exit 2), because the copies have no partner to pair with.
EQUIV_PLACED_NETLIST ?= $(PNR_DIR)/5_stitch.v
EQUIV_PLACED_DIR ?= $(BUILD)/syn/equiv_placed
.PHONY: equiv-placed
equiv-placed: $(SYNTH_NETLIST) $(EQUIV_PLACED_NETLIST) tools/eqcheck/placed.yaml.in tools/eqcheck/break_gate.tcl $(TECH_OUTPUTS)
	rm -rf $(EQUIV_PLACED_DIR)
	mkdir -p $(EQUIV_PLACED_DIR)/in $(EQUIV_PLACED_DIR)/broken/in
	$(TCLSH) tools/eqcheck/remove_port.tcl $(SYNTH_NETLIST) $(TOP) scan_out $(EQUIV_PLACED_DIR)/in/synth.v
	$(TCLSH) tools/eqcheck/remove_port.tcl $(EQUIV_PLACED_NETLIST) $(TOP) scan_out $(EQUIV_PLACED_DIR)/in/net.v
	sed -e 's|@TOP@|$(TOP)|g' -e "s|@SLOW_LIB@|$$(realpath $(SLOW_LIB))|" -e "s|@SRAM_LIB@|$$(realpath $(SRAM_LIB))|" \
	    -e 's|@WALL@|$(EQUIV_WALL_S)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' tools/eqcheck/placed.yaml.in > $(EQUIV_PLACED_DIR)/in/job.yaml
	cd "$$(realpath $(EQUIV_PLACED_DIR))" && $(EQUIV) --config in/job.yaml 2>&1 | tee equiv.log
	grep -q 'Verdict: EQUIVALENT (exit 0)' $(EQUIV_PLACED_DIR)/equiv.log
	cp $(EQUIV_PLACED_DIR)/in/synth.v $(EQUIV_PLACED_DIR)/in/job.yaml $(EQUIV_PLACED_DIR)/broken/in/
	$(TCLSH) tools/eqcheck/break_gate.tcl $(EQUIV_PLACED_DIR)/in/net.v $(EQUIV_PLACED_DIR)/broken/in/net.v
	status=0; (cd "$$(realpath $(EQUIV_PLACED_DIR)/broken)" && $(EQUIV) --config in/job.yaml 2>&1 | tee equiv.log) || status=$$?; \
	    echo "equiv-placed: the checker ended with exit $$status on the broken copy"; test $$status -ne 0
	grep 'diagnosis: points that differ' $(EQUIV_PLACED_DIR)/broken/equiv.log
	touch $(EQUIV_PLACED_DIR)/passed
