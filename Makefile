# Skien-CSIAGG build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

TOP := csi_agg
BUILD ?= build
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

# Sources
# Release 1.6 is a metal-only ECO on release 1.5's base layers, so the layout is built from release 1.5's
# receiver alignment (base/rtl) and the ECO build from rtl/ alone.
RTL_SOURCES ?= $(sort $(wildcard rtl/*.sv))
BASE_RTL_SOURCES := $(patsubst rtl/rx_lane_align.sv,base/rtl/rx_lane_align.sv,$(RTL_SOURCES))
SYNTH_RTL ?= $(BASE_RTL_SOURCES)
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
SDC_FILES := $(sort $(wildcard constraints/*.sdc))

# Outputs
TECH_DIR ?= $(BUILD)/tech
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
CELL_COUNT := $(SYNTH_DIR)/cell_count.txt
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR ?= $(BUILD)/syn/equiv

# Kit files that the technology set-up reads
KIT_REF := $(PDK_ROOT)/sky130A/libs.ref
KIT_INPUTS := $(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    $(wildcard $(KIT_REF)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__m*.tlef) \
    $(KIT_REF)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
    $(wildcard $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.*.calibre) \
    $(KIT_REF)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
    $(KIT_REF)/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
    $(FLOW_HOME)/platforms/sky130hd/config.mk
TECH_SCRIPTS := $(sort $(wildcard flow/tech/*.tcl))
TECH_OUTPUTS := $(TECH_DIR)/dont_use.txt $(TECH_DIR)/clock_buffers.txt $(TECH_DIR)/clock_inverters.txt \
    $(TECH_DIR)/rc_max.tcl $(TECH_DIR)/rc_nom.tcl $(TECH_DIR)/rc_min.tcl $(TECH_DIR)/layer_rc.tsv \
    $(TECH_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib $(TECH_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef

.PHONY: all tech synth cells equiv pool-trial clean-synth
all: synth

# Tool rules and tool names
include $(sort $(wildcard tools/*.mk))
include trial/bench.mk trial/flat.mk scripts/ir_share.mk scripts/clock_coupling.mk scripts/pin_nets.mk scripts/spares.mk

tech: $(TECH_OUTPUTS)
synth: $(SYNTH_NETLIST)
cells: $(CELL_COUNT)
	@cat $(CELL_COUNT)
equiv: $(EQUIV_DIR)/passed

# Pool size trial
# POOL_CHUNKS is a package parameter, so a trial edits a copy of the RTL and never rtl/ itself.
POOL_TRIAL_DIR = $(BUILD)/syn/pool$(POOL_CHUNKS)
pool-trial:
	@if [ -z "$(POOL_CHUNKS)" ]; then echo "pool-trial: give POOL_CHUNKS"; exit 1; fi
	mkdir -p $(POOL_TRIAL_DIR)/rtl
	cp $(RTL_SOURCES) $(POOL_TRIAL_DIR)/rtl/
	sed -i -E 's/(parameter int POOL_CHUNKS = )[0-9]+;/\1$(POOL_CHUNKS);/' $(POOL_TRIAL_DIR)/rtl/csi_agg_pkg.sv
	grep -q 'POOL_CHUNKS = $(POOL_CHUNKS);' $(POOL_TRIAL_DIR)/rtl/csi_agg_pkg.sv
	$(MAKE) synth cells SYNTH_RTL="$(addprefix $(POOL_TRIAL_DIR)/rtl/,$(notdir $(RTL_SOURCES)))" \
	    SYNTH_DIR=$(POOL_TRIAL_DIR)/synth

clean-synth:
	rm -rf $(SYNTH_DIR) $(EQUIV_DIR)

# Content stamps
# A stamp holds the hash of its inputs and is rewritten only when that hash changes, so a stage reruns on a change
# of content and not of date.
STAMP_INPUTS_tech = $(TECH_SCRIPTS) $(KIT_INPUTS) $(TECH_DIR)/.stamps/settings.txt
STAMP_INPUTS_rtl = $(SYNTH_RTL)
STAMP_WORDS_rtl = $(TOP)
STAMP_INPUTS_sdc = $(SDC_FILES)

%.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(STAMP_INPUTS_$(notdir $*)) /dev/null; echo '$(STAMP_WORDS_$(notdir $*))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi

.PHONY: FORCE
FORCE:

# Layout settings of the technology set-up
# Only the values of the settings that the set-up reads go into its stamp, so any other setting leaves the
# technology outputs, and synthesis after them, alone.
$(TECH_DIR)/.stamps/settings.txt: FORCE
	@mkdir -p $(@D)
	@$(TCLSH) flow/tech/read_settings.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
$(TECH_DIR)/.stamps/tech.sha256: $(TECH_DIR)/.stamps/settings.txt

# Protocol models
# The chunk protocol's Murphi models run outside CI; they need the Debian package rumur.
.PHONY: model
model:
	model/murphi/run.sh --mutants

# Sign-off and continuous integration
# CI runs the function checks, the flow through detailed placement with its floorplan and spare-cell checks and
# equivalence, and the early sign-off on the placed DEF. Each sign-off run has its own folder, since a run empties it.
SIGNOFF := signoff
SIGNOFF_CONFIG := signoff/csi_agg_eco.toml
CI_CHECKS ?= lock,design,bench,coverage,mutants

# The release is the ECO build, so the hand-off views are written from its database
VIEWS_ODB = $(ECO_PNR_DIR)/final.odb
# The chip trial's checks, its design and bench checks and its early check among them, need the block's hand-off
# views (the gate-level model is the block's netlist), which only a layout build gives. CI compares the trial's
# generated testbench with its source, and make signoff runs the trial whole.

.PHONY: ci ci-function ci-layout ci-early
ci: ci-function ci-layout ci-early

ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(BUILD)/signoff/ci_function
	$(MAKE) trial-bench
	$(MAKE) ci-resets
	$(MAKE) rx-release-rtl rx-release-base rx-release-mutants

ci-layout: place check-floorplan
	$(MAKE) $(PNR_DIR)/6_detail.def
	$(MAKE) spares-report SPARES_DEF=$(PNR_DIR)/6_detail.def
	$(MAKE) equiv
	$(MAKE) equiv-placed EQUIV_PLACED_NETLIST=$(PNR_DIR)/5_stitch.v EQUIV_PLACED_DIR=$(BUILD)/ci/equiv_placed
	$(MAKE) eco-equiv

ci-early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/5_stitch.def --out $(BUILD)/signoff/ci_early

# Whole sign-off
# Builds release 1.5's layout to GDS from this checkout and the ECO on it, runs the project's own checks and then
# the sign-off command on the ECO build, writes and reads back the hand-off views, builds and signs off the chip
# trial on them with its flat timing, and holds both levels' static drops to their shares. Every check runs even
# when an earlier one fails, and the target fails at the end if any of them did.
# SIGNOFF_RUN_OPTIONS=--record renews runs/signoff.csv from the run.
SIGNOFF_RUN_OPTIONS ?=
OWN_CHECKS := check-floorplan check-clock check-margin eco-check-clock-routed scan-shift-final xcheck rc-correlation \
    spares-report eco-masks rx-release-rtl rx-release-base rx-release-mutants rx-release-gates-base rx-release-gates-eco
OWN_CHECK_VARIABLES = RC_DEF=$(ECO_PNR_DIR)/final.def SPARES_DEF=$(ECO_PNR_DIR)/final.def \
    SPARES_TAKEN=$(ECO_PNR_DIR)/eco_edits.tsv SPARES_BASE=$(PNR_DIR)/final.def SPARES_DIR=$(ECO_PNR_DIR)/reports/spares

.PHONY: signoff scan-shift-final rx-release-gates-base rx-release-gates-eco
scan-shift-final: $(ECO_PNR_DIR)/final.v
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO_PNR_DIR)/final.v SCAN_DIR=$(BUILD)/scan/final

# The receive reset bench on each release's routed netlist
rx-release-gates-base: $(PNR_DIR)/final.v
	$(MAKE) rx-release-gates RX_RELEASE_NETLIST=$(PNR_DIR)/final.v RX_RELEASE_EXPECT=fail
rx-release-gates-eco: $(ECO_PNR_DIR)/final.v
	$(MAKE) rx-release-gates RX_RELEASE_NETLIST=$(ECO_PNR_DIR)/final.v RX_RELEASE_EXPECT=pass

# Timing of the patch nets at every corner in both modes, on the sign-off run's parasitics, after a core of the
# receivers clocked at 2 ns is seen to fail
ECO_TIMING_DIR ?= $(ECO_PNR_DIR)/reports/timing
ECO_TIMING_SPEF_DIR ?= $(BUILD)/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))/parasitics
ECO_TIMING_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
eco_timing_env = ECO_TIMING_NETLIST=$(ECO_PNR_DIR)/final.v ECO_TIMING_SPEF=$(ECO_TIMING_SPEF_DIR)/$(1).spef \
    ECO_TIMING_CORNER=$(1) ECO_TIMING_MODE=$(2) ECO_TIMING_TABLE=$(ECO_TIMING_DIR)/$(1)_$(2).tsv ECO_TIMING_TOP=$(TOP) \
    ECO_TIMING_SRAM_LIB=$(TECH_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib ECO_EDITS=$(ECO_PNR_DIR)/eco_edits.tsv

.PHONY: eco-timing
eco-timing: $(ECO_PNR_DIR)/final.v scripts/eco_timing.tcl
	@mkdir -p $(ECO_TIMING_DIR)/broken
	sed 's/-name clk_rx -period 20.0/-name clk_rx -period 2.0/' $(SDC_FUNC) > $(ECO_TIMING_DIR)/broken/func_2ns.sdc
	grep -q 'clk_rx -period 2.0' $(ECO_TIMING_DIR)/broken/func_2ns.sdc
	if $(call eco_timing_env,ss_100C_1v60,func) ECO_TIMING_SDC=$(ECO_TIMING_DIR)/broken/func_2ns.sdc \
	    ECO_TIMING_TABLE=$(ECO_TIMING_DIR)/broken/table.tsv sta -no_init -no_splash -exit scripts/eco_timing.tcl \
	    > $(ECO_TIMING_DIR)/broken/run.log 2>&1; then \
	    echo "eco-timing: the patch passed with clk_rx at 2 ns"; exit 1; fi
	grep 'a patch net misses timing' $(ECO_TIMING_DIR)/broken/run.log
	$(foreach corner,$(ECO_TIMING_CORNERS),$(foreach mode,func shift,$(call eco_timing_env,$(corner),$(mode)) \
	    sta -no_init -no_splash -exit scripts/eco_timing.tcl > $(ECO_TIMING_DIR)/$(corner)_$(mode).log 2>&1 \
	    || { tail -n 5 $(ECO_TIMING_DIR)/$(corner)_$(mode).log; exit 1; }; \
	    grep '^eco_timing: .*worst' $(ECO_TIMING_DIR)/$(corner)_$(mode).log;))

signoff: gds eco
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    echo "signoff: own check $$check"; \
	    $(MAKE) $$check $(OWN_CHECK_VARIABLES) || failed="$$failed $$check"; \
	done; \
	echo "signoff: sign-off command"; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_RUN_OPTIONS) || failed="$$failed sign-off"; \
	echo "signoff: hand-off views and their read-back"; \
	$(MAKE) views || failed="$$failed views"; \
	$(MAKE) views-check || failed="$$failed views-check"; \
	$(MAKE) views-abstract-base || failed="$$failed views-abstract-base"; \
	echo "signoff: chip trial, its sign-off command and its flat timing"; \
	$(MAKE) trial-signoff CHIP_TRIAL_SIGNOFF_OPTIONS="$(SIGNOFF_RUN_OPTIONS)" || failed="$$failed trial-signoff"; \
	$(MAKE) trial-flat || failed="$$failed trial-flat"; \
	echo "signoff: static drop shared between the levels"; \
	$(MAKE) ir-share || failed="$$failed ir-share"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every own check and the sign-off command passed at both levels"

# README picture
# Drawn from the layout's final DEF at a small size; the committed copy is this target's output.
DOC_PICTURE_DEF ?= $(ECO_PNR_DIR)/final.def
.PHONY: doc-picture
doc-picture:
	mkdir -p doc/images
	PICTURE_DEF=$(DOC_PICTURE_DEF) PICTURE_PNG=doc/images/csi_agg_layout.png PICTURE_WIDTH=640 PICTURE_VIEW=overview \
	    TECH_DIR=$(TECH_DIR) PNR_DIR=$(PNR_DIR) QT_QPA_PLATFORM=offscreen $(VIEWER) -no_splash -exit flow/picture.tcl
	PICTURE_DEF=$(DOC_PICTURE_DEF) PICTURE_PNG=doc/images/csi_agg_clock.png PICTURE_WIDTH=960 PICTURE_VIEW=clock \
	    TECH_DIR=$(TECH_DIR) PNR_DIR=$(PNR_DIR) QT_QPA_PLATFORM=offscreen $(VIEWER) -no_splash -exit flow/picture.tcl
