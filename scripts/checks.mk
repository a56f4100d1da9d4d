PNR_DIR ?= build/pnr
FLOW_HOME ?= /opt/orfs/flow
CASES_DIR ?= build/cases

include tools/checks.mk

SLVT_LAYOUT ?= $(PNR_DIR)/place.def
UTILIZATION_START ?= $(PNR_DIR)/floorplan.def
UTILIZATION_STAGES ?= $(PNR_DIR)/place.def

.PHONY: scan-enables slvt-share utilization layout-checks scan-shift-cases scan-enables-cases slvt-share-cases utilization-cases layout-check-cases

slvt-share: $(SLVT_LAYOUT) scripts/slvt_share.py
	python3 scripts/slvt_share.py $<

utilization: $(UTILIZATION_START) $(UTILIZATION_STAGES) scripts/utilization.py
	python3 scripts/utilization.py --platform $(FLOW_HOME)/platforms/asap7 --start $(UTILIZATION_START) $(UTILIZATION_STAGES)

# the case analysis of scan_shift holds every SE pin at 1, which the mode's hold exception at the scan flops' D pins rests on
SCAN_ENABLE_NETLIST ?= $(SCAN_SHIFT_NETLIST)

scan-enables: $(SCAN_ENABLE_NETLIST) scripts/scan_enables.py scripts/clock_gates.py
	python3 scripts/scan_enables.py $<

layout-checks: scan-enables scan-shift slvt-share utilization

# $(call spoil,CASE,INPUT,CHECK) runs CHECK on INPUT as edited by tests/cases/CASE.sed, named $$spoiled in CHECK,
# and requires it to fail with the message of tests/cases/CASE.expect
define spoil
	@mkdir -p $(CASES_DIR)
	@sed -f tests/cases/$(1).sed $(2) > $(CASES_DIR)/$(1)$(suffix $(2))
	@if cmp -s $(2) $(CASES_DIR)/$(1)$(suffix $(2)); then echo "$(1): the edit changed nothing"; exit 1; fi
	@spoiled=$(CASES_DIR)/$(1)$(suffix $(2)); if $(3) > $(CASES_DIR)/$(1).log 2>&1; then \
	  echo "$(1): the check passed a spoiled input"; exit 1; fi
	@grep -q -f tests/cases/$(1).expect $(CASES_DIR)/$(1).log || \
	  { tail -n 5 $(CASES_DIR)/$(1).log; echo "$(1): the check failed, but not with: $$(cat tests/cases/$(1).expect)"; exit 1; }
	@echo "$(1): caught, $$(grep -f tests/cases/$(1).expect $(CASES_DIR)/$(1).log | head -n 1)"
endef

scan-shift-cases: $(SCAN_SHIFT_NETLIST)
	$(call spoil,scan_broken_link,$<,$(MAKE) --no-print-directory scan-shift SCAN_SHIFT_NETLIST=$$spoiled SCAN_SHIFT_DIR=$(CASES_DIR)/scan_broken_link)
	$(call spoil,scan_capture_enabled,$<,$(MAKE) --no-print-directory scan-shift SCAN_SHIFT_NETLIST=$$spoiled SCAN_SHIFT_DIR=$(CASES_DIR)/scan_capture_enabled)

scan-enables-cases: $(SCAN_ENABLE_NETLIST)
	$(call spoil,scan_enable_moved,$<,python3 scripts/scan_enables.py $$spoiled)

slvt-share-cases: $(SLVT_LAYOUT)
	$(call spoil,slvt_flipped_flavours,$<,python3 scripts/slvt_share.py $$spoiled)

utilization-cases: $(UTILIZATION_START)
	$(call spoil,utilization_upsized_flops,$<,python3 scripts/utilization.py --platform $(FLOW_HOME)/platforms/asap7 --start $$spoiled)

layout-check-cases: scan-enables-cases scan-shift-cases slvt-share-cases utilization-cases
