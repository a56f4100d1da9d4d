# release 1.1, the syndrome-queue ECO on release 1.0's routed layout, for the top Makefile to include
QUEUE_DIR ?= build/queue
QUEUE_SOURCE = $(QUEUE_DIR)/source
QUEUE_SYNTH_DIR = $(QUEUE_DIR)/synth
QUEUE_NETLIST = $(QUEUE_SYNTH_DIR)/materon_pcs.v
QUEUE_PNR_DIR = $(QUEUE_DIR)/pnr
QUEUE_PATCH = eco/queue/queue.patch
QUEUE_COPIED = $(shell git ls-files -- Makefile design.json doc/specification.rst flow model rtl scripts tb tests tools 2>/dev/null)

.PHONY: queue-source queue-synth queue-equivalence queue-eco queue-except queue-gds queue-rtl-checks queue-ci-checks queue-layout-checks queue-checks

# the copy is made anew when the patch or a copied file changes
$(QUEUE_DIR)/source.sha256: content-stamps
	$(call content_stamp,echo $(QUEUE_COPIED),$(QUEUE_PATCH) $(QUEUE_COPIED))

$(QUEUE_SOURCE)/design.json $(QUEUE_DIR)/design.json &: $(QUEUE_DIR)/source.sha256 scripts/rebase_design.py
	rm -rf $(QUEUE_SOURCE)
	mkdir -p $(QUEUE_SOURCE)
	@tar cf - $(QUEUE_COPIED) | tar xf - -C $(QUEUE_SOURCE)
	patch -p1 --no-backup-if-mismatch -s -d $(QUEUE_SOURCE) < $(QUEUE_PATCH)
	python3 scripts/rebase_design.py $(QUEUE_SOURCE)/design.json $(QUEUE_DIR)/design.json

queue-source: $(QUEUE_DIR)/design.json

# synthesis of the patched copy, the reference netlist of the ECO
QUEUE_SYNTH_SOURCES = $(addprefix $(QUEUE_SOURCE)/,$(SYNTH_SOURCES))

queue-synth: $(QUEUE_DIR)/design.json
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(QUEUE_SYNTH_DIR) SYNTH_SOURCES="$(QUEUE_SYNTH_SOURCES)"


# the ECO'd netlist against the patched RTL, in the equivalence checker
queue-equivalence: queue-synth $(QUEUE_PNR_DIR)/final.v
	$(MAKE) --no-print-directory equivalence SYNTH_DIR=$(QUEUE_SYNTH_DIR) SYNTH_SOURCES="$(QUEUE_SYNTH_SOURCES)" \
	  EQUIVALENCE_NETLIST=$(QUEUE_PNR_DIR)/final.v EQUIVALENCE_DIR=$(QUEUE_DIR)/equivalence

# the ECO on the routed database of release 1.0
QUEUE_ECO_INPUTS = eco/queue/eco.tcl flow/setup.tcl $(PNR_DIR)/final.odb $(CONSTRAINTS)

$(QUEUE_PNR_DIR)/eco.hash: $(QUEUE_ECO_INPUTS) FORCE
	$(call stamp,$(QUEUE_ECO_INPUTS))

$(QUEUE_PNR_DIR)/final.odb $(QUEUE_PNR_DIR)/final.def $(QUEUE_PNR_DIR)/final.v $(QUEUE_PNR_DIR)/chains.txt &: $(QUEUE_PNR_DIR)/eco.hash
	START_DB=$(abspath $(PNR_DIR)/final.odb) FLOW_HOOKS=$(abspath tools/hooks) FLOW_HOME=$(FLOW_HOME) \
	  RESULTS_DIR=$(abspath $(QUEUE_PNR_DIR)) NETLIST=$(abspath $(NETLIST)) SDC_FILE=$(abspath $(SDC_FILE)) \
	  $(PNR) -exit eco/queue/eco.tcl 2>&1 | tee $(QUEUE_PNR_DIR)/eco.log

$(QUEUE_PNR_DIR)/final.gds: $(QUEUE_PNR_DIR)/final.def scripts/gds_merge.py
	python3 scripts/gds_merge.py $< $@ $(PLATFORM_DIR)/KLayout/asap7.lyt $(GDS_LEFS) -- $(GDS_CELLS) 2>&1 | tee $(QUEUE_PNR_DIR)/gds.log

queue-eco: $(QUEUE_PNR_DIR)/final.odb

queue-gds: $(QUEUE_PNR_DIR)/final.gds

# checks of the patched sources, run in the copy
queue-rtl-checks: $(QUEUE_DIR)/design.json
	$(MAKE) --no-print-directory -C $(QUEUE_SOURCE) unit-tests unit-test-cases reset-xcheck

# checks of the ECO'd layout, run in the copy on the layout's folder; -o keeps the copy's flow from remaking it
QUEUE_LAYOUT = $(abspath $(QUEUE_PNR_DIR))
QUEUE_LAYOUT_MAKE = $(MAKE) --no-print-directory -C $(QUEUE_SOURCE) PNR_DIR=$(QUEUE_LAYOUT) HANDOFF_LAYOUT=$(QUEUE_LAYOUT)/final.odb \
  NETLIST=$(abspath $(QUEUE_NETLIST)) $(foreach file,odb def v gds,-o $(QUEUE_LAYOUT)/final.$(file))

queue-layout-checks: $(QUEUE_DIR)/design.json $(QUEUE_PNR_DIR)/final.gds $(QUEUE_PNR_DIR)/chains.txt
	$(QUEUE_LAYOUT_MAKE) layout-checks layout-check-cases clock-check clock-check-cases CLOCK_CORNERS="SS TT FF" \
	  SCAN_SHIFT_NETLIST=$(QUEUE_LAYOUT)/final.v SCAN_SHIFT_CHAINS=$(QUEUE_LAYOUT)/chains.txt \
	  SLVT_LAYOUT=$(QUEUE_LAYOUT)/final.def UTILIZATION_START=$(abspath $(PNR_DIR)/floorplan.def) \
	  UTILIZATION_STAGES="$(abspath $(PNR_DIR)/place.def) $(QUEUE_LAYOUT)/final.def"
	$(QUEUE_LAYOUT_MAKE) rate-switch-test rate-switch-cases rate-switch-timed-cases duty-cycle-cases

# the part of those that CI runs: the benches that hold the changed unit, their cases and the reset check
queue-ci-checks: $(QUEUE_DIR)/design.json
	$(MAKE) --no-print-directory -C $(QUEUE_SOURCE) decoder-tests unit-test-cases reset-xcheck

queue-checks: queue-rtl-checks queue-layout-checks

# the committed except list of the frozen check must be the one that the ECO wrote
queue-except: $(QUEUE_PNR_DIR)/final.odb
	@cmp -s $(QUEUE_PNR_DIR)/frozen_except.toml eco/queue/frozen_except.toml || \
	  { diff $(QUEUE_PNR_DIR)/frozen_except.toml eco/queue/frozen_except.toml | head -n 5; \
	    echo "eco/queue/frozen_except.toml differs from the ECO's list"; exit 1; }
	@echo "eco/queue/frozen_except.toml equals the ECO's list, $$(grep -c '^  "' eco/queue/frozen_except.toml) names"
