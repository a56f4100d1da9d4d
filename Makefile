SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
NETLIST ?= build/synth/materon_pcs.v
SDC_FILE ?= flow/constraints/materon_pcs.sdc
# release 1.2 is the product: release 1.0's layout after the syndrome-queue ECO of release 1.1 and the lane-reset ECO
SIGNOFF_CONFIG := signoff/materon_pcs_reset_eco.toml
RELEASE_1_1_CONFIG := signoff/materon_pcs_queue_eco.toml
RELEASE_1_0_CONFIG := signoff/materon_pcs.toml
MODES := rate_a rate_b

-include tools/synth.mk
include tools/pnr.mk
include tools/sim.mk
include scripts/checks.mk
include tools/eco.mk tools/eco_reset.mk
HANDOFF_LAYOUT ?= $(RESET_PNR_DIR)/final.odb
include tools/clocks.mk tools/handoff.mk

.PHONY: floorplan place cts route final gds picture readme-picture test queue-test reset-test queue-counts queue-counts-cases reset-counts reset-counts-cases queue-cone-proof queue-cone-points queue-cone-proof-cases early equivalence-place check-floorplan check-floorplan-cases clock-gates clock-gates-cases ci signoff signoff-1.0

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
# the routed picture is release 1.2's layout, after both ECOs
readme-picture: $(PNR_DIR)/place.def $(RESET_PNR_DIR)/final.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(PNR_DIR)/place.def IMAGE=runs/place.png IMAGE_WIDTH=600 DENSITY=1 FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -exit scripts/layout_picture.tcl > $(PNR_DIR)/readme_picture.log 2>&1
	QT_QPA_PLATFORM=offscreen DEF=$(RESET_PNR_DIR)/final.def IMAGE=runs/layout.png IMAGE_WIDTH=700 FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -exit scripts/layout_picture.tcl >> $(PNR_DIR)/readme_picture.log 2>&1

$(PNR_DIR)/%.png: $(PNR_DIR)/%.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -exit scripts/layout_picture.tcl > $(PNR_DIR)/$*_picture.log 2>&1

test:
	signoff run $(RELEASE_1_0_CONFIG) --only lock,design,bench,mutants,coverage

# an ECO configuration's sources and bench, on its patched copy
queue-test: queue-source
	signoff run $(RELEASE_1_1_CONFIG) --only lock,design,bench --out build/signoff/queue_test

reset-test: reset-source
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/reset_test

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

ci: test reset-test reset-ci-checks own-checks clock-gates clock-gates-cases place scan-enables scan-enables-cases $(PNR_DIR)/floorplan.png $(PNR_DIR)/place.png equivalence-place early check-floorplan check-floorplan-cases

# the register targets, counted on an ECO'd netlist; each count fails on the netlist before its ECO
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

RESET_COUNTS = 12 clock gates, 2512 of 13320 flops behind them
RESET_COUNTS_NETLIST ?= $(RESET_PNR_DIR)/final.v

reset-counts: $(RESET_COUNTS_NETLIST)
	@python3 scripts/clock_gates.py $< > $(RESET_DIR)/clock_gates.txt
	@tail -n 1 $(RESET_DIR)/clock_gates.txt | grep -qxF "$(RESET_COUNTS)" || \
	  { echo "counts: FAIL, $$(tail -n 1 $(RESET_DIR)/clock_gates.txt) against $(RESET_COUNTS)"; exit 1; }
	@echo "counts: $(RESET_COUNTS)"

reset-counts-cases: $(QUEUE_PNR_DIR)/final.v
	@if $(MAKE) --no-print-directory reset-counts RESET_COUNTS_NETLIST=$< > $(RESET_DIR)/counts_case.log 2>&1; then \
	  echo "reset_counts_release_1_1_netlist: the count passed release 1.1's netlist"; exit 1; fi
	@grep -q "counts: FAIL, 12 clock gates, 2512 of 13316" $(RESET_DIR)/counts_case.log
	@echo "reset_counts_release_1_1_netlist: caught, $$(grep 'counts: FAIL' $(RESET_DIR)/counts_case.log)"

# the registers whose next state the sign-off's equivalence check leaves undecided, proved on the ECO'd netlist
# against the patched copy's synthesis by their algebraic normal forms over GF(2), registers and ports paired by
# name; the defaults are release 1.2's, and the queue-cone targets give release 1.1's
CONE_REGISTERS ?= eco/reset/cone_registers.txt
CONE_POINTS ?= build/signoff/materon_pcs_reset_eco/equiv/points.txt
CONE_GOLDEN ?= $(RESET_NETLIST)
CONE_REVISED ?= $(RESET_PNR_DIR)/final.v
CONE_DIR ?= $(RESET_DIR)/cone
CONE_LIBERTY = $(foreach vt,L R SL,$(filter-out %_250407.lib.gz,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_SS_nldm_2*.lib*))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
CONE_PROOF = python3 scripts/cone_proof.py --liberty $(CONE_LIBERTY) --registers $(CONE_REGISTERS) --constant scan_en=0 \
  --golden $(CONE_GOLDEN)
CONE_REGISTER = u_chien.eval_numerator[10][4]
QUEUE_CONE = CONE_REGISTERS=eco/queue/undecided_registers.txt CONE_POINTS=build/signoff/materon_pcs_queue_eco/equiv/points.txt \
  CONE_GOLDEN=$(QUEUE_NETLIST) CONE_REVISED=$(QUEUE_PNR_DIR)/final.v CONE_DIR=$(QUEUE_DIR)/cone

.PHONY: cone-proof cone-points cone-proof-cases

cone-proof: $(CONE_GOLDEN) $(CONE_REVISED) scripts/cone_proof.py
	@mkdir -p $(CONE_DIR)
	@$(CONE_PROOF) --revised $(CONE_REVISED) > $(CONE_DIR)/proof.log || { grep -v ': proved' $(CONE_DIR)/proof.log; exit 1; }
	@tail -n 1 $(CONE_DIR)/proof.log

# every point that the sign-off's equivalence check left open is on the list
cone-points: $(CONE_REGISTERS)
	@mkdir -p $(CONE_DIR)
	@test -s $(CONE_POINTS) || { echo "cone points: FAIL, $(CONE_POINTS) is missing or empty (the sign-off has not run, or its equivalence check left nothing open)"; exit 1; }
	@if grep -v '^undecided registers ' $(CONE_POINTS) > $(CONE_DIR)/other_points.txt; then \
	  echo "cone points: FAIL, $(CONE_POINTS) lists other points:"; head -n 5 $(CONE_DIR)/other_points.txt; exit 1; fi
	@sed 's/^undecided registers //' $(CONE_POINTS) | sort > $(CONE_DIR)/points.txt
	@grep -v '^#' $(CONE_REGISTERS) | sed '/^$$/d' | sort > $(CONE_DIR)/listed.txt
	@comm -23 $(CONE_DIR)/points.txt $(CONE_DIR)/listed.txt > $(CONE_DIR)/unlisted.txt
	@test ! -s $(CONE_DIR)/unlisted.txt || { head -n 5 $(CONE_DIR)/unlisted.txt; \
	  echo "cone points: FAIL, $(CONE_REGISTERS) leaves out $$(wc -l < $(CONE_DIR)/unlisted.txt) undecided registers of $(CONE_POINTS)"; exit 1; }
	@echo "cone points: the $$(wc -l < $(CONE_DIR)/points.txt) registers that $(CONE_POINTS) leaves undecided are among the $$(wc -l < $(CONE_DIR)/listed.txt) of $(CONE_REGISTERS)"

# each spoiled input fails: a complemented XOR cell, two exchanged D nets, and a list without the first undecided
# register
cone-proof-cases: $(CONE_GOLDEN) $(CONE_REVISED) scripts/cone_proof.py scripts/spoil_netlist.py
	@mkdir -p $(CONE_DIR)
	@python3 scripts/spoil_netlist.py $(CONE_REVISED) $(CONE_DIR)/complemented_xor.v --complement-xor '$(CONE_REGISTER)'
	@if $(CONE_PROOF) --revised $(CONE_DIR)/complemented_xor.v > $(CONE_DIR)/complemented_xor.log; then \
	  echo "cone_proof_complemented_xor: the proof passed a spoiled netlist"; exit 1; fi
	@grep -qF 'register $(CONE_REGISTER): FAIL, next_state differs' $(CONE_DIR)/complemented_xor.log
	@echo "cone_proof_complemented_xor: caught, $$(grep -c '^register .*: FAIL' $(CONE_DIR)/complemented_xor.log) register failed, $$(tail -n 1 $(CONE_DIR)/complemented_xor.log)"
	@python3 scripts/spoil_netlist.py $(CONE_REVISED) $(CONE_DIR)/exchanged_d.v --swap-d '$(CONE_REGISTER)' 'u_syndrome.accumulator[0][56]'
	@if $(CONE_PROOF) --revised $(CONE_DIR)/exchanged_d.v > $(CONE_DIR)/exchanged_d.log; then \
	  echo "cone_proof_exchanged_d: the proof passed a spoiled netlist"; exit 1; fi
	@grep -qF 'register u_syndrome.accumulator[0][56]: FAIL, next_state differs' $(CONE_DIR)/exchanged_d.log
	@echo "cone_proof_exchanged_d: caught, $$(tail -n 1 $(CONE_DIR)/exchanged_d.log)"
	@first=$$(sed -n 's/^undecided registers //p' $(CONE_POINTS) | sort | head -n 1); \
	  test -n "$$first" || { echo "cone_points_short_list: $(CONE_POINTS) names no undecided register"; exit 1; }; \
	  grep -v -x -F "$$first" $(CONE_REGISTERS) > $(CONE_DIR)/short_list.txt
	@if $(MAKE) --no-print-directory cone-points CONE_REGISTERS=$(CONE_DIR)/short_list.txt > $(CONE_DIR)/short_list.log 2>&1; then \
	  echo "cone_points_short_list: the comparison passed a list without an undecided register"; exit 1; fi
	@grep -q 'cone points: FAIL, .* leaves out 1 undecided registers' $(CONE_DIR)/short_list.log
	@echo "cone_points_short_list: caught, $$(grep 'cone points: FAIL' $(CONE_DIR)/short_list.log)"

# release 1.1's, as run 20 ran them
queue-cone-proof queue-cone-points queue-cone-proof-cases:
	$(MAKE) --no-print-directory $(subst queue-,,$@) $(QUEUE_CONE)

# the whole sign-off run of release 1.2 on the layout after both ECOs, then the project's own checks of what it
# does not measure, on the patched sources and that layout, and release 1.2's views with their load test
SIGNOFF_CORES ?= 4
# --record writes the run's figures to runs/signoff.csv (a run of record only)
SIGNOFF_FLAGS ?=

signoff: reset-synth $(RESET_PNR_DIR)/final.def $(RESET_PNR_DIR)/final.gds
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > build/signoff.log 2>&1 || status=1; \
	grep -E '^(FAIL|OPEN|PASS|N/A|SIGNOFF) ' build/signoff.log || status=1; \
	$(MAKE) -k reset-checks reset-counts reset-counts-cases reset-except cone-points cone-proof cone-proof-cases handoff handoff-cases load-test load-test-cases || status=1; \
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
