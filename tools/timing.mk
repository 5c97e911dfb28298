# Parasitics of both levels, flat timing of the top across its slices, and clock skew of each level (laypnr)

BUILD ?= build
KIT_DIR ?= $(BUILD)/kit
TIMING_THREADS ?= 4
TIMING_DIR ?= $(BUILD)/timing
TIMING_LEVELS := rtu_slice paterna_rtu
TIMING_CORNERS := SS FF
TIMING_MODES := func shift

# Stage of each level that is timed, and the blocks that the top links as netlists
TIMING_STAGE_rtu_slice ?= 12_final
TIMING_STAGE_paterna_rtu ?= 12_final
TIMING_BLOCKS_rtu_slice :=
TIMING_BLOCKS_paterna_rtu := rtu_slice

# Routed stages are extracted; earlier ones get an estimate from the global routes or the placement.
timing_source = $(if $(filter 10_droute 11_eco 12_final,$(1)),extract,$(if $(filter 9_groute,$(1)),global_routing,placement))
timing_label = $(1) $(TIMING_STAGE_$(1)) $(if $(filter extract,$(call timing_source,$(TIMING_STAGE_$(1)))),extracted,estimated from $(subst _, ,$(call timing_source,$(TIMING_STAGE_$(1)))))

timing_spef = $(BUILD)/$(1)/$(TIMING_STAGE_$(1))_$(2).spef
timing_netlist = $(BUILD)/$(1)/$(TIMING_STAGE_$(1)).v
timing_levels = $(1) $(TIMING_BLOCKS_$(1))

.PHONY: parasitics flat-timing clock-skew timing-cases $(addprefix clock-skew-,$(TIMING_LEVELS)) \
    $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),flat-timing-$(mode)-$(corner))) \
    $(foreach level,$(TIMING_LEVELS),$(foreach corner,$(TIMING_CORNERS),clock-skew-$(level)-$(corner)))

# Parasitics and netlist of a level's stage, one session a corner: $(1) level, $(2) corner
# The netlist is written in the slow corner's session.
define timing_parasitics
$(call timing_spef,$(1),$(2)): $(BUILD)/$(1)/$(TIMING_STAGE_$(1)).odb flow/spef.tcl flow/setup.tcl flow/$(1).settings.tcl \
    constraints/$(1).func.sdc $(foreach block,$(TIMING_BLOCKS_$(1)),$(BUILD)/$(block)/$(block)_$(2).lib)
	KIT_TCL=$(KIT_DIR)/kit.tcl DESIGN_NAME=$(1) RESULTS_DIR=$(BUILD)/$(1) NUM_CORES=$(TIMING_THREADS) CORNER=$(2) \
	    BLOCKS="$(foreach block,$(TIMING_BLOCKS_$(1)),$(BUILD)/$(block)/$(block))" SDC_FILE=constraints/$(1).func.sdc \
	    STAGE=$(TIMING_STAGE_$(1)) PARASITICS=$(call timing_source,$(TIMING_STAGE_$(1))) SPEF_FILE=$$@ \
	    NETLIST_FILE=$(if $(filter SS,$(2)),$(call timing_netlist,$(1))) \
	    laypnr -exit flow/spef.tcl > $(BUILD)/$(1)/spef_$(2).log 2>&1 || { tail -n 30 $(BUILD)/$(1)/spef_$(2).log; exit 1; }
	tail -n 1 $(BUILD)/$(1)/spef_$(2).log
endef
$(foreach level,$(TIMING_LEVELS),$(foreach corner,$(TIMING_CORNERS),$(eval $(call timing_parasitics,$(level),$(corner)))))
$(foreach level,$(TIMING_LEVELS),$(eval $(call timing_netlist,$(level)): $(call timing_spef,$(level),SS)))

parasitics: $(foreach level,$(TIMING_LEVELS),$(foreach corner,$(TIMING_CORNERS),$(call timing_spef,$(level),$(corner))))

# One session of a level linked flat: $(1) level, $(2) corner, then the script's own variables
timing_session = KIT_TCL=$(KIT_DIR)/kit.tcl DESIGN_NAME=$(1) CORNER=$(2) NUM_CORES=$(TIMING_THREADS) \
    NETLISTS="$(foreach part,$(call timing_levels,$(1)),$(call timing_netlist,$(part)))" \
    SPEF=$(call timing_spef,$(1),$(2)) \
    BLOCK_SPEFS="$(foreach block,$(TIMING_BLOCKS_$(1)),$(block) $(call timing_spef,$(block),$(2)))" \
    PARASITICS_NOTE="$(call timing_label,$(1))$(foreach block,$(TIMING_BLOCKS_$(1)),$(timing_comma) $(call timing_label,$(block)))"
timing_inputs = $(foreach part,$(call timing_levels,$(1)),$(call timing_netlist,$(part)) $(call timing_spef,$(part),$(2)))
timing_comma := ,

# Flat timing of the top: $(1) mode, $(2) corner
# Each run times the layout afresh and ends with its PASS or FAIL line; a run that cannot finish fails.
define timing_flat
flat-timing-$(1)-$(2): $(call timing_inputs,paterna_rtu,$(2)) flow/flat_timing.tcl flow/flat_setup.tcl
	@mkdir -p $(TIMING_DIR)
	$(call timing_session,paterna_rtu,$(2)) SDC_FILE=$$(TIMING_SDC_$(1)) MODE=$(1) REPORT=$(TIMING_DIR)/flat_$(1)_$(2).rpt \
	    laypnr -exit flow/flat_timing.tcl > $(TIMING_DIR)/flat_$(1)_$(2).log 2>&1; \
	    status=$$$$?; grep -h '^flat timing ' $(TIMING_DIR)/flat_$(1)_$(2).log || tail -n 20 $(TIMING_DIR)/flat_$(1)_$(2).log; \
	    exit $$$$status
endef
TIMING_SDC_func ?= constraints/paterna_rtu.func.sdc
TIMING_SDC_shift ?= constraints/paterna_rtu.shift.sdc
$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(eval $(call timing_flat,$(mode),$(corner)))))

# Every mode and corner runs, and the target fails if any of them fails.
flat-timing: $(foreach corner,$(TIMING_CORNERS),$(call timing_inputs,paterna_rtu,$(corner)))
	status=0; for run in $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),flat-timing-$(mode)-$(corner))); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$run || status=1; done; exit $$status

# Clock skew of a level, its blocks' registers included: $(1) level, $(2) corner
# The limit is given on the command line (SKEW_LIMIT in ps, or SKEW_LIMIT_rtu_slice and SKEW_LIMIT_paterna_rtu).
define timing_skew
clock-skew-$(1)-$(2): $(call timing_inputs,$(1),$(2)) flow/clock_skew.tcl flow/flat_setup.tcl
	@test -n "$$(SKEW_LIMIT_$(1))" || { echo "clock skew $(1) $(2): FAIL (no SKEW_LIMIT given)"; exit 1; }
	@mkdir -p $(TIMING_DIR)
	$(call timing_session,$(1),$(2)) SDC_FILE=constraints/$(1).func.sdc SKEW_LIMIT=$$(SKEW_LIMIT_$(1)) \
	    REPORT=$(TIMING_DIR)/skew_$(1)_$(2).rpt laypnr -exit flow/clock_skew.tcl > $(TIMING_DIR)/skew_$(1)_$(2).log 2>&1; \
	    status=$$$$?; sed -n '/^clock  /,/^clock skew /p' $(TIMING_DIR)/skew_$(1)_$(2).log | grep . \
	    || tail -n 20 $(TIMING_DIR)/skew_$(1)_$(2).log; exit $$$$status
endef
SKEW_LIMIT ?=
SKEW_LIMIT_rtu_slice ?= $(SKEW_LIMIT)
SKEW_LIMIT_paterna_rtu ?= $(SKEW_LIMIT)
$(foreach level,$(TIMING_LEVELS),$(foreach corner,$(TIMING_CORNERS),$(eval $(call timing_skew,$(level),$(corner)))))

# Both corners of a level, and both levels, each run whatever the others gave
define timing_skew_level
clock-skew-$(1): $(foreach corner,$(TIMING_CORNERS),$(call timing_inputs,$(1),$(corner)))
	status=0; for run in $(foreach corner,$(TIMING_CORNERS),clock-skew-$(1)-$(corner)); do \
	    $$(MAKE) --no-print-directory -f $$(firstword $$(MAKEFILE_LIST)) $$$$run || status=1; done; exit $$$$status
endef
$(foreach level,$(TIMING_LEVELS),$(eval $(call timing_skew_level,$(level))))

clock-skew: $(foreach level,$(TIMING_LEVELS),$(foreach corner,$(TIMING_CORNERS),$(call timing_inputs,$(level),$(corner))))
	status=0; for run in $(addprefix clock-skew-,$(TIMING_LEVELS)); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$run || status=1; done; exit $$status

# Bad cases
# Each case must fail, with the line that names its cause: flat timing with the clock period cut to 500 ps, flat
# timing without the top's parasitics, flat timing with the slice's parasitics in place of the top's, and the slice's
# skew against a limit of 5 ps. The cut period is judged by the first slice's own paths, which meet the full period
# by far at the fast corner, so that the case holds while the top itself still fails.
timing_case_dir = $(TIMING_DIR)/cases
TIMING_CASE_CORNER := FF

# $(1) case, $(2) command, $(3) text that its log must hold
define timing_case
	@if $(2) > $(timing_case_dir)/$(1).log 2>&1; then echo "case $(1): FAIL (the run passed)"; exit 1; fi
	@grep -q '$(3)' $(timing_case_dir)/$(1).log \
	    || { echo "case $(1): FAIL (the run failed without '$(3)')"; tail -n 5 $(timing_case_dir)/$(1).log; exit 1; }
	@echo "case $(1): PASS, failed as expected: $$(grep -m 1 '$(3)' $(timing_case_dir)/$(1).log)"
endef

timing_case_flat = $(call timing_session,paterna_rtu,$(TIMING_CASE_CORNER)) MODE=func REPORT=$(timing_case_dir)/$(1).rpt
timing_case_short_period = $(call timing_case_flat,short_period) SDC_FILE=$(timing_case_dir)/short_period.sdc \
    laypnr -exit flow/flat_timing.tcl
timing_case_missing_spef = $(call timing_case_flat,missing_spef) SPEF=$(timing_case_dir)/missing.spef SDC_FILE=$(TIMING_SDC_func) \
    laypnr -exit flow/flat_timing.tcl
timing_case_wrong_spef = $(call timing_case_flat,wrong_spef) SPEF=$(call timing_spef,rtu_slice,$(TIMING_CASE_CORNER)) \
    SDC_FILE=$(TIMING_SDC_func) laypnr -exit flow/flat_timing.tcl
timing_case_low_skew_limit = $(call timing_session,rtu_slice,SS) SDC_FILE=constraints/rtu_slice.func.sdc SKEW_LIMIT=5 \
    REPORT=$(timing_case_dir)/low_skew_limit.rpt laypnr -exit flow/clock_skew.tcl

timing-cases: $(call timing_inputs,paterna_rtu,$(TIMING_CASE_CORNER)) $(call timing_inputs,rtu_slice,SS) \
    flow/flat_timing.tcl flow/clock_skew.tcl flow/flat_setup.tcl
	@mkdir -p $(timing_case_dir)
	sed -E 's/^(create_clock -name clk -period )[0-9.]+/\1500/' $(TIMING_SDC_func) > $(timing_case_dir)/short_period.sdc
	grep -q '^create_clock -name clk -period 500 ' $(timing_case_dir)/short_period.sdc
	$(call timing_case,short_period,$(timing_case_short_period),^slice.0.\.u_slice  *-[0-9])
	$(call timing_case,missing_spef,$(timing_case_missing_spef),cannot read .*missing.spef)
	$(call timing_case,wrong_spef,$(timing_case_wrong_spef),nets have no parasitics)
	$(call timing_case,low_skew_limit,$(timing_case_low_skew_limit),^clock skew rtu_slice SS: FAIL)
