# views of the routed tile for the chip, their load test and the core clock's duty cycle, for the top Makefile to include
PNR ?= laypnr
PNR_DIR ?= build/pnr
FLOW_HOME ?= /opt/orfs/flow
HANDOFF_DIR ?= build/handoff
HANDOFF_LAYOUT ?= $(PNR_DIR)/final.odb
# the stream and the netlist come from the same folder as the layout
HANDOFF_GDS ?= $(dir $(HANDOFF_LAYOUT))final.gds
HANDOFF_NETLIST ?= $(dir $(HANDOFF_LAYOUT))final.v
HANDOFF_CORNERS := SS TT FF
HANDOFF_LIBERTY := $(foreach mode,rate_a rate_b scan_shift,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/materon_pcs_$(mode)_$(corner).lib))
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/materon_pcs_$(corner).spef)
HANDOFF_SDC := $(foreach mode,rate_a rate_b scan_shift,$(HANDOFF_DIR)/materon_pcs_$(mode).sdc)
HANDOFF_SESSIONS = $(HANDOFF_DIR)/sessions
HANDOFF_INPUTS = $(HANDOFF_LAYOUT) scripts/handoff_views.tcl scripts/load_corner.tcl scripts/clock_figures.tcl \
  $(wildcard flow/constraints/*.sdc)

# one session a mode and corner, so that no view mixes corners
handoff_session = @mkdir -p $(HANDOFF_DIR)/sessions; \
  MODE=$(1) CORNER=$(2) VIEWS="$(3)" SKIP_DRIVING_CELL=$(4) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) \
  LAYOUT=$(abspath $(HANDOFF_LAYOUT)) FLOW_HOME=$(FLOW_HOME) $(PNR) -exit scripts/handoff_views.tcl \
  > $(HANDOFF_DIR)/sessions/$(5).log 2>&1 || { tail -n 20 $(HANDOFF_DIR)/sessions/$(5).log; exit 1; }

# the Liberty leaves out the driving cell, which would count into every arc
$(HANDOFF_SESSIONS)/materon_pcs_rate_a_%.lib $(HANDOFF_SESSIONS)/clock_figures_rate_a_%.rpt $(HANDOFF_DIR)/materon_pcs_%.spef: \
  $(HANDOFF_INPUTS)
	$(call handoff_session,rate_a,$*,liberty figures spef,1,liberty_rate_a_$*)

$(HANDOFF_SESSIONS)/materon_pcs_rate_b_%.lib $(HANDOFF_SESSIONS)/clock_figures_rate_b_%.rpt: $(HANDOFF_INPUTS)
	$(call handoff_session,rate_b,$*,liberty figures,1,liberty_rate_b_$*)

# only scan shift clocks scan_clk, so the model of that mode also gives scan_clk's bounds in the rate views
$(HANDOFF_SESSIONS)/materon_pcs_scan_shift_%.lib $(HANDOFF_SESSIONS)/clock_figures_scan_shift_%.rpt: $(HANDOFF_INPUTS)
	$(call handoff_session,scan_shift,$*,liberty figures,1,liberty_scan_shift_$*)

# the clock pins of each view take their minimum period and pulse width from the figures of its sessions
CLOCK_BOUNDS = python3 scripts/clock_bounds.py
clock_bounds = $(CLOCK_BOUNDS) --view $(1) --figures $(HANDOFF_SESSIONS)/clock_figures_$(2)_$(3).rpt \
  --shift-view $(HANDOFF_SESSIONS)/materon_pcs_scan_shift_$(3).lib --shift-figures $(HANDOFF_SESSIONS)/clock_figures_scan_shift_$(3).rpt \
  --output $(4)
BOUNDS_INPUTS = $(HANDOFF_SESSIONS)/materon_pcs_scan_shift_%.lib $(HANDOFF_SESSIONS)/clock_figures_scan_shift_%.rpt scripts/clock_bounds.py

# the sessions' models and figures stay for the trace of each bound
.SECONDARY: $(foreach mode,rate_a rate_b scan_shift,$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_SESSIONS)/materon_pcs_$(mode)_$(corner).lib $(HANDOFF_SESSIONS)/clock_figures_$(mode)_$(corner).rpt))

$(HANDOFF_DIR)/materon_pcs_rate_a_%.lib: $(HANDOFF_SESSIONS)/materon_pcs_rate_a_%.lib $(HANDOFF_SESSIONS)/clock_figures_rate_a_%.rpt $(BOUNDS_INPUTS)
	$(call clock_bounds,$<,rate_a,$*,$@)

$(HANDOFF_DIR)/materon_pcs_rate_b_%.lib: $(HANDOFF_SESSIONS)/materon_pcs_rate_b_%.lib $(HANDOFF_SESSIONS)/clock_figures_rate_b_%.rpt $(BOUNDS_INPUTS)
	$(call clock_bounds,$<,rate_b,$*,$@)

# the scan shift view, for the chip's timing of the scan chains from tile to tile
$(HANDOFF_DIR)/materon_pcs_scan_shift_%.lib: $(BOUNDS_INPUTS)
	$(call clock_bounds,$<,scan_shift,$*,$@)

$(HANDOFF_DIR)/materon_pcs.lef: $(HANDOFF_INPUTS)
	$(call handoff_session,rate_a,SS,lef,0,lef)

$(HANDOFF_DIR)/materon_pcs_%.sdc: $(HANDOFF_INPUTS)
	$(call handoff_session,$*,SS,sdc,0,sdc_$*)

$(HANDOFF_DIR)/materon_pcs.gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/materon_pcs.v: $(HANDOFF_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

HANDOFF_VIEWS = $(HANDOFF_DIR)/materon_pcs.gds $(HANDOFF_DIR)/materon_pcs.lef $(HANDOFF_DIR)/materon_pcs.v \
  $(HANDOFF_LIBERTY) $(HANDOFF_SPEF) $(HANDOFF_SDC)
CHECK_VIEWS = python3 scripts/check_views.py --netlist $(HANDOFF_DIR)/materon_pcs.v

$(HANDOFF_DIR)/ports.txt: $(HANDOFF_VIEWS) scripts/check_views.py
	$(CHECK_VIEWS) --lef $(HANDOFF_DIR)/materon_pcs.lef --liberty $(HANDOFF_LIBERTY) > $@.new || { cat $@.new; rm $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# each session takes four threads, so the views are written one after another
.NOTPARALLEL: $(HANDOFF_DIR)/ports.txt

.PHONY: handoff handoff-cases

handoff: $(HANDOFF_DIR)/ports.txt

# each case spoils one view, or the writer's model under the clock bounds, and must be caught with its message
handoff-cases: $(HANDOFF_DIR)/materon_pcs.lef $(HANDOFF_DIR)/materon_pcs_rate_a_SS.lib $(HANDOFF_DIR)/materon_pcs.v
	@mkdir -p $(HANDOFF_DIR)/cases
	@for case in tests/cases/views_*.sed; do \
	  name=$$(basename $$case .sed); \
	  lef=$(HANDOFF_DIR)/materon_pcs.lef; liberty=$(HANDOFF_DIR)/materon_pcs_rate_a_SS.lib; \
	  case $$name in \
	    views_lef_*) sed -f $$case $$lef > $(HANDOFF_DIR)/cases/$$name.lef; lef=$(HANDOFF_DIR)/cases/$$name.lef ;; \
	    *) sed -f $$case $$liberty > $(HANDOFF_DIR)/cases/$$name.lib; liberty=$(HANDOFF_DIR)/cases/$$name.lib ;; \
	  esac; \
	  if $(CHECK_VIEWS) --lef $$lef --liberty $$liberty > $(HANDOFF_DIR)/cases/$$name.log; then \
	    echo "$$name: the check passed a spoiled view"; exit 1; \
	  fi; \
	  if ! grep -qf tests/cases/$$name.expect $(HANDOFF_DIR)/cases/$$name.log; then \
	    echo "$$name: the check failed, but not with: $$(cat tests/cases/$$name.expect)"; exit 1; \
	  fi; \
	  echo "$$name: caught, $$(grep -f tests/cases/$$name.expect $(HANDOFF_DIR)/cases/$$name.log | head -n 1)"; \
	done
	@for case in tests/cases/bounds_*.sed; do \
	  name=$$(basename $$case .sed); \
	  model=$(HANDOFF_SESSIONS)/materon_pcs_rate_a_SS.lib; \
	  sed -f $$case $$model > $(HANDOFF_DIR)/cases/$$name.lib; \
	  cmp -s $$model $(HANDOFF_DIR)/cases/$$name.lib && { echo "$$name: the edit changed nothing"; exit 1; }; \
	  if $(call clock_bounds,$(HANDOFF_DIR)/cases/$$name.lib,rate_a,SS,$(HANDOFF_DIR)/cases/$$name.bounded.lib) \
	    > $(HANDOFF_DIR)/cases/$$name.log; then \
	    echo "$$name: the bounds passed a spoiled model"; exit 1; \
	  fi; \
	  if ! grep -qf tests/cases/$$name.expect $(HANDOFF_DIR)/cases/$$name.log; then \
	    echo "$$name: the bounds failed, but not with: $$(cat tests/cases/$$name.expect)"; exit 1; \
	  fi; \
	  echo "$$name: caught, $$(grep -f tests/cases/$$name.expect $(HANDOFF_DIR)/cases/$$name.log | head -n 1)"; \
	done

# duty cycle of the core clock at the mux output and the core registers, in rate_a and rate_b at every corner
DUTY_CYCLE_DIR ?= $(HANDOFF_DIR)/duty_cycle
DUTY_CYCLE_INPUTS = scripts/duty_cycle.tcl scripts/load_corner.tcl $(wildcard flow/constraints/*.sdc)

duty_session = MODE=$(1) CORNER=$(2) LAYOUT=$$(realpath $(3)) REPORT=$$(realpath -m $(4).rpt) FLOW_HOME=$(FLOW_HOME) \
  $(PNR) -exit scripts/duty_cycle.tcl > $(4).log 2>&1

.PHONY: duty-cycle duty-cycle-cases

duty-cycle: $(HANDOFF_LAYOUT) $(DUTY_CYCLE_INPUTS)
	@mkdir -p $(DUTY_CYCLE_DIR)
	@failed=0; \
	for mode in rate_a rate_b; do \
	  for corner in $(HANDOFF_CORNERS); do \
	    run=$(DUTY_CYCLE_DIR)/$$mode.$$corner; \
	    rm -f $$run.rpt; \
	    $(call duty_session,$$mode,$$corner,$(HANDOFF_LAYOUT),$$run) || failed=1; \
	    if [ -s $$run.rpt ]; then grep '^result:' $$run.rpt; else echo "$$mode $$corner: no report, $$(tail -n 1 $$run.log)"; failed=1; fi; \
	  done; \
	done; \
	cat $(foreach mode,rate_a rate_b,$(foreach corner,$(HANDOFF_CORNERS),$(DUTY_CYCLE_DIR)/$(mode).$(corner).rpt)) \
	  > $(DUTY_CYCLE_DIR)/duty_cycle.rpt 2>/dev/null || failed=1; \
	exit $$failed

# the report must fail on a layout whose mux output has lost its name
duty-cycle-cases: $(HANDOFF_LAYOUT:.odb=.def) $(DUTY_CYCLE_INPUTS)
	@mkdir -p $(DUTY_CYCLE_DIR)/cases
	@for case in tests/cases/duty_*.sed; do \
	  name=$$(basename $$case .sed); \
	  run=$(DUTY_CYCLE_DIR)/cases/$$name; \
	  sed -f $$case $(HANDOFF_LAYOUT:.odb=.def) > $$run.def; \
	  if cmp -s $$run.def $(HANDOFF_LAYOUT:.odb=.def); then echo "$$name: the edit changed nothing"; exit 1; fi; \
	  if $(call duty_session,rate_a,SS,$$run.def,$$run); then \
	    echo "$$name: the report passed a bad layout"; exit 1; \
	  fi; \
	  if ! grep -qf tests/cases/$$name.expect $$run.log; then \
	    echo "$$name: the report failed, but not with: $$(cat tests/cases/$$name.expect)"; exit 1; \
	  fi; \
	  echo "$$name: caught, $$(grep -f tests/cases/$$name.expect $$run.log | head -n 1)"; \
	  rm -f $$run.def; \
	done

# two tiles abutted north to south and timed tile to tile from the views, as a chip's top would read them: the bus
# and the ring in both rates, the scan chains from one tile to the next in scan shift
LOAD_TEST_DIR ?= $(HANDOFF_DIR)/load_test
LOAD_TEST_CORNERS := SS FF

load_session = MODE=$(1) CORNER=$(2) TILE_LEF=$$(realpath $(3)) TILE_LIBERTY=$$(realpath $(4)) REPORT=$$(realpath -m $(5).rpt) \
  TILE_SDC=$$(realpath $(HANDOFF_DIR)/materon_pcs_$(1).sdc) SHIFT_SDC=$$(realpath $(HANDOFF_DIR)/materon_pcs_scan_shift.sdc) \
  FLOW_HOME=$(FLOW_HOME) $(PNR) -exit scripts/top_load_test.tcl > $(5).log 2>&1

.PHONY: load-test load-test-cases

load-test: $(HANDOFF_DIR)/materon_pcs.lef $(HANDOFF_LIBERTY) $(HANDOFF_SDC) scripts/top_load_test.tcl
	@mkdir -p $(LOAD_TEST_DIR)
	@failed=0; \
	for mode in rate_a rate_b scan_shift; do \
	  for corner in $(LOAD_TEST_CORNERS); do \
	    run=$(LOAD_TEST_DIR)/$$mode.$$corner; \
	    rm -f $$run.rpt; \
	    $(call load_session,$$mode,$$corner,$(HANDOFF_DIR)/materon_pcs.lef,$(HANDOFF_DIR)/materon_pcs_$${mode}_$$corner.lib,$$run) || failed=1; \
	    if [ -s $$run.rpt ]; then \
	      sed -n "s/^\(pbus\|ring\|scan\|clk_[a-z]*\|rx_clk[01]\|scan_clk\) .*/$$mode $$corner: &/p; /^\(pass\|FAIL\)/p" $$run.rpt; \
	    else echo "$$mode $$corner: no report, $$(tail -n 1 $$run.log)"; failed=1; fi; \
	  done; \
	done; \
	cat $(foreach mode,rate_a rate_b scan_shift,$(foreach corner,$(LOAD_TEST_CORNERS),$(LOAD_TEST_DIR)/$(mode).$(corner).rpt)) \
	  > $(LOAD_TEST_DIR)/load_test.rpt 2>/dev/null || failed=1; \
	exit $$failed

# each case spoils the LEF, the rate_a SS Liberty or the scan_shift SS Liberty (load_scan_*) and must fail with its message
load-test-cases: $(HANDOFF_DIR)/materon_pcs.lef $(HANDOFF_DIR)/materon_pcs_rate_a_SS.lib $(HANDOFF_DIR)/materon_pcs_scan_shift_SS.lib \
  $(HANDOFF_SDC) scripts/top_load_test.tcl
	@mkdir -p $(LOAD_TEST_DIR)/cases
	@for case in tests/cases/load_*.sed; do \
	  name=$$(basename $$case .sed); \
	  run=$(LOAD_TEST_DIR)/cases/$$name; \
	  lef=$(HANDOFF_DIR)/materon_pcs.lef; mode=rate_a; \
	  case $$name in load_scan_*) mode=scan_shift;; esac; \
	  liberty=$(HANDOFF_DIR)/materon_pcs_$${mode}_SS.lib; \
	  case $$name in \
	    load_lef_*) sed -f $$case $$lef > $$run.lef; cmp -s $$lef $$run.lef && { echo "$$name: the edit changed nothing"; exit 1; }; lef=$$run.lef ;; \
	    *) sed -f $$case $$liberty > $$run.lib; cmp -s $$liberty $$run.lib && { echo "$$name: the edit changed nothing"; exit 1; }; liberty=$$run.lib ;; \
	  esac; \
	  if $(call load_session,$$mode,SS,$$lef,$$liberty,$$run); then \
	    echo "$$name: the load test passed a spoiled view"; exit 1; \
	  fi; \
	  if ! grep -qf tests/cases/$$name.expect $$run.log; then \
	    echo "$$name: the load test failed, but not with: $$(cat tests/cases/$$name.expect)"; exit 1; \
	  fi; \
	  echo "$$name: caught, $$(grep -f tests/cases/$$name.expect $$run.log | head -n 1)"; \
	done
