# Netlist checks of mk/verify.mk on laypnr and poppy

VERIFY_THREADS := 2

# A layout stage's netlist, written by laypnr from the flow's database
define scan_netlist_rule
$(VERIFY_DIR)/scan/$1/$(SCAN_STAGE).v: $(BUILD)/flow/$1/results/asap7/$1/base/$(SCAN_STAGE).odb
	@mkdir -p $$(@D)
	@SCAN_ODB=$$< SCAN_NETLIST=$$@ /usr/local/bin/laypnr -exit -no_init -no_splash -threads $(VERIFY_THREADS) \
	  scripts/scan_flush.tcl > $$(@D)/$(SCAN_STAGE).log 2>&1 || { tail -n 5 $$(@D)/$(SCAN_STAGE).log; exit 1; }
endef
$(foreach level,cre_slice cre_top,$(eval $(call scan_netlist_rule,$(level))))

# Shift simulation of a level's chains in four states, with the kit's cell
# models and our macro models
scan_simulate = poppy sim -f $1/files.f --top scan_flush_tb -nospecify \
  --threads $(VERIFY_THREADS) --build-threads $(VERIFY_THREADS) --cache $(VERIFY_DIR)/cache

# Reset check of a level's synthesized netlist; the top runs on the slice's
xcheck_simulate = poppy sim -nospecify $(if $(filter cre_top,$1),+define+XCHECK_TOP) --top xcheck_tb \
  --threads $(VERIFY_THREADS) --build-threads $(VERIFY_THREADS) --cache $(VERIFY_DIR)/cache \
  $(VERIFY_DIR)/cells.v $(sort $(wildcard rtl/macros/*.v)) $(BUILD)/synth/cre_slice/synth.v \
  $(if $(filter cre_top,$1),$(BUILD)/synth/cre_top/synth.v) tests/xcheck/xcheck_tb.sv
