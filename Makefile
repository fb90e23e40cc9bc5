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
RTL_SOURCES ?= $(sort $(wildcard rtl/*.sv))
SYNTH_RTL ?= $(RTL_SOURCES)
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
# Release 1.6's metal-only ECO (tools/layout_eco.mk with its scripts, base/ and signoff/csi_agg_eco.toml) built on
# release 1.5's layout, which this checkout no longer lays out, so it runs only at its own commit.
include $(filter-out tools/layout_eco.mk,$(sort $(wildcard tools/*.mk)))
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

# Extra testbench
# The testbench and its runs are locked, so runs added since (regreset, dropline) stand in a bench of their own:
# the locked testbench with its module and its runs file renamed, generated here and committed.
EXTRA_TB := tests/extra/csi_agg_extra_tb.sv
EXTRA_TB_TOP := csi_agg_extra_tb
EXTRA_RUNS := regreset dropline
define extra_tb_text
	{ echo '// Extra testbench, generated from tb/csi_agg_tb.sv by make extra-bench'; \
	  sed -e '1d' -e 's/^module csi_agg_tb;/module $(EXTRA_TB_TOP);/' \
	      -e 's/`include "csi_agg_tests.svh"/`include "csi_agg_extra_tests.svh"/' tb/csi_agg_tb.sv; } > $(1)
	grep -q '^module $(EXTRA_TB_TOP);' $(1)
	grep -q 'include "csi_agg_extra_tests.svh"' $(1)
endef

.PHONY: extra-bench extra-bench-check
extra-bench:
	$(call extra_tb_text,$(EXTRA_TB))

extra-bench-check:
	@mkdir -p $(BUILD)/extra
	$(call extra_tb_text,$(BUILD)/extra/csi_agg_extra_tb.sv)
	diff $(BUILD)/extra/csi_agg_extra_tb.sv $(EXTRA_TB) || { echo "extra-bench-check: $(EXTRA_TB) is not made from tb/csi_agg_tb.sv"; exit 1; }
	@echo "extra-bench-check: $(EXTRA_TB) matches its generator"

# Sign-off and continuous integration
# CI runs the function checks, the flow through detailed placement with its floorplan and spare-cell checks and
# equivalence, and the early sign-off on the placed DEF. Each sign-off run has its own folder, since a run empties it.
SIGNOFF := signoff
SIGNOFF_CONFIG := signoff/csi_agg.toml
CI_CHECKS ?= lock,design,bench,coverage,mutants
# The chip trial's checks, its design and bench checks and its early check among them, need the block's hand-off
# views (the gate-level model is the block's netlist), which only a layout build gives. CI compares the trial's
# generated testbench with its source and runs it on the block's RTL, and make signoff runs the trial whole.

.PHONY: ci ci-function ci-layout ci-early
ci: ci-function ci-layout ci-early

ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(BUILD)/signoff/ci_function
	$(MAKE) trial-bench
	$(MAKE) sim-trial
	$(MAKE) ci-resets
	$(MAKE) extra-bench-check
	$(MAKE) sim-extra
	$(MAKE) sim-pool128
	$(MAKE) rx-release-rtl rx-release-mutants

ci-layout: place check-floorplan
	$(MAKE) $(PNR_DIR)/6_detail.def
	$(MAKE) spares-report SPARES_DEF=$(PNR_DIR)/6_detail.def
	$(MAKE) equiv
	$(MAKE) equiv-placed EQUIV_PLACED_NETLIST=$(PNR_DIR)/5_stitch.v EQUIV_PLACED_DIR=$(BUILD)/ci/equiv_placed

ci-early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/5_stitch.def --out $(BUILD)/signoff/ci_early

# Whole sign-off
# Builds the layout to GDS from this checkout, runs the project's own checks and then the sign-off command, writes
# and reads back the hand-off views, builds and signs off the chip trial on them with its flat timing, and holds
# both levels' static drops to their shares. Every check runs even when an earlier one fails, and the target fails
# at the end if any of them did.
# SIGNOFF_RUN_OPTIONS=--record renews runs/signoff.csv from the run.
SIGNOFF_RUN_OPTIONS ?=
OWN_CHECKS := check-floorplan check-clock check-clock-routed check-margin scan-shift-final xcheck rc-correlation \
    spares-report rx-release-rtl rx-release-mutants rx-release-gates-final

.PHONY: signoff scan-shift-final rx-release-gates-final
scan-shift-final: $(PNR_DIR)/final.v
	$(MAKE) scan-shift SCAN_NETLIST=$(PNR_DIR)/final.v SCAN_DIR=$(BUILD)/scan/final

# The receive reset bench on the routed netlist
rx-release-gates-final: $(PNR_DIR)/final.v
	$(MAKE) rx-release-gates RX_RELEASE_NETLIST=$(PNR_DIR)/final.v RX_RELEASE_EXPECT=pass

signoff: gds route-picture
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    echo "signoff: own check $$check"; \
	    $(MAKE) $$check RC_DEF=$(PNR_DIR)/final.def || failed="$$failed $$check"; \
	done; \
	echo "signoff: sign-off command"; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_RUN_OPTIONS) || failed="$$failed sign-off"; \
	echo "signoff: hand-off views and their read-back"; \
	$(MAKE) views || failed="$$failed views"; \
	$(MAKE) views-check || failed="$$failed views-check"; \
	echo "signoff: chip trial, its sign-off command and its flat timing"; \
	$(MAKE) trial-signoff CHIP_TRIAL_SIGNOFF_OPTIONS="$(SIGNOFF_RUN_OPTIONS)" || failed="$$failed trial-signoff"; \
	$(MAKE) trial-flat || failed="$$failed trial-flat"; \
	echo "signoff: static drop shared between the levels"; \
	$(MAKE) ir-share || failed="$$failed ir-share"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every own check and the sign-off command passed at both levels"

# README picture
# Drawn from the layout's final DEF at a small size; the committed copy is this target's output.
DOC_PICTURE_DEF ?= $(PNR_DIR)/final.def
.PHONY: doc-picture
doc-picture:
	mkdir -p doc/images
	PICTURE_DEF=$(DOC_PICTURE_DEF) PICTURE_PNG=doc/images/csi_agg_layout.png PICTURE_WIDTH=640 PICTURE_VIEW=overview \
	    TECH_DIR=$(TECH_DIR) PNR_DIR=$(PNR_DIR) QT_QPA_PLATFORM=offscreen $(VIEWER) -no_splash -exit flow/picture.tcl
	PICTURE_DEF=$(DOC_PICTURE_DEF) PICTURE_PNG=doc/images/csi_agg_clock.png PICTURE_WIDTH=960 PICTURE_VIEW=clock \
	    TECH_DIR=$(TECH_DIR) PNR_DIR=$(PNR_DIR) QT_QPA_PLATFORM=offscreen $(VIEWER) -no_splash -exit flow/picture.tcl
