# ----------------------------------------------------------------------
# synth.mk  Synthesis, place and route and bitstream of tsf_top
# ----------------------------------------------------------------------
SYNTH_DIR    := $(BUILD)/synth
PNR_DIR      := $(BUILD)/pnr
PNR_SEED     ?= 1
RTL_SOURCES  := $(shell cat rtl/files.f)

.PHONY: synth pack pack-check placement clocking-test FORCE

# ----------------------------------------------------------------------
# Input stamps
# ----------------------------------------------------------------------
# A stage reruns when the content of its inputs changes, not their dates,
# because build/ outlives the checkout. Each stamp is rewritten only when
# the digest differs.
SYNTH_STAMP := $(SYNTH_DIR)/inputs.sha256
PNR_STAMP   := $(PNR_DIR)/inputs.sha256

$(SYNTH_STAMP): FORCE
	mkdir -p $(@D)
	cat rtl/files.f $(RTL_SOURCES) flow/synth.tcl | sha256sum > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PNR_STAMP): FORCE
	mkdir -p $(@D)
	{ echo seed $(PNR_SEED); cat constraints/tsf_top.lpf flow/floorplan.py; } | sha256sum > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
synth: $(SYNTH_DIR)/tsf_top.json

$(SYNTH_DIR)/tsf_top.json: $(SYNTH_STAMP)
	mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) yosys -q -l $(SYNTH_DIR)/synth.log -c flow/synth.tcl

# ----------------------------------------------------------------------
# Packing check
# ----------------------------------------------------------------------
# CI packs the netlist with the pin constraints and stops before placement,
# because a design over the device's logic would keep the placer busy for
# hours before it fails.
PACK_DIR := $(BUILD)/pack

pack-check: $(SYNTH_DIR)/tsf_top.json
	mkdir -p $(PACK_DIR)
	$(PYTHON) scripts/pack_check.py --self-test > $(PACK_DIR)/self_test.txt
	status=0; nextpnr-ecp5 --85k --package CABGA554 --speed 8 --pack-only \
	    --json $(SYNTH_DIR)/tsf_top.json --lpf constraints/tsf_top.lpf \
	    --log $(PACK_DIR)/pack.log > /dev/null 2>&1 || status=$$?; \
	$(PYTHON) scripts/pack_check.py $(PACK_DIR)/pack.log --status $$status \
	    --summary $(PACK_DIR)/utilisation.txt

# ----------------------------------------------------------------------
# Place, route and bitstream
# ----------------------------------------------------------------------
pack: $(BUILD)/tsf_top.bit

$(PNR_DIR)/tsf_top.config: $(SYNTH_DIR)/tsf_top.json $(PNR_STAMP) | pack-check
	mkdir -p $(PNR_DIR)
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --seed $(PNR_SEED) --placer static \
	    --json $(SYNTH_DIR)/tsf_top.json --lpf constraints/tsf_top.lpf \
	    --pre-place flow/floorplan.py \
	    --textcfg $@ --write $(PNR_DIR)/tsf_top_routed.json \
	    --report $(PNR_DIR)/report.json --log $(PNR_DIR)/nextpnr.log

$(BUILD)/tsf_top.bit: $(PNR_DIR)/tsf_top.config
	ecppack --input $< --bit $@

# Picture of the placement by unit
placement: $(PNR_DIR)/placement.png

$(PNR_DIR)/placement.png: $(PNR_DIR)/tsf_top.config runs/top-pack/placement.py
	$(PYTHON) runs/top-pack/placement.py --self-test $(PNR_DIR)/placement_self_test.png
	$(PYTHON) runs/top-pack/placement.py $(PNR_DIR)/tsf_top_routed.json $@

# ----------------------------------------------------------------------
# Clocking testbenches
# ----------------------------------------------------------------------
# Each bench must pass on the design and fail with +unfixed, which
# stands for the plan before the gear phase and side count fixes.
CLOCKING_SIM := $(BUILD)/clocking/sim
CLOCKING_TB  := tb/clocking/clocking_bench.sv tb/clocking/fcmd_source.sv \
                tb/clocking/fcmd_receiver.sv
CLOCKING_PRIMS := tb/prims/EHXPLLL.sv tb/prims/ECLKSYNCB.sv tb/prims/CLKDIVF.sv \
                  tb/prims/ECLKBRIDGECS.sv
CLOCKING_RTL := $(filter rtl/clocking/%,$(RTL_SOURCES))

clocking-test: $(CLOCKING_SIM)/tb_frame_phase.vvp $(CLOCKING_SIM)/tb_side_count.vvp
	vvp -n $(CLOCKING_SIM)/tb_frame_phase.vvp > $(CLOCKING_SIM)/tb_frame_phase.log
	vvp -n $(CLOCKING_SIM)/tb_side_count.vvp > $(CLOCKING_SIM)/tb_side_count.log
	! vvp -n $(CLOCKING_SIM)/tb_frame_phase.vvp +unfixed > $(CLOCKING_SIM)/tb_frame_phase_unfixed.log
	grep -q "right frame start moved" $(CLOCKING_SIM)/tb_frame_phase_unfixed.log
	! vvp -n $(CLOCKING_SIM)/tb_side_count.vvp +unfixed > $(CLOCKING_SIM)/tb_side_count_unfixed.log
	grep -q "left against right moved" $(CLOCKING_SIM)/tb_side_count_unfixed.log
	@echo "clocking: 4 passed, 0 failed"

$(CLOCKING_SIM)/%.vvp: tb/clocking/%.sv $(CLOCKING_TB) $(CLOCKING_PRIMS) $(CLOCKING_RTL)
	mkdir -p $(CLOCKING_SIM)
	iverilog -g2012 -o $@ -s $* $< $(CLOCKING_TB) $(CLOCKING_PRIMS) $(CLOCKING_RTL)

# ----------------------------------------------------------------------
# Edge clock route trial
# ----------------------------------------------------------------------
# The lower-left PLL must fail to reach the bank 3 edge clock directly and
# succeed through ECLKBRIDGECS.
EDGE_TRIAL := $(BUILD)/clocking/edge_trial
ECP5_CELLS  = $(shell yosys-config --datdir)/ecp5/cells_bb.v

.PHONY: edge-clock-trial

edge-clock-trial:
	mkdir -p $(EDGE_TRIAL)
	for bridge in 0 1; do \
	  yosys -q -l $(EDGE_TRIAL)/synth_$$bridge.log -p "read_slang -v $(ECP5_CELLS) \
	    tests/cases/clocking/edge_trial.sv --top tsf_top -G BRIDGE=$$bridge; \
	    synth_ecp5 -top tsf_top -json $(EDGE_TRIAL)/bridge_$$bridge.json" || exit 1; \
	done
	! nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(EDGE_TRIAL)/bridge_0.json \
	    --lpf constraints/tsf_top.lpf --log $(EDGE_TRIAL)/bridge_0.log > /dev/null 2>&1
	grep -q "Unable to route edge clock source" $(EDGE_TRIAL)/bridge_0.log
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(EDGE_TRIAL)/bridge_1.json \
	    --lpf constraints/tsf_top.lpf --log $(EDGE_TRIAL)/bridge_1.log > /dev/null 2>&1
	grep -q "Promoted 'edge_right' to bank 3" $(EDGE_TRIAL)/bridge_1.log
	@echo "edge clock trial: 2 passed, 0 failed"
