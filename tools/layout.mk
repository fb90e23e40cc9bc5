# Layout stages, floorplan to detailed placement

LAYOUT := laypnr
LAYOUT_THREADS ?= 4
VIEWER := openroad
PYTHON ?= python3
PNR_DIR ?= $(BUILD)/pnr
PNR_NETLIST ?= $(SYNTH_NETLIST)
PNR_SDC ?= $(SDC_FUNC)
LAYOUT_COMMON := flow/settings.tcl flow/lib.tcl
LAYOUT_PICTURE := $(PNR_DIR)/$(TOP)_placed.png

# Each stage's stamp holds the hash of its script and settings
STAMP_INPUTS_floorplan = flow/floorplan.tcl $(LAYOUT_COMMON) $(PNR_NETLIST) $(SDC_FILES) $(TECH_OUTPUTS)
STAMP_INPUTS_scan_insert = flow/scan_insert.tcl $(LAYOUT_COMMON)
STAMP_INPUTS_pdn = flow/pdn.tcl $(LAYOUT_COMMON)
STAMP_INPUTS_place = flow/place.tcl $(LAYOUT_COMMON) $(SDC_FILES)
STAMP_INPUTS_scan_stitch = flow/scan_stitch.tcl $(LAYOUT_COMMON)
STAMP_INPUTS_detail_place = flow/detail_place.tcl $(LAYOUT_COMMON)
$(PNR_DIR)/.stamps/floorplan.sha256: | $(PNR_NETLIST) $(TECH_OUTPUTS)

LAYOUT_ENV = NETLIST=$(PNR_NETLIST) SDC_FILE=$(PNR_SDC) TECH_DIR=$(TECH_DIR) PNR_DIR=$(PNR_DIR) \
    NUM_CORES=$(LAYOUT_THREADS)

# Run one stage and keep its log
define run_layout_stage
	@mkdir -p $(PNR_DIR)/logs
	@echo "layout: $(1)"
	TIMEFORMAT="$(1): %R s wall"; time ($(LAYOUT_ENV) \
	    $(LAYOUT) -threads $(LAYOUT_THREADS) -no_splash -exit flow/$(1).tcl 2>&1 | tee $(PNR_DIR)/logs/$(1).log)
endef

$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/.stamps/floorplan.sha256
	$(call run_layout_stage,floorplan)

$(PNR_DIR)/2_scan.odb: $(PNR_DIR)/1_floorplan.odb $(PNR_DIR)/.stamps/scan_insert.sha256
	$(call run_layout_stage,scan_insert)

$(PNR_DIR)/3_pdn.odb: $(PNR_DIR)/2_scan.odb $(PNR_DIR)/.stamps/pdn.sha256
	$(call run_layout_stage,pdn)

$(PNR_DIR)/4_place.odb $(PNR_DIR)/4_place.def &: $(PNR_DIR)/3_pdn.odb $(PNR_DIR)/.stamps/place.sha256
	$(call run_layout_stage,place)

$(PNR_DIR)/5_stitch.odb $(PNR_DIR)/5_stitch.def $(PNR_DIR)/5_stitch.v &: $(PNR_DIR)/4_place.odb $(PNR_DIR)/.stamps/scan_stitch.sha256
	$(call run_layout_stage,scan_stitch)

$(PNR_DIR)/6_detail.odb $(PNR_DIR)/6_detail.def $(PNR_DIR)/6_detail.v &: $(PNR_DIR)/5_stitch.odb $(PNR_DIR)/.stamps/detail_place.sha256
	$(call run_layout_stage,detail_place)

# Picture of the placed layout
# The router's databases use their own schema, so the viewer reads the DEF.
$(LAYOUT_PICTURE): $(PNR_DIR)/6_detail.def flow/picture.tcl $(LAYOUT_COMMON)
	PICTURE_DEF=$< PICTURE_PNG=$@ TECH_DIR=$(TECH_DIR) PNR_DIR=$(PNR_DIR) QT_QPA_PLATFORM=offscreen \
	    $(VIEWER) -no_splash -exit flow/picture.tcl

# Floorplan and scan check, with broken copies that must fail
CHECK_DEF ?= $(PNR_DIR)/5_stitch.def
CHECK_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
    $(TECH_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
$(PNR_DIR)/check_floorplan.passed: $(CHECK_DEF) scripts/check_floorplan.py $(LAYOUT_COMMON)
	rm -f $@
	$(PYTHON) scripts/check_floorplan.py --def $(CHECK_DEF) --settings flow/settings.tcl \
	    $(addprefix --lef ,$(CHECK_LEFS)) --self-test $(PNR_DIR)/check_broken
	touch $@

.PHONY: floorplan place detail-place layout-picture check-floorplan layout-clean
floorplan: $(PNR_DIR)/3_pdn.odb
place: $(PNR_DIR)/5_stitch.def
detail-place: $(PNR_DIR)/6_detail.def
	$(PYTHON) scripts/check_floorplan.py --def $(PNR_DIR)/6_detail.def --settings flow/settings.tcl \
	    $(addprefix --lef ,$(CHECK_LEFS))
	@cat $(PNR_DIR)/reports/6_detail.verdict
	@grep -q '^met' $(PNR_DIR)/reports/6_detail.verdict
layout-picture: $(LAYOUT_PICTURE)
check-floorplan: $(PNR_DIR)/check_floorplan.passed
layout-clean:
	rm -rf $(PNR_DIR)/*.odb $(PNR_DIR)/*.def $(PNR_DIR)/*.v $(PNR_DIR)/*.png $(PNR_DIR)/.stamps $(PNR_DIR)/logs \
	    $(PNR_DIR)/reports $(PNR_DIR)/check_broken $(PNR_DIR)/check_floorplan.passed
