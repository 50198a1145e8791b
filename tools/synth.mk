# Synthesis of the slice and the top with gatesyn

SYNTH_DIR := $(BUILD)/synth
SYNTH_LEVELS := cre_slice cre_top

design_json = $(if $(filter cre_top,$1),design.json,designs/$1.json)

# Constraint files a level reads: its own and the shared ones, so that an
# edit of the other level's constraints rebuilds nothing here
level_constraints = $(filter-out constraints/$(if $(filter cre_top,$1),cre_slice,cre_top)_%,$(wildcard constraints/*.sdc))

# RTL files, then the flow's SDC files, as the level's design JSON lists them
design_sources = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["flow"]["sdc"]))' $(call design_json,$1))

.PHONY: synth synth-slice synth-top FORCE
FORCE:
synth: synth-slice synth-top
synth-slice: $(SYNTH_DIR)/cre_slice/synth.v
synth-top: $(SYNTH_DIR)/cre_top/synth.v

# A level is built again only when the content of its inputs changes. The
# stamp holds a hash of every input and of the tool's version, and is
# rewritten only when that hash moves.
define synth_rules
$(SYNTH_DIR)/$1/inputs.sha256: FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(call design_json,$1) $(call design_sources,$1) $(call level_constraints,$1) tools/synth.tcl /opt/signoff/sdc.tcl; \
	   gatesyn --version; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(SYNTH_DIR)/$1/synth.v: $(SYNTH_DIR)/$1/inputs.sha256
	@echo "synthesis $1"
	@cd $(ROOT) && gatesyn tools/synth.tcl $1 $(SYNTH_DIR)/$1 $(call design_sources,$1) > $(SYNTH_DIR)/$1/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/$1/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/$1/synth.log
endef
$(foreach level,$(SYNTH_LEVELS),$(eval $(call synth_rules,$(level))))
