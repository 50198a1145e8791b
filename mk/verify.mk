# Checks on the netlists: scan shift and four-state reset
#
#   make scan-flush     shift a pattern through every scan chain of both levels
#   make xcheck         control outputs known through and after reset, both
#                       synthesized levels

VERIFY_DIR := $(BUILD)/verify
# Layout stage whose netlist is shifted
SCAN_STAGE ?= 6_final

.PHONY: scan-flush xcheck
scan-flush: scan-flush-cre_slice scan-flush-cre_top
xcheck: xcheck-cre_slice xcheck-cre_top

# The top's chains 0 to 15 run on through the slices
scan-flush-cre_top: SCAN_SLICE = --slice $(VERIFY_DIR)/scan/cre_slice/$(SCAN_STAGE).v
scan-flush-cre_top: $(VERIFY_DIR)/scan/cre_slice/$(SCAN_STAGE).v

scan-flush-%: $(VERIFY_DIR)/scan/%/$(SCAN_STAGE).v
	@echo "scan flush $* ($(SCAN_STAGE))"
	@python3 scripts/scan_flush.py --top $* --netlist $< $(SCAN_SLICE) --out $(VERIFY_DIR)/scan/$*/$(SCAN_STAGE) > /dev/null
	@$(call scan_simulate,$(VERIFY_DIR)/scan/$*/$(SCAN_STAGE)) > $(VERIFY_DIR)/scan/$*/$(SCAN_STAGE)/flush.log 2>&1; \
	  status=$$?; grep -h '^chain\|FAIL' $(VERIFY_DIR)/scan/$*/$(SCAN_STAGE)/flush.log; \
	  test $$status -eq 0 && grep -qx 'SCAN FLUSH PASS' $(VERIFY_DIR)/scan/$*/$(SCAN_STAGE)/flush.log

xcheck-cre_top: $(BUILD)/synth/cre_slice/synth.v

xcheck-%: $(BUILD)/synth/%/synth.v $(VERIFY_DIR)/cells.v
	@echo "reset X check $*"
	@mkdir -p $(VERIFY_DIR)/xcheck
	@$(call xcheck_simulate,$*) > $(VERIFY_DIR)/xcheck/$*.log 2>&1; status=$$?; \
	  grep -h '^edge\|XCHECK' $(VERIFY_DIR)/xcheck/$*.log; \
	  test $$status -eq 0 && grep -q '^XCHECK PASS' $(VERIFY_DIR)/xcheck/$*.log

$(VERIFY_DIR)/cells.v: scripts/scan_flush.py
	@mkdir -p $(@D)
	@python3 scripts/scan_flush.py --cells $@
