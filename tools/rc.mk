# RC correlation of the layer RC against OpenRCX

# OpenROAD runs the extraction, because the router's own extract_parasitics is another engine
# and the requirement names OpenRCX.
RC_EXTRACTOR := openroad
RC_THREADS ?= 1
RC_DIR ?= $(BUILD)/rc
RC_DEF ?= $(PNR_DIR)/final.def
RC_CORNERS := nom max min
RC_TABLES := $(foreach corner,$(RC_CORNERS),$(RC_DIR)/$(corner)/nets.tsv)
RC_FILES := $(foreach corner,$(RC_CORNERS),$(TECH_DIR)/rc_$(corner).tcl)
RC_BROKEN_SCALE := 1.3
RC_COMPARE = $(PYTHON) scripts/rc_correlation.py --rc-dir $(RC_DIR) --corners $(RC_CORNERS)

# Extract one corner
$(RC_DIR)/%/nets.tsv $(RC_DIR)/%/rcx.spef $(RC_DIR)/%/segments.tsv $(RC_DIR)/%/layers.tsv &: $(RC_DEF) scripts/rc_correlation.tcl $(LAYOUT_COMMON) | $(TECH_OUTPUTS)
	@mkdir -p $(RC_DIR)/$*
	@echo "rc: extracting $(RC_DEF) at $*"
	RC_CORNER=$* RC_DEF=$(RC_DEF) RC_DIR=$(RC_DIR) TECH_DIR=$(TECH_DIR) \
	    $(RC_EXTRACTOR) -threads $(RC_THREADS) -no_splash -exit scripts/rc_correlation.tcl > $(RC_DIR)/$*.log 2>&1 \
	    || { tail -n 20 $(RC_DIR)/$*.log; exit 1; }
	@grep '^rc_correlation:' $(RC_DIR)/$*.log

# Compare, after a layer RC scaled by 1.3 is seen to fail
.PHONY: rc-correlation
rc-correlation: $(RC_TABLES) $(RC_FILES) scripts/rc_correlation.py
	@echo "rc: layer RC scaled by $(RC_BROKEN_SCALE) must fail"
	@mkdir -p $(RC_DIR)/broken
	for corner in $(RC_CORNERS); do \
	    awk -v scale=$(RC_BROKEN_SCALE) '/^set_layer_rc -layer/ { $$NF = sprintf("%.5e", $$NF * scale) } { print }' \
	        $(TECH_DIR)/rc_$$corner.tcl > $(RC_DIR)/broken/rc_$$corner.tcl; \
	    ! cmp -s $(TECH_DIR)/rc_$$corner.tcl $(RC_DIR)/broken/rc_$$corner.tcl; \
	done
	if $(RC_COMPARE) --rc-file-dir $(RC_DIR)/broken --report $(RC_DIR)/broken/rc_correlation.rpt \
	    > $(RC_DIR)/broken/compare.log 2>&1; then \
	    echo "rc: the comparison passed a layer RC scaled by $(RC_BROKEN_SCALE)"; exit 1; fi
	grep '^rc_correlation: FAIL, nom' $(RC_DIR)/broken/compare.log
	@echo "rc: comparing the flow's layer RC, with the error by neighbour occupancy"
	$(RC_COMPARE) --rc-file-dir $(TECH_DIR) --occupancy --fit-dir $(RC_DIR)/fitted \
	    --report $(RC_DIR)/rc_correlation.rpt
