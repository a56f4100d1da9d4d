# views of the routed tile for the chip, written by the router's timer, for the top Makefile to include
PNR ?= laypnr
PNR_DIR ?= build/pnr
FLOW_HOME ?= /opt/orfs/flow
HANDOFF_DIR ?= build/handoff
HANDOFF_LAYOUT ?= $(PNR_DIR)/final.odb
HANDOFF_CORNERS := SS TT FF
HANDOFF_LIBERTY := $(foreach mode,rate_a rate_b,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/materon_pcs_$(mode)_$(corner).lib))
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/materon_pcs_$(corner).spef)
HANDOFF_SDC := $(foreach mode,rate_a rate_b scan_shift,$(HANDOFF_DIR)/materon_pcs_$(mode).sdc)
HANDOFF_INPUTS = $(HANDOFF_LAYOUT) scripts/handoff_views.tcl scripts/load_corner.tcl $(wildcard flow/constraints/*.sdc)

# one session a mode and corner, so that no view mixes corners
handoff_session = @mkdir -p $(HANDOFF_DIR)/sessions; \
  MODE=$(1) CORNER=$(2) VIEWS="$(3)" SKIP_DRIVING_CELL=$(4) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) \
  LAYOUT=$(abspath $(HANDOFF_LAYOUT)) FLOW_HOME=$(FLOW_HOME) $(PNR) -exit scripts/handoff_views.tcl \
  > $(HANDOFF_DIR)/sessions/$(5).log 2>&1 || { tail -n 20 $(HANDOFF_DIR)/sessions/$(5).log; exit 1; }

# the Liberty leaves out the driving cell, which would count into every arc
$(HANDOFF_DIR)/materon_pcs_rate_a_%.lib $(HANDOFF_DIR)/materon_pcs_%.spef: $(HANDOFF_INPUTS)
	$(call handoff_session,rate_a,$*,liberty spef,1,liberty_rate_a_$*)

$(HANDOFF_DIR)/materon_pcs_rate_b_%.lib: $(HANDOFF_INPUTS)
	$(call handoff_session,rate_b,$*,liberty,1,liberty_rate_b_$*)

$(HANDOFF_DIR)/materon_pcs.lef: $(HANDOFF_INPUTS)
	$(call handoff_session,rate_a,SS,lef,0,lef)

$(HANDOFF_DIR)/materon_pcs_%.sdc: $(HANDOFF_INPUTS)
	$(call handoff_session,$*,SS,sdc,0,sdc_$*)

$(HANDOFF_DIR)/materon_pcs.gds: $(PNR_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/materon_pcs.v: $(PNR_DIR)/final.v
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

# each case spoils one view and must be caught with its message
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
