PNR := laypnr
PNR_DIR := build/pnr
PNR_RUN = FLOW_HOOKS=$(abspath tools/hooks) FLOW_HOME=$(FLOW_HOME) RESULTS_DIR=$(abspath $(PNR_DIR)) NETLIST=$(abspath $(NETLIST)) \
  SDC_FILE=$(abspath $(SDC_FILE)) $(PNR) -exit
CONSTRAINTS := $(SDC_FILE) $(filter-out $(SDC_FILE),$(wildcard flow/constraints/*))

# the stamp is rewritten, and its date moved, only when the hash of the inputs differs
define stamp
	@mkdir -p $(@D)
	@{ echo '$(FLOW_HOME) $(PNR)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOORPLAN_INPUTS = flow/setup.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl $(NETLIST) $(CONSTRAINTS)
STITCH_INPUTS = flow/setup.tcl flow/stitch.tcl flow/scan_stitch.tcl $(PNR_DIR)/floorplan.odb $(CONSTRAINTS)
PLACE_INPUTS = flow/setup.tcl flow/place.tcl $(PNR_DIR)/stitch.odb $(CONSTRAINTS)
REPORT_INPUTS = flow/setup.tcl flow/timing_report.tcl $(PNR_DIR)/place.odb $(CONSTRAINTS)

$(PNR_DIR)/floorplan.hash: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))

$(PNR_DIR)/stitch.hash: $(STITCH_INPUTS) FORCE
	$(call stamp,$(STITCH_INPUTS))

$(PNR_DIR)/place.hash: $(PLACE_INPUTS) FORCE
	$(call stamp,$(PLACE_INPUTS))

$(PNR_DIR)/report.hash: $(REPORT_INPUTS) FORCE
	$(call stamp,$(REPORT_INPUTS))

$(PNR_DIR)/floorplan.odb $(PNR_DIR)/floorplan.def &: $(PNR_DIR)/floorplan.hash
	$(PNR_RUN) flow/floorplan.tcl 2>&1 | tee $(PNR_DIR)/floorplan.log

$(PNR_DIR)/stitch.odb: $(PNR_DIR)/stitch.hash
	$(PNR_RUN) flow/stitch.tcl 2>&1 | tee $(PNR_DIR)/stitch.log

$(PNR_DIR)/place.odb $(PNR_DIR)/place.def $(PNR_DIR)/place.v &: $(PNR_DIR)/place.hash
	$(PNR_RUN) flow/place.tcl 2>&1 | tee $(PNR_DIR)/place.log

$(PNR_DIR)/place_timing_%.rpt: $(PNR_DIR)/report.hash
	MODE=$* $(PNR_RUN) flow/timing_report.tcl > $(PNR_DIR)/place_timing_$*.log 2>&1 || { tail -20 $(PNR_DIR)/place_timing_$*.log; exit 1; }
	@head -4 $@

.PHONY: FORCE
FORCE:

# clock tree, routing and the finished layout
CTS_INPUTS = flow/setup.tcl flow/cts.tcl $(PNR_DIR)/place.odb $(CONSTRAINTS) $(wildcard tools/hooks/*.tcl)

$(PNR_DIR)/cts.hash: $(CTS_INPUTS) FORCE
	$(call stamp,$(CTS_INPUTS))

$(PNR_DIR)/cts.odb $(PNR_DIR)/cts.def &: $(PNR_DIR)/cts.hash
	$(PNR_RUN) flow/cts.tcl 2>&1 | tee $(PNR_DIR)/cts.log

GLOBAL_ROUTE_INPUTS = flow/setup.tcl flow/global_route.tcl $(PNR_DIR)/cts.odb $(CONSTRAINTS)
SCAN_HOLD_INPUTS = flow/setup.tcl flow/scan_hold.tcl $(PNR_DIR)/global_route.odb $(CONSTRAINTS)
DETAILED_ROUTE_INPUTS = flow/setup.tcl flow/detailed_route.tcl $(PNR_DIR)/scan_hold.odb

$(PNR_DIR)/global_route.hash: $(GLOBAL_ROUTE_INPUTS) FORCE
	$(call stamp,$(GLOBAL_ROUTE_INPUTS))

$(PNR_DIR)/scan_hold.hash: $(SCAN_HOLD_INPUTS) FORCE
	$(call stamp,$(SCAN_HOLD_INPUTS))

$(PNR_DIR)/detailed_route.hash: $(DETAILED_ROUTE_INPUTS) FORCE
	$(call stamp,$(DETAILED_ROUTE_INPUTS))

$(PNR_DIR)/global_route.odb: $(PNR_DIR)/global_route.hash
	$(PNR_RUN) flow/global_route.tcl 2>&1 | tee $(PNR_DIR)/global_route.log

$(PNR_DIR)/scan_hold.odb: $(PNR_DIR)/scan_hold.hash
	$(PNR_RUN) flow/scan_hold.tcl 2>&1 | tee $(PNR_DIR)/scan_hold.log

$(PNR_DIR)/detailed_route.odb $(PNR_DIR)/detailed_route.def &: $(PNR_DIR)/detailed_route.hash
	$(PNR_RUN) flow/detailed_route.tcl 2>&1 | tee $(PNR_DIR)/detailed_route.log

ECO_INPUTS = flow/setup.tcl flow/eco.tcl $(PNR_DIR)/detailed_route.odb $(CONSTRAINTS)
$(PNR_DIR)/eco.hash: $(ECO_INPUTS) FORCE
	$(call stamp,$(ECO_INPUTS))

$(PNR_DIR)/eco.odb $(PNR_DIR)/eco.def &: $(PNR_DIR)/eco.hash
	$(PNR_RUN) flow/eco.tcl 2>&1 | tee $(PNR_DIR)/eco.log

FINISH_INPUTS = flow/setup.tcl flow/finish.tcl $(PNR_DIR)/eco.odb
$(PNR_DIR)/finish.hash: $(FINISH_INPUTS) FORCE
	$(call stamp,$(FINISH_INPUTS))

$(PNR_DIR)/final.odb $(PNR_DIR)/final.def $(PNR_DIR)/final.v &: $(PNR_DIR)/finish.hash
	$(PNR_RUN) flow/finish.tcl 2>&1 | tee $(PNR_DIR)/finish.log
