SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
NETLIST ?= build/synth/materon_pcs.v
SDC_FILE ?= flow/constraints/materon_pcs.sdc
# release 1.1 is the product: release 1.0's layout after the syndrome-queue ECO
SIGNOFF_CONFIG := signoff/materon_pcs_queue_eco.toml
RELEASE_1_0_CONFIG := signoff/materon_pcs.toml
MODES := rate_a rate_b

-include tools/synth.mk
include tools/pnr.mk
include tools/sim.mk
include scripts/checks.mk
include tools/eco.mk
HANDOFF_LAYOUT ?= $(QUEUE_PNR_DIR)/final.odb
include tools/clocks.mk tools/handoff.mk

.PHONY: floorplan place cts route final gds picture readme-picture test queue-test queue-counts queue-counts-cases early equivalence-place check-floorplan check-floorplan-cases clock-gates clock-gates-cases ci signoff signoff-1.0

floorplan: $(PNR_DIR)/floorplan.odb

place: $(PNR_DIR)/place.odb $(foreach mode,$(MODES),$(PNR_DIR)/place_timing_$(mode).rpt)

cts: $(PNR_DIR)/cts.odb

route: $(PNR_DIR)/detailed_route.odb

final: $(PNR_DIR)/final.odb

gds: $(PNR_DIR)/final.gds

# the routed DEF streamed with the cells' own layouts
GDS_INPUTS = scripts/gds_merge.py $(PNR_DIR)/final.def
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
GDS_CELLS = $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)

$(PNR_DIR)/final.gds: $(GDS_INPUTS)
	python3 scripts/gds_merge.py $(PNR_DIR)/final.def $@ $(PLATFORM_DIR)/KLayout/asap7.lyt $(GDS_LEFS) -- $(GDS_CELLS) 2>&1 | tee $(PNR_DIR)/gds.log

picture: $(PNR_DIR)/floorplan.png $(PNR_DIR)/place.png $(PNR_DIR)/final.png

# the small pictures of the README and the run records, made by scripts/layout_picture.tcl
# the routed picture is release 1.1's layout, after the ECO
readme-picture: $(PNR_DIR)/place.def $(QUEUE_PNR_DIR)/final.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(PNR_DIR)/place.def IMAGE=runs/place.png IMAGE_WIDTH=600 DENSITY=1 FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -exit scripts/layout_picture.tcl > $(PNR_DIR)/readme_picture.log 2>&1
	QT_QPA_PLATFORM=offscreen DEF=$(QUEUE_PNR_DIR)/final.def IMAGE=runs/layout.png IMAGE_WIDTH=700 FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -exit scripts/layout_picture.tcl >> $(PNR_DIR)/readme_picture.log 2>&1

$(PNR_DIR)/%.png: $(PNR_DIR)/%.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -exit scripts/layout_picture.tcl > $(PNR_DIR)/$*_picture.log 2>&1

test:
	signoff run $(RELEASE_1_0_CONFIG) --only lock,design,bench,mutants,coverage

# the ECO configuration's sources and bench, on the patched copy
queue-test: queue-source
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/queue_test

early: $(PNR_DIR)/place.def
	signoff run $(RELEASE_1_0_CONFIG) --early $<

CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --floorplan-def $(PNR_DIR)/floorplan.def --netlist $(PNR_DIR)/place.v

check-floorplan: place
	$(CHECK_FLOORPLAN) --placed-def $(PNR_DIR)/place.def
	python3 scripts/clock_gates.py $(PNR_DIR)/place.v > $(PNR_DIR)/clock_gates.txt || { cat $(PNR_DIR)/clock_gates.txt; exit 1; }
	@tail -n 1 $(PNR_DIR)/clock_gates.txt

# each case spoils the placed layout and must be caught with its message
check-floorplan-cases: place
	@mkdir -p $(PNR_DIR)/cases
	@for edit in tests/cases/floorplan_*.sed; do \
	  name=$$(basename $$edit .sed); \
	  sed -f $$edit $(PNR_DIR)/place.def > $(PNR_DIR)/cases/$$name.def; \
	  if $(CHECK_FLOORPLAN) --placed-def $(PNR_DIR)/cases/$$name.def > $(PNR_DIR)/cases/$$name.log; then \
	    echo "$$name: the check passed a spoiled layout"; exit 1; \
	  fi; \
	  if ! grep -qf tests/cases/$$name.expect $(PNR_DIR)/cases/$$name.log; then \
	    echo "$$name: the check failed, but not with: $$(cat tests/cases/$$name.expect)"; exit 1; \
	  fi; \
	  echo "$$name: caught, $$(grep -f tests/cases/$$name.expect $(PNR_DIR)/cases/$$name.log | head -1)"; \
	done

# the gates of a netlist, the flops behind each, and their test enables on scan_en
clock-gates: $(NETLIST)
	python3 scripts/clock_gates.py $(NETLIST) | tee $(dir $(NETLIST))clock_gates.txt

# each case breaks a rule of the gates and must be caught with its message
clock-gates-cases:
	@mkdir -p build/cases
	@for netlist in tests/cases/clock_gates_*.v; do \
	  name=$$(basename $$netlist .v); \
	  if python3 scripts/clock_gates.py $$netlist > build/cases/$$name.log; then \
	    echo "$$name: the check passed a broken netlist"; exit 1; \
	  fi; \
	  if ! grep -qf tests/cases/$$name.expect build/cases/$$name.log; then \
	    echo "$$name: the check failed, but not with: $$(cat tests/cases/$$name.expect)"; exit 1; \
	  fi; \
	  echo "$$name: caught, $$(grep -f tests/cases/$$name.expect build/cases/$$name.log | head -1)"; \
	done

equivalence-place: place
	$(MAKE) equivalence EQUIVALENCE_NETLIST=$(PNR_DIR)/place.v EQUIVALENCE_DIR=build/equivalence/place

ci: test queue-test queue-ci-checks own-checks clock-gates clock-gates-cases place scan-enables scan-enables-cases $(PNR_DIR)/floorplan.png $(PNR_DIR)/place.png equivalence-place early check-floorplan check-floorplan-cases

# release 1.1's register targets, counted on the ECO'd netlist; the count fails on release 1.0's netlist
QUEUE_COUNTS = 12 clock gates, 2512 of 13316 flops behind them
COUNTS_NETLIST ?= $(QUEUE_PNR_DIR)/final.v

queue-counts: $(COUNTS_NETLIST)
	@python3 scripts/clock_gates.py $< > $(QUEUE_DIR)/clock_gates.txt
	@tail -n 1 $(QUEUE_DIR)/clock_gates.txt | grep -qxF "$(QUEUE_COUNTS)" || \
	  { echo "counts: FAIL, $$(tail -n 1 $(QUEUE_DIR)/clock_gates.txt) against $(QUEUE_COUNTS)"; exit 1; }
	@echo "counts: $(QUEUE_COUNTS)"

queue-counts-cases: $(PNR_DIR)/final.v
	@if $(MAKE) --no-print-directory queue-counts COUNTS_NETLIST=$< > $(QUEUE_DIR)/counts_case.log 2>&1; then \
	  echo "queue_counts_release_netlist: the count passed release 1.0's netlist"; exit 1; fi
	@grep -q "counts: FAIL, 13 clock gates, 2819 of 13624" $(QUEUE_DIR)/counts_case.log
	@echo "queue_counts_release_netlist: caught, $$(grep 'counts: FAIL' $(QUEUE_DIR)/counts_case.log)"

# the whole sign-off run of release 1.1 on the ECO'd layout, then the project's own checks of what it does not
# measure, on the patched sources and the ECO'd layout, and release 1.1's views with their load test
SIGNOFF_CORES ?= 4
# --record writes the run's figures to runs/signoff.csv (a run of record only)
SIGNOFF_FLAGS ?=

signoff: queue-synth $(QUEUE_PNR_DIR)/final.def $(QUEUE_PNR_DIR)/final.gds
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > build/signoff.log 2>&1 || status=1; \
	grep -E '^(FAIL|OPEN|PASS|N/A|SIGNOFF) ' build/signoff.log || status=1; \
	$(MAKE) -k queue-checks queue-counts queue-counts-cases queue-except handoff handoff-cases load-test load-test-cases || status=1; \
	exit $$status

# release 1.0 as signed off: its own configuration on the flow's routed layout, and its own checks
OWN_LAYOUT_CHECKS ?= layout-checks layout-check-cases clock-check clock-check-cases CLOCK_CORNERS="SS TT FF" \
  SCAN_SHIFT_NETLIST=$(PNR_DIR)/final.v SLVT_LAYOUT=$(PNR_DIR)/final.def \
  UTILIZATION_STAGES="$(PNR_DIR)/place.def $(PNR_DIR)/final.def"

signoff-1.0: $(NETLIST) $(PNR_DIR)/final.def $(PNR_DIR)/final.gds
	@status=0; \
	signoff run $(RELEASE_1_0_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > build/signoff_1.0.log 2>&1 || status=1; \
	grep -E '^(FAIL|OPEN|PASS|N/A|SIGNOFF) ' build/signoff_1.0.log || status=1; \
	$(MAKE) -k own-checks $(OWN_LAYOUT_CHECKS) || status=1; \
	exit $$status
