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
STAMP_INPUTS_spares = flow/spares.tcl $(LAYOUT_COMMON)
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

$(PNR_DIR)/5_spares.odb $(PNR_DIR)/5_spares.def &: $(PNR_DIR)/5_stitch.odb $(PNR_DIR)/.stamps/spares.sha256
	$(call run_layout_stage,spares)

$(PNR_DIR)/6_detail.odb $(PNR_DIR)/6_detail.def $(PNR_DIR)/6_detail.v &: $(PNR_DIR)/5_spares.odb $(PNR_DIR)/.stamps/detail_place.sha256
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
place: $(PNR_DIR)/5_spares.def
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

# Layout stages, clock tree to GDS

ROUTE_COMMON := $(LAYOUT_COMMON) flow/corners.tcl flow/rcx.tcl scripts/stage_margin.tcl
STAMP_INPUTS_cts = flow/cts.tcl flow/clock_tree.tcl flow/clock_plan.py scripts/clock_report.tcl $(ROUTE_COMMON) $(SDC_FILES)
STAMP_INPUTS_grt = flow/grt.tcl $(ROUTE_COMMON)
STAMP_INPUTS_drt = flow/drt.tcl $(ROUTE_COMMON)
STAMP_INPUTS_eco_fix = flow/eco_fix.tcl $(wildcard flow/layout_fixes.tcl) $(ROUTE_COMMON)
STAMP_INPUTS_finish = flow/finish.tcl $(ROUTE_COMMON)
STAMP_INPUTS_eco = flow/eco.tcl flow/eco_upsize.tcl flow/eco_clock.tcl flow/eco_ports.tcl $(ROUTE_COMMON) $(ECO_EDITS)
KLAYOUT ?= klayout
ROUTE_PICTURE := $(PNR_DIR)/$(TOP)_routed.png
GDS_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
    $(TECH_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
GDS_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
    $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds

$(PNR_DIR)/7_cts.odb $(PNR_DIR)/7_cts.def &: $(PNR_DIR)/6_detail.odb $(PNR_DIR)/.stamps/cts.sha256
	$(call run_layout_stage,cts)

$(PNR_DIR)/8_grt.odb $(PNR_DIR)/8_grt.def &: $(PNR_DIR)/7_cts.odb $(PNR_DIR)/.stamps/grt.sha256
	$(call run_layout_stage,grt)

$(PNR_DIR)/9_route.odb $(PNR_DIR)/9_route.def &: $(PNR_DIR)/8_grt.odb $(PNR_DIR)/.stamps/drt.sha256
	$(call run_layout_stage,drt)

$(PNR_DIR)/9_eco.odb $(PNR_DIR)/9_eco.def $(PNR_DIR)/9_eco.v &: $(PNR_DIR)/9_route.odb $(PNR_DIR)/.stamps/eco.sha256
	$(call run_layout_stage,eco)

$(PNR_DIR)/9_fix.odb $(PNR_DIR)/9_fix.def &: $(PNR_DIR)/9_eco.odb $(PNR_DIR)/.stamps/eco_fix.sha256
	$(call run_layout_stage,eco_fix)

$(PNR_DIR)/final.odb $(PNR_DIR)/final.def $(PNR_DIR)/final.v &: $(PNR_DIR)/9_fix.odb $(PNR_DIR)/.stamps/finish.sha256
	$(call run_layout_stage,finish)

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.def flow/gds.py
	QT_QPA_PLATFORM=offscreen $(PYTHON) flow/gds.py --def $< --top $(TOP) \
	    --lyt $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt $(addprefix --lef ,$(GDS_LEFS)) \
	    $(addprefix --gds ,$(GDS_CELLS)) --out $@

# Picture of the routed layout
$(ROUTE_PICTURE): $(PNR_DIR)/final.def flow/picture.tcl $(LAYOUT_COMMON)
	PICTURE_DEF=$< PICTURE_PNG=$@ TECH_DIR=$(TECH_DIR) PNR_DIR=$(PNR_DIR) QT_QPA_PLATFORM=offscreen \
	    $(VIEWER) -no_splash -exit flow/picture.tcl

# Own checks on the clock tree and the stage margin, each also run on a bad input that must fail
CHECK_LAYOUT = CHECK_STAGE=$(1) PNR_DIR=$(PNR_DIR) TECH_DIR=$(TECH_DIR) SDC_FILE=$(2) \
    $(LAYOUT) -threads $(LAYOUT_THREADS) -no_splash -exit scripts/$(3).tcl
CHECK_DELAYED_MACRO := u_bank0.u_sram.u_macro
$(PNR_DIR)/check_clock.passed: $(PNR_DIR)/7_cts.odb scripts/clock_report.tcl $(ROUTE_COMMON)
	rm -f $@
	mkdir -p $(PNR_DIR)/logs
	@echo "check: a placement without a tree must fail"
	mkdir -p $(PNR_DIR)/check_broken
	if REPORT_DIR=$(PNR_DIR)/check_broken $(call CHECK_LAYOUT,6_detail,$(SDC_FUNC),clock_report) \
	    > $(PNR_DIR)/logs/check_clock_broken.log 2>&1; then \
	    echo "check: clock_report passed a layout without a clock tree"; exit 1; fi
	grep -q 'hangs on the clock port with no tree' $(PNR_DIR)/logs/check_clock_broken.log
	@echo "check: a tree with one macro's clk1 delayed must fail"
	if CHECK_DELAY_READ_CLOCK=$(CHECK_DELAYED_MACRO) REPORT_DIR=$(PNR_DIR)/check_broken \
	    $(call CHECK_LAYOUT,7_cts,$(SDC_FUNC),clock_report) > $(PNR_DIR)/logs/check_clock_delayed.log 2>&1; then \
	    echo "check: clock_report passed a tree with $(CHECK_DELAYED_MACRO)/clk1 delayed"; exit 1; fi
	grep 'read skew: registers .* over the early limit' $(PNR_DIR)/logs/check_clock_delayed.log
	@echo "check: a tree with one register's clock inverted must fail"
	if CHECK_INVERT_CLOCK=first REPORT_DIR=$(PNR_DIR)/check_broken \
	    $(call CHECK_LAYOUT,7_cts,$(SDC_FUNC),clock_report) > $(PNR_DIR)/logs/check_clock_inverted.log 2>&1; then \
	    echo "check: clock_report passed a tree with one register's clock inverted"; exit 1; fi
	grep 'clk_core polarity, .* 1 inverted,' $(PNR_DIR)/logs/check_clock_inverted.log
	grep 'receives clk_core inverted through' $(PNR_DIR)/logs/check_clock_inverted.log
	@echo "check: a tree with one register's clock cut must fail"
	if CHECK_CUT_CLOCK=first REPORT_DIR=$(PNR_DIR)/check_broken \
	    $(call CHECK_LAYOUT,7_cts,$(SDC_FUNC),clock_report) > $(PNR_DIR)/logs/check_clock_cut.log 2>&1; then \
	    echo "check: clock_report passed a tree with one register's clock cut"; exit 1; fi
	grep 'clock_report: register .* has no clock' $(PNR_DIR)/logs/check_clock_cut.log
	@echo "check: clock tree of 7_cts"
	$(call CHECK_LAYOUT,7_cts,$(SDC_FUNC),clock_report) 2>&1 | tee $(PNR_DIR)/logs/check_clock.log
	touch $@

# Clock tree of the routed layout, timed on the final stage's extracted parasitics
$(PNR_DIR)/check_clock_routed.passed: $(PNR_DIR)/final.odb scripts/clock_report.tcl $(ROUTE_COMMON)
	rm -f $@
	mkdir -p $(PNR_DIR)/logs $(PNR_DIR)/check_broken
	@echo "check: the routed layout without its parasitics must fail"
	if CHECK_PARASITICS=no_such_stage REPORT_DIR=$(PNR_DIR)/check_broken $(call CHECK_LAYOUT,final,$(SDC_FUNC),clock_report) \
	    > $(PNR_DIR)/logs/check_clock_routed_missing.log 2>&1; then \
	    echo "check: clock_report passed a routed layout with no parasitics"; exit 1; fi
	grep -q 'no extracted parasitics' $(PNR_DIR)/logs/check_clock_routed_missing.log
	@echo "check: the routed tree with one register's clock inverted must fail"
	if CHECK_INVERT_CLOCK=first CHECK_PARASITICS=10_final REPORT_DIR=$(PNR_DIR)/check_broken \
	    $(call CHECK_LAYOUT,final,$(SDC_FUNC),clock_report) > $(PNR_DIR)/logs/check_clock_routed_inverted.log 2>&1; then \
	    echo "check: clock_report passed a routed tree with one register's clock inverted"; exit 1; fi
	grep 'clk_core polarity, .* 1 inverted,' $(PNR_DIR)/logs/check_clock_routed_inverted.log
	@echo "check: clock tree of the routed layout"
	CHECK_PARASITICS=10_final $(call CHECK_LAYOUT,final,$(SDC_FUNC),clock_report) 2>&1 \
	    | tee $(PNR_DIR)/logs/check_clock_routed.log
	touch $@

$(PNR_DIR)/check_margin.passed: $(PNR_DIR)/6_detail.odb scripts/stage_margin.tcl $(ROUTE_COMMON)
	rm -f $@
	@echo "check: setup margin of 6_detail"
	$(call CHECK_LAYOUT,6_detail,$(SDC_FUNC),stage_margin) 2>&1 | tee $(PNR_DIR)/logs/check_margin.log
	@echo "check: the same placement with a 6 ns core clock must fail"
	mkdir -p $(PNR_DIR)/check_broken
	sed 's/-name clk_core -period 12.5/-name clk_core -period 6.0/' $(SDC_FUNC) > $(PNR_DIR)/check_broken/func_6ns.sdc
	grep -q 'period 6.0' $(PNR_DIR)/check_broken/func_6ns.sdc
	if REPORT_DIR=$(PNR_DIR)/check_broken $(call CHECK_LAYOUT,6_detail,$(PNR_DIR)/check_broken/func_6ns.sdc,stage_margin) \
	    > $(PNR_DIR)/logs/check_margin_broken.log 2>&1; then \
	    echo "check: stage_margin passed a placement that misses a 6 ns clock"; exit 1; fi
	grep -q 'misses its setup margin' $(PNR_DIR)/logs/check_margin_broken.log
	touch $@

# Scan shift timing after the tree and after the ECO, in mode shift's own constraints
.PHONY: shift-hold
shift-hold: $(PNR_DIR)/7_cts.odb $(PNR_DIR)/9_eco.odb scripts/stage_margin.tcl
	@mkdir -p $(PNR_DIR)/logs $(PNR_DIR)/reports/shift
	for stage in 7_cts 9_eco; do \
	    REPORT_DIR=$(PNR_DIR)/reports/shift $(call CHECK_LAYOUT,$$stage,$(SDC_SHIFT),stage_margin) \
	        > $(PNR_DIR)/logs/shift_hold_$$stage.log 2>&1 || { tail -n 5 $(PNR_DIR)/logs/shift_hold_$$stage.log; exit 1; }; \
	    grep -h "^$$stage: setup WNS" $(PNR_DIR)/logs/shift_hold_$$stage.log; \
	done

# Clock insertion floor of a placement, also run on the unplaced 3_pdn, which must fail
CLOCK_FLOOR_STAGE ?= 6_detail
.PHONY: clock-floor
clock-floor: $(PNR_DIR)/$(CLOCK_FLOOR_STAGE).odb scripts/clock_floor.tcl | $(PNR_DIR)/3_pdn.odb
	@mkdir -p $(PNR_DIR)/logs $(PNR_DIR)/check_broken
	$(call CHECK_LAYOUT,$(CLOCK_FLOOR_STAGE),$(SDC_FUNC),clock_floor) 2>&1 | tee $(PNR_DIR)/logs/clock_floor.log
	if REPORT_DIR=$(PNR_DIR)/check_broken $(call CHECK_LAYOUT,3_pdn,$(SDC_FUNC),clock_floor) \
	    > $(PNR_DIR)/logs/clock_floor_broken.log 2>&1; then \
	    echo "check: clock_floor passed an unplaced database"; exit 1; fi
	grep -q 'sinks are unplaced' $(PNR_DIR)/logs/clock_floor_broken.log

.PHONY: cts global-route route finish gds eco route-picture check-clock check-clock-routed check-margin
cts: $(PNR_DIR)/7_cts.odb
global-route: $(PNR_DIR)/8_grt.odb
route: $(PNR_DIR)/9_route.odb
finish: $(PNR_DIR)/final.def
gds: $(PNR_DIR)/final.gds
eco: $(PNR_DIR)/9_eco.def
route-picture: $(ROUTE_PICTURE)
check-clock: $(PNR_DIR)/check_clock.passed
check-clock-routed: $(PNR_DIR)/check_clock_routed.passed
check-margin: $(PNR_DIR)/check_margin.passed
