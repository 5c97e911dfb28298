# Hand-off views and reports of both levels from their final databases (laypnr), with the LEF outline, listing,
# drop maps and Vt counts in Python

BUILD ?= build
KIT_DIR ?= $(BUILD)/kit
VIEWS_STAGE ?= 12_final
VIEWS_DIR ?= $(BUILD)/views
VIEWS_WORK ?= $(BUILD)/views-work
REPORTS_DIR ?= $(BUILD)/reports
VIEWS_THREADS ?= 1
VIEWS_RUN ?= unnamed
VIEWS_LEVELS := rtu_slice paterna_rtu
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift
REPORT_CORNERS := SS FF
TIMING_DIR ?= $(BUILD)/timing

# The top links each slice by the slice's own views from this hand-off.
VIEWS_BLOCKS_rtu_slice :=
VIEWS_BLOCKS_paterna_rtu := rtu_slice

views_odb = $(BUILD)/$(1)/$(VIEWS_STAGE).odb
views_libs = $(foreach block,$(VIEWS_BLOCKS_$(1)),$(VIEWS_DIR)/$(block)_$(2).lib)
views_env = KIT_TCL=$(KIT_DIR)/kit.tcl DESIGN_NAME=$(1) RESULTS_DIR=$(BUILD)/$(1) NUM_CORES=$(VIEWS_THREADS) \
    STAGE=$(VIEWS_STAGE) BLOCKS="$(addprefix $(VIEWS_DIR)/,$(VIEWS_BLOCKS_$(1)))"

# One session into its log, whose tail is shown when it fails: $(1) log, $(2) command
views_run = { $(2); } > $(1) 2>&1 || { tail -n 30 $(1); exit 1; }

# Extraction and every timing session of the views and reports run in OpenROAD on each level's DEF, where laypnr did
# not give sign-off's figures on the same inputs (Tools, section Views and reports). The hand-off SPEF is that
# extraction, so the views, the reports and sign-off time one set of parasitics.
REPORTS_OPENROAD := openroad -no_splash -no_init -threads $(VIEWS_THREADS) -exit
reports_env = KIT_TCL=$(KIT_DIR)/kit.tcl DESIGN_NAME=$(1) NUM_CORES=$(VIEWS_THREADS) DEF_FILE=$(BUILD)/$(1)/final.def
reports_block_lefs = $(foreach block,$(VIEWS_BLOCKS_$(1)),$(VIEWS_DIR)/$(block).lef)

# SRAM views that both levels read, copied into the hand-off
VIEWS_MACROS := fakeram7_64x256 fakeram_256x128 fakeregfile_32x46 fakeregfile_128x64 fakeram_256x64
VIEWS_MACRO_FILES = $(foreach macro,$(VIEWS_MACROS),$(VIEWS_DIR)/$(macro).lib)

VIEWS_FILES = $(foreach level,$(VIEWS_LEVELS),$(addprefix $(VIEWS_DIR)/$(level),.gds .v .lvs.v .lef \
    $(foreach corner,$(VIEWS_CORNERS),_$(corner).spef _$(corner).lib $(foreach mode,$(VIEWS_MODES),_$(corner).$(mode).sdc)))) \
    $(VIEWS_MACRO_FILES)

.PHONY: views reports views-compare views-compare-cases views-margins views-check views-check-cases $(addprefix reports-,$(VIEWS_LEVELS))

views: $(VIEWS_DIR)/LISTING.txt
	tail -n 1 $<

# Views of one level: $(1) level
define views_level
$(VIEWS_DIR)/$(1).gds: $(BUILD)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_DIR)/$(1).v $(VIEWS_DIR)/$(1).lvs.v $(VIEWS_WORK)/$(1)/outline.tsv &: $(call views_odb,$(1)) flow/views.tcl flow/setup.tcl \
    $(call views_libs,$(1),SS)
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)/$(1)
	$$(call views_run,$(VIEWS_WORK)/$(1)/views.log,$(call views_env,$(1)) NETLIST_FILE=$(VIEWS_DIR)/$(1).v \
	    LVS_NETLIST_FILE=$(VIEWS_DIR)/$(1).lvs.v OUTLINE_FILE=$(VIEWS_WORK)/$(1)/outline.tsv laypnr -exit flow/views.tcl)

# The timing views are written from a copy of the functional constraints without the port driver.
$(VIEWS_WORK)/$(1)/$(1).func.sdc: constraints/$(1).func.sdc
	@mkdir -p $$(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $$< > $$@
	@if grep -n 'set_driving_cell' $$@; then echo "views: a driver is left in $$@"; exit 1; fi

$(VIEWS_WORK)/$(1)/$(1).lef: $(VIEWS_WORK)/$(1)/$(1)_SS.lib
	test -s $$@

$(VIEWS_DIR)/$(1).lef: $(VIEWS_WORK)/$(1)/$(1).lef $(VIEWS_WORK)/$(1)/outline.tsv scripts/lef_outline.py
	python3 scripts/lef_outline.py $(VIEWS_WORK)/$(1)/$(1).lef $(VIEWS_WORK)/$(1)/outline.tsv $$@
endef

# The hand-off Liberty views take margins, which views-compare and views-compare-slice hold to flat timing. The top's
# are by port group. The slice's are on the ports where its abstract falls short and equal the views that the top's
# synthesis and layout read.
VIEWS_MARGINS_rtu_slice := flow/rtu_slice.view_margins.tsv
VIEWS_MARGINS_paterna_rtu := flow/paterna_rtu.view_margins.tsv

# Parasitics and Liberty of one level at one corner, a session each: $(1) level, $(2) corner
define views_corner
$(VIEWS_DIR)/$(1)_$(2).spef: $(VIEWS_WORK)/$(1)/$(1).spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_WORK)/$(1)/$(1)_$(2).lib: $(call views_odb,$(1)) flow/abstract.tcl flow/setup.tcl $(VIEWS_WORK)/$(1)/$(1).func.sdc \
    $(call views_libs,$(1),$(2))
	$$(call views_run,$(VIEWS_WORK)/$(1)/abstract_$(2).log,$(call views_env,$(1)) CORNER=$(2) \
	    SDC_FILE=$(VIEWS_WORK)/$(1)/$(1).func.sdc ABSTRACT_DIR=$(VIEWS_WORK)/$(1) laypnr -exit flow/abstract.tcl)

$(VIEWS_DIR)/$(1)_$(2).lib: $(VIEWS_WORK)/$(1)/$(1)_$(2).lib $(if $(VIEWS_MARGINS_$(1)),$(VIEWS_MARGINS_$(1)) scripts/liberty_margin.py)
	@mkdir -p $$(@D)
	$(if $(VIEWS_MARGINS_$(1)),python3 scripts/liberty_margin.py $$< $$@ --margins $(VIEWS_MARGINS_$(1)),cp $$< $$@)
endef

# Constraints of one level, mode and corner without anything of this machine: the flow's timing session of that
# corner evaluates the project's constraints, the timer writes them out, and the script turns the reference register's
# clock arrival into numbers. $(1) level, $(2) mode, $(3) corner
define views_sdc
$(VIEWS_WORK)/$(1)/sdc/$(2)_$(3)/raw.sdc: $(BUILD)/$(1)/final.def $(VIEWS_DIR)/$(1)_$(3).spef constraints/$(1).$(2).sdc \
    $(call views_libs,$(1),$(3)) $(call reports_block_lefs,$(1)) flow/views_sdc.tcl flow/level_timing.tcl \
    flow/port_groups.tcl flow/setup.tcl
	@mkdir -p $$(@D)
	$$(call views_run,$$(@D)/session.log,$(call views_env,$(1)) $(call reports_env,$(1)) CORNER=$(3) MODE=$(2) \
	    SDC_FILE=constraints/$(1).$(2).sdc SPEF_FILE=$(VIEWS_DIR)/$(1)_$(3).spef TIMING_DATA=$$(@D)/timing \
	    RAW_SDC_FILE=$$@ ARRIVALS_FILE=$$(@D)/arrivals.tsv OUTPUT_PATHS_DIR=$$(@D) $(REPORTS_OPENROAD) flow/views_sdc.tcl)

$(VIEWS_DIR)/$(1)_$(3).$(2).sdc: $(VIEWS_WORK)/$(1)/sdc/$(2)_$(3)/raw.sdc scripts/views_sdc.py
	python3 scripts/views_sdc.py $$< $$(<D)/arrivals.tsv constraints/$(1).$(2).sdc --level $(1) --mode $(2) \
	    --corner $(3) --stage $(VIEWS_STAGE) --run $(VIEWS_RUN) --output $$@
endef

$(foreach level,$(VIEWS_LEVELS),$(eval $(call views_level,$(level))))
$(foreach level,$(VIEWS_LEVELS),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_corner,$(level),$(corner)))))
$(foreach level,$(VIEWS_LEVELS),$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
    $(eval $(call views_sdc,$(level),$(mode),$(corner))))))

$(VIEWS_MACRO_FILES): $(VIEWS_DIR)/%.lib: $(KIT_DIR)/kit.mk
	@mkdir -p $(@D)
	source=$$(sed -n 's/^KIT_MACRO_LIBS := //p' $< | tr ' ' '\n' | grep '/$*\.lib$$'); \
	    test -n "$$source" || { echo "views: the kit names no Liberty for $*"; exit 1; }; cp $$source $@

$(VIEWS_DIR)/LISTING.txt: $(VIEWS_FILES) scripts/views_listing.py
	python3 scripts/views_listing.py $(VIEWS_DIR) --stage $(VIEWS_STAGE) --run $(VIEWS_RUN) \
	    --levels $(VIEWS_LEVELS) --macros $(notdir $(VIEWS_MACRO_FILES)) > $@.new
	mv $@.new $@

# Views check
# Each level is timed from build/views alone with the kit's standard-cell Liberty, at the report corners in both
# modes, and every port group must come within 1 ps of the flow's report. It runs after make views reports.
VIEWS_CHECK_DIR ?= $(BUILD)/views-check
VIEWS_CHECK_TOLERANCE := 1.0
# The kit's Liberty holds timing groups on output pins, which the timer skips with a warning in every session.
VIEWS_CHECK_ALLOW := STA-1212

views_check_env = KIT_TCL=$(KIT_DIR)/kit.tcl DESIGN_NAME=$(1) VIEWS_DIR=$(VIEWS_DIR) NUM_CORES=$(VIEWS_THREADS) \
    BLOCKS="$(VIEWS_BLOCKS_$(1))" MACRO_LIBS="$(VIEWS_MACRO_FILES)"

# One level from the constraints in a folder: $(1) level, $(2) constraints folder, $(3) output folder, $(4) modes,
# $(5) corners. A session that stops leaves its log without the closing line, which the script fails.
views_check_level = mkdir -p $(3); for mode in $(4); do for corner in $(5); do \
    rm -rf $(3)/$${mode}_$$corner; \
    $(call views_check_env,$(1)) CORNER=$$corner SDC_FILE=$(2)/$(1)_$$corner.$$mode.sdc CHECK_DATA=$(3)/$${mode}_$$corner \
        $(REPORTS_OPENROAD) flow/views_check.tcl > $(3)/$${mode}_$$corner.log 2>&1; \
    done; done; \
    python3 scripts/views_check.py $(1) --flow $(REPORTS_DIR)/$(1)/timing --views $(3) --modes $(4) --corners $(5) \
        --sdc $(foreach mode,$(4),$(foreach corner,$(5),$(2)/$(1)_$(corner).$(mode).sdc)) \
        --allow $(VIEWS_CHECK_ALLOW) --tolerance $(VIEWS_CHECK_TOLERANCE) > $(3).txt; \
    status=$$?; cat $(3).txt; exit $$status

views-check: $(VIEWS_DIR)/LISTING.txt $(foreach level,$(VIEWS_LEVELS),$(REPORTS_DIR)/$(level).timing.rpt) \
    flow/views_check.tcl scripts/views_check.py
	status=0; \
	for level in $(VIEWS_LEVELS); do \
	    $(MAKE) --no-print-directory views-check-$$level || status=1; \
	done; exit $$status

$(addprefix views-check-,$(VIEWS_LEVELS)): views-check-%:
	@$(call views_check_level,$*,$(VIEWS_DIR),$(VIEWS_CHECK_DIR)/$*,$(VIEWS_MODES),$(REPORT_CORNERS))

# Bad cases, each a copy of the slice's functional constraints at SS that must fail: without the box inputs' setup
# budget, and with the sign-off command's helper sourced again. $(1) case, $(2) expected FAIL line
VIEWS_CHECK_CASES := $(VIEWS_CHECK_DIR)/cases
views_check_expect_fail = if ($(call views_check_level,rtu_slice,$(VIEWS_CHECK_CASES)/$(1),$(VIEWS_CHECK_CASES)/$(1)_run,func,SS)) \
    > $(VIEWS_CHECK_CASES)/$(1).log 2>&1; then \
    cat $(VIEWS_CHECK_CASES)/$(1).log; echo "views-check-cases: $(1) did not fail"; exit 1; fi; \
    grep '^FAIL\|^views-check' $(VIEWS_CHECK_CASES)/$(1).log; \
    if ! grep -q '^FAIL $(2)' $(VIEWS_CHECK_CASES)/$(1).log; then \
    echo "views-check-cases: $(1) failed, but not with '$(2)'"; exit 1; fi; \
    echo "views-check-cases: $(1) failed as expected"

views-check-cases: $(VIEWS_DIR)/rtu_slice_SS.func.sdc $(REPORTS_DIR)/rtu_slice.timing.rpt
	@mkdir -p $(VIEWS_CHECK_CASES)/no_box_budget $(VIEWS_CHECK_CASES)/sourced
	grep -v -E '^set_input_delay .* -max .*\[get_ports \{box_' $< > $(VIEWS_CHECK_CASES)/no_box_budget/rtu_slice_SS.func.sdc
	@if cmp -s $< $(VIEWS_CHECK_CASES)/no_box_budget/rtu_slice_SS.func.sdc; then \
	    echo "views-check-cases: no box budget was removed"; exit 1; fi
	{ echo 'source /opt/signoff/sdc.tcl'; cat $<; } > $(VIEWS_CHECK_CASES)/sourced/rtu_slice_SS.func.sdc
	@$(call views_check_expect_fail,no_box_budget,group box in max func SS)
	@$(call views_check_expect_fail,sourced,unparsed line rtu_slice_SS.func.sdc:1)

# Reports
# Timing of each mode at the slow and the fast corner, static IR drop at the typical corner, and the Vt mix. Each
# report ends with its PASS or FAIL line, and a FAIL fails make after the report is written.
# The drop limits are the plan's shares of the 3% per rail (Paterna-RTU plan, section Power grid).
IR_LIMIT_rtu_slice := 1.0
IR_LIMIT_paterna_rtu := 2.0
# Sign-off's run folders of the same layout: the drop analysis takes the workload's power of each instance from its
# power table, and each report compares its worst figure with sign-off's.
SIGNOFF_RUNS ?= $(BUILD)/signoff
signoff_mw = $(shell python3 -c 'import sys, tomllib; \
    print(" ".join(f"{k}={v}" for k, v in tomllib.load(open(sys.argv[1], "rb"))["power"]["macro_mw"].items()))' $(1))
IR_MACRO_MW = $(call signoff_mw,signoff/rtu_slice.limits.toml) $(call signoff_mw,signoff/paterna_rtu.limits.toml)
IR_BLOCK_MW = $(call signoff_mw,signoff/paterna_rtu.toml)

reports: $(addprefix reports-,$(VIEWS_LEVELS))

# $(1) level
define views_reports
reports-$(1): $(addprefix $(REPORTS_DIR)/$(1),.timing.rpt .ir.rpt .ir.png .vt.rpt)
	@for kind in timing ir vt; do tail -n 1 $(REPORTS_DIR)/$(1).$$$$kind.rpt; done

$(VIEWS_WORK)/$(1)/$(1).spef: $(BUILD)/$(1)/final.def $(call reports_block_lefs,$(1)) flow/extract.tcl flow/resistance.tcl
	@mkdir -p $$(@D)
	$$(call views_run,$$(@D)/extract.log,$(call reports_env,$(1)) BLOCK_LEFS="$(call reports_block_lefs,$(1))" \
	    SPEF_FILE=$$@ $(REPORTS_OPENROAD) flow/extract.tcl)

$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(REPORT_CORNERS),
$(REPORTS_DIR)/$(1)/timing/$(mode)_$(corner)/summary.tcl: $(BUILD)/$(1)/final.def $(VIEWS_DIR)/$(1)_$(corner).spef \
    constraints/$(1).$(mode).sdc $(call views_libs,$(1),$(corner)) $(call reports_block_lefs,$(1)) \
    flow/level_timing.tcl flow/port_groups.tcl
	@mkdir -p $$(@D)
	$$(call views_run,$$(@D).log,$(call views_env,$(1)) $(call reports_env,$(1)) CORNER=$(corner) MODE=$(mode) \
	    SDC_FILE=constraints/$(1).$(mode).sdc SPEF_FILE=$(VIEWS_DIR)/$(1)_$(corner).spef TIMING_DATA=$$(@D) \
	    $(REPORTS_OPENROAD) flow/level_timing.tcl)
))

$(REPORTS_DIR)/$(1).timing.rpt: $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(REPORT_CORNERS),\
    $(REPORTS_DIR)/$(1)/timing/$(mode)_$(corner)/summary.tcl)) scripts/timing_report.py $(SIGNOFF_RUNS)/$(1)/report.json
	python3 scripts/timing_report.py $(1) $(REPORTS_DIR)/$(1)/timing --stage $(VIEWS_STAGE) \
	    --modes $(VIEWS_MODES) --corners $(REPORT_CORNERS) $(if $(VIEWS_BLOCKS_$(1)),--flat $(TIMING_DIR)) \
	    --signoff $(SIGNOFF_RUNS)/$(1)/report.json --output $$@

$(REPORTS_DIR)/$(1)/ir/VDD.voltage.csv: $(BUILD)/$(1)/final.def $(call reports_block_lefs,$(1)) \
    $(SIGNOFF_RUNS)/$(1)/power/instances.tsv flow/ir.tcl flow/resistance.tcl $(wildcard signoff/*.toml)
	@mkdir -p $$(@D)
	$$(call views_run,$$(@D)/ir.log,$(call reports_env,$(1)) BLOCK_LEFS="$(call reports_block_lefs,$(1))" \
	    MACRO_MW="$$(IR_MACRO_MW) $$(IR_BLOCK_MW)" POWER_TABLE=$(SIGNOFF_RUNS)/$(1)/power/instances.tsv \
	    IR_DATA=$$(@D) $(REPORTS_OPENROAD) flow/ir.tcl)

$(REPORTS_DIR)/$(1).ir.rpt $(REPORTS_DIR)/$(1).ir.png &: $(REPORTS_DIR)/$(1)/ir/VDD.voltage.csv \
    $(VIEWS_WORK)/$(1)/outline.tsv scripts/ir_report.py $(SIGNOFF_RUNS)/$(1)/report.json
	python3 scripts/ir_report.py $(1) $(REPORTS_DIR)/$(1)/ir --limit $(IR_LIMIT_$(1)) --outline $(VIEWS_WORK)/$(1)/outline.tsv \
	    --power $(SIGNOFF_RUNS)/$(1)/power/instances.tsv --signoff $(SIGNOFF_RUNS)/$(1)/report.json \
	    --picture $(REPORTS_DIR)/$(1).ir.png --output $(REPORTS_DIR)/$(1).ir.rpt

$(REPORTS_DIR)/$(1).vt.rpt: $(VIEWS_DIR)/$(1).gds $(VIEWS_DIR)/$(1).lvs.v $(foreach block,$(VIEWS_BLOCKS_$(1)),$(VIEWS_DIR)/$(block).lvs.v) \
    scripts/vt_report.py scripts/vt_check.py
	python3 scripts/vt_report.py $(1) $(VIEWS_DIR)/$(1).gds $(VIEWS_DIR)/$(1).lvs.v \
	    $(foreach block,$(VIEWS_BLOCKS_$(1)),--block $(block)=$(VIEWS_DIR)/$(block).lvs.v) --output $$@
endef
$(foreach level,$(VIEWS_LEVELS),$(eval $(call views_reports,$(level))))

# Liberty view of the top against flat timing across its slices, on every port: setup and hold at the slow and the fast
# corner, with the worst paths of each port group in the table (setup at SS, hold at FF). The top is also timed with the
# slices' Liberty views, which splits the gap into the slices' part and the top view's own. The flat run takes the
# flow's timed stage (TIMING_STAGE_paterna_rtu). Each table ends with its PASS or FAIL line, and a FAIL fails make.
COMPARE_DIR := $(REPORTS_DIR)/compare
COMPARE_CHECK_SS := max
COMPARE_CHECK_FF := min

views-compare: $(foreach corner,SS FF,$(COMPARE_DIR)/paterna_rtu_$(corner).txt $(COMPARE_DIR)/clocks_$(corner).txt)
	cat $^

$(COMPARE_DIR)/paterna_rtu.func.sdc: constraints/paterna_rtu.func.sdc scripts/views_compare.py
	@mkdir -p $(@D)
	python3 scripts/views_compare.py sdc $< $@

$(COMPARE_DIR)/paterna_rtu_model.v: $(VIEWS_DIR)/paterna_rtu.v scripts/views_compare.py
	@mkdir -p $(@D)
	python3 scripts/views_compare.py wrapper $< $@ --cell paterna_rtu --top paterna_rtu_model

# $(1) corner
define views_compare
$(COMPARE_DIR)/flat_$(1)/ports.tsv: $(call timing_inputs,paterna_rtu,$(1)) $(COMPARE_DIR)/paterna_rtu.func.sdc \
    flow/port_paths.tcl flow/flat_setup.tcl flow/port_groups.tcl
	@mkdir -p $$(@D)
	$(call timing_session,paterna_rtu,$(1)) NUM_CORES=$(VIEWS_THREADS) VIEW=flat SDC_FILE=$(COMPARE_DIR)/paterna_rtu.func.sdc \
	    PATHS_DATA=$$(@D) laypnr -exit flow/port_paths.tcl > $$(@D).log 2>&1 || { tail -n 30 $$(@D).log; exit 1; }

$(COMPARE_DIR)/blocks_$(1)/ports.tsv: $(call views_odb,paterna_rtu) $(call timing_spef,paterna_rtu,$(1)) \
    $(call views_libs,paterna_rtu,$(1)) $(COMPARE_DIR)/paterna_rtu.func.sdc flow/port_paths.tcl flow/setup.tcl \
    flow/port_groups.tcl
	@mkdir -p $$(@D)
	$$(call views_run,$$(@D).log,$(call views_env,paterna_rtu) CORNER=$(1) VIEW=blocks \
	    SPEF=$(call timing_spef,paterna_rtu,$(1)) SDC_FILE=$(COMPARE_DIR)/paterna_rtu.func.sdc PATHS_DATA=$$(@D) \
	    laypnr -exit flow/port_paths.tcl)

$(COMPARE_DIR)/liberty_$(1)/ports.tsv: $(VIEWS_DIR)/paterna_rtu_$(1).lib $(COMPARE_DIR)/paterna_rtu_model.v \
    $(COMPARE_DIR)/paterna_rtu.func.sdc flow/port_paths.tcl flow/port_groups.tcl
	@mkdir -p $$(@D)
	$$(call views_run,$$(@D).log,KIT_TCL=$(KIT_DIR)/kit.tcl DESIGN_NAME=paterna_rtu CORNER=$(1) NUM_CORES=$(VIEWS_THREADS) \
	    VIEW=liberty MODEL_LIB=$(VIEWS_DIR)/paterna_rtu_$(1).lib WRAPPER=$(COMPARE_DIR)/paterna_rtu_model.v \
	    WRAPPER_TOP=paterna_rtu_model SDC_FILE=$(COMPARE_DIR)/paterna_rtu.func.sdc PATHS_DATA=$$(@D) \
	    laypnr -exit flow/port_paths.tcl)

$(COMPARE_DIR)/raw_$(1)/ports.tsv: $(VIEWS_WORK)/paterna_rtu/paterna_rtu_$(1).lib $(COMPARE_DIR)/paterna_rtu_model.v \
    $(COMPARE_DIR)/paterna_rtu.func.sdc flow/port_paths.tcl flow/port_groups.tcl
	@mkdir -p $$(@D)
	$$(call views_run,$$(@D).log,KIT_TCL=$(KIT_DIR)/kit.tcl DESIGN_NAME=paterna_rtu CORNER=$(1) NUM_CORES=$(VIEWS_THREADS) \
	    VIEW=liberty MODEL_LIB=$(VIEWS_WORK)/paterna_rtu/paterna_rtu_$(1).lib WRAPPER=$(COMPARE_DIR)/paterna_rtu_model.v \
	    WRAPPER_TOP=paterna_rtu_model SDC_FILE=$(COMPARE_DIR)/paterna_rtu.func.sdc PATHS_DATA=$$(@D) \
	    laypnr -exit flow/port_paths.tcl)

# The clock arrivals are a report for the record; they fail only where a run's arrivals are missing.
$(COMPARE_DIR)/clocks_$(1).txt: $(COMPARE_DIR)/flat_$(1)/ports.tsv $(COMPARE_DIR)/blocks_$(1)/ports.tsv \
    $(call views_libs,paterna_rtu,$(1)) $(VIEWS_DIR)/paterna_rtu_$(1).lib scripts/views_compare.py
	python3 scripts/views_compare.py clocks $(COMPARE_DIR)/flat_$(1) $(COMPARE_DIR)/blocks_$(1) $$@ --corner $(1) \
	    --block-lib $(call views_libs,paterna_rtu,$(1)) --level-lib $(VIEWS_DIR)/paterna_rtu_$(1).lib

$(COMPARE_DIR)/paterna_rtu_$(1).txt: $(foreach run,flat blocks liberty,$(COMPARE_DIR)/$(run)_$(1)/ports.tsv) \
    scripts/views_compare.py
	python3 scripts/views_compare.py table $(COMPARE_DIR)/flat_$(1) $(COMPARE_DIR)/liberty_$(1) $$@.new \
	    --blocks $(COMPARE_DIR)/blocks_$(1) --corner $(1) --check $(COMPARE_CHECK_$(1)) && mv $$@.new $$@ \
	    || { cat $$@.new; exit 1; }
endef
$(foreach corner,SS FF,$(eval $(call views_compare,$(corner))))

# The slice's own view against the slice's own timing, both with ideal input edges, which leaves the abstract's own
# error alone. The top's synthesis and layout read the slice's views, so a new top layout needs this clean first.
SLICE_COMPARE_DIR := $(COMPARE_DIR)/rtu_slice

.PHONY: views-compare-slice
views-compare-slice: $(foreach corner,SS FF,$(SLICE_COMPARE_DIR)/rtu_slice_$(corner).txt)
	cat $^

$(SLICE_COMPARE_DIR)/rtu_slice.ideal.sdc: constraints/rtu_slice.func.sdc scripts/views_compare.py
	@mkdir -p $(@D)
	python3 scripts/views_compare.py sdc $< $@ --ideal-inputs

$(SLICE_COMPARE_DIR)/rtu_slice_model.v: $(VIEWS_DIR)/rtu_slice.v scripts/views_compare.py
	@mkdir -p $(@D)
	python3 scripts/views_compare.py wrapper $< $@ --cell rtu_slice --top rtu_slice_model

# $(1) corner
define views_compare_slice
$(SLICE_COMPARE_DIR)/flat_$(1)/ports.tsv: $(call timing_inputs,rtu_slice,$(1)) $(SLICE_COMPARE_DIR)/rtu_slice.ideal.sdc \
    flow/port_paths.tcl flow/flat_setup.tcl flow/port_groups.tcl
	@mkdir -p $$(@D)
	$(call timing_session,rtu_slice,$(1)) NUM_CORES=$(VIEWS_THREADS) VIEW=flat SDC_FILE=$(SLICE_COMPARE_DIR)/rtu_slice.ideal.sdc \
	    PATHS_DATA=$$(@D) laypnr -exit flow/port_paths.tcl > $$(@D).log 2>&1 || { tail -n 30 $$(@D).log; exit 1; }

$(SLICE_COMPARE_DIR)/liberty_$(1)/ports.tsv: $(VIEWS_DIR)/rtu_slice_$(1).lib $(SLICE_COMPARE_DIR)/rtu_slice_model.v \
    $(SLICE_COMPARE_DIR)/rtu_slice.ideal.sdc flow/port_paths.tcl flow/port_groups.tcl
	@mkdir -p $$(@D)
	$$(call views_run,$$(@D).log,KIT_TCL=$(KIT_DIR)/kit.tcl DESIGN_NAME=rtu_slice CORNER=$(1) NUM_CORES=$(VIEWS_THREADS) \
	    VIEW=liberty MODEL_LIB=$(VIEWS_DIR)/rtu_slice_$(1).lib WRAPPER=$(SLICE_COMPARE_DIR)/rtu_slice_model.v \
	    WRAPPER_TOP=rtu_slice_model SDC_FILE=$(SLICE_COMPARE_DIR)/rtu_slice.ideal.sdc PATHS_DATA=$$(@D) \
	    laypnr -exit flow/port_paths.tcl)

$(SLICE_COMPARE_DIR)/raw_$(1)/ports.tsv: $(VIEWS_WORK)/rtu_slice/rtu_slice_$(1).lib $(SLICE_COMPARE_DIR)/rtu_slice_model.v \
    $(SLICE_COMPARE_DIR)/rtu_slice.ideal.sdc flow/port_paths.tcl flow/port_groups.tcl
	@mkdir -p $$(@D)
	$$(call views_run,$$(@D).log,KIT_TCL=$(KIT_DIR)/kit.tcl DESIGN_NAME=rtu_slice CORNER=$(1) NUM_CORES=$(VIEWS_THREADS) \
	    VIEW=liberty MODEL_LIB=$(VIEWS_WORK)/rtu_slice/rtu_slice_$(1).lib WRAPPER=$(SLICE_COMPARE_DIR)/rtu_slice_model.v \
	    WRAPPER_TOP=rtu_slice_model SDC_FILE=$(SLICE_COMPARE_DIR)/rtu_slice.ideal.sdc PATHS_DATA=$$(@D) \
	    laypnr -exit flow/port_paths.tcl)

$(SLICE_COMPARE_DIR)/rtu_slice_$(1).txt: $(foreach run,flat liberty,$(SLICE_COMPARE_DIR)/$(run)_$(1)/ports.tsv) \
    scripts/views_compare.py
	python3 scripts/views_compare.py table $(SLICE_COMPARE_DIR)/flat_$(1) $(SLICE_COMPARE_DIR)/liberty_$(1) $$@.new \
	    --level rtu_slice --corner $(1) --check $(COMPARE_CHECK_$(1)) && mv $$@.new $$@ || { cat $$@.new; exit 1; }
endef
$(foreach corner,SS FF,$(eval $(call views_compare_slice,$(corner))))

# Margins of the top's view, from its view without margins against flat timing at both corners. The file is committed,
# so that a later layout that needs more than these margins fails views-compare until they are written again.
views-margins: $(foreach corner,SS FF,$(COMPARE_DIR)/flat_$(corner)/ports.tsv $(COMPARE_DIR)/raw_$(corner)/ports.tsv) \
    scripts/views_compare.py flow/port_groups.tcl
	python3 scripts/views_compare.py margins $(VIEWS_MARGINS_paterna_rtu) --design paterna_rtu \
	    --flat $(foreach corner,SS FF,$(COMPARE_DIR)/flat_$(corner)) --liberty $(foreach corner,SS FF,$(COMPARE_DIR)/raw_$(corner)) \
	    --source "run $(VIEWS_RUN), the view without margins at SS and FF of layout stage $(VIEWS_STAGE), commit $$(git rev-parse --short HEAD)"

# Margins of the slice's views, on each port where its view without margins is optimistic by more than the check's
# limit at either corner. The slice's flow views (tools/pnr.mk) and its hand-off views both take them.
.PHONY: views-margins-slice
views-margins-slice: $(foreach corner,SS FF,$(SLICE_COMPARE_DIR)/flat_$(corner)/ports.tsv $(SLICE_COMPARE_DIR)/raw_$(corner)/ports.tsv) \
    scripts/views_compare.py flow/port_groups.tcl
	python3 scripts/views_compare.py margins $(VIEWS_MARGINS_rtu_slice) --design rtu_slice --by-port \
	    --flat $(foreach corner,SS FF,$(SLICE_COMPARE_DIR)/flat_$(corner)) \
	    --liberty $(foreach corner,SS FF,$(SLICE_COMPARE_DIR)/raw_$(corner)) \
	    --source "run $(VIEWS_RUN), the view without margins against the slice's own timing with ideal input edges at SS and FF of layout stage $(VIEWS_STAGE), commit $$(git rev-parse --short HEAD)"

# Bad cases of the comparison at SS, each a copy of the Liberty run's reports that must fail with the line that names
# its cause: a port group left out, a line that can't be read, and one port whose setup slack is raised by 5 ps. Last,
# a margins table with a word for a number must stop the margins script.
compare_case_dir := $(COMPARE_DIR)/cases
compare_case = python3 scripts/views_compare.py table $(COMPARE_DIR)/flat_SS $(compare_case_dir)/$(1) \
    $(compare_case_dir)/$(1).txt --blocks $(COMPARE_DIR)/blocks_SS --corner SS --check max

# $(1) case, $(2) text that its table must hold
define compare_case_check
	@if $(call compare_case,$(1)) > /dev/null; then echo "case $(1): FAIL (the comparison passed)"; exit 1; fi
	@grep -q '$(2)' $(compare_case_dir)/$(1).txt \
	    || { echo "case $(1): FAIL (no line with '$(2)')"; tail -n 3 $(compare_case_dir)/$(1).txt; exit 1; }
	@echo "case $(1): PASS, failed as expected: $$(grep -m 1 '$(2)' $(compare_case_dir)/$(1).txt)"
endef

views-compare-cases: $(foreach run,flat blocks liberty,$(COMPARE_DIR)/$(run)_SS/ports.tsv) scripts/views_compare.py \
    scripts/liberty_margin.py $(VIEWS_MARGINS_paterna_rtu)
	rm -rf $(compare_case_dir)
	mkdir -p $(compare_case_dir)
	for case in missing_group unparsed_line optimistic_port; do cp -r $(COMPARE_DIR)/liberty_SS $(compare_case_dir)/$$case; done
	grep -v -P '^ray\t' $(COMPARE_DIR)/liberty_SS/ports.tsv > $(compare_case_dir)/missing_group/ports.tsv
	echo 'ray ray_data[0] input' >> $(compare_case_dir)/unparsed_line/ports.tsv
	awk -F'\t' -v OFS='\t' '$$1 == "l1" && $$3 == "input" && !done { $$4 += 5; done = 1 } 1' \
	    $(COMPARE_DIR)/liberty_SS/ports.tsv > $(compare_case_dir)/optimistic_port/ports.tsv
	$(call compare_case_check,missing_group,port group ray is missing)
	$(call compare_case_check,unparsed_line,unparsed line)
	$(call compare_case_check,optimistic_port,^optimistic: l1 )
	sed 's/^box\t.*/box\tbox*\tten\t0\t0\t0/' $(VIEWS_MARGINS_paterna_rtu) > $(compare_case_dir)/bad_margins.tsv
	@if python3 scripts/liberty_margin.py $(VIEWS_WORK)/paterna_rtu/paterna_rtu_SS.lib $(compare_case_dir)/bad_margins.lib \
	    --margins $(compare_case_dir)/bad_margins.tsv > $(compare_case_dir)/bad_margins.log 2>&1; then \
	    echo "case bad_margins: FAIL (the margins were taken)"; exit 1; fi
	@grep -q 'unparsed line' $(compare_case_dir)/bad_margins.log \
	    || { echo "case bad_margins: FAIL (no unparsed line)"; cat $(compare_case_dir)/bad_margins.log; exit 1; }
	@printf 'case bad_margins: PASS, failed as expected: %s\n' "$$(cat $(compare_case_dir)/bad_margins.log)"
