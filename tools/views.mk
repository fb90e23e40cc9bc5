# Hand-off views

VIEWS_DIR ?= $(BUILD)/views
VIEWS_CHECK_DIR ?= $(BUILD)/views_check
VIEWS_ODB ?= $(PNR_DIR)/final.odb
VIEWS_GDS ?= $(basename $(VIEWS_ODB)).gds
VIEWS_THREADS ?= 4
VIEWS_EXTRACTOR := openroad
VIEWS_READER := openroad
VIEWS_TIMER := sta
VIEWS_MACRO := sky130_sram_2kbyte_1rw1r_32x512_8
VIEWS_SRAM_LIB := $(TECH_DIR)/$(VIEWS_MACRO)_TT_1p8V_25C.lib
VIEWS_SRAM_LEF := $(TECH_DIR)/$(VIEWS_MACRO).lef

# Fixed lists, so that the closing check fails if a shorter one is given
override VIEWS_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
override VIEWS_MODES := func shift

# Timing models of each mode and corner, and of both modes in one file per corner
# The first mode's models keep the plain name, which the chip's files read.
views_model = $(TOP)_$(if $(filter $(firstword $(VIEWS_MODES)),$(1)),,$(1)_)$(2).lib
views_modes_model = $(TOP)_modes_$(1).lib
VIEWS_MODELS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(call views_model,$(mode),$(corner)))) \
    $(foreach corner,$(VIEWS_CORNERS),$(call views_modes_model,$(corner)))
VIEWS_FILES := $(TOP).gds $(TOP).lef $(TOP).v $(TOP).pg.v $(foreach mode,$(VIEWS_MODES),$(TOP)_$(mode).sdc) \
    $(foreach corner,$(VIEWS_CORNERS),$(TOP)_$(corner).spef) $(VIEWS_MODELS)

# Time the models as OpenSTA does
# laypnr takes the inputs of a gate that carry one signal as switching together, which
# shortens early paths through such a gate: 26.5 ps on usb_ready's hold at ss in release
# 1.2, through a mux built of an a22o whose A1 and B1 carry a signal and its inverse.
# Sign-off and the chip time the models in OpenSTA, which takes each input alone.
VIEWS_MODEL_TIMER := set_joint_inputs 0

# Run one session on the final database and keep its log
define run_views_session
	@echo "views: session $(1)"
	TIMEFORMAT="views $(1): %R s wall"; time (VIEWS_STEP=$(1) VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) \
	    TECH_DIR=$(TECH_DIR) PNR_DIR=$(PNR_DIR) NUM_CORES=$(VIEWS_THREADS) VIEWS_MODEL_TIMER='$(VIEWS_MODEL_TIMER)' \
	    $(LAYOUT) -threads $(VIEWS_THREADS) -no_splash -exit flow/views.tcl > $(VIEWS_DIR)/logs/$(1).log 2>&1) \
	    || { tail -n 30 $(VIEWS_DIR)/logs/$(1).log; exit 1; }
	@grep -h '^views:' $(VIEWS_DIR)/logs/$(1).log

endef

# Join the modes' models of one corner, each mode's arcs under its case analysis
define merge_views_models
	$(PYTHON) scripts/views/merge_models.py \
	    $(foreach mode,$(VIEWS_MODES),--mode $(mode) $(VIEWS_DIR)/$(call views_model,$(mode),$(1)) $(VIEWS_DIR)/$(TOP)_$(mode).sdc) \
	    --library-name $(basename $(call views_modes_model,$(1))) --out $(VIEWS_DIR)/$(call views_modes_model,$(1)) \
	    > $(VIEWS_DIR)/logs/merge_$(1).log 2>&1 || { cat $(VIEWS_DIR)/logs/merge_$(1).log; exit 1; }
	@grep -h '^merge_models:' $(VIEWS_DIR)/logs/merge_$(1).log

endef

# The target reads the database as it stands and never rebuilds the layout, which takes
# an hour and belongs to the layout targets. Extraction runs on one thread, as in the flow,
# so each SPEF repeats the flow's own.
.PHONY: views
views:
	@for input in $(VIEWS_ODB) $(VIEWS_GDS) $(VIEWS_SRAM_LIB) $(VIEWS_SRAM_LEF); do \
	    if [ ! -s $$input ]; then echo "views: missing input $$input"; exit 1; fi; \
	done
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/logs
	$(call run_views_session,physical)
	@echo "views: extracting $(VIEWS_CORNERS) side by side"
	pids=""; for corner in $(VIEWS_CORNERS); do \
	    ( TIMEFORMAT="views extract_$$corner: %R s wall"; time (VIEWS_STEP=extract_$$corner VIEWS_DIR=$(VIEWS_DIR) \
	        TECH_DIR=$(TECH_DIR) PNR_DIR=$(PNR_DIR) NUM_CORES=1 \
	        $(VIEWS_EXTRACTOR) -threads 1 -no_splash -exit flow/views.tcl > $(VIEWS_DIR)/logs/extract_$$corner.log 2>&1) ) & \
	    pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	grep -h '^views:' $(VIEWS_DIR)/logs/extract_*.log; \
	if [ $$failed = 1 ]; then echo "views: an extraction failed, see $(VIEWS_DIR)/logs/extract_*.log"; exit 1; fi
	$(foreach mode,$(VIEWS_MODES),$(call run_views_session,$(mode)))
	$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(call run_views_session,model_$(mode)_$(corner))))
	$(foreach corner,$(VIEWS_CORNERS),$(call merge_views_models,$(corner)))
	cp $(VIEWS_GDS) $(VIEWS_DIR)/$(TOP).gds
	@missing=""; \
	for file in $(VIEWS_FILES); do \
	    if [ -s $(VIEWS_DIR)/$$file ]; then ls -l $(VIEWS_DIR)/$$file; else missing="$$missing $$file"; fi; \
	done; \
	if [ -n "$$missing" ]; then echo "views: missing or empty:$$missing"; exit 1; fi; \
	echo "views: all $(words $(VIEWS_FILES)) views written to $(VIEWS_DIR)"

# Read-back checks
# Each check also runs once on a bad input that it must fail: a shifted pin, the GDS
# without drawn pins, constraints that source a helper, a changed clock period, a timing
# model with an arc dropped, one with an arc shifted, one of the wrong corner, and the port
# buffers taken for the macro.
VIEWS_CHECK := $(PYTHON) scripts/views/check_views.py
VIEWS_FIGURES := runs/signoff.csv
VIEWS_FIGURES_NAME = $(basename $(notdir $(SIGNOFF_CONFIG)))
VIEWS_BROKEN_PIN := lane_data[0]
VIEWS_BROKEN_MACRO := sky130_fd_sc_hd__buf_4
VIEWS_BROKEN_CORNER := ss_100C_1v60
VIEWS_DROPPED_ARC := usb_ready clk_core hold
VIEWS_SHIFTED_ARC := lane_data[0] clk_rx setup
views_edit_arc = --pin '$(word 1,$(1))' --related-pin $(word 2,$(1)) --type $(word 3,$(1))_rising
views_arc_miss = FAIL $(1) func $(VIEWS_BROKEN_CORNER) $(word 1,$(2)) $(word 3,$(2)) $(3) $(word 2,$(2)):
VIEWS_PORTS_DIR = $(VIEWS_CHECK_DIR)/ports

VIEWS_TIMER_ENV = CHECK_TOP=$(TOP) CHECK_NETLIST=$(VIEWS_DIR)/$(TOP).v CHECK_SRAM_LIBERTY=$(VIEWS_SRAM_LIB) CHECK_MACRO=$(VIEWS_MACRO) \
    CHECK_CORNER=$(1) CHECK_LIBERTY=$(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib \
    CHECK_SPEF=$(VIEWS_DIR)/$(TOP)_$(1).spef

# One port session: side, label, corner, mode, model, and the table's name in the check folder
VIEWS_PORT_ENV = $(call VIEWS_TIMER_ENV,$(3)) CHECK_SIDE=$(1) CHECK_LABEL=$(2) CHECK_MODE=$(4) \
    CHECK_SDC=$(VIEWS_DIR)/$(TOP)_$(4).sdc CHECK_MODEL=$(5) CHECK_TABLE=$(VIEWS_CHECK_DIR)/$(6).tsv
views_port_session = $(call run_views_timer,port_paths,$(6),$(call VIEWS_PORT_ENV,$(1),$(2),$(3),$(4),$(5),$(6)))

# Run one timer session: script, log, then the session's own settings
define run_views_timer
	TIMEFORMAT="views-check $(2): %R s wall"; time ($(3) \
	    $(VIEWS_TIMER) -no_init -no_splash -threads $(VIEWS_THREADS) -exit scripts/views/$(1).tcl \
	    > $(VIEWS_CHECK_DIR)/$(2).log 2>&1) || { tail -n 30 $(VIEWS_CHECK_DIR)/$(2).log; exit 1; }
	@grep -h '^sta_slack:\|^port_paths:' $(VIEWS_CHECK_DIR)/$(2).log | tail -n 30

endef

define read_views_lef
	CHECK_LEF=$(1) CHECK_TABLE=$(2) TECH_DIR=$(TECH_DIR) PNR_DIR=$(PNR_DIR) \
	    $(VIEWS_READER) -threads 1 -no_splash -exit scripts/views/lef_read.tcl > $(2).log 2>&1 \
	    || { tail -n 20 $(2).log; exit 1; }
endef

VIEWS_LEF_CHECK = $(VIEWS_CHECK) lef --table $(1) --spec doc/specification.rst --def $(VIEWS_DIR)/work/$(TOP).def \
    --netlist $(VIEWS_DIR)/$(TOP).v --macro-lef $(VIEWS_SRAM_LEF)

.PHONY: views-check
views-check:
	@missing=""; for file in $(VIEWS_FILES) work/$(TOP).def; do \
	    [ -s $(VIEWS_DIR)/$$file ] || missing="$$missing $$file"; \
	done; \
	if [ -n "$$missing" ]; then echo "views-check: missing in $(VIEWS_DIR):$$missing"; exit 1; fi
	rm -rf $(VIEWS_CHECK_DIR)
	mkdir -p $(VIEWS_CHECK_DIR)/broken
	@echo "views-check: abstract read into an empty database"
	$(call read_views_lef,$(VIEWS_DIR)/$(TOP).lef,$(VIEWS_CHECK_DIR)/lef.tsv)
	$(call VIEWS_LEF_CHECK,$(VIEWS_CHECK_DIR)/lef.tsv)
	@echo "views-check: an abstract with $(VIEWS_BROKEN_PIN) shifted 5 um off the edge must fail"
	$(VIEWS_CHECK) shift-pin --lef $(VIEWS_DIR)/$(TOP).lef --pin '$(VIEWS_BROKEN_PIN)' --dx 5 \
	    --out $(VIEWS_CHECK_DIR)/broken/shifted_pin.lef
	$(call read_views_lef,$(VIEWS_CHECK_DIR)/broken/shifted_pin.lef,$(VIEWS_CHECK_DIR)/broken/lef.tsv)
	if $(call VIEWS_LEF_CHECK,$(VIEWS_CHECK_DIR)/broken/lef.tsv) > $(VIEWS_CHECK_DIR)/broken/lef.log 2>&1; then \
	    echo "views-check: the abstract check passed a shifted pin"; exit 1; fi
	grep -F 'FAIL $(VIEWS_BROKEN_PIN) touches edges []' $(VIEWS_CHECK_DIR)/broken/lef.log
	@echo "views-check: GDS against the abstract"
	$(VIEWS_CHECK) gds --gds $(VIEWS_DIR)/$(TOP).gds --table $(VIEWS_CHECK_DIR)/lef.tsv --top $(TOP)
	cmp $(VIEWS_GDS) $(VIEWS_DIR)/$(TOP).gds
	@echo "views-check: the hand-off GDS is the flow's final GDS, byte for byte"
	@echo "views-check: the GDS with one pin left undrawn must fail"
	$(PYTHON) scripts/views/erase_pin.py --gds $(VIEWS_DIR)/$(TOP).gds --top $(TOP) \
	    --out $(VIEWS_CHECK_DIR)/broken/erased_pin.gds
	if $(VIEWS_CHECK) gds --gds $(VIEWS_CHECK_DIR)/broken/erased_pin.gds --table $(VIEWS_CHECK_DIR)/lef.tsv --top $(TOP) \
	    > $(VIEWS_CHECK_DIR)/broken/gds.log 2>&1; then \
	    echo "views-check: the GDS check passed a pin left undrawn"; exit 1; fi
	grep 'pin shapes are not fully drawn' $(VIEWS_CHECK_DIR)/broken/gds.log
	@echo "views-check: standalone constraints, and the committed ones, which source a helper, must fail"
	$(VIEWS_CHECK) sdc $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc)
	if $(VIEWS_CHECK) sdc $(SDC_FUNC) > $(VIEWS_CHECK_DIR)/broken/sdc.log 2>&1; then \
	    echo "views-check: the constraints check passed $(SDC_FUNC)"; exit 1; fi
	grep -m 1 'holds a variable' $(VIEWS_CHECK_DIR)/broken/sdc.log
	@echo "views-check: netlist, SPEF and constraints against the sign-off's slack"
	$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(call run_views_timer,sta_slack,slack_$(mode)_$(corner),\
	    $(call VIEWS_TIMER_ENV,$(corner)) CHECK_MODE=$(mode) CHECK_SDC=$(VIEWS_DIR)/$(TOP)_$(mode).sdc \
	    CHECK_TABLE=$(VIEWS_CHECK_DIR)/slack_$(mode)_$(corner).tsv)))
	$(VIEWS_CHECK) slack --figures $(VIEWS_FIGURES) --name $(VIEWS_FIGURES_NAME) --modes $(VIEWS_MODES) --corners $(VIEWS_CORNERS) \
	    --tables $(VIEWS_CHECK_DIR)/slack_*.tsv
	@echo "views-check: the func constraints with a 12.0 ns core clock must fail"
	sed 's/^create_clock -name clk_core -period 12.500000 /create_clock -name clk_core -period 12.000000 /' \
	    $(VIEWS_DIR)/$(TOP)_func.sdc > $(VIEWS_CHECK_DIR)/broken/func_12ns.sdc
	grep -q '^create_clock -name clk_core -period 12.000000 ' $(VIEWS_CHECK_DIR)/broken/func_12ns.sdc
	$(call run_views_timer,sta_slack,broken/slack_func_ss_100C_1v60,\
	    $(call VIEWS_TIMER_ENV,ss_100C_1v60) CHECK_MODE=func CHECK_SDC=$(VIEWS_CHECK_DIR)/broken/func_12ns.sdc \
	    CHECK_TABLE=$(VIEWS_CHECK_DIR)/broken/slack_func_ss_100C_1v60.tsv)
	if $(VIEWS_CHECK) slack --figures $(VIEWS_FIGURES) --name $(VIEWS_FIGURES_NAME) --modes $(VIEWS_MODES) --corners $(VIEWS_CORNERS) \
	    --tables $(VIEWS_CHECK_DIR)/broken/slack_func_ss_100C_1v60.tsv \
	    $(filter-out %/slack_func_ss_100C_1v60.tsv,$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK_DIR)/slack_$(mode)_$(corner).tsv))) \
	    > $(VIEWS_CHECK_DIR)/broken/slack.log 2>&1; then \
	    echo "views-check: the slack check passed a 12.0 ns core clock"; exit 1; fi
	grep 'FAIL worst setup' $(VIEWS_CHECK_DIR)/broken/slack.log
	@echo "views-check: every port's arcs in each model against the block's own, each mode and corner"
	mkdir -p $(VIEWS_PORTS_DIR)
	$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(call views_port_session,block,block,$(corner),$(mode),,ports/block_$(mode)_$(corner))))
	$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(call views_port_session,model,model,$(corner),$(mode),$(VIEWS_DIR)/$(call views_model,$(mode),$(corner)),ports/model_$(mode)_$(corner))))
	$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(call views_port_session,model,modes,$(corner),$(mode),$(VIEWS_DIR)/$(call views_modes_model,$(corner)),ports/modes_$(mode)_$(corner))))
	$(VIEWS_CHECK) ports --netlist $(VIEWS_DIR)/$(TOP).v --modes $(VIEWS_MODES) --corners $(VIEWS_CORNERS) --labels model modes \
	    --block $(VIEWS_PORTS_DIR)/block_*.tsv --model $(VIEWS_PORTS_DIR)/model_*.tsv $(VIEWS_PORTS_DIR)/modes_*.tsv
	@echo "views-check: the func model at $(VIEWS_BROKEN_CORNER) without one arc must fail on that arc alone"
	$(PYTHON) scripts/views/edit_arc.py --liberty $(VIEWS_DIR)/$(call views_model,func,$(VIEWS_BROKEN_CORNER)) \
	    $(call views_edit_arc,$(VIEWS_DROPPED_ARC)) --drop --out $(VIEWS_CHECK_DIR)/broken/dropped_arc.lib
	$(call views_port_session,model,dropped,$(VIEWS_BROKEN_CORNER),func,$(VIEWS_CHECK_DIR)/broken/dropped_arc.lib,broken/ports_dropped)
	if $(VIEWS_CHECK) ports --netlist $(VIEWS_DIR)/$(TOP).v --modes func --corners $(VIEWS_BROKEN_CORNER) --labels dropped \
	    --block $(VIEWS_PORTS_DIR)/block_func_$(VIEWS_BROKEN_CORNER).tsv --model $(VIEWS_CHECK_DIR)/broken/ports_dropped.tsv \
	    > $(VIEWS_CHECK_DIR)/broken/ports_dropped.log 2>&1; then \
	    echo "views-check: the port check passed a model without an arc"; exit 1; fi
	grep '^  FAIL ' $(VIEWS_CHECK_DIR)/broken/ports_dropped.log
	test "$$(grep -c '^  FAIL ' $(VIEWS_CHECK_DIR)/broken/ports_dropped.log)" = 2
	$(foreach edge,rise fall,grep -F "$(call views_arc_miss,dropped,$(VIEWS_DROPPED_ARC),$(edge)) the block has an arc, the model none" \
	    $(VIEWS_CHECK_DIR)/broken/ports_dropped.log > /dev/null;)
	@echo "views-check: the func model at $(VIEWS_BROKEN_CORNER) with one arc 30 ps later must fail on that arc alone"
	$(PYTHON) scripts/views/edit_arc.py --liberty $(VIEWS_DIR)/$(call views_model,func,$(VIEWS_BROKEN_CORNER)) \
	    $(call views_edit_arc,$(VIEWS_SHIFTED_ARC)) --shift 0.030 --out $(VIEWS_CHECK_DIR)/broken/shifted_arc.lib
	$(call views_port_session,model,shifted,$(VIEWS_BROKEN_CORNER),func,$(VIEWS_CHECK_DIR)/broken/shifted_arc.lib,broken/ports_shifted)
	if $(VIEWS_CHECK) ports --netlist $(VIEWS_DIR)/$(TOP).v --modes func --corners $(VIEWS_BROKEN_CORNER) --labels shifted \
	    --block $(VIEWS_PORTS_DIR)/block_func_$(VIEWS_BROKEN_CORNER).tsv --model $(VIEWS_CHECK_DIR)/broken/ports_shifted.tsv \
	    > $(VIEWS_CHECK_DIR)/broken/ports_shifted.log 2>&1; then \
	    echo "views-check: the port check passed an arc shifted by 30 ps"; exit 1; fi
	grep '^  FAIL ' $(VIEWS_CHECK_DIR)/broken/ports_shifted.log
	test "$$(grep -c '^  FAIL ' $(VIEWS_CHECK_DIR)/broken/ports_shifted.log)" = 2
	$(foreach edge,rise fall,grep -F "$(call views_arc_miss,shifted,$(VIEWS_SHIFTED_ARC),$(edge)) model" \
	    $(VIEWS_CHECK_DIR)/broken/ports_shifted.log | awk '{ ps = $$(NF - 1) } END { exit !(NR == 1 && ps <= -25 && ps >= -35) }';)
	@echo "views-check: the func model of tt_025C_1v80 against the block at $(VIEWS_BROKEN_CORNER) must fail"
	$(call views_port_session,model,typical,$(VIEWS_BROKEN_CORNER),func,$(VIEWS_DIR)/$(call views_model,func,tt_025C_1v80),broken/ports_typical)
	if $(VIEWS_CHECK) ports --netlist $(VIEWS_DIR)/$(TOP).v --modes func --corners $(VIEWS_BROKEN_CORNER) --labels typical \
	    --block $(VIEWS_PORTS_DIR)/block_func_$(VIEWS_BROKEN_CORNER).tsv --model $(VIEWS_CHECK_DIR)/broken/ports_typical.tsv \
	    > $(VIEWS_CHECK_DIR)/broken/ports_typical.log 2>&1; then \
	    echo "views-check: the port check passed the typical model at the slow corner"; exit 1; fi
	grep -m 3 '^  FAIL ' $(VIEWS_CHECK_DIR)/broken/ports_typical.log
	grep -F 'is for 25 C and 1.8 V' $(VIEWS_CHECK_DIR)/broken/ports_typical.log
	@echo "views-check: the port buffers $(VIEWS_BROKEN_MACRO) taken for the macro must fail"
	if $(call VIEWS_PORT_ENV,block,block,tt_025C_1v80,func,,broken/ports_block) \
	    CHECK_MACRO=$(VIEWS_BROKEN_MACRO) \
	    $(VIEWS_TIMER) -no_init -no_splash -threads $(VIEWS_THREADS) -exit scripts/views/port_paths.tcl \
	    > $(VIEWS_CHECK_DIR)/broken/ports_block.log 2>&1; then \
	    echo "views-check: the port path check found no path through $(VIEWS_BROKEN_MACRO)"; exit 1; fi
	grep 'port paths pass the pins of $(VIEWS_BROKEN_MACRO)' $(VIEWS_CHECK_DIR)/broken/ports_block.log
	$(MAKE) --no-print-directory views-check-abstract
	@echo "views-check: every view read back as written, and every bad input failed"
