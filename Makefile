include tools/tools.mk

BUILD := build
export BUILD_DIR := $(abspath $(BUILD))
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := constraints/pau_func.sdc constraints/pau_shift.sdc constraints/pau_common.sdc
SETTINGS := flow/settings.tcl $(SDC_FILES)

.PHONY: all ci synth floorplan place eqcheck early picture check-floorplan check-floorplan-fault \
        signoff-ci cts route gds signoff clean

all: place

# STAGES
# A stage runs again only when the hash of its command and inputs differs from the one
# stamped by its last good run, or when its output is missing.
define stage
	@mkdir -p $(BUILD)/logs $(BUILD)/stamps
	@sum=$$({ echo '$(3)'; cat $(2); } | sha256sum | cut -d' ' -f1); \
	if [ -f $(4) ] && [ -f $(BUILD)/stamps/$(1) ] && [ "$$sum" = "$$(cat $(BUILD)/stamps/$(1))" ]; then \
	    echo "$(1): inputs unchanged"; \
	else \
	    echo "$(1): running, log in $(BUILD)/logs/$(1).log"; \
	    rm -f $(BUILD)/stamps/$(1); \
	    $(3) > $(BUILD)/logs/$(1).log 2>&1 || { tail -25 $(BUILD)/logs/$(1).log; exit 1; }; \
	    echo $$sum > $(BUILD)/stamps/$(1); \
	fi
endef

synth:
	$(call stage,synth,$(RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FILES),$(SYNTH) $(BUILD_DIR)/synth $(RTL_FILES),$(BUILD)/synth/pau.v)
	@grep -E '^(cells|registers|area|worst|total)' $(BUILD)/synth/results.txt

floorplan: synth
	$(call stage,floorplan,$(SETTINGS) flow/floorplan.tcl $(BUILD)/synth/pau.v,$(PNR) flow/floorplan.tcl,$(BUILD)/1_floorplan.odb)
	$(call stage,scan,$(SETTINGS) flow/scan.tcl $(BUILD)/1_floorplan.odb,$(PNR) flow/scan.tcl,$(BUILD)/2_scan.odb)
	$(call stage,macros,$(SETTINGS) flow/macros.tcl $(BUILD)/2_scan.odb,$(PNR) flow/macros.tcl,$(BUILD)/3_macros.odb)
	$(call stage,pins,$(SETTINGS) flow/pins.tcl $(BUILD)/3_macros.odb,$(PNR) flow/pins.tcl,$(BUILD)/4_pins.odb)
	$(call stage,tap,$(SETTINGS) flow/tap.tcl $(BUILD)/4_pins.odb,$(PNR) flow/tap.tcl,$(BUILD)/5_tap.odb)
	$(call stage,pdn,$(SETTINGS) flow/pdn.tcl $(BUILD)/5_tap.odb,$(PNR) flow/pdn.tcl,$(BUILD)/6_pdn.odb)
	@grep -h '^FLOORPLAN\|^SCAN' $(BUILD)/logs/floorplan.log $(BUILD)/logs/scan.log

place: floorplan
	$(call stage,place,$(SETTINGS) flow/place.tcl $(BUILD)/6_pdn.odb,$(PNR) flow/place.tcl,$(BUILD)/7_place.odb)
	@grep -h '^SCAN\|^TIMING\|^CELLS' $(BUILD)/logs/place.log

# CHECKS
check-floorplan: place
	$(PNR) scripts/check_floorplan.tcl

# The committed fault must make the check fail; this target passes only if it does.
check-floorplan-fault: place
	@if CHECK_FAULT=tests/cases/floorplan_fault.tcl $(PNR) scripts/check_floorplan.tcl > $(BUILD)/logs/check_fault.log 2>&1; then \
	    echo "the floorplan check passed a known-bad floorplan"; exit 1; \
	else \
	    grep '^FAIL\|^CHECK FAILED' $(BUILD)/logs/check_fault.log; echo "the floorplan check caught the fault, as it must"; \
	fi

EQ_DIR = $(realpath $(BUILD))/eqcheck
eqcheck: place
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	NETLIST_OUT=$(EQ_DIR)/in/net.v $(PNR) scripts/eq_netlist.tcl > $(BUILD)/logs/eq_netlist.log 2>&1
	$(EQ_REFERENCE) -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(BUILD)/logs/eq_reference.log 2>&1
	cp -r $(BUILD)/synth/stages $(EQ_DIR)/in/stages
	sed -e 's|@LIBS@|$(shell echo $(EQ_LIBS) | sed "s/ /, /g")|' -e 's|@THREADS@|$(THREADS)|' $(EQ_JOB) > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQ_CHECK) job.yaml

early: place
	signoff run signoff/pau.toml --early $(BUILD)/7_place.def

signoff-ci:
	signoff run signoff/pau.toml --only lock,design,bench

picture: place
	QT_QPA_PLATFORM=offscreen PICTURE=$(BUILD)/pau_place.png openroad -no_init -exit scripts/picture.tcl > $(BUILD)/logs/picture.log 2>&1

ci: signoff-ci place check-floorplan check-floorplan-fault eqcheck early

# NOT BUILT YET
cts route gds signoff:
	@echo "$@: this stage is not built yet; the flow ends at global placement"
	@exit 1

clean:
	rm -rf $(BUILD)/*
