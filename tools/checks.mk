# scan shift through every chain of a layout netlist, in Poppy
SCAN_SHIFT_NETLIST ?= $(PNR_DIR)/place.v
SCAN_SHIFT_DIR ?= build/scan_shift
# the chain table that the shift is held to, by default the trace of the netlist itself
SCAN_SHIFT_CHAINS ?= $(SCAN_SHIFT_DIR)/chains.txt
SCAN_SHIFT_CELLS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)) \
  $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v)
SCAN_SHIFT_SIM = poppy sim --seed 1 --threads 4 --build-threads 4 --timescale 1ns/1ps -nospecify \
  --cache $(SCAN_SHIFT_DIR)/cache

.PHONY: scan-shift

# the bench's own result line decides; a run that ends without one fails
scan-shift: $(SCAN_SHIFT_NETLIST) scripts/scan_chains.py tb/scan_shift_tb.sv
	@test -n "$(strip $(SCAN_SHIFT_CELLS))" || { echo "scan shift: FAIL, no cell models under $(FLOW_HOME)/platforms/asap7/verilog/stdcell"; exit 1; }
	python3 scripts/scan_chains.py --netlist $< --out $(SCAN_SHIFT_DIR) --platform $(FLOW_HOME)/platforms/asap7
	$(SCAN_SHIFT_SIM) $(SCAN_SHIFT_CELLS) tb/models/fakeregfile_128x64.sv tb/models/fakeregfile_64x64.sv \
	  $(SCAN_SHIFT_DIR)/clock_to_q.v $(SCAN_SHIFT_DIR)/netlist.v tb/scan_shift_tb.sv --top scan_shift_tb \
	  +chains=$(SCAN_SHIFT_CHAINS) > $(SCAN_SHIFT_DIR)/simulation.log 2>&1 || \
	  { grep "^chain .* wrong" $(SCAN_SHIFT_DIR)/simulation.log; \
	    grep -o "scan shift: FAIL.*" $(SCAN_SHIFT_DIR)/simulation.log || \
	    { tail -n 20 $(SCAN_SHIFT_DIR)/simulation.log; echo "scan shift: FAIL, the simulation ended without a result"; }; \
	    exit 1; }
	@grep "^scan shift: PASS" $(SCAN_SHIFT_DIR)/simulation.log || \
	  { tail -n 20 $(SCAN_SHIFT_DIR)/simulation.log; echo "scan shift: FAIL, no result line in the simulation log"; exit 1; }
