# Chip trial flat timing

CHIP_TRIAL_FLAT_DIR ?= $(CHIP_TRIAL_DIR)/flat
CHIP_TRIAL_FLAT_TIMER := sta
override CHIP_TRIAL_FLAT_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
override CHIP_TRIAL_FLAT_MODES := func shift
CHIP_TRIAL_FLAT_COMPARE := $(PYTHON) scripts/trial/compare_interface.py

# Environment of one session: side, mode, corner
CHIP_TRIAL_FLAT_ENV = TRIAL_SIDE=$(1) TRIAL_MODE=$(2) TRIAL_CORNER=$(3) TRIAL_BLOCK_INSTANCE=u_csi_agg \
    TRIAL_TABLE=$(CHIP_TRIAL_FLAT_DIR)/$(2)_$(3)/$(1).tsv TRIAL_REFERENCES=$(CHIP_TRIAL_FLAT_DIR)/$(2)_$(3)/references.txt \
    TRIAL_CELL_LIBERTY=$(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(3).lib \
    TRIAL_BLOCK_MODEL=$(TRIAL_BLOCK_VIEWS)/csi_agg_modes_$(3).lib TRIAL_NETLIST=$(CHIP_TRIAL_PNR_DIR)/final.v \
    TRIAL_SPEF=$(CHIP_TRIAL_PNR_DIR)/final.$(3).spef TRIAL_SRAM_LIBERTY=$(TECH_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
    TRIAL_BLOCK_NETLIST=$(TRIAL_BLOCK_VIEWS)/csi_agg.v TRIAL_BLOCK_SPEF=$(TRIAL_BLOCK_VIEWS)/csi_agg_$(3).spef \
    TRIAL_SDC=trial/constraints/$(2).sdc

# Run the three sessions of one mode and corner, then compare
define chip_trial_flat_case
	@mkdir -p $(CHIP_TRIAL_FLAT_DIR)/$(1)_$(2)
	@for side in references model flat; do \
	    echo "trial-flat: $(1) $(2) $$side"; \
	    $(call CHIP_TRIAL_FLAT_ENV,$$side,$(1),$(2)) $(CHIP_TRIAL_FLAT_TIMER) -no_init -no_splash -threads 4 \
	        -exit scripts/trial/interface_slack.tcl > $(CHIP_TRIAL_FLAT_DIR)/$(1)_$(2)/$$side.log 2>&1 \
	        || { tail -n 20 $(CHIP_TRIAL_FLAT_DIR)/$(1)_$(2)/$$side.log; exit 1; }; \
	done
	$(CHIP_TRIAL_FLAT_COMPARE) --model $(CHIP_TRIAL_FLAT_DIR)/$(1)_$(2)/model.tsv --flat $(CHIP_TRIAL_FLAT_DIR)/$(1)_$(2)/flat.tsv \
	    --label "$(1) $(2)" > $(CHIP_TRIAL_FLAT_DIR)/$(1)_$(2)/compare.txt || true
	@grep -h '^compare_interface:\|^MISS\|^PASS\|^FAIL' $(CHIP_TRIAL_FLAT_DIR)/$(1)_$(2)/compare.txt

endef

# Interface slack through the block's models against flat timing
# The trial's netlist is linked with the block's netlist and parasitics and timed by the
# trial's own constraints. Every pin arc that differs by more than the views check's 20 ps
# is listed, and the target fails at the end if any does.
.PHONY: trial-flat
trial-flat:
	@for file in $(CHIP_TRIAL_PNR_DIR)/final.v $(TRIAL_BLOCK_VIEWS)/csi_agg.v; do \
	    [ -s $$file ] || { echo "trial-flat: missing $$file"; exit 1; }; done
	rm -rf $(CHIP_TRIAL_FLAT_DIR)
	$(foreach mode,$(CHIP_TRIAL_FLAT_MODES),$(foreach corner,$(CHIP_TRIAL_FLAT_CORNERS),$(call chip_trial_flat_case,$(mode),$(corner))))
	@echo "trial-flat: a model table with one arc moved by 30 ps must fail against itself"
	awk -F'\t' 'BEGIN {OFS = "\t"} !moved && $$4 != "none" {$$4 = sprintf("%.4f", $$4 + 0.030); moved = 1} {print}' \
	    $(CHIP_TRIAL_FLAT_DIR)/func_ss_100C_1v60/model.tsv > $(CHIP_TRIAL_FLAT_DIR)/moved.tsv
	if $(CHIP_TRIAL_FLAT_COMPARE) --model $(CHIP_TRIAL_FLAT_DIR)/moved.tsv --flat $(CHIP_TRIAL_FLAT_DIR)/func_ss_100C_1v60/model.tsv \
	    --label moved > $(CHIP_TRIAL_FLAT_DIR)/moved.txt; then \
	    echo "trial-flat: the comparison passed an arc moved by 30 ps"; exit 1; fi
	grep -c '^MISS moved' $(CHIP_TRIAL_FLAT_DIR)/moved.txt | grep -qx 1
	grep '^MISS moved' $(CHIP_TRIAL_FLAT_DIR)/moved.txt
	@misses=$$(cat $(CHIP_TRIAL_FLAT_DIR)/*_*/compare.txt | grep -c '^MISS' || true); \
	cat $(CHIP_TRIAL_FLAT_DIR)/*_*/compare.txt | grep '^MISS' > $(CHIP_TRIAL_FLAT_DIR)/misses.txt || true; \
	echo "trial-flat: $$misses pin arcs differ by more than 20 ps, listed in $(CHIP_TRIAL_FLAT_DIR)/misses.txt"; \
	if [ "$$misses" != 0 ]; then exit 1; fi
