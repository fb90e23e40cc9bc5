# Static drop shares of the chip and the block

IR_SHARE_BLOCK_DIR ?= $(BUILD)/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))
IR_SHARE_CHIP_DIR ?= $(CHIP_TRIAL_SIGNOFF_DIR)
IR_SHARE_DIR ?= $(BUILD)/ir_share
IR_SHARE_INSTANCE := u_csi_agg
IR_SHARE = $(PYTHON) scripts/ir_share.py --instance $(IR_SHARE_INSTANCE) --rails VDD VSS \
    --block-share 0.5 --chip-share 2.5 --limit 3.0

# Copy both levels' drops, with the block's VDD drop and the chip's VDD voltage at the block set by hand
# $(call ir_share_copy,folder,block drop in V,block drop in %,chip voltage at the block in V)
define ir_share_copy
	rm -rf $(IR_SHARE_DIR)/$(1)
	mkdir -p $(IR_SHARE_DIR)/$(1)/block/ir $(IR_SHARE_DIR)/$(1)/chip/ir
	cp $(IR_SHARE_BLOCK_DIR)/ir/VSS.log $(IR_SHARE_DIR)/$(1)/block/ir/
	cp $(addprefix $(IR_SHARE_CHIP_DIR)/ir/,VDD.log VSS.log VSS.voltage.csv) $(IR_SHARE_DIR)/$(1)/chip/ir/
	sed -E 's/^(Worstcase IR drop *: *).*/\1$(2) V/; s/^(Percentage drop *: *).*/\1$(3) %/' \
	    $(IR_SHARE_BLOCK_DIR)/ir/VDD.log > $(IR_SHARE_DIR)/$(1)/block/ir/VDD.log
	awk -F, -v OFS=, '$$1 == "$(IR_SHARE_INSTANCE)" { $$6 = "$(4)" } { print }' \
	    $(IR_SHARE_CHIP_DIR)/ir/VDD.voltage.csv > $(IR_SHARE_DIR)/$(1)/chip/ir/VDD.voltage.csv
	! cmp -s $(IR_SHARE_BLOCK_DIR)/ir/VDD.log $(IR_SHARE_DIR)/$(1)/block/ir/VDD.log
	! cmp -s $(IR_SHARE_CHIP_DIR)/ir/VDD.voltage.csv $(IR_SHARE_DIR)/$(1)/chip/ir/VDD.voltage.csv
endef

# Run a copy, which must miss on the line given and on no more lines than the count
# $(call ir_share_miss,folder,expected line,count)
define ir_share_miss
	status=0; $(IR_SHARE) --block $(IR_SHARE_DIR)/$(1)/block --chip $(IR_SHARE_DIR)/$(1)/chip \
	    > $(IR_SHARE_DIR)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then \
	    cat $(IR_SHARE_DIR)/$(1).log; echo "ir-share: $(1) ended with status $$status, not a miss"; exit 1; fi
	grep -Fx '$(2)' $(IR_SHARE_DIR)/$(1).log
	[ "$$(grep -c '^FAIL' $(IR_SHARE_DIR)/$(1).log)" -le $(3) ]
endef

.PHONY: ir-share
ir-share:
	@mkdir -p $(IR_SHARE_DIR)
	rm -f $(IR_SHARE_DIR)/passed
	@echo "ir-share: the block's and the chip trial's sign-off drops"
	$(IR_SHARE) --block $(IR_SHARE_BLOCK_DIR) --chip $(IR_SHARE_CHIP_DIR) --report $(IR_SHARE_DIR)/ir_share.txt
	@echo "ir-share: a block drop above its share must fail"
	$(call ir_share_copy,over_share,1.08e-02,0.60,1.764000)
	$(call ir_share_miss,over_share,FAIL VDD block: 0.60% above its share of 0.50%,1)
	@echo "ir-share: a sum above the limit must fail"
	$(call ir_share_copy,over_limit,8.10e-03,0.45,1.753200)
	$(call ir_share_miss,over_limit,FAIL VDD sum: 3.0500% above the limit of 3.00%,2)
	touch $(IR_SHARE_DIR)/passed
