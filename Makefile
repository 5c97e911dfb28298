# Paterna-RTU: synthesis, layout, checks and sign-off of both levels

BUILD ?= build
THREADS ?= 4
LEVELS := rtu_slice paterna_rtu
SYNTH_DESIGN_rtu_slice := designs/rtu_slice.json
SYNTH_DESIGN_paterna_rtu := design.json
# The top is synthesized against the placed slice's slow view.
SYNTH_BOX_LIBS_paterna_rtu := $(BUILD)/rtu_slice/rtu_slice_SS.lib

.PHONY: all ci ci-function ci-layout model cases bench mutants early checks slice-power slice-power-cases signoff clean

all: route-rtu_slice pnr-paterna_rtu

# Clock skew limits of the own skew check, in ps (Paterna-RTU plan, section Clocks, resets and modes)
SKEW_LIMIT_rtu_slice := 25
SKEW_LIMIT_paterna_rtu := 35

include tools/synth.mk
include tools/pnr.mk
include tools/equiv.mk
include tools/timing.mk
include tools/scan.mk
include tools/fourstate.mk
include tools/views.mk

$(BUILD)/paterna_rtu/synth.sha256: $(BUILD)/rtu_slice/rtu_slice_SS.lib

# Test cases and the bench's expected results
cases:
	python3 tests/gen_cases.py tests/cases

# Protocol models, outside CI
model:
	bash model/murphi/run_models.sh $(BUILD)/murphi

# Bench and its line and branch coverage on the RTL, each level in its own folder
bench: $(addprefix bench-,$(LEVELS))

bench-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage -j $(THREADS) --out $(BUILD)/signoff/$*.bench

mutants: $(addprefix mutants-,$(LEVELS))

mutants-%:
	signoff run signoff/$*.toml --only mutants -j $(MUTANT_THREADS) --out $(BUILD)/signoff/$*.mutants

MUTANT_THREADS ?= 6

# Constraints and taps before routing
early: early-rtu_slice early-paterna_rtu

early-rtu_slice: $(BUILD)/rtu_slice/6_gplace.odb
	signoff run signoff/rtu_slice.toml --early $(BUILD)/rtu_slice/6_gplace.def -j $(THREADS) --out $(BUILD)/signoff/rtu_slice.early

early-paterna_rtu: $(BUILD)/paterna_rtu/synth.v
	signoff run signoff/paterna_rtu.toml --early $(BUILD)/paterna_rtu/synth.v -j $(THREADS) --out $(BUILD)/signoff/paterna_rtu.early

# Own checks: Vt mix, floorplan, four-state reset runs, the top's slice power and their bad cases
checks: vt-check-cases floorplan-check-cases fourstate-rtu_slice fourstate-paterna_rtu fourstate-cases \
    slice-power slice-power-cases

# The top's power and IR analysis takes each slice at the slice's recorded sign-off power.
slice-power:
	python3 scripts/slice_power.py check

slice-power-cases:
	bash scripts/slice_power_cases.sh $(BUILD)/slice_power

# The landing check: the function checks beside the slice's layout checks
# A failed own check passes only where signoff/pending lists it with its reason.
ci:
	$(MAKE) -j2 ci-function ci-layout

ci-function:
	$(MAKE) bench
	$(MAKE) -j2 mutants MUTANT_THREADS=5

ci-layout:
	$(MAKE) checks
	$(MAKE) pnr-rtu_slice floorplan-check-rtu_slice
	$(MAKE) scan-shift-cases SCAN_NETLIST_rtu_slice=$(BUILD)/rtu_slice/6_gplace.v
	$(MAKE) early-rtu_slice
	$(MAKE) equiv-rtu_slice || python3 scripts/listed_miss.py equiv_rtu_slice
	$(MAKE) early-paterna_rtu

# Whole sign-off of both levels from a clean build, the slice first, then the own scripts
# Every step runs whatever the others gave. The command's own misses pass only as SIGNOFF OPEN, where
# signoff/pending lists them; an own script's miss passes only where signoff/pending lists its key.
# SIGNOFF_RECORD=--record writes each level's figures to runs/signoff.csv, which the record check holds later runs to.
SIGNOFF_OWN := floorplan-check scan-shift fourstate flat-timing clock-skew equiv-final
SIGNOFF_RECORD ?=

signoff:
	status=0; \
	for level in $(LEVELS); do \
	    $(MAKE) --no-print-directory route-$$level || status=1; \
	    signoff run signoff/$$level.toml -D build=$(BUILD) -j $(THREADS) --out $(BUILD)/signoff/$$level $(SIGNOFF_RECORD) \
	        || status=1; \
	    if [ $$level = rtu_slice ]; then python3 scripts/slice_power.py update || status=1; fi; \
	done; \
	for step in $(SIGNOFF_OWN); do \
	    $(MAKE) --no-print-directory $$step || python3 scripts/listed_miss.py $$step || status=1; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD)/rtu_slice $(BUILD)/paterna_rtu $(BUILD)/kit $(BUILD)/signoff
