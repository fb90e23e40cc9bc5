# Spare cell clusters of the block

SPARES_DEF ?= $(PNR_DIR)/final.def
SPARES_DIR ?= $(PNR_DIR)/reports/spares
SPARES = $(PYTHON) scripts/spares.py --settings flow/settings.tcl $(addprefix --lef ,$(CHECK_LEFS))

# ECO edit list that takes spares, and the DEF before the ECO
SPARES_TAKEN ?=
SPARES_BASE ?=
SPARES_ECO = $(if $(SPARES_TAKEN),--taken $(SPARES_TAKEN)) $(if $(SPARES_BASE),--base $(SPARES_BASE))

# Check the spare cells after the self-test
# Ignore the exit status of the self-test and take its verdict from the log, because faults in the DEF also fail it.
.PHONY: spares-report
spares-report: scripts/spares.py
	@mkdir -p $(SPARES_DIR)
	@echo "spares-report: a missing DEF must fail"
	if $(SPARES) --def $(SPARES_DIR)/no_such.def --report $(SPARES_DIR)/missing.txt > $(SPARES_DIR)/missing.log 2>&1; then \
	    echo "spares-report: a missing DEF passed"; exit 1; fi
	grep 'spares: error: input: missing file .*no_such.def' $(SPARES_DIR)/missing.log
	@echo "spares-report: broken copies of $(SPARES_DEF) must fail"
	rm -rf $(SPARES_DIR)/broken
	$(SPARES) --def $(SPARES_DEF) --report $(SPARES_DIR)/self_test.txt --self-test $(SPARES_DIR)/broken $(SPARES_ECO) \
	    > $(SPARES_DIR)/self_test.log 2>&1 || true
	grep '^self-test:' $(SPARES_DIR)/self_test.log || { tail -n 20 $(SPARES_DIR)/self_test.log; exit 1; }
	grep -qx 'self-test: PASS' $(SPARES_DIR)/self_test.log
	rm -f $(SPARES_DIR)/broken/broken_*.def
	@echo "spares-report: $(SPARES_DEF)"
	$(SPARES) --def $(SPARES_DEF) --report $(SPARES_DIR)/spares.txt $(SPARES_ECO)
