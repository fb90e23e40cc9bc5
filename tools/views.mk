# Hand-off views

VIEWS_DIR ?= $(BUILD)/views
VIEWS_ODB ?= $(PNR_DIR)/final.odb
VIEWS_SDC ?= $(basename $(VIEWS_ODB)).sdc
VIEWS_GDS ?= $(basename $(VIEWS_ODB)).gds
VIEWS_THREADS ?= 2
VIEWS_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# List the corners again for the closing check, so that a shorter VIEWS_CORNERS fails it
override VIEWS_FILES := $(TOP).lef $(TOP).v $(TOP).sdc $(TOP).gds \
    $(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(TOP)_$(corner).lib $(TOP)_$(corner).spef)

# Run one session of the router on the final database
# Every corner gets a session of its own, because a timing model written with several
# corners loaded takes the slow clock-to-output for all of them.
define run_views_session
	@echo "views: session $(1)"
	TIMEFORMAT="views $(1): %R s wall"; time (VIEWS_STEP=$(1) VIEWS_ODB=$(VIEWS_ODB) VIEWS_SDC=$(VIEWS_SDC) \
	    VIEWS_DIR=$(VIEWS_DIR) TECH_DIR=$(TECH_DIR) PNR_DIR=$(PNR_DIR) NUM_CORES=$(VIEWS_THREADS) \
	    $(LAYOUT) -threads $(VIEWS_THREADS) -no_splash -exit flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/logs/$(1).log)

endef

# The target reads the database as it stands and never rebuilds the layout, which takes
# an hour and belongs to the layout targets.
.PHONY: views
views:
	@for input in $(VIEWS_ODB) $(VIEWS_SDC) $(VIEWS_GDS) $(TECH_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib; do \
	    if [ ! -s $$input ]; then echo "views: missing input $$input"; exit 1; fi; \
	done
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/logs
	$(call run_views_session,physical)
	$(foreach corner,$(VIEWS_CORNERS),$(call run_views_session,$(corner)))
	cp $(VIEWS_SDC) $(VIEWS_DIR)/$(TOP).sdc
	@echo "views: wrote $(VIEWS_DIR)/$(TOP).sdc"
	cp $(VIEWS_GDS) $(VIEWS_DIR)/$(TOP).gds
	@echo "views: wrote $(VIEWS_DIR)/$(TOP).gds"
	@missing=""; \
	for file in $(VIEWS_FILES); do \
	    if [ -s $(VIEWS_DIR)/$$file ]; then ls -l $(VIEWS_DIR)/$$file; else missing="$$missing $$file"; fi; \
	done; \
	if [ -n "$$missing" ]; then echo "views: missing or empty:$$missing"; exit 1; fi; \
	echo "views: all $(words $(VIEWS_FILES)) views written to $(VIEWS_DIR)"
