# release 1.2, the lane-reset ECO on release 1.1's routed layout, for the top Makefile to include
RESET_DIR ?= build/reset
RESET_SOURCE = $(RESET_DIR)/source
RESET_SYNTH_DIR = $(RESET_DIR)/synth
RESET_NETLIST = $(RESET_SYNTH_DIR)/materon_pcs.v
RESET_PNR_DIR = $(RESET_DIR)/pnr
RESET_PATCH = eco/reset/reset.patch

.PHONY: reset-source reset-synth reset-equivalence reset-eco reset-except reset-gds reset-rtl-checks reset-ci-checks \
  reset-layout-checks reset-checks reset-counts reset-counts-cases

# the copy is release 1.0's sources with release 1.1's patch and the reset patch, made anew when either patch or
# a copied file changes
$(RESET_DIR)/source.sha256: content-stamps
	$(call content_stamp,echo $(QUEUE_COPIED),$(QUEUE_PATCH) $(RESET_PATCH) $(QUEUE_COPIED))

$(RESET_SOURCE)/design.json $(RESET_DIR)/design.json &: $(RESET_DIR)/source.sha256 scripts/rebase_design.py
	rm -rf $(RESET_SOURCE)
	mkdir -p $(RESET_SOURCE)
	@tar cf - $(QUEUE_COPIED) | tar xf - -C $(RESET_SOURCE)
	patch -p1 --no-backup-if-mismatch -s -d $(RESET_SOURCE) < $(QUEUE_PATCH)
	patch -p1 --no-backup-if-mismatch -s -d $(RESET_SOURCE) < $(RESET_PATCH)
	python3 scripts/rebase_design.py $(RESET_SOURCE)/design.json $(RESET_DIR)/design.json

reset-source: $(RESET_DIR)/design.json

# synthesis of the copy, the reference netlist of the ECO
RESET_SYNTH_SOURCES = $(addprefix $(RESET_SOURCE)/,$(SYNTH_SOURCES))

reset-synth: $(RESET_DIR)/design.json
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(RESET_SYNTH_DIR) SYNTH_SOURCES="$(RESET_SYNTH_SOURCES)"

# the ECO'd netlist against the copy's RTL, in the equivalence checker
reset-equivalence: reset-synth $(RESET_PNR_DIR)/final.v
	$(MAKE) --no-print-directory equivalence SYNTH_DIR=$(RESET_SYNTH_DIR) SYNTH_SOURCES="$(RESET_SYNTH_SOURCES)" \
	  EQUIVALENCE_NETLIST=$(RESET_PNR_DIR)/final.v EQUIVALENCE_DIR=$(RESET_DIR)/equivalence

# the ECO on release 1.1's routed database
RESET_ECO_INPUTS = eco/reset/eco.tcl flow/setup.tcl $(QUEUE_PNR_DIR)/final.odb $(CONSTRAINTS)

$(RESET_PNR_DIR)/eco.hash: $(RESET_ECO_INPUTS) FORCE
	$(call stamp,$(RESET_ECO_INPUTS))

$(RESET_PNR_DIR)/final.odb $(RESET_PNR_DIR)/final.def $(RESET_PNR_DIR)/final.v $(RESET_PNR_DIR)/chains.txt &: $(RESET_PNR_DIR)/eco.hash
	START_DB=$(abspath $(QUEUE_PNR_DIR)/final.odb) FLOW_HOOKS=$(abspath tools/hooks) FLOW_HOME=$(FLOW_HOME) \
	  RESULTS_DIR=$(abspath $(RESET_PNR_DIR)) NETLIST=$(abspath $(NETLIST)) SDC_FILE=$(abspath $(SDC_FILE)) \
	  $(PNR) -exit eco/reset/eco.tcl 2>&1 | tee $(RESET_PNR_DIR)/eco.log

$(RESET_PNR_DIR)/final.gds: $(RESET_PNR_DIR)/final.def scripts/gds_merge.py
	python3 scripts/gds_merge.py $< $@ $(PLATFORM_DIR)/KLayout/asap7.lyt $(GDS_LEFS) -- $(GDS_CELLS) 2>&1 | tee $(RESET_PNR_DIR)/gds.log

reset-eco: $(RESET_PNR_DIR)/final.odb

reset-gds: $(RESET_PNR_DIR)/final.gds

# the committed except list of the frozen check must be the one that the ECO wrote
reset-except: $(RESET_PNR_DIR)/final.odb
	@cmp -s $(RESET_PNR_DIR)/frozen_except.toml eco/reset/frozen_except.toml || \
	  { diff $(RESET_PNR_DIR)/frozen_except.toml eco/reset/frozen_except.toml | head -n 5 || true; \
	    echo "eco/reset/frozen_except.toml differs from the ECO's list"; exit 1; }
	@echo "eco/reset/frozen_except.toml equals the ECO's list, $$(grep -c '^  "' eco/reset/frozen_except.toml) names"

# checks of the patched sources, run in the copy
reset-rtl-checks: $(RESET_DIR)/design.json
	$(MAKE) --no-print-directory -C $(RESET_SOURCE) unit-tests unit-test-cases reset-xcheck

# the part of those that CI runs
reset-ci-checks: $(RESET_DIR)/design.json
	$(MAKE) --no-print-directory -C $(RESET_SOURCE) unit-tests unit-test-cases reset-xcheck

# checks of the ECO'd layout, run in the copy on the layout's folder; -o keeps the copy's flow from remaking it
RESET_LAYOUT = $(abspath $(RESET_PNR_DIR))
RESET_LAYOUT_MAKE = $(MAKE) --no-print-directory -C $(RESET_SOURCE) PNR_DIR=$(RESET_LAYOUT) HANDOFF_LAYOUT=$(RESET_LAYOUT)/final.odb \
  NETLIST=$(abspath $(RESET_NETLIST)) $(foreach file,odb def v gds,-o $(RESET_LAYOUT)/final.$(file))

reset-layout-checks: $(RESET_DIR)/design.json $(RESET_PNR_DIR)/final.gds $(RESET_PNR_DIR)/chains.txt
	$(RESET_LAYOUT_MAKE) layout-checks layout-check-cases clock-check clock-check-cases CLOCK_CORNERS="SS TT FF" \
	  SCAN_SHIFT_NETLIST=$(RESET_LAYOUT)/final.v SCAN_SHIFT_CHAINS=$(RESET_LAYOUT)/chains.txt \
	  SLVT_LAYOUT=$(RESET_LAYOUT)/final.def UTILIZATION_START=$(abspath $(PNR_DIR)/floorplan.def) \
	  UTILIZATION_STAGES="$(abspath $(PNR_DIR)/place.def) $(RESET_LAYOUT)/final.def"
	$(RESET_LAYOUT_MAKE) rate-switch-test rate-switch-cases rate-switch-timed-cases duty-cycle-cases

reset-checks: reset-rtl-checks reset-layout-checks
