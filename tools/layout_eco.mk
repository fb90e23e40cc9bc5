# Metal-only ECO on the routed base layers

ECO_DIR ?= $(BUILD)/eco
ECO_SYNTH_DIR ?= $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_EQUIV_DIR ?= $(ECO_DIR)/equiv
ECO_PNR_DIR ?= $(ECO_DIR)/pnr
ECO_BASE_DIR ?= $(PNR_DIR)
ECO_THREADS ?= 4
ECO_PICTURE := $(ECO_PNR_DIR)/$(TOP)_routed.png
STAMP_INPUTS_eco_map = scripts/eco_map.py
STAMP_INPUTS_eco_patch = flow/eco_patch.tcl $(ROUTE_COMMON)

# A spare flop's Q may load 106 fF at the slow corner, 2.4 times an a21oi_1, and the nets that a taken flop joins
# are driven by flops, tree buffers and the changed registers' own drivers. The specification's 150 um is the reach
# of the weakest spare gate, so a taken flop may stand up to 250 um from the register it replaces, and the
# sign-off's slew, load and timing checks judge each net.
ECO_REACH ?= 250

# Masks that the patch must not change, the grid's and everything above met3
ECO_HELD_MASKS ?= via3,met4,via4,met5

ECO_ENV = ECO_EDITS=$(ECO_PNR_DIR)/eco_edits.tsv ECO_BASE_DB=$(ECO_BASE_DIR)/final.odb TECH_DIR=$(TECH_DIR) \
    PNR_DIR=$(ECO_PNR_DIR) SDC_FILE=$(SDC_FUNC) NUM_CORES=$(ECO_THREADS)

define run_eco_step
	@mkdir -p $(ECO_PNR_DIR)/logs $(ECO_PNR_DIR)/reports
	@echo "eco: $(1)"
	TIMEFORMAT="eco $(1): %R s wall"; time ($(ECO_ENV) ECO_STEP=$(1) \
	    $(LAYOUT) -threads $(ECO_THREADS) -no_splash -exit flow/eco_patch.tcl 2>&1 | tee $(ECO_PNR_DIR)/logs/eco_$(1).log)
endef

# Synthesis of the changed RTL
# The recursive call keeps its own stamps, so the netlist is rewritten only when the RTL changes. Inside that call
# the synthesis rule owns the netlist, and this rule must not add its forced prerequisite to it.
ifneq ($(abspath $(SYNTH_DIR)),$(abspath $(ECO_SYNTH_DIR)))
$(ECO_SYNTH_NETLIST): FORCE
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_RTL="$(RTL_SOURCES)"
endif

# Equivalence of the changed RTL and its synthesis
.PHONY: eco-equiv
eco-equiv: $(ECO_SYNTH_NETLIST)
	$(MAKE) --no-print-directory equiv SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_RTL="$(RTL_SOURCES)" EQUIV_DIR=$(ECO_EQUIV_DIR)

# Map the changed registers onto spares
$(ECO_PNR_DIR)/eco_edits.tsv: $(ECO_SYNTH_NETLIST) $(SYNTH_NETLIST) $(ECO_BASE_DIR)/final.v $(ECO_BASE_DIR)/final.def \
    $(ECO_PNR_DIR)/.stamps/eco_map.sha256
	@mkdir -p $(ECO_PNR_DIR)/reports
	$(PYTHON) scripts/eco_map.py --liberty $(SLOW_LIB) --base-synth $(SYNTH_NETLIST) --new-synth $(ECO_SYNTH_NETLIST) \
	    --layout $(ECO_BASE_DIR)/final.v --def $(ECO_BASE_DIR)/final.def --reach $(ECO_REACH) \
	    --edits $@.new --report $(ECO_PNR_DIR)/reports/eco_map.rpt
	mv $@.new $@

# Edit, route and splice the patch
$(ECO_PNR_DIR)/11_edit.odb $(ECO_PNR_DIR)/11_edit.def &: $(ECO_PNR_DIR)/eco_edits.tsv $(ECO_BASE_DIR)/final.odb \
    $(ECO_PNR_DIR)/.stamps/eco_patch.sha256
	$(call run_eco_step,edit)

$(ECO_PNR_DIR)/11_route.def: $(ECO_PNR_DIR)/11_edit.odb
	$(call run_eco_step,route)

$(ECO_PNR_DIR)/11_patch.def: $(ECO_PNR_DIR)/11_edit.def $(ECO_PNR_DIR)/11_route.def scripts/eco_splice.py
	$(PYTHON) scripts/eco_splice.py --layout $(ECO_PNR_DIR)/11_edit.def --patch $(ECO_PNR_DIR)/11_route.def \
	    --edits $(ECO_PNR_DIR)/eco_edits.tsv --out $@.new
	mv $@.new $@

$(ECO_PNR_DIR)/final.odb $(ECO_PNR_DIR)/final.def $(ECO_PNR_DIR)/final.v &: $(ECO_PNR_DIR)/11_patch.def
	$(call run_eco_step,final)

$(ECO_PNR_DIR)/final.gds: $(ECO_PNR_DIR)/final.def flow/gds.py
	QT_QPA_PLATFORM=offscreen $(PYTHON) flow/gds.py --def $< --top $(TOP) \
	    --lyt $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt $(addprefix --lef ,$(GDS_LEFS)) \
	    $(addprefix --gds ,$(GDS_CELLS)) --out $@

# Masks changed against the base, with a broken copy that must fail
$(ECO_PNR_DIR)/reports/masks.tsv: $(ECO_BASE_DIR)/final.gds $(ECO_PNR_DIR)/final.gds scripts/eco_masks.py
	@echo "eco-masks: the patch checked against a held met3 must fail"
	if $(PYTHON) scripts/eco_masks.py --before $(ECO_BASE_DIR)/final.gds --after $(ECO_PNR_DIR)/final.gds \
	    --held met3,$(ECO_HELD_MASKS) --report $(ECO_PNR_DIR)/reports/masks_broken.tsv \
	    > $(ECO_PNR_DIR)/logs/masks_broken.log 2>&1; then \
	    echo "eco-masks: a changed met3 passed as held"; exit 1; fi
	grep 'held masks changed: met3' $(ECO_PNR_DIR)/logs/masks_broken.log
	$(PYTHON) scripts/eco_masks.py --before $(ECO_BASE_DIR)/final.gds --after $(ECO_PNR_DIR)/final.gds \
	    --held $(ECO_HELD_MASKS) --report $@.new
	mv $@.new $@

$(ECO_PICTURE): $(ECO_PNR_DIR)/final.def flow/picture.tcl $(LAYOUT_COMMON)
	PICTURE_DEF=$< PICTURE_PNG=$@ TECH_DIR=$(TECH_DIR) PNR_DIR=$(ECO_PNR_DIR) QT_QPA_PLATFORM=offscreen \
	    $(VIEWER) -no_splash -exit flow/picture.tcl

# Clock tree of the patched layout on its extracted parasitics
$(ECO_PNR_DIR)/check_clock_routed.passed: $(ECO_PNR_DIR)/final.odb scripts/clock_report.tcl $(ROUTE_COMMON)
	rm -f $@
	mkdir -p $(ECO_PNR_DIR)/logs $(ECO_PNR_DIR)/check_broken
	@echo "check: the patched tree with one register's clock inverted must fail"
	if CHECK_INVERT_CLOCK=first CHECK_PARASITICS=10_final REPORT_DIR=$(ECO_PNR_DIR)/check_broken \
	    CHECK_STAGE=final PNR_DIR=$(ECO_PNR_DIR) TECH_DIR=$(TECH_DIR) SDC_FILE=$(SDC_FUNC) \
	    $(LAYOUT) -threads $(ECO_THREADS) -no_splash -exit scripts/clock_report.tcl \
	    > $(ECO_PNR_DIR)/logs/check_clock_routed_inverted.log 2>&1; then \
	    echo "check: clock_report passed a patched tree with one register's clock inverted"; exit 1; fi
	grep 'clk_core polarity, .* 1 inverted,' $(ECO_PNR_DIR)/logs/check_clock_routed_inverted.log
	@echo "check: clock tree of the patched layout"
	CHECK_PARASITICS=10_final CHECK_STAGE=final PNR_DIR=$(ECO_PNR_DIR) TECH_DIR=$(TECH_DIR) SDC_FILE=$(SDC_FUNC) \
	    $(LAYOUT) -threads $(ECO_THREADS) -no_splash -exit scripts/clock_report.tcl 2>&1 \
	    | tee $(ECO_PNR_DIR)/logs/check_clock_routed.log
	touch $@

.PHONY: eco eco-masks eco-picture eco-check-clock-routed
eco: $(ECO_PNR_DIR)/final.gds $(ECO_PNR_DIR)/reports/masks.tsv $(ECO_PICTURE)
eco-masks: $(ECO_PNR_DIR)/reports/masks.tsv
eco-picture: $(ECO_PICTURE)
eco-check-clock-routed: $(ECO_PNR_DIR)/check_clock_routed.passed
