# Floorplan, pins, scan swap, taps, grid, placement, clock tree, routing and ECO of both levels (laypnr), pictures
# (openroad) and the GDS merge (KLayout)

BUILD ?= build
KIT_DIR ?= $(BUILD)/kit
PNR_LEVELS := rtu_slice paterna_rtu
PNR_THREADS ?= 4
PNR_CORNERS := SS FF TT
PNR_NETLIST_rtu_slice ?= $(BUILD)/rtu_slice/synth.v
PNR_NETLIST_paterna_rtu ?= $(BUILD)/paterna_rtu/synth.v
PNR_SDC_rtu_slice ?= constraints/rtu_slice.func.sdc
PNR_SDC_paterna_rtu ?= constraints/paterna_rtu.func.sdc
PNR_BLOCKS_rtu_slice :=
PNR_BLOCKS_paterna_rtu := $(BUILD)/rtu_slice/rtu_slice
PNR_PICTURE_RESOLUTION_rtu_slice := 0.25
PNR_PICTURE_RESOLUTION_paterna_rtu := 0.8

# Stages, each with its script and the files that it reads besides the previous stage's database
PNR_STAGES := 1_floorplan 2_pins 3_scan 4_taps 5_grid 6_gplace 7_dplace 8_cts 9_groute 10_droute 11_eco 12_final
PNR_PREVIOUS_2_pins := 1_floorplan
PNR_PREVIOUS_3_scan := 2_pins
PNR_PREVIOUS_4_taps := 3_scan
PNR_PREVIOUS_5_grid := 4_taps
PNR_PREVIOUS_6_gplace := 5_grid
PNR_PREVIOUS_7_dplace := 6_gplace
PNR_PREVIOUS_8_cts := 7_dplace
PNR_PREVIOUS_9_groute := 8_cts
PNR_PREVIOUS_10_droute := 9_groute
PNR_PREVIOUS_11_eco := 10_droute
PNR_PREVIOUS_12_final := 11_eco
PNR_SCRIPT_1_floorplan := flow/floorplan.tcl
PNR_SCRIPT_2_pins := flow/pins.tcl
PNR_SCRIPT_3_scan := flow/scan_swap.tcl
PNR_SCRIPT_4_taps := flow/taps.tcl
PNR_SCRIPT_5_grid := flow/grid.tcl
PNR_SCRIPT_6_gplace := flow/global_place.tcl
PNR_SCRIPT_7_dplace := flow/detail_place.tcl
PNR_SCRIPT_8_cts := flow/clock_tree.tcl
PNR_SCRIPT_9_groute := flow/global_route.tcl
PNR_SCRIPT_10_droute := flow/detail_route.tcl
PNR_SCRIPT_11_eco := flow/eco.tcl
PNR_SCRIPT_12_final := flow/final.tcl
PNR_READS_1_floorplan = flow/floorplan.py flow/settings.py flow/tracks.tcl $(PNR_NETLIST_$(1)) $(addsuffix .lef,$(PNR_BLOCKS_$(1)))
PNR_READS_2_pins = flow/pins.py flow/settings.py $(BUILD)/$(1)/floorplan.json
PNR_READS_5_grid = flow/$(1).grid.tcl
PNR_READS_6_gplace = flow/scan_stitch.tcl $(PNR_SDC_$(1)) /opt/signoff/sdc.tcl
PNR_READS_7_dplace = $(PNR_SDC_$(1)) /opt/signoff/sdc.tcl
PNR_READS_8_cts = flow/timing_report.tcl flow/drc_count.tcl $(PNR_SDC_$(1)) /opt/signoff/sdc.tcl \
    $(addsuffix _SS_insertion.tcl,$(PNR_BLOCKS_$(1))) $(addsuffix _FF_insertion.tcl,$(PNR_BLOCKS_$(1)))
PNR_READS_9_groute = $(PNR_READS_8_cts)
PNR_READS_10_droute = $(PNR_READS_8_cts)
PNR_READS_11_eco = $(PNR_READS_8_cts)
PNR_READS_12_final = $(PNR_READS_8_cts)

# From the clock tree on, a session loads the slow and the fast corner together.
PNR_VIEWS_8_cts := SS FF
PNR_VIEWS_9_groute := SS FF
PNR_VIEWS_10_droute := SS FF
PNR_VIEWS_11_eco := SS FF
PNR_VIEWS_12_final := SS FF

pnr_env = KIT_TCL=$(KIT_DIR)/kit.tcl DESIGN_NAME=$(1) RESULTS_DIR=$(BUILD)/$(1) NUM_CORES=$(PNR_THREADS) \
    SYNTH_NETLIST_FILES=$(PNR_NETLIST_$(1)) SDC_FILE=$(PNR_SDC_$(1)) BLOCKS="$(PNR_BLOCKS_$(1))"

.PHONY: pnr pnr-force route floorplan-check floorplan-check-cases $(addprefix pnr-,$(PNR_LEVELS)) \
    $(addprefix pnr-gplace-,$(PNR_LEVELS)) $(addprefix route-,$(PNR_LEVELS)) $(addprefix floorplan-check-,$(PNR_LEVELS))

# Content stamps
# A stamp is rewritten only when the hash of its inputs changes, so stages rerun on content and never on file dates.
define pnr_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

pnr: $(addprefix pnr-,$(PNR_LEVELS))

# Every stage reads the blocks' LEF and Liberty views (flow/setup.tcl), so each is a prerequisite of the stamp as well
# as part of its hash, and a changed view is built before the stamps are taken.
pnr_block_views = $(foreach views,$(PNR_BLOCKS_$(1)),$(views).lef $(foreach corner,$(PNR_CORNERS),$(views)_$(corner).lib))

# One stage of one level: $(1) level, $(2) stage
define pnr_stage
$(BUILD)/$(1)/$(2).sha256: pnr-force $(KIT_DIR)/kit.tcl $(if $(PNR_PREVIOUS_$(2)),$(BUILD)/$(1)/$(PNR_PREVIOUS_$(2)).odb) \
    $(PNR_READS_$(2)) $(call pnr_block_views,$(1))
	$$(call pnr_stamp,$(KIT_DIR)/kit.json flow/setup.tcl tools/pnr_hooks.tcl flow/$(1).settings.tcl $(PNR_SCRIPT_$(2)) \
	    $(if $(PNR_PREVIOUS_$(2)),$(BUILD)/$(1)/$(PNR_PREVIOUS_$(2)).odb) $(PNR_READS_$(2)) \
	    $(call pnr_block_views,$(1)),$$(shell laypnr -version) $(PNR_VIEWS_$(2)))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sha256
	$(call pnr_env,$(1)) CORNERS="$(PNR_VIEWS_$(2))" laypnr -exit $(PNR_SCRIPT_$(2)) > $(BUILD)/$(1)/$(2).log 2>&1 \
	    || { tail -n 30 $(BUILD)/$(1)/$(2).log; exit 1; }
endef
$(foreach level,$(PNR_LEVELS),$(foreach stage,$(PNR_STAGES),$(eval $(call pnr_stage,$(level),$(stage)))))
$(foreach level,$(PNR_LEVELS),$(eval $(BUILD)/$(level)/floorplan.json: $(BUILD)/$(level)/1_floorplan.odb))

# Pictures of the placed level and of the level at global route: $(1) level, $(2) stage
define pnr_picture
$(BUILD)/$(1)/$(2).png: $(BUILD)/$(1)/$(2).odb flow/picture.tcl
	KIT_TCL=$(KIT_DIR)/kit.tcl BLOCKS="$(PNR_BLOCKS_$(1))" PICTURE_DEF=$(BUILD)/$(1)/$(2).def PICTURE_PNG=$$@ \
	    PICTURE_RESOLUTION=$(PNR_PICTURE_RESOLUTION_$(1)) QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -threads $(PNR_THREADS) -exit flow/picture.tcl > $(BUILD)/$(1)/picture_$(2).log 2>&1 \
	    || { tail -n 30 $(BUILD)/$(1)/picture_$(2).log; exit 1; }
endef
$(foreach level,$(PNR_LEVELS),$(foreach stage,7_dplace 9_groute,$(eval $(call pnr_picture,$(level),$(stage)))))

# GDS of the routed level
# The kit ships no drawing of the fakeram and fakeregfile macros, so those stay empty cells in the GDS.
PNR_GDS_ALLOW_EMPTY := fake(ram|regfile).*
define pnr_gds
$(BUILD)/$(1)/gds.sha256: pnr-force $(BUILD)/$(1)/12_final.odb
	$$(call pnr_stamp,$(KIT_DIR)/kit.json flow/merge_gds.py $(BUILD)/$(1)/final.def \
	    $(foreach views,$(PNR_BLOCKS_$(1)),$(views).lef $(dir $(views))final.gds),$$(shell klayout -v))

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/gds.sha256
	$$$${PYTHON_EXE:-python3} flow/merge_gds.py $(BUILD)/$(1)/final.def $$@ --name $(1) --kit $(KIT_DIR)/kit.json \
	    $(foreach views,$(PNR_BLOCKS_$(1)),--block $(views).lef:$(dir $(views))final.gds) \
	    --allow-empty '$(PNR_GDS_ALLOW_EMPTY)' > $(BUILD)/$(1)/gds.log 2>&1 || { tail -n 30 $(BUILD)/$(1)/gds.log; exit 1; }
	python3 scripts/vt_check.py $$@
endef
$(foreach level,$(PNR_LEVELS),$(eval $(call pnr_gds,$(level))))
$(BUILD)/paterna_rtu/gds.sha256: $(BUILD)/rtu_slice/final.gds

# Slice abstract of the routed slice: the LEF, and Liberty from one session a corner, into a folder of its own
# The Liberty views that the top reads are the abstract's with the slice's margins added.
PNR_ABSTRACT_DIR := $(BUILD)/rtu_slice/abstract
PNR_VIEW_MARGINS_rtu_slice := flow/rtu_slice.view_margins.tsv

$(BUILD)/rtu_slice/abstract.sha256: pnr-force $(BUILD)/rtu_slice/12_final.odb
	$(call pnr_stamp,$(KIT_DIR)/kit.json flow/setup.tcl flow/rtu_slice.settings.tcl flow/abstract.tcl \
	    $(BUILD)/rtu_slice/12_final.odb $(PNR_SDC_rtu_slice) /opt/signoff/sdc.tcl,$(shell laypnr -version))

$(PNR_ABSTRACT_DIR)/rtu_slice.lef: $(BUILD)/rtu_slice/abstract.sha256
	@mkdir -p $(@D)
	$(foreach corner,$(PNR_CORNERS),CORNER=$(corner) $(call pnr_env,rtu_slice) ABSTRACT_DIR=$(PNR_ABSTRACT_DIR) \
	    laypnr -exit flow/abstract.tcl > $(BUILD)/rtu_slice/abstract_$(corner).log 2>&1 \
	    || { tail -n 30 $(BUILD)/rtu_slice/abstract_$(corner).log; exit 1; };)

$(foreach corner,$(PNR_CORNERS),$(PNR_ABSTRACT_DIR)/rtu_slice_$(corner).lib $(PNR_ABSTRACT_DIR)/rtu_slice_$(corner)_insertion.tcl): \
    $(PNR_ABSTRACT_DIR)/rtu_slice.lef

$(BUILD)/rtu_slice/rtu_slice.lef: $(PNR_ABSTRACT_DIR)/rtu_slice.lef
	cp $< $@

$(BUILD)/rtu_slice/%_insertion.tcl: $(PNR_ABSTRACT_DIR)/%_insertion.tcl
	cp $< $@

$(foreach corner,$(PNR_CORNERS),$(BUILD)/rtu_slice/rtu_slice_$(corner).lib): $(BUILD)/rtu_slice/%.lib: $(PNR_ABSTRACT_DIR)/%.lib \
    $(PNR_VIEW_MARGINS_rtu_slice) scripts/liberty_margin.py
	python3 scripts/liberty_margin.py $< $@ --margins $(PNR_VIEW_MARGINS_rtu_slice)

# Levels to placement, to global placement alone, and to the GDS
# The slice's abstract comes from its routed layout, so placing the top routes the slice first.
pnr-rtu_slice: $(BUILD)/rtu_slice/7_dplace.png $(BUILD)/rtu_slice/rtu_slice.lef \
    $(foreach corner,$(PNR_CORNERS),$(BUILD)/rtu_slice/rtu_slice_$(corner).lib $(BUILD)/rtu_slice/rtu_slice_$(corner)_insertion.tcl)
pnr-paterna_rtu: $(BUILD)/paterna_rtu/7_dplace.png
$(foreach level,$(PNR_LEVELS),$(eval pnr-gplace-$(level): $(BUILD)/$(level)/6_gplace.odb))

route: $(addprefix route-,$(PNR_LEVELS))
route-rtu_slice: $(BUILD)/rtu_slice/final.gds $(BUILD)/rtu_slice/9_groute.png $(BUILD)/rtu_slice/rtu_slice.lef \
    $(foreach corner,$(PNR_CORNERS),$(BUILD)/rtu_slice/rtu_slice_$(corner).lib $(BUILD)/rtu_slice/rtu_slice_$(corner)_insertion.tcl)
route-paterna_rtu: $(BUILD)/paterna_rtu/final.gds $(BUILD)/paterna_rtu/9_groute.png

# Floorplan check of the placed level
floorplan-check: $(addprefix floorplan-check-,$(PNR_LEVELS))

define pnr_check
floorplan-check-$(1): $(BUILD)/$(1)/7_dplace.odb scripts/floorplan_check.py
	python3 scripts/floorplan_check.py $(1) $(BUILD)/$(1)/7_dplace.def --plan $(BUILD)/$(1)/floorplan.json \
	    --settings flow/$(1).settings.tcl --kit $(KIT_DIR)/kit.json $(addprefix --lef ,$(addsuffix .lef,$(PNR_BLOCKS_$(1)))) \
	    --chains > $(BUILD)/$(1)/floorplan_check.txt || { cat $(BUILD)/$(1)/floorplan_check.txt; exit 1; }
	tail -n 1 $(BUILD)/$(1)/floorplan_check.txt
endef
$(foreach level,$(PNR_LEVELS),$(eval $(call pnr_check,$(level))))

# The floorplan check on its own bad cases
floorplan-check-cases: $(KIT_DIR)/kit.tcl
	bash scripts/floorplan_check_cases.sh $(KIT_DIR)/kit.json
