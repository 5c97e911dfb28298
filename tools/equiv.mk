# Equivalence of the placed slice with its RTL (gatesyn ref, eqcheck)

EQUIV_NETLIST_rtu_slice ?= $(BUILD)/rtu_slice/6_gplace.v
EQUIV_WALL ?= 1200

.PHONY: equiv-rtu_slice

equiv-rtu_slice: $(BUILD)/rtu_slice/6_gplace.odb
	python3 tools/equiv.py rtu_slice $(EQUIV_NETLIST_rtu_slice) --design $(SYNTH_DESIGN_rtu_slice) \
	    --kit $(KIT_DIR)/kit.json --stages $(BUILD)/rtu_slice/synth/stages --out $(BUILD)/rtu_slice/equiv \
	    --wall $(EQUIV_WALL) --threads $(THREADS)
