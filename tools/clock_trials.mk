# Clock tree trials on the detailed placement
# Each trial rebuilds the trees of 6_detail.odb in a folder of its own and reports the
# core clock's insertion; run 11 records the results.

TRIAL_DIR ?= $(BUILD)/clock_trials
TRIAL_SEED ?= $(BUILD)/pnr/6_detail.odb
TRIALS := stock clone_gates clone_gates_icg4 clone_no_insertion_delay clone_skew_600ps clone_skew_600ps_no_insertion \
    strong_read_parents clone_strong_read_parents gate_leaves gate_leaves_wide hand_tree hand_trunk \
    no_read_parents drop_root gate_fences

trial_stock :=
trial_clone_gates := CTS_EXTRA=-clone_clock_gates
trial_clone_gates_icg4 := CTS_EXTRA=-clone_clock_gates ICG_UPSIZE=sky130_fd_sc_hd__sdlclkp_4
trial_clone_no_insertion_delay := "CTS_EXTRA=-clone_clock_gates -no_insertion_delay"
trial_clone_skew_600ps := "CTS_EXTRA=-clone_clock_gates -max_skew 0.6"
trial_clone_skew_600ps_no_insertion := "CTS_EXTRA=-clone_clock_gates -max_skew 0.6 -no_insertion_delay"
trial_strong_read_parents := READ_CELL=sky130_fd_sc_hd__clkbuf_16 READ_DONT_TOUCH=1
trial_clone_strong_read_parents := CTS_EXTRA=-clone_clock_gates READ_CELL=sky130_fd_sc_hd__clkbuf_16 READ_DONT_TOUCH=1
trial_gate_leaves := READ_CELL=sky130_fd_sc_hd__clkbuf_16 READ_DONT_TOUCH=1 GATE_PREBUILD=1
trial_gate_leaves_wide := READ_CELL=sky130_fd_sc_hd__clkbuf_16 READ_DONT_TOUCH=1 GATE_PREBUILD=1 GATE_SPAN=300 GATE_LEAF_SIZE=24
trial_no_read_parents := READ_PARENTS=0
trial_drop_root := DROP_ROOT=1
trial_gate_fences := CLOCK_GATE_FENCE_SPAN=150
trial_script = $(if $(filter hand_tree,$(1)),hand_tree,$(if $(filter hand_trunk,$(1)),trunk,builder))

# The fence trial places again from the power grid stage, with the flow's own stage scripts
$(TRIAL_DIR)/gate_fences/cts.log: $(BUILD)/pnr/3_pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/detail_place.tcl scripts/clock_trials/builder.tcl
	@mkdir -p $(TRIAL_DIR)/gate_fences/reports
	cp $(BUILD)/pnr/3_pdn.odb $(TRIAL_DIR)/gate_fences/3_pdn.odb
	for stage in place scan_stitch detail_place; do \
	    env $(trial_gate_fences) PNR_DIR=$(TRIAL_DIR)/gate_fences SDC_FILE=$(SDC_FUNC) TECH_DIR=$(TECH_DIR) NUM_CORES=$(LAYOUT_THREADS) \
	        $(LAYOUT) -threads $(LAYOUT_THREADS) -no_splash -exit flow/$$stage.tcl > $(TRIAL_DIR)/gate_fences/$$stage.log 2>&1 || exit 1; \
	done
	-env $(trial_gate_fences) PNR_DIR=$(TRIAL_DIR)/gate_fences SDC_FILE=$(SDC_FUNC) TECH_DIR=$(TECH_DIR) NUM_CORES=$(LAYOUT_THREADS) \
	    $(LAYOUT) -threads $(LAYOUT_THREADS) -no_splash -exit scripts/clock_trials/builder.tcl > $@.part 2>&1
	mv $@.part $@
	@grep -h '^7_cts: clk_core' $@ || { echo "trial gate_fences: no clock report"; exit 1; }

$(TRIAL_DIR)/%/cts.log: $(TRIAL_SEED) scripts/clock_trials/builder.tcl scripts/clock_trials/hand_tree.tcl scripts/clock_trials/trunk.tcl
	@mkdir -p $(TRIAL_DIR)/$*/reports
	cp $(TRIAL_SEED) $(TRIAL_DIR)/$*/6_detail.odb
	-env $(trial_$*) PNR_DIR=$(TRIAL_DIR)/$* SDC_FILE=$(SDC_FUNC) TECH_DIR=$(TECH_DIR) NUM_CORES=$(LAYOUT_THREADS) \
	    $(LAYOUT) -threads $(LAYOUT_THREADS) -no_splash -exit scripts/clock_trials/$(call trial_script,$*).tcl > $@.part 2>&1
	mv $@.part $@
	@grep -h '^7_cts: clk_core' $@ || { echo "trial $*: no clock report"; exit 1; }

.PHONY: clock-trials
clock-trials: $(foreach trial,$(TRIALS),$(TRIAL_DIR)/$(trial)/cts.log)
	@for trial in $(TRIALS); do printf '%-32s ' $$trial; grep -h '^7_cts: clk_core' $(TRIAL_DIR)/$$trial/cts.log; done

# Clock tree trials on the flow's own stages
# Each places again from the power grid stage with the flow's scripts and the trial's settings,
# and builds the tree with flow/cts.tcl. The scripted tree and the builder's each build on the
# flow's placement and on one a density step denser, and release 1.1's tree on its own gate
# copies; run 25 records the results. A trial's tree stage may miss its margin, and the trial
# keeps its clock report.
FLOW_TRIALS := script script_dense builder builder_dense release_1_1
flow_trial_script :=
flow_trial_script_dense := PLACE_DENSITY=0.62
flow_trial_builder := CTS_STRUCTURE=builder
flow_trial_builder_dense := CTS_STRUCTURE=builder PLACE_DENSITY=0.62
flow_trial_release_1_1 := CTS_STRUCTURE=builder CLOCK_GATE_CLONE_SPAN=150 CLOCK_GATE_CLONE_MAX_SINKS=24

$(TRIAL_DIR)/flow_%/cts.log: $(BUILD)/pnr/3_pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/detail_place.tcl flow/cts.tcl \
    flow/clock_tree.tcl flow/clock_plan.py scripts/clock_report.tcl $(LAYOUT_COMMON)
	@mkdir -p $(TRIAL_DIR)/flow_$*/reports
	cp $(BUILD)/pnr/3_pdn.odb $(TRIAL_DIR)/flow_$*/3_pdn.odb
	for stage in place scan_stitch detail_place; do \
	    env $(flow_trial_$*) NETLIST=$(PNR_NETLIST) PNR_DIR=$(TRIAL_DIR)/flow_$* SDC_FILE=$(SDC_FUNC) TECH_DIR=$(TECH_DIR) \
	        NUM_CORES=$(LAYOUT_THREADS) $(LAYOUT) -threads $(LAYOUT_THREADS) -no_splash -exit flow/$$stage.tcl \
	        > $(TRIAL_DIR)/flow_$*/$$stage.log 2>&1 || { tail -n 20 $(TRIAL_DIR)/flow_$*/$$stage.log; exit 1; }; \
	done
	-env $(flow_trial_$*) NETLIST=$(PNR_NETLIST) PNR_DIR=$(TRIAL_DIR)/flow_$* SDC_FILE=$(SDC_FUNC) TECH_DIR=$(TECH_DIR) \
	    NUM_CORES=$(LAYOUT_THREADS) $(LAYOUT) -threads $(LAYOUT_THREADS) -no_splash -exit flow/cts.tcl > $@.part 2>&1
	mv $@.part $@
	@grep -h '^7_cts: clk_core' $@ || { echo "trial $*: no clock report"; exit 1; }

.PHONY: clock-trials-flow
clock-trials-flow: $(foreach trial,$(FLOW_TRIALS),$(TRIAL_DIR)/flow_$(trial)/cts.log)
	@for trial in $(FLOW_TRIALS); do printf '%-16s ' $$trial; grep -h '^7_cts: clk_core' $(TRIAL_DIR)/flow_$$trial/cts.log; done
