# Chip trial: synthesis to GDS and sign-off of the top around the hardened block

CHIP_TRIAL_TOP := chip_trial
CHIP_TRIAL_DIR ?= $(BUILD)/trial
TRIAL_BLOCK_VIEWS ?= $(BUILD)/views
TRIAL_BLOCK_REPORT ?= $(BUILD)/signoff/csi_agg/report.json
CHIP_TRIAL_THREADS := 4
CHIP_TRIAL_EXTRACTOR := openroad
CHIP_TRIAL_SYNTH_DIR := $(CHIP_TRIAL_DIR)/synth
CHIP_TRIAL_PNR_DIR := $(CHIP_TRIAL_DIR)/pnr
CHIP_TRIAL_NETLIST := $(CHIP_TRIAL_SYNTH_DIR)/$(CHIP_TRIAL_TOP).v
CHIP_TRIAL_SOURCES := rtl/csi_agg_pkg.sv rtl/reset_sync.sv trial/rtl/chip_trial.sv
CHIP_TRIAL_SDC_FUNC := trial/constraints/func.sdc
CHIP_TRIAL_SDC_FILES := $(sort $(wildcard trial/constraints/*.sdc))
CHIP_TRIAL_BLOCK_FILES := $(TRIAL_BLOCK_VIEWS)/csi_agg.lef $(TRIAL_BLOCK_VIEWS)/csi_agg_modes_ss_100C_1v60.lib \
    $(TRIAL_BLOCK_VIEWS)/csi_agg_modes_ff_n40C_1v95.lib
CHIP_TRIAL_COMMON := trial/flow/settings.tcl trial/flow/common.tcl
CHIP_TRIAL_PICTURE := $(CHIP_TRIAL_PNR_DIR)/$(CHIP_TRIAL_TOP).png
CHIP_TRIAL_SIGNOFF_DIR ?= $(BUILD)/signoff/$(CHIP_TRIAL_TOP)
CHIP_TRIAL_SIGNOFF_OPTIONS ?=

# Content stamps of each step
STAMP_INPUTS_trial_rtl = $(CHIP_TRIAL_SOURCES)
STAMP_WORDS_trial_rtl = $(CHIP_TRIAL_TOP)
STAMP_INPUTS_trial_synth = tools/trial_synth.tcl $(CHIP_TRIAL_SDC_FILES) $(CHIP_TRIAL_BLOCK_FILES)
STAMP_INPUTS_trial_floorplan = trial/flow/floorplan.tcl $(CHIP_TRIAL_COMMON) $(CHIP_TRIAL_NETLIST) $(CHIP_TRIAL_SDC_FILES) \
    $(CHIP_TRIAL_BLOCK_FILES)
STAMP_INPUTS_trial_pdn = trial/flow/pdn.tcl $(CHIP_TRIAL_COMMON)
STAMP_INPUTS_trial_place = trial/flow/place.tcl $(CHIP_TRIAL_COMMON)
STAMP_INPUTS_trial_cts = trial/flow/cts.tcl $(CHIP_TRIAL_COMMON)
STAMP_INPUTS_trial_grt = trial/flow/grt.tcl $(CHIP_TRIAL_COMMON)
STAMP_INPUTS_trial_drt = trial/flow/drt.tcl trial/flow/rcx.tcl $(CHIP_TRIAL_COMMON)
STAMP_INPUTS_trial_finish = trial/flow/finish.tcl trial/flow/rcx.tcl $(CHIP_TRIAL_COMMON)
$(CHIP_TRIAL_PNR_DIR)/.stamps/trial_floorplan.sha256: | $(CHIP_TRIAL_NETLIST)

# Synthesis with the block as its slow model
$(CHIP_TRIAL_NETLIST): $(CHIP_TRIAL_SYNTH_DIR)/.stamps/trial_rtl.sha256 $(CHIP_TRIAL_SYNTH_DIR)/.stamps/trial_synth.sha256 $(TECH_OUTPUTS)
	@mkdir -p $(CHIP_TRIAL_SYNTH_DIR)
	@echo "trial: synthesis"
	TIMEFORMAT="trial synthesis: %R s wall"; time (SYNTH_TOP=$(CHIP_TRIAL_TOP) SYNTH_OUT=$(CHIP_TRIAL_SYNTH_DIR) TECH_DIR=$(TECH_DIR) \
	    TRIAL_BLOCK_VIEWS=$(TRIAL_BLOCK_VIEWS) SYNTH_SDC=$(CHIP_TRIAL_SDC_FUNC) SYNTH_SOURCES="$(CHIP_TRIAL_SOURCES)" \
	    $(SYNTH) --run-record $(CHIP_TRIAL_SYNTH_DIR)/run_record.txt tools/trial_synth.tcl 2>&1 | tee $(CHIP_TRIAL_SYNTH_DIR)/synth.log)
	grep -E 'FLOW-04[0-2]|PROOF-001' $(CHIP_TRIAL_SYNTH_DIR)/synth.log > $(CHIP_TRIAL_SYNTH_DIR)/summary.txt || true

# Layout stages, each from the database of the one before
CHIP_TRIAL_LAYOUT_ENV = NETLIST=$(CHIP_TRIAL_NETLIST) SDC_FILE=$(CHIP_TRIAL_SDC_FUNC) TECH_DIR=$(TECH_DIR) PNR_DIR=$(CHIP_TRIAL_PNR_DIR) \
    TRIAL_BLOCK_VIEWS=$(TRIAL_BLOCK_VIEWS) TRIAL_BLOCK_REPORT=$(TRIAL_BLOCK_REPORT) NUM_CORES=$(CHIP_TRIAL_THREADS) \
    RCX_EXTRACTOR=$(CHIP_TRIAL_EXTRACTOR)

define chip_trial_stage
	@mkdir -p $(CHIP_TRIAL_PNR_DIR)/logs
	@echo "trial: $(1)"
	TIMEFORMAT="trial $(1): %R s wall"; time ($(CHIP_TRIAL_LAYOUT_ENV) \
	    $(LAYOUT) -threads $(CHIP_TRIAL_THREADS) -no_splash -exit trial/flow/$(1).tcl 2>&1 | tee $(CHIP_TRIAL_PNR_DIR)/logs/$(1).log)
endef

$(CHIP_TRIAL_PNR_DIR)/1_floorplan.odb: $(CHIP_TRIAL_PNR_DIR)/.stamps/trial_floorplan.sha256
	$(call chip_trial_stage,floorplan)

$(CHIP_TRIAL_PNR_DIR)/2_pdn.odb: $(CHIP_TRIAL_PNR_DIR)/1_floorplan.odb $(CHIP_TRIAL_PNR_DIR)/.stamps/trial_pdn.sha256
	$(call chip_trial_stage,pdn)

$(CHIP_TRIAL_PNR_DIR)/3_place.odb: $(CHIP_TRIAL_PNR_DIR)/2_pdn.odb $(CHIP_TRIAL_PNR_DIR)/.stamps/trial_place.sha256
	$(call chip_trial_stage,place)

$(CHIP_TRIAL_PNR_DIR)/4_cts.odb: $(CHIP_TRIAL_PNR_DIR)/3_place.odb $(CHIP_TRIAL_PNR_DIR)/.stamps/trial_cts.sha256
	$(call chip_trial_stage,cts)

$(CHIP_TRIAL_PNR_DIR)/5_grt.odb: $(CHIP_TRIAL_PNR_DIR)/4_cts.odb $(CHIP_TRIAL_PNR_DIR)/.stamps/trial_grt.sha256
	$(call chip_trial_stage,grt)

$(CHIP_TRIAL_PNR_DIR)/6_route.odb: $(CHIP_TRIAL_PNR_DIR)/5_grt.odb $(CHIP_TRIAL_PNR_DIR)/.stamps/trial_drt.sha256
	$(call chip_trial_stage,drt)

$(CHIP_TRIAL_PNR_DIR)/final.def $(CHIP_TRIAL_PNR_DIR)/final.v &: $(CHIP_TRIAL_PNR_DIR)/6_route.odb $(CHIP_TRIAL_PNR_DIR)/.stamps/trial_finish.sha256
	$(call chip_trial_stage,finish)

# GDS with the kit's cells and the block's own layout, which holds its SRAMs
CHIP_TRIAL_GDS_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
    $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(TRIAL_BLOCK_VIEWS)/csi_agg.lef
CHIP_TRIAL_GDS_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(TRIAL_BLOCK_VIEWS)/csi_agg.gds
$(CHIP_TRIAL_PNR_DIR)/final.gds: $(CHIP_TRIAL_PNR_DIR)/final.def trial/flow/gds.py $(TRIAL_BLOCK_VIEWS)/csi_agg.gds
	@echo "trial: gds"
	TIMEFORMAT="trial gds: %R s wall"; time (QT_QPA_PLATFORM=offscreen $(PYTHON) trial/flow/gds.py --def $< \
	    --top $(CHIP_TRIAL_TOP) --lyt $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt $(addprefix --lef ,$(CHIP_TRIAL_GDS_LEFS)) \
	    $(addprefix --gds ,$(CHIP_TRIAL_GDS_CELLS)) --out $@)

# Picture of the routed layout
$(CHIP_TRIAL_PICTURE): $(CHIP_TRIAL_PNR_DIR)/final.def trial/flow/picture.tcl $(CHIP_TRIAL_COMMON)
	PICTURE_DEF=$< PICTURE_PNG=$@ PNR_DIR=$(CHIP_TRIAL_PNR_DIR) TRIAL_BLOCK_VIEWS=$(TRIAL_BLOCK_VIEWS) \
	    QT_QPA_PLATFORM=offscreen $(VIEWER) -no_splash -exit trial/flow/picture.tcl

# Chip bus across the block, with a copy whose first bus net has its met5 wires on met4, which must fail
CHIP_TRIAL_CHECK_BUS = $(PYTHON) trial/flow/check_bus.py --lef $(TRIAL_BLOCK_VIEWS)/csi_agg.lef --instance u_csi_agg \
    --nets 'chip_bus_wire_*' --count 16
$(CHIP_TRIAL_PNR_DIR)/check_bus.passed: $(CHIP_TRIAL_PNR_DIR)/final.def trial/flow/check_bus.py
	rm -f $@
	@echo "check: the chip bus crosses the block on met5 alone"
	$(CHIP_TRIAL_CHECK_BUS) --def $<
	@echo "check: a bus net on met4 over the block must fail"
	mkdir -p $(CHIP_TRIAL_PNR_DIR)/check_broken
	awk '/^ *- chip_bus_wire_0 /{net=1} net{gsub(/ met5 \(/, " met4 (")} net && /;$$/{net=0} {print}' \
	    $< > $(CHIP_TRIAL_PNR_DIR)/check_broken/bus_on_met4.def
	! cmp -s $< $(CHIP_TRIAL_PNR_DIR)/check_broken/bus_on_met4.def
	if $(CHIP_TRIAL_CHECK_BUS) --def $(CHIP_TRIAL_PNR_DIR)/check_broken/bus_on_met4.def > $(CHIP_TRIAL_PNR_DIR)/logs/check_bus_broken.log; then \
	    echo "check: check_bus passed a bus net on met4 over the block"; exit 1; fi
	grep 'FAIL chip_bus_wire_0: met4 wire' $(CHIP_TRIAL_PNR_DIR)/logs/check_bus_broken.log
	touch $@

.PHONY: trial trial-synth trial-floorplan trial-place trial-cts trial-route trial-finish trial-gds trial-picture \
    trial-check-bus trial-signoff trial-clean
trial: $(CHIP_TRIAL_PNR_DIR)/final.gds $(CHIP_TRIAL_PICTURE) $(CHIP_TRIAL_PNR_DIR)/check_bus.passed
	@cat $(CHIP_TRIAL_PNR_DIR)/reports/*.timing.rpt | grep -h '^[0-9a-z_]*: .* setup WNS' || true
trial-synth: $(CHIP_TRIAL_NETLIST)
trial-floorplan: $(CHIP_TRIAL_PNR_DIR)/2_pdn.odb
trial-place: $(CHIP_TRIAL_PNR_DIR)/3_place.odb
trial-cts: $(CHIP_TRIAL_PNR_DIR)/4_cts.odb
trial-route: $(CHIP_TRIAL_PNR_DIR)/6_route.odb
trial-finish: $(CHIP_TRIAL_PNR_DIR)/final.def
trial-gds: $(CHIP_TRIAL_PNR_DIR)/final.gds
trial-picture: $(CHIP_TRIAL_PICTURE)
trial-check-bus: $(CHIP_TRIAL_PNR_DIR)/check_bus.passed

# Sign-off of the trial, reading the block's views and its own sign-off run from where this build keeps them
trial-signoff: trial
	TIMEFORMAT="trial sign-off: %R s wall"; time $(SIGNOFF) run signoff/chip_trial.toml -j $(CHIP_TRIAL_THREADS) -D trial=$(CHIP_TRIAL_DIR) \
	    -D views=$(TRIAL_BLOCK_VIEWS) -D tech=$(TECH_DIR) -D block_report=$(TRIAL_BLOCK_REPORT) \
	    --out $(CHIP_TRIAL_SIGNOFF_DIR) $(CHIP_TRIAL_SIGNOFF_OPTIONS)

trial-clean:
	rm -rf $(CHIP_TRIAL_SYNTH_DIR) $(CHIP_TRIAL_PNR_DIR)
