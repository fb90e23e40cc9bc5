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
VIEWS_FILES := $(TOP).gds $(TOP).lef $(TOP).v $(TOP).pg.v $(foreach mode,$(VIEWS_MODES),$(TOP)_$(mode).sdc) \
    $(foreach corner,$(VIEWS_CORNERS),$(TOP)_$(corner).lib $(TOP)_$(corner).spef)

# Run one session on the final database and keep its log
define run_views_session
	@echo "views: session $(1)"
	TIMEFORMAT="views $(1): %R s wall"; time (VIEWS_STEP=$(1) VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) \
	    TECH_DIR=$(TECH_DIR) PNR_DIR=$(PNR_DIR) NUM_CORES=$(VIEWS_THREADS) \
	    $(LAYOUT) -threads $(VIEWS_THREADS) -no_splash -exit flow/views.tcl > $(VIEWS_DIR)/logs/$(1).log 2>&1) \
	    || { tail -n 30 $(VIEWS_DIR)/logs/$(1).log; exit 1; }
	@grep -h '^views:' $(VIEWS_DIR)/logs/$(1).log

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
	$(foreach corner,$(VIEWS_CORNERS),$(call run_views_session,$(corner)))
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
# model of the wrong corner, and the port buffers taken for the macro.
VIEWS_CHECK := $(PYTHON) scripts/views/check_views.py
VIEWS_FIGURES := runs/signoff.csv
VIEWS_BROKEN_PIN := lane_data[0]
VIEWS_BROKEN_MACRO := sky130_fd_sc_hd__buf_4

VIEWS_TIMER_ENV = CHECK_TOP=$(TOP) CHECK_NETLIST=$(VIEWS_DIR)/$(TOP).v CHECK_SRAM_LIBERTY=$(VIEWS_SRAM_LIB) CHECK_MACRO=$(VIEWS_MACRO) \
    CHECK_CORNER=$(1) CHECK_LIBERTY=$(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib \
    CHECK_SPEF=$(VIEWS_DIR)/$(TOP)_$(1).spef CHECK_MODEL=$(VIEWS_DIR)/$(TOP)_$(1).lib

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
	$(VIEWS_CHECK) slack --figures $(VIEWS_FIGURES) --modes $(VIEWS_MODES) --corners $(VIEWS_CORNERS) \
	    --tables $(VIEWS_CHECK_DIR)/slack_*.tsv
	@echo "views-check: the func constraints with a 12.0 ns core clock must fail"
	sed 's/^create_clock -name clk_core -period 12.500000 /create_clock -name clk_core -period 12.000000 /' \
	    $(VIEWS_DIR)/$(TOP)_func.sdc > $(VIEWS_CHECK_DIR)/broken/func_12ns.sdc
	grep -q '^create_clock -name clk_core -period 12.000000 ' $(VIEWS_CHECK_DIR)/broken/func_12ns.sdc
	$(call run_views_timer,sta_slack,broken/slack_func_ss_100C_1v60,\
	    $(call VIEWS_TIMER_ENV,ss_100C_1v60) CHECK_MODE=func CHECK_SDC=$(VIEWS_CHECK_DIR)/broken/func_12ns.sdc \
	    CHECK_TABLE=$(VIEWS_CHECK_DIR)/broken/slack_func_ss_100C_1v60.tsv)
	if $(VIEWS_CHECK) slack --figures $(VIEWS_FIGURES) --modes $(VIEWS_MODES) --corners $(VIEWS_CORNERS) \
	    --tables $(VIEWS_CHECK_DIR)/broken/slack_func_ss_100C_1v60.tsv \
	    $(filter-out %/slack_func_ss_100C_1v60.tsv,$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK_DIR)/slack_$(mode)_$(corner).tsv))) \
	    > $(VIEWS_CHECK_DIR)/broken/slack.log 2>&1; then \
	    echo "views-check: the slack check passed a 12.0 ns core clock"; exit 1; fi
	grep 'FAIL worst setup' $(VIEWS_CHECK_DIR)/broken/slack.log
	@echo "views-check: timing models against the block's port paths"
	$(foreach corner,$(VIEWS_CORNERS),$(call run_views_timer,port_paths,ports_block_$(corner),\
	    $(call VIEWS_TIMER_ENV,$(corner)) CHECK_SIDE=block CHECK_SDC=$(VIEWS_DIR)/$(TOP)_func.sdc \
	    CHECK_TABLE=$(VIEWS_CHECK_DIR)/ports_block_$(corner).tsv))
	$(foreach corner,$(VIEWS_CORNERS),$(call run_views_timer,port_paths,ports_model_$(corner),\
	    $(call VIEWS_TIMER_ENV,$(corner)) CHECK_SIDE=model CHECK_SDC=$(VIEWS_DIR)/$(TOP)_func.sdc \
	    CHECK_TABLE=$(VIEWS_CHECK_DIR)/ports_model_$(corner).tsv))
	for corner in $(VIEWS_CORNERS); do \
	    $(VIEWS_CHECK) ports --liberty $(VIEWS_DIR)/$(TOP)_$$corner.lib --corner $$corner \
	        --block $(VIEWS_CHECK_DIR)/ports_block_$$corner.tsv --model $(VIEWS_CHECK_DIR)/ports_model_$$corner.tsv; \
	done
	@echo "views-check: the tt_025C_1v80 model against the block at ss_100C_1v60 must fail"
	if $(VIEWS_CHECK) ports --liberty $(VIEWS_DIR)/$(TOP)_tt_025C_1v80.lib --corner ss_100C_1v60 \
	    --block $(VIEWS_CHECK_DIR)/ports_block_ss_100C_1v60.tsv --model $(VIEWS_CHECK_DIR)/ports_model_tt_025C_1v80.tsv \
	    > $(VIEWS_CHECK_DIR)/broken/ports.log 2>&1; then \
	    echo "views-check: the port check passed the typical model at the slow corner"; exit 1; fi
	grep -m 3 'FAIL' $(VIEWS_CHECK_DIR)/broken/ports.log
	@echo "views-check: the port buffers $(VIEWS_BROKEN_MACRO) taken for the macro must fail"
	if $(call VIEWS_TIMER_ENV,tt_025C_1v80) CHECK_MACRO=$(VIEWS_BROKEN_MACRO) CHECK_SIDE=block \
	    CHECK_SDC=$(VIEWS_DIR)/$(TOP)_func.sdc CHECK_TABLE=$(VIEWS_CHECK_DIR)/broken/ports_block.tsv \
	    $(VIEWS_TIMER) -no_init -no_splash -threads $(VIEWS_THREADS) -exit scripts/views/port_paths.tcl \
	    > $(VIEWS_CHECK_DIR)/broken/ports_block.log 2>&1; then \
	    echo "views-check: the port path check found no path through $(VIEWS_BROKEN_MACRO)"; exit 1; fi
	grep 'port paths pass the pins of $(VIEWS_BROKEN_MACRO)' $(VIEWS_CHECK_DIR)/broken/ports_block.log
	@echo "views-check: every view read back as written, and every bad input failed"
