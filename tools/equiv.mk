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

# Own compare points
# The registers that sign-off's RTL check left to random cycles. The pairing by name gives no answer and eqcheck
# leaves the cut cones open on the RTL's x, so the cones are proved again by the open SAT script, whose exit
# decides the target. The eqcheck steps may end with 2 and do not stop it.
EQUIV_POINTS_rtu_slice := u_stack.pop_child[0] u_stack.pop_child[1] u_stack.pop_child[2] u_stack.pop_mask[0]
EQUIV_POINTS_paterna_rtu := u_pages.lane[0].addr_q[10] u_pages.lane[1].addr_q[10] u_pages.lane[2].addr_q[10] \
    u_pages.lane[3].addr_q[10]
EQUIV_POINTS_BOX_LIBS_paterna_rtu := $(BUILD)/rtu_slice/rtu_slice_SS.lib
EQUIV_POINTS_WALL ?= 900
EQUIV_POINTS_THREADS ?= 3

.PHONY: equiv-points equiv-points-rtu_slice equiv-points-paterna_rtu equiv-points-plant-rtu_slice \
    equiv-points-plant-paterna_rtu

equiv-points: equiv-points-rtu_slice equiv-points-paterna_rtu

equiv-points-rtu_slice equiv-points-paterna_rtu: equiv-points-%: $(BUILD)/%/12_final.odb
	-python3 tools/equiv_points.py $* $(BUILD)/$*/final.v --attempt paired --design $(SYNTH_DESIGN_$*) \
	    --kit $(KIT_DIR)/kit.json --out $(BUILD)/$*/equiv_points/paired $(addprefix --box ,$(EQUIV_BOXES_$*)) \
	    $(foreach register,$(EQUIV_POINTS_$*),--register '$(register)') --wall $(EQUIV_POINTS_WALL) --threads $(EQUIV_POINTS_THREADS)
	-python3 tools/equiv_points.py $* $(BUILD)/$*/final.v --attempt cut --design $(SYNTH_DESIGN_$*) \
	    --kit $(KIT_DIR)/kit.json --out $(BUILD)/$*/equiv_points/cut $(addprefix --box ,$(EQUIV_BOXES_$*)) \
	    $(foreach register,$(EQUIV_POINTS_$*),--register '$(register)') --wall $(EQUIV_POINTS_WALL) --threads $(EQUIV_POINTS_THREADS)
	python3 scripts/next_state_sat.py $(BUILD)/$*/equiv_points/cut/ref/ref.v $(BUILD)/$*/equiv_points/cut/net/net.v \
	    --top $* --kit $(KIT_DIR)/kit.json $(addprefix --box-lib ,$(EQUIV_POINTS_BOX_LIBS_$*)) \
	    --out $(BUILD)/$*/equiv_points/sat

# One gate changed behind the first point must make the SAT proof fail (exit 1)
equiv-points-plant-rtu_slice equiv-points-plant-paterna_rtu: equiv-points-plant-%: $(BUILD)/%/12_final.odb
	mkdir -p $(BUILD)/$*/equiv_points/plant
	python3 scripts/plant_gate.py $(BUILD)/$*/final.v $(BUILD)/$*/equiv_points/plant/planted.v \
	    --register '$(firstword $(EQUIV_POINTS_$*))' --kit $(KIT_DIR)/kit.json
	-python3 tools/equiv_points.py $* $(BUILD)/$*/equiv_points/plant/planted.v --attempt cut \
	    --design $(SYNTH_DESIGN_$*) --kit $(KIT_DIR)/kit.json --out $(BUILD)/$*/equiv_points/plant/cut \
	    $(addprefix --box ,$(EQUIV_BOXES_$*)) $(foreach register,$(EQUIV_POINTS_$*),--register '$(register)') \
	    --wall $(EQUIV_POINTS_WALL) --threads $(EQUIV_POINTS_THREADS)
	python3 scripts/next_state_sat.py $(BUILD)/$*/equiv_points/plant/cut/ref/ref.v \
	    $(BUILD)/$*/equiv_points/plant/cut/net/net.v --top $* --kit $(KIT_DIR)/kit.json \
	    $(addprefix --box-lib ,$(EQUIV_POINTS_BOX_LIBS_$*)) --out $(BUILD)/$*/equiv_points/plant/sat; \
	    status=$$?; if [ $$status -ne 1 ]; then echo "equiv-points-plant: exit $$status, not 1"; exit 1; fi; \
	    echo "equiv-points-plant: the planted gate failed the proof as expected"
