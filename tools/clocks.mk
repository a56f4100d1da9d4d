# clock tree check of the routed layout, in the router's timer, for the top Makefile to include
PNR ?= laypnr
PNR_DIR ?= build/pnr
FLOW_HOME ?= /opt/orfs/flow
CLOCK_DIR ?= build/clocks
CLOCK_LAYOUT ?= $(PNR_DIR)/final.odb
CLOCK_MODES := rate_a rate_b scan_shift
CLOCK_CORNERS := SS FF
CLOCK_INPUTS = scripts/clock_check.tcl scripts/load_corner.tcl $(wildcard flow/constraints/*.sdc)

# one session a mode and corner; the limits may be tightened from make's command line (SKEW_LIMIT=60)
clock_session = MODE=$(1) CORNER=$(2) LAYOUT=$$(realpath $(3)) REPORT=$$(realpath -m $(4).rpt) FLOW_HOME=$(FLOW_HOME) \
  $(PNR) -exit scripts/clock_check.tcl > $(4).log 2>&1

.PHONY: clock-check clock-check-cases

clock-check: $(CLOCK_LAYOUT) $(CLOCK_INPUTS)
	@mkdir -p $(CLOCK_DIR)
	@failed=0; \
	for mode in $(CLOCK_MODES); do \
	  for corner in $(CLOCK_CORNERS); do \
	    run=$(CLOCK_DIR)/$$mode.$$corner; \
	    rm -f $$run.rpt; \
	    $(call clock_session,$$mode,$$corner,$(CLOCK_LAYOUT),$$run) || failed=1; \
	    if [ -s $$run.rpt ]; then grep -E '^(pass|FAIL)' $$run.rpt | sed "s/^/$$mode $$corner: /"; else echo "$$mode $$corner: no report, $$(tail -n 1 $$run.log)"; failed=1; fi; \
	  done; \
	done; \
	cat $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(CLOCK_DIR)/$(mode).$(corner).rpt)) > $(CLOCK_DIR)/clock_check.rpt 2>/dev/null || failed=1; \
	exit $$failed

# each case spoils the layout or tightens a limit, and must fail with its message
clock-check-cases: $(PNR_DIR)/final.def $(CLOCK_LAYOUT) $(CLOCK_INPUTS)
	@mkdir -p $(CLOCK_DIR)/cases
	@for case in tests/cases/clock_*.sed tests/cases/clock_*.limits; do \
	  name=$$(basename $${case%.*}); \
	  run=$(CLOCK_DIR)/cases/$$name; \
	  if [ "$${case##*.}" = sed ]; then \
	    sed -f $$case $(PNR_DIR)/final.def > $$run.def; \
	    layout=$$run.def; limits=; \
	  else \
	    layout=$(CLOCK_LAYOUT); limits=$$(cat $$case); \
	  fi; \
	  if env $$limits $(call clock_session,rate_a,SS,$$layout,$$run); then \
	    echo "$$name: the check passed a bad input"; exit 1; \
	  fi; \
	  if ! grep -qf tests/cases/$$name.expect $$run.log; then \
	    echo "$$name: the check failed, but not with: $$(cat tests/cases/$$name.expect)"; exit 1; \
	  fi; \
	  echo "$$name: caught, $$(grep -f tests/cases/$$name.expect $$run.log | head -n 1)"; \
	done
