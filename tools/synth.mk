# Library set and synthesis of both levels (gatesyn)

BUILD ?= build
KIT_DIR := $(BUILD)/kit
SYNTH_LEVELS := rtu_slice paterna_rtu
SYNTH_DESIGN_rtu_slice ?= designs/rtu_slice.json
SYNTH_DESIGN_paterna_rtu ?= designs/paterna_rtu.json
SYNTH_BLACK_BOXES_paterna_rtu := rtu_slice
SYNTH_BOX_LIBS_paterna_rtu ?=

synth_json = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]] or []))' $(1) $(2))

.PHONY: kit synth $(addprefix synth-,$(SYNTH_LEVELS)) vt-check-cases synth-force

# Content stamps
# A stamp is rewritten only when the hash of its inputs changes, so steps rerun on content and never on file dates.
define synth_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

kit: $(KIT_DIR)/kit.tcl

$(KIT_DIR)/inputs.sha256: synth-force
	$(call synth_stamp,flow/setup_kit.py,$(FLOW_HOME))

$(KIT_DIR)/kit.tcl: $(KIT_DIR)/inputs.sha256
	python3 flow/setup_kit.py $(KIT_DIR)
	touch $@

synth: $(addprefix synth-,$(SYNTH_LEVELS))

define synth_level
synth-$(1): $(BUILD)/$(1)/synth.v

$(BUILD)/$(1)/synth.sha256: synth-force $(KIT_DIR)/kit.tcl
	$$(call synth_stamp,$$(call synth_json,$$(SYNTH_DESIGN_$(1)),files) $$(SYNTH_DESIGN_$(1)) constraints/$(1).func.sdc tools/synth.tcl scripts/vt_check.py /opt/signoff/sdc.tcl $(KIT_DIR)/kit.json $(SYNTH_BOX_LIBS_$(1)),$$(shell gatesyn --version) $(SYNTH_BLACK_BOXES_$(1)))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.sha256
	rm -rf $(BUILD)/$(1)/synth
	mkdir -p $(BUILD)/$(1)/synth
	gatesyn tools/synth.tcl $(1) $(KIT_DIR)/kit.tcl constraints/$(1).func.sdc $(BUILD)/$(1)/synth \
	    "$(SYNTH_BLACK_BOXES_$(1))" "$(SYNTH_BOX_LIBS_$(1))" "$$(call synth_json,$$(SYNTH_DESIGN_$(1)),inc)" \
	    $$(call synth_json,$$(SYNTH_DESIGN_$(1)),files) > $(BUILD)/$(1)/synth/log.txt 2>&1 \
	    || { tail -n 30 $(BUILD)/$(1)/synth/log.txt; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(BUILD)/$(1)/synth/log.txt
	python3 scripts/vt_check.py $(BUILD)/$(1)/synth/synth.v > $(BUILD)/$(1)/synth/vt.txt \
	    || { cat $(BUILD)/$(1)/synth/vt.txt; exit 1; }
	cat $(BUILD)/$(1)/synth/vt.txt
	mv $(BUILD)/$(1)/synth/synth.v $$@
endef
$(foreach level,$(SYNTH_LEVELS),$(eval $(call synth_level,$(level))))

# The Vt check on its own cases, bad ones included
vt-check-cases:
	PYTHON_EXE=$${PYTHON_EXE:-python3} bash scripts/vt_check_cases.sh $(BUILD)/vt_check
