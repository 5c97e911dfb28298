# Four-state reset runs in poppy: no control output unknown after reset

BUILD ?= build
FOURSTATE_DIR = $(BUILD)/reset_x
FOURSTATE_SEED ?= 1
FOURSTATE_THREADS ?= 2
FOURSTATE_NETLIST ?= $(BUILD)/rtu_slice/synth.v
FOURSTATE_KIT_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
FOURSTATE_OPTIONS = --seed $(FOURSTATE_SEED) --threads $(FOURSTATE_THREADS) \
    --build-threads $(FOURSTATE_THREADS) --cache $(FOURSTATE_DIR)/cache

# Sources under an RTL folder, expanded by the shell when the recipe runs
fourstate_slice_rtl = $(1)/rtu_pkg.sv $(1)/common/*.sv $(1)/slice/*.sv tb/models/*.sv -f tb/cells.f
fourstate_top_rtl = $(call fourstate_slice_rtl,$(1)) $(1)/top/*.sv
FOURSTATE_BENCH = tb/reset_x/reset_x_pkg.sv tb/reset_x/reset_x_box.sv tb/reset_x/reset_x_leaf.sv

fourstate_slice_run = sh scripts/fourstate_check.sh rtu_slice $(2) "$(3)" -- \
    poppy sim $(call fourstate_slice_rtl,$(1)) $(FOURSTATE_BENCH) tb/reset_x/reset_x_slice_tb.sv \
    --top reset_x_slice_tb $(FOURSTATE_OPTIONS)
fourstate_top_run = sh scripts/fourstate_check.sh paterna_rtu $(2) "$(3)" -- \
    poppy sim $(call fourstate_top_rtl,$(1)) $(FOURSTATE_BENCH) tb/reset_x/reset_x_top_tb.sv \
    --top reset_x_top_tb $(FOURSTATE_OPTIONS)

.PHONY: fourstate fourstate-rtu_slice fourstate-paterna_rtu fourstate-rtu_slice-netlist fourstate-cases

fourstate: fourstate-rtu_slice fourstate-paterna_rtu fourstate-rtu_slice-netlist fourstate-cases

fourstate-rtu_slice:
	$(call fourstate_slice_run,rtl,$(FOURSTATE_DIR)/rtu_slice.log,)

fourstate-paterna_rtu:
	$(call fourstate_top_run,rtl,$(FOURSTATE_DIR)/paterna_rtu.log,)

# The kit models its RVT cells only. LVT cells behave alike, so their models
# are the RVT ones under the LVT names.
$(FOURSTATE_DIR)/cells/lvt.stamp:
	mkdir -p $(@D)
	set -e; for model in $(FOURSTATE_KIT_CELLS)/asap7sc7p5t_*_RVT_*.v; do \
	    sed -E 's/^(module [A-Za-z0-9_]+_ASAP7_75t_)R\b/\1L/' $$model \
	        > $(@D)/$$(basename $$model | sed 's/_RVT_/_LVT_/'); \
	done
	touch $@

fourstate-rtu_slice-netlist: $(FOURSTATE_NETLIST) $(FOURSTATE_DIR)/cells/lvt.stamp
	sh scripts/fourstate_check.sh rtu_slice $(FOURSTATE_DIR)/rtu_slice_netlist.log "" -- \
	    poppy sim rtl/rtu_pkg.sv $(FOURSTATE_NETLIST) tb/models/*.sv \
	    $(FOURSTATE_KIT_CELLS)/asap7sc7p5t_*_RVT_*.v $(FOURSTATE_DIR)/cells/asap7sc7p5t_*_LVT_*.v \
	    $(FOURSTATE_BENCH) tb/reset_x/reset_x_slice_tb.sv \
	    --top reset_x_slice_tb -nospecify $(FOURSTATE_OPTIONS)

# Bad case: the box request valid without its reset must fail at both levels
fourstate-cases:
	rm -rf $(FOURSTATE_DIR)/bad
	mkdir -p $(FOURSTATE_DIR)/bad
	cp -r rtl $(FOURSTATE_DIR)/bad/rtl
	patch -p1 -d $(FOURSTATE_DIR)/bad < tb/reset_x/box_valid_no_reset.patch
	$(call fourstate_slice_run,$(FOURSTATE_DIR)/bad/rtl,$(FOURSTATE_DIR)/bad/rtu_slice.log,box_req_valid)
	$(call fourstate_top_run,$(FOURSTATE_DIR)/bad/rtl,$(FOURSTATE_DIR)/bad/paterna_rtu.log,box0_req_valid)
