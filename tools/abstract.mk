# Abstract read-back

ABSTRACT_CHECK_DIR ?= $(BUILD)/views_check_abstract
ABSTRACT_CHECK = $(PYTHON) scripts/views/check_abstract.py
# The abstract is read by laypnr, whose Tcl gives a pin's antenna areas as lists where
# openroad's cannot. The layout is summed by openroad, so the figures are checked by
# another reader than the one that wrote them.
ABSTRACT_READER = $(LAYOUT)
ABSTRACT_LAYOUT_READER := openroad
ABSTRACT_LAYOUT_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
    $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(VIEWS_SRAM_LEF)
ABSTRACT_BROKEN_PIN := lane_data[120]

# Read one abstract into an empty database: abstract, table
define read_abstract
	TIMEFORMAT="views-check-abstract read $(notdir $(1)): %R s wall"; time (CHECK_ANTENNA=1 CHECK_LEF=$(1) \
	    CHECK_TABLE=$(2) TECH_DIR=$(TECH_DIR) PNR_DIR=$(PNR_DIR) \
	    $(ABSTRACT_READER) -threads 1 -no_splash -exit scripts/views/lef_read.tcl > $(2).log 2>&1) \
	    || { tail -n 20 $(2).log; exit 1; }
	@grep -h '^lef_read:' $(2).log

endef

define check_abstract
	$(ABSTRACT_CHECK) check --table $(1) --layout $(ABSTRACT_CHECK_DIR)/layout.tsv --lef $(2)
endef

.PHONY: views-check-abstract
views-check-abstract:
	@missing=""; for file in $(TOP).lef work/$(TOP).def; do \
	    [ -s $(VIEWS_DIR)/$$file ] || missing="$$missing $$file"; \
	done; \
	if [ -n "$$missing" ]; then echo "views-check-abstract: missing in $(VIEWS_DIR):$$missing"; exit 1; fi
	rm -rf $(ABSTRACT_CHECK_DIR)
	mkdir -p $(ABSTRACT_CHECK_DIR)/broken
	@echo "views-check-abstract: antenna sums and met5 straps of the final layout"
	TIMEFORMAT="views-check-abstract layout: %R s wall"; time ($(ABSTRACT_LAYOUT_READER) -python -threads 1 -no_splash \
	    -exit scripts/views/check_abstract.py layout --def $(VIEWS_DIR)/work/$(TOP).def \
	    $(addprefix --lef ,$(ABSTRACT_LAYOUT_LEFS)) --out $(ABSTRACT_CHECK_DIR)/layout.tsv \
	    > $(ABSTRACT_CHECK_DIR)/layout.log 2>&1) || { tail -n 20 $(ABSTRACT_CHECK_DIR)/layout.log; exit 1; }
	@grep -h '^layout:' $(ABSTRACT_CHECK_DIR)/layout.log
	@echo "views-check-abstract: abstract read into an empty database"
	$(call read_abstract,$(VIEWS_DIR)/$(TOP).lef,$(ABSTRACT_CHECK_DIR)/abstract.tsv)
	$(call check_abstract,$(ABSTRACT_CHECK_DIR)/abstract.tsv,$(VIEWS_DIR)/$(TOP).lef) | tee $(ABSTRACT_CHECK_DIR)/abstract.log
	@echo "views-check-abstract: the abstract without the antenna figures of $(ABSTRACT_BROKEN_PIN) must fail"
	$(ABSTRACT_CHECK) drop-antenna --lef $(VIEWS_DIR)/$(TOP).lef --pin '$(ABSTRACT_BROKEN_PIN)' \
	    --out $(ABSTRACT_CHECK_DIR)/broken/no_antenna.lef
	$(call read_abstract,$(ABSTRACT_CHECK_DIR)/broken/no_antenna.lef,$(ABSTRACT_CHECK_DIR)/broken/no_antenna.tsv)
	if $(call check_abstract,$(ABSTRACT_CHECK_DIR)/broken/no_antenna.tsv,$(ABSTRACT_CHECK_DIR)/broken/no_antenna.lef) \
	    > $(ABSTRACT_CHECK_DIR)/broken/no_antenna.log 2>&1; then \
	    echo "views-check-abstract: the check passed an abstract without the antenna figures of $(ABSTRACT_BROKEN_PIN)"; exit 1; fi
	grep -F 'FAIL $(ABSTRACT_BROKEN_PIN) has no gate area' $(ABSTRACT_CHECK_DIR)/broken/no_antenna.log
	@echo "views-check-abstract: the abstract with met5 obstructed over the whole block must fail"
	$(ABSTRACT_CHECK) block-met5 --lef $(VIEWS_DIR)/$(TOP).lef --out $(ABSTRACT_CHECK_DIR)/broken/met5_blocked.lef
	$(call read_abstract,$(ABSTRACT_CHECK_DIR)/broken/met5_blocked.lef,$(ABSTRACT_CHECK_DIR)/broken/met5_blocked.tsv)
	if $(call check_abstract,$(ABSTRACT_CHECK_DIR)/broken/met5_blocked.tsv,$(ABSTRACT_CHECK_DIR)/broken/met5_blocked.lef) \
	    > $(ABSTRACT_CHECK_DIR)/broken/met5_blocked.log 2>&1; then \
	    echo "views-check-abstract: the check passed an abstract with met5 obstructed whole"; exit 1; fi
	grep -F "FAIL met5 is obstructed outside the grid's straps" $(ABSTRACT_CHECK_DIR)/broken/met5_blocked.log
	@echo "views-check-abstract: passed: $$(sed -n 's/^abstract: PASS, //p' $(ABSTRACT_CHECK_DIR)/abstract.log), and both bad abstracts failed"
