# unit testbenches, the rate-switch benches and the four-state reset check, all in the simulator
SIM_DIR ?= build/sim
SIM = poppy sim --seed 1 --threads 4 --build-threads 4 --timescale 1ns/1ps --cache $(SIM_DIR)/cache

PACKAGES = rtl/pcs_pkg.sv rtl/pcs_gf_pkg.sv
# the clock gate wrapper instantiates a kit cell, whose model is read where it lies
KIT_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
GATE_FILES = $(KIT_CELLS) rtl/pcs_clock_gate.sv
CLOCK_FILES = rtl/pcs_clock_nand2.sv rtl/pcs_clock_nand3.sv rtl/pcs_clock_mux2.sv rtl/pcs_sync2.sv rtl/pcs_reset_sync.sv rtl/pcs_clocks.sv
LANE_FILES = $(PACKAGES) tb/models/fakeregfile_128x64.sv rtl/pcs_regfile_128x64.sv rtl/pcs_sync2.sv rtl/pcs_lane_lock.sv rtl/pcs_lane_rx.sv rtl/pcs_lane_fifo.sv rtl/pcs_deskew_slot.sv rtl/pcs_deskew_group.sv rtl/pcs_deskew.sv tb/unit/pcs_lane_tb_pkg.sv tb/unit/pcs_lane_unit_tb.sv
LANE_TESTS = lanes100g stall100g lanes50g2 lanes50g1 slip100g slip50g2 miss100g quiesce100g reset100g reset50g2 overflow100g skew100g skew50g2 throughput throughput50g2
SYNDROME_QUEUE_FILES = $(PACKAGES) $(GATE_FILES) tb/models/fakeregfile_128x64.sv rtl/pcs_regfile_128x64.sv \
  rtl/pcs_syndrome.sv rtl/pcs_codeword_buffer.sv rtl/pcs_kes_element.sv rtl/pcs_kes.sv rtl/pcs_chien.sv rtl/pcs_correct.sv \
  tb/unit/pcs_syndrome_queue_tb.sv
SEARCH_FILES = model/pcs_model_pkg.sv $(PACKAGES) tb/models/fakeregfile_128x64.sv rtl/pcs_regfile_128x64.sv rtl/pcs_codeword_buffer.sv rtl/pcs_chien.sv rtl/pcs_correct.sv tb/unit/pcs_search_pad_tb.sv

# a run passes on exit 0 with its pass line
define sim_run
	@mkdir -p $(SIM_DIR)
	$(SIM) $(2) > $(SIM_DIR)/$(1).log 2>&1 || { tail -n 20 $(SIM_DIR)/$(1).log; exit 1; }
	@grep -q "$(3)" $(SIM_DIR)/$(1).log || { echo "$(1): no pass line"; tail -n 20 $(SIM_DIR)/$(1).log; exit 1; }
	@echo "$(1): passed"
endef

.PHONY: unit-tests unit-test-cases rate-switch reset-xcheck own-checks decoder-tests

# the benches that hold the syndrome unit, for a change of that unit alone
decoder-tests:
	$(call sim_run,decoder,-f tb/unit/pcs_decoder_unit.f --top pcs_decoder_unit_tb,BENCH PASS)
	$(call sim_run,syndrome_queue,$(SYNDROME_QUEUE_FILES) --top pcs_syndrome_queue_tb,BENCH PASS)

unit-tests:
	$(call sim_run,decoder,-f tb/unit/pcs_decoder_unit.f --top pcs_decoder_unit_tb,BENCH PASS)
	$(call sim_run,kes,$(PACKAGES) $(GATE_FILES) rtl/pcs_kes_element.sv rtl/pcs_kes.sv tb/unit/pcs_kes_unit_tb.sv --top pcs_kes_unit_tb,BENCH PASS)
	$(call sim_run,transcode,$(PACKAGES) rtl/pcs_transcode.sv tb/unit/pcs_transcode_unit_tb.sv --top pcs_transcode_unit_tb,BENCH PASS)
	$(call sim_run,search_pad,$(SEARCH_FILES) --top pcs_search_pad_tb,BENCH PASS)
	$(call sim_run,syndrome_queue,$(SYNDROME_QUEUE_FILES) --top pcs_syndrome_queue_tb,BENCH PASS)
	@for test in $(LANE_TESTS); do \
	  $(SIM) $(LANE_FILES) --top pcs_lane_unit_tb +test=$$test > $(SIM_DIR)/lane_$$test.log 2>&1 || { tail -n 20 $(SIM_DIR)/lane_$$test.log; exit 1; }; \
	  grep -q "pcs_lane_unit_tb: PASS" $(SIM_DIR)/lane_$$test.log || { echo "lane_$$test: no pass line"; exit 1; }; \
	  echo "lane_$$test: passed"; \
	done

# each case spoils the syndrome unit's RTL, and the queue bench must fail with the case's message
unit-test-cases:
	@mkdir -p $(SIM_DIR)/cases
	@for case in tests/cases/syndrome_queue_*.sed; do \
	  name=$$(basename $$case .sed); \
	  spoiled=$(SIM_DIR)/cases/$$name.sv; \
	  sed -f $$case rtl/pcs_syndrome.sv > $$spoiled; \
	  if cmp -s rtl/pcs_syndrome.sv $$spoiled; then echo "$$name: the edit changed nothing"; exit 1; fi; \
	  if $(SIM) $(subst rtl/pcs_syndrome.sv,$$spoiled,$(SYNDROME_QUEUE_FILES)) --top pcs_syndrome_queue_tb \
	    > $(SIM_DIR)/cases/$$name.log 2>&1 && grep -q "BENCH PASS" $(SIM_DIR)/cases/$$name.log; then \
	    echo "$$name: the bench passed a spoiled unit"; exit 1; \
	  fi; \
	  if ! grep -qf tests/cases/$$name.expect $(SIM_DIR)/cases/$$name.log; then \
	    echo "$$name: the bench failed, but not with: $$(cat tests/cases/$$name.expect)"; exit 1; \
	  fi; \
	  echo "$$name: caught, $$(grep -f tests/cases/$$name.expect $(SIM_DIR)/cases/$$name.log | head -n 1)"; \
	done

# the rate-switch bench of u_clocks and the top-level rate_switch run, each on the RTL and on the routed netlist
RATE_SWITCH_DIR ?= $(SIM_DIR)
RATE_SWITCH_NETLIST ?= $(PNR_DIR)/final.v
RATE_SWITCH_SIM = poppy sim --seed 1 --threads 4 --build-threads 4 --timescale 1ns/1ps --cache $(RATE_SWITCH_DIR)/cache
RATE_SWITCH_CELLS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)) \
  $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v) tb/models/fakeregfile_128x64.sv tb/models/fakeregfile_64x64.sv
# the top-level bench with its packages, from its own file list without the RTL
TOP_BENCH_FILES = $(filter model/% rtl/%_pkg.sv tb/%.sv,$(filter-out tb/models/%,$(shell cat tb/materon_pcs_tb.f)))

define rate_switch_run
	@mkdir -p $(RATE_SWITCH_DIR)
	$(RATE_SWITCH_SIM) $(2) > $(RATE_SWITCH_DIR)/$(1).log 2>&1 || { tail -n 20 $(RATE_SWITCH_DIR)/$(1).log; exit 1; }
	@grep -q "^BENCH PASS" $(RATE_SWITCH_DIR)/$(1).log || { echo "$(1): no pass line"; tail -n 20 $(RATE_SWITCH_DIR)/$(1).log; exit 1; }
	@echo "$(1): passed, $$(grep -h -m 1 -o 'longest core_clk phase.*\|[0-9]* checks, [0-9]* failures' $(RATE_SWITCH_DIR)/$(1).log)"
endef

# a simulation copy of a layout netlist in a folder, flops delayed and every flavour on its RVT model, with pcs_clocks
# as a wrapper that reads the unit's cells in the flat netlist
rate_switch_copy = mkdir -p $(2) && python3 scripts/scan_chains.py --netlist $(1) --out $(2) > $(2)/copy.log 2>&1 && \
  python3 scripts/clocks_wrapper.py --netlist $(2)/netlist.v --out $(2)/pcs_clocks.sv >> $(2)/copy.log 2>&1
rate_switch_gates = -nospecify $(RATE_SWITCH_CELLS) $(1)/clock_to_q.v $(1)/netlist.v

.PHONY: rate-switch rate-switch-netlist rate-switch-top rate-switch-cases rate-switch-test

rate-switch:
	$(call rate_switch_run,rate_switch,$(CLOCK_FILES) tb/unit/pcs_clocks_switch_tb.sv --top pcs_clocks_switch_tb)

rate-switch-netlist: $(RATE_SWITCH_NETLIST) scripts/scan_chains.py scripts/clocks_wrapper.py
	@$(call rate_switch_copy,$<,$(RATE_SWITCH_DIR)/netlist) || { tail -n 5 $(RATE_SWITCH_DIR)/netlist/copy.log; exit 1; }
	$(call rate_switch_run,rate_switch_netlist,$(call rate_switch_gates,$(RATE_SWITCH_DIR)/netlist) \
	  $(RATE_SWITCH_DIR)/netlist/pcs_clocks.sv tb/unit/pcs_clocks_switch_tb.sv --top pcs_clocks_switch_tb)

rate-switch-top: rate-switch-netlist
	$(call rate_switch_run,rate_switch_top,-f tb/materon_pcs_tb.f --top materon_pcs_tb +test=rate_switch)
	$(call rate_switch_run,rate_switch_top_netlist,$(call rate_switch_gates,$(RATE_SWITCH_DIR)/netlist) \
	  $(TOP_BENCH_FILES) --top materon_pcs_tb +test=rate_switch)

# each case spoils the routed netlist and the unit bench must fail with its message
rate-switch-cases: $(RATE_SWITCH_NETLIST) scripts/scan_chains.py scripts/clocks_wrapper.py
	@for case in tests/cases/rate_switch_*.sed; do \
	  name=$$(basename $$case .sed); \
	  folder=$(RATE_SWITCH_DIR)/cases/$$name; \
	  mkdir -p $$folder; \
	  sed -f $$case $< > $$folder/spoiled.v; \
	  if cmp -s $< $$folder/spoiled.v; then echo "$$name: the edit changed nothing"; exit 1; fi; \
	  $(call rate_switch_copy,$$folder/spoiled.v,$$folder) || { tail -n 5 $$folder/copy.log; exit 1; }; \
	  if $(RATE_SWITCH_SIM) $(call rate_switch_gates,$$folder) $$folder/pcs_clocks.sv tb/unit/pcs_clocks_switch_tb.sv \
	    --top pcs_clocks_switch_tb > $$folder/simulation.log 2>&1 && grep -q "^BENCH PASS" $$folder/simulation.log; then \
	    echo "$$name: the bench passed a spoiled netlist"; exit 1; \
	  fi; \
	  if ! grep -qf tests/cases/$$name.expect $$folder/simulation.log; then \
	    echo "$$name: the bench failed, but not with: $$(cat tests/cases/$$name.expect)"; exit 1; \
	  fi; \
	  echo "$$name: caught, $$(grep -f tests/cases/$$name.expect $$folder/simulation.log | head -n 1)"; \
	  rm -f $$folder/spoiled.v $$folder/netlist.v; \
	done

# the u_clocks bench on the routed netlist with the delays of the layout: a delay file from the router's timer at
# SS (late delays) and at FF (early delays), a copy of netlist and delay file, and the bench; tools/timed_report.py
# judges each run from the simulator's log and timing-check report
TIMED_DIR ?= $(RATE_SWITCH_DIR)/timed
TIMED_LAYOUT ?= $(PNR_DIR)/final.odb
TIMED_NETLIST ?= $(PNR_DIR)/final.v
TIMED_SPEF ?= $(PNR_DIR)/final.spef
TIMED_RUNS := SS:max FF:min
TIMED_SIM = poppy sim --seed 1 --threads 4 --build-threads 4 --timescale-override 1ns/1ps
TIMED_INPUTS = $(TIMED_LAYOUT) $(TIMED_NETLIST) scripts/timed_sdf.tcl scripts/timed_copy.py scripts/clocks_wrapper.py \
  tools/timed_report.py tb/unit/pcs_clocks_timed_tb.sv

# $(1) corner, $(2) delay file
timed_sdf = CORNER=$(1) LAYOUT=$$(realpath $(TIMED_LAYOUT)) SPEF=$$(realpath $(TIMED_SPEF)) SDF=$$(realpath -m $(2)) \
  FLOW_HOME=$(FLOW_HOME) $(PNR) -exit scripts/timed_sdf.tcl > $(2).log 2>&1
# $(1) folder, $(2) netlist, $(3) delay file, $(4) delay column; the report judges the simulation
timed_run = python3 scripts/timed_copy.py --netlist $(2) --sdf $(3) --out $(1) > $(1)/copy.log 2>&1 && \
  python3 scripts/clocks_wrapper.py --netlist $(1)/netlist.v --out $(1)/pcs_clocks.sv >> $(1)/copy.log 2>&1 && \
  { $(TIMED_SIM) --cache $(1)/cache $(RATE_SWITCH_CELLS) $(1)/netlist.v $(1)/pcs_clocks.sv +incdir+$(1) \
    tb/unit/pcs_clocks_timed_tb.sv --top pcs_clocks_timed_tb -sdf $(4):pcs_clocks_timed_tb.dut.netlist=$(1)/timed.sdf \
    -tchk_report $(1)/violations.txt > $(1)/simulation.log 2>&1; true; }
timed_report = python3 tools/timed_report.py --log $(1)/simulation.log --violations $(1)/violations.txt --name $(2)

.PHONY: rate-switch-timed rate-switch-timed-cases

rate-switch-timed: $(TIMED_INPUTS)
	@failed=0; \
	for run in $(TIMED_RUNS); do \
	  corner=$${run%%:*}; column=$${run##*:}; folder=$(TIMED_DIR)/$$corner; \
	  rm -rf $$folder; mkdir -p $$folder; \
	  if ! $(call timed_sdf,$$corner,$$folder/layout.sdf); then \
	    echo "rate-switch-timed $$corner: FAIL, no delay file, $$(tail -n 1 $$folder/layout.sdf.log)"; failed=1; continue; \
	  fi; \
	  if ! { $(call timed_run,$$folder,$(TIMED_NETLIST),$$folder/layout.sdf,$$column); }; then \
	    echo "rate-switch-timed $$corner: FAIL, no simulation copy, $$(tail -n 1 $$folder/copy.log)"; failed=1; continue; \
	  fi; \
	  $(call timed_report,$$folder,rate-switch-timed-$$corner) > $$folder/result.txt || failed=1; \
	  cat $$folder/result.txt; \
	  rm -rf $$folder/cache $$folder/netlist.v $$folder/timed.sdf; \
	done; \
	exit $$failed

# each case spoils the netlist (timed_netlist_*) or the SS delay file (timed_delays_*), and the run must fail with
# the case's message
rate-switch-timed-cases: $(TIMED_INPUTS)
	@mkdir -p $(TIMED_DIR)/cases
	@$(call timed_sdf,SS,$(TIMED_DIR)/cases/layout.sdf) || { echo "no delay file, $$(tail -n 1 $(TIMED_DIR)/cases/layout.sdf.log)"; exit 1; }
	@for case in tests/cases/timed_*.sed; do \
	  name=$$(basename $$case .sed); \
	  folder=$(TIMED_DIR)/cases/$$name; \
	  rm -rf $$folder; mkdir -p $$folder; \
	  netlist=$(TIMED_NETLIST); delays=$(TIMED_DIR)/cases/layout.sdf; \
	  case $$name in \
	    timed_netlist_*) sed -f $$case $$netlist > $$folder/spoiled.v; netlist=$$folder/spoiled.v;; \
	    timed_delays_*) sed -f $$case $$delays > $$folder/spoiled.sdf; delays=$$folder/spoiled.sdf;; \
	    *) echo "$$name: neither a netlist nor a delay file case"; exit 1;; \
	  esac; \
	  if cmp -s $$netlist $(TIMED_NETLIST) && cmp -s $$delays $(TIMED_DIR)/cases/layout.sdf; then \
	    echo "$$name: the edit changed nothing"; exit 1; \
	  fi; \
	  { $(call timed_run,$$folder,$$netlist,$$delays,max); } || { echo "$$name: no simulation copy, $$(tail -n 1 $$folder/copy.log)"; exit 1; }; \
	  if $(call timed_report,$$folder,$$name) > $$folder/result.txt; then \
	    echo "$$name: the report passed a spoiled run"; exit 1; \
	  fi; \
	  if ! grep -qf tests/cases/$$name.expect $$folder/result.txt; then \
	    echo "$$name: the report failed, but not with: $$(cat tests/cases/$$name.expect)"; exit 1; \
	  fi; \
	  echo "$$name: caught, $$(grep -f tests/cases/$$name.expect $$folder/result.txt | head -n 1)"; \
	  rm -rf $$folder/cache $$folder/netlist.v $$folder/timed.sdf $$folder/spoiled.v $$folder/spoiled.sdf; \
	done

# the whole rate-switch test: both benches on the RTL and the netlist, the bench with the layout's delays, and the
# duty cycle of the layout by STA
.NOTPARALLEL: rate-switch-test
rate-switch-test: rate-switch rate-switch-netlist rate-switch-top rate-switch-timed duty-cycle

# the check must pass on the design and fail once an unknown is forced onto a control output
reset-xcheck:
	$(call sim_run,reset_xcheck,-f tb/materon_pcs_tb.f tb/reset_xcheck_tb.sv --top reset_xcheck_tb,BENCH PASS)
	@if $(SIM) -f tb/materon_pcs_tb.f tb/reset_xcheck_tb.sv --top reset_xcheck_tb +inject_x=1 > $(SIM_DIR)/reset_xcheck_injected.log 2>&1; then \
	  echo "reset_xcheck: an injected unknown passed"; exit 1; fi
	@grep -q "BENCH FAIL" $(SIM_DIR)/reset_xcheck_injected.log
	@echo "reset_xcheck: injected unknown caught"

own-checks: unit-tests unit-test-cases rate-switch reset-xcheck
