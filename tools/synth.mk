# synthesis and equivalence, for the top Makefile to include
SYNTH_DIR ?= build/synth
SYNTH_SDC ?= flow/constraints/rate_a.sdc
EQUIVALENCE_DIR ?= build/equivalence
EQUIVALENCE_NETLIST ?= $(SYNTH_DIR)/materon_pcs.v

# sources in the order of design.json, packages first
SYNTH_SOURCES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(SYNTH_SOURCES)),)
SYNTH_SOURCES := rtl/pcs_pkg.sv rtl/pcs_gf_pkg.sv $(filter-out rtl/pcs_pkg.sv rtl/pcs_gf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
# stand-ins for units not yet written may be added by SYNTH_EXTRA
SYNTH_FILES = $(SYNTH_SOURCES) $(SYNTH_EXTRA)

# a stage is redone when the content of its inputs changes
define content_stamp
	@mkdir -p $(@D)
	@{ $(1); sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: synth synth-units equivalence content-stamps
content-stamps:

$(SYNTH_DIR)/inputs.sha256: content-stamps
	$(call content_stamp,gatesyn --version; echo $(SYNTH_FILES),$(SYNTH_FILES) $(SYNTH_SDC) flow/constraints/materon_pcs.sdc tools/synth.tcl)

$(SYNTH_DIR)/materon_pcs.v: $(SYNTH_DIR)/inputs.sha256
	rm -f $@
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(SYNTH_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log

synth: $(SYNTH_DIR)/materon_pcs.v

$(EQUIVALENCE_DIR)/inputs.sha256: content-stamps
	$(call content_stamp,eqcheck --version; gatesyn --version; echo $(SYNTH_FILES),$(EQUIVALENCE_NETLIST) $(SYNTH_DIR)/stages/ladder.txt $(SYNTH_FILES) tools/eqcheck/run.sh tools/eqcheck/remove_port.py tools/eqcheck/job.yaml.in)

$(EQUIVALENCE_DIR)/pass: $(EQUIVALENCE_DIR)/inputs.sha256 $(EQUIVALENCE_NETLIST)
	tools/eqcheck/run.sh $(EQUIVALENCE_DIR) $(EQUIVALENCE_NETLIST) $(SYNTH_DIR) $(SYNTH_FILES) > $(EQUIVALENCE_DIR)/run.log 2>&1 || { tail -n 30 $(EQUIVALENCE_DIR)/run.log; exit 1; }
	@grep Verdict $(EQUIVALENCE_DIR)/run.log

equivalence: $(EQUIVALENCE_DIR)/pass

# cells by unit, from a build that keeps the units apart; the netlist of record stays flat
synth-units: $(SYNTH_DIR)/units/materon_pcs.v

$(SYNTH_DIR)/units/materon_pcs.v: $(SYNTH_DIR)/inputs.sha256
	@mkdir -p $(@D)
	SYNTH_BY_UNIT=1 gatesyn tools/synth.tcl $(@D) $(SYNTH_SDC) $(SYNTH_FILES) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-040' $(@D)/synth.log
