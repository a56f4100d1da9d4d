PNR := laypnr
PNR_DIR := build/pnr
PNR_RUN = FLOW_HOME=$(FLOW_HOME) RESULTS_DIR=$(abspath $(PNR_DIR)) NETLIST=$(abspath $(NETLIST)) \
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
