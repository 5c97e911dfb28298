# Scan shift simulation of both levels (poppy) and its failing cases

BUILD ?= build
SCAN_OUT ?= $(BUILD)/scan
SCAN_THREADS ?= 2
SCAN_WALL ?= 900
SCAN_NETLIST_rtu_slice ?= $(BUILD)/rtu_slice/final.v
SCAN_NETLIST_paterna_rtu ?= $(BUILD)/paterna_rtu/final.v
SCAN_RECORD_rtu_slice ?= $(dir $(SCAN_NETLIST_rtu_slice))6_gplace.log
SCAN_RECORD_paterna_rtu ?= $(dir $(SCAN_NETLIST_paterna_rtu))6_gplace.log
SCAN_SLICE_rtu_slice :=
SCAN_SLICE_paterna_rtu = --slice-netlist $(SCAN_NETLIST_rtu_slice) --slice-record "$(SCAN_RECORD_rtu_slice)"
SCAN_CASES = $(SCAN_OUT)/cases

.PHONY: scan-shift scan-shift-rtu_slice scan-shift-paterna_rtu scan-shift-cases

scan-shift: scan-shift-rtu_slice scan-shift-paterna_rtu

# A record left empty takes the chains as traced. The simulator's exit code goes to sim.status, so that the
# report judges a crash or a time-out as a failure.
scan-shift-rtu_slice scan-shift-paterna_rtu: scan-shift-%:
	python3 scripts/scan_shift.py prepare $* --netlist $(SCAN_NETLIST_$*) --record "$(SCAN_RECORD_$*)" \
	    $(SCAN_SLICE_$*) --out $(SCAN_OUT)/$*
	(cd $(SCAN_OUT)/$* && /usr/bin/time -v -o time.txt timeout $(SCAN_WALL) \
	    poppy sim -f files.f --top scan_shift_tb -nospecify --timescale 1ps/1ps \
	    --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) >sim.log 2>&1); \
	    echo $$? >$(SCAN_OUT)/$*/sim.status
	python3 scripts/scan_shift.py report $* --out $(SCAN_OUT)/$*

# The slice's own netlist must pass. A cut chain and two crossed scan inputs must fail in the simulation itself,
# and a missing netlist and a run that times out must fail too, each with the line that names its fault.
scan_shift_expect_fail = output=$$($(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift-rtu_slice \
    SCAN_OUT=$(SCAN_CASES)/$(1) SCAN_RECORD_rtu_slice=$(SCAN_RECORD_rtu_slice) $(2) 2>&1); status=$$?; \
    printf '%s\n' "$$output" | grep -v '^    \|^(cd \|^python3 '; \
    if [ $$status -eq 0 ] || ! printf '%s\n' "$$output" | grep -q '$(3)'; then \
    echo "scan-shift-cases: $(1) did not fail with '$(3)'"; exit 1; fi; \
    echo "scan-shift-cases: $(1) failed as expected"

scan-shift-cases:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift-rtu_slice SCAN_OUT=$(SCAN_CASES)/good
	python3 scripts/scan_shift.py case cut --netlist $(SCAN_NETLIST_rtu_slice) \
	    --chains $(SCAN_CASES)/good/rtu_slice/chains.txt --chain 3 --position 400 --out $(SCAN_CASES)/cut.v
	python3 scripts/scan_shift.py case swap --netlist $(SCAN_NETLIST_rtu_slice) \
	    --chains $(SCAN_CASES)/good/rtu_slice/chains.txt --chain 7 --position 200 --out $(SCAN_CASES)/swap.v
	@$(call scan_shift_expect_fail,cut,SCAN_NETLIST_rtu_slice=$(SCAN_CASES)/cut.v,chain 3 gave)
	@$(call scan_shift_expect_fail,swap,SCAN_NETLIST_rtu_slice=$(SCAN_CASES)/swap.v,chain 7 gave)
	@$(call scan_shift_expect_fail,missing,SCAN_NETLIST_rtu_slice=$(SCAN_CASES)/missing.v,no netlist at)
	@$(call scan_shift_expect_fail,timeout,SCAN_WALL=0.1,simulation timed out)
