# Equivalence of the placed slice and of both final netlists with their RTL (gatesyn ref, eqcheck)

EQUIV_NETLIST_rtu_slice ?= $(BUILD)/rtu_slice/6_gplace.v
EQUIV_WALL ?= 1200
EQUIV_FINAL_WALL ?= 1800
EQUIV_BOXES_paterna_rtu := rtu_slice

.PHONY: equiv-rtu_slice equiv-final equiv-final-rtu_slice equiv-final-paterna_rtu equiv-final-cases

equiv-rtu_slice: $(BUILD)/rtu_slice/6_gplace.odb
	python3 tools/equiv.py rtu_slice $(EQUIV_NETLIST_rtu_slice) --design $(SYNTH_DESIGN_rtu_slice) \
	    --kit $(KIT_DIR)/kit.json --stages $(BUILD)/rtu_slice/synth/stages --out $(BUILD)/rtu_slice/equiv \
	    --wall $(EQUIV_WALL) --threads $(THREADS)

# Final netlists
# final.v is the netlist that stage 12_final writes beside its database.
equiv-final: equiv-final-rtu_slice equiv-final-paterna_rtu

equiv-final-rtu_slice equiv-final-paterna_rtu: equiv-final-%: $(BUILD)/%/12_final.odb
	python3 tools/equiv.py $* $(BUILD)/$*/final.v --design $(SYNTH_DESIGN_$*) \
	    --kit $(KIT_DIR)/kit.json --stages $(BUILD)/$*/synth/stages --out $(BUILD)/$*/equiv_final \
	    $(addprefix --box ,$(EQUIV_BOXES_$*)) --wall $(EQUIV_FINAL_WALL) --threads $(THREADS)

# One gate changed in the slice's final netlist must give exit 1 (not equivalent). No answer (2) or any other
# code fails the case, because it shows no difference found. Finding the difference took 13 and 21 minutes in
# two runs, far longer than a proof, so the case has a budget of its own.
EQUIV_CASE_REGISTER ?= u_stack.pop_child[0]
EQUIV_CASE_WALL ?= 3600

equiv-final-cases: $(BUILD)/rtu_slice/12_final.odb
	mkdir -p $(BUILD)/equiv_cases
	python3 scripts/plant_gate.py $(BUILD)/rtu_slice/final.v $(BUILD)/equiv_cases/rtu_slice_planted.v \
	    --register '$(EQUIV_CASE_REGISTER)' --kit $(KIT_DIR)/kit.json
	python3 tools/equiv.py rtu_slice $(BUILD)/equiv_cases/rtu_slice_planted.v --design $(SYNTH_DESIGN_rtu_slice) \
	    --kit $(KIT_DIR)/kit.json --stages $(BUILD)/rtu_slice/synth/stages --out $(BUILD)/equiv_cases/rtu_slice \
	    --wall $(EQUIV_CASE_WALL) --threads $(THREADS); status=$$?; \
	    if [ $$status -ne 1 ]; then echo "equiv-final-cases: the planted gate gave exit $$status, not 1"; exit 1; fi; \
	    echo "equiv-final-cases: the planted gate failed as expected"
