include tools/tools.mk

BUILD := build
export BUILD_DIR := $(abspath $(BUILD))
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := constraints/pau_func.sdc constraints/pau_shift.sdc constraints/pau_common.sdc
SETTINGS := flow/settings.tcl $(SDC_FILES)

.PHONY: all ci synth floorplan place eqcheck early picture check-floorplan check-floorplan-fault \
        signoff-ci cts route eco final gds views signoff clean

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

# CLOCK TREE TO HAND-OFF
cts: place
	$(call stage,cts,$(SETTINGS) flow/cts.tcl $(BUILD)/7_place.odb,$(PNR) flow/cts.tcl,$(BUILD)/8_cts.odb)
	@grep -h '^CTS .*arrival\|^CTS .*root\|^TIMING\|^CELLS' $(BUILD)/logs/cts.log | tail -22

route: cts
	$(call stage,route,$(SETTINGS) flow/route.tcl $(BUILD)/8_cts.odb,$(PNR) flow/route.tcl,$(BUILD)/9_route.odb)
	@grep -h '^TIMING\|^ROUTE\|GRT-9011\|Number of violations' $(BUILD)/logs/route.log | tail -12

eco: route
	$(call stage,eco,$(SETTINGS) flow/eco.tcl $(BUILD)/9_route.odb $(BUILD)/9_route.spef,$(PNR) flow/eco.tcl,$(BUILD)/10_eco.odb)
	@grep -h '^ECO' $(BUILD)/logs/eco.log

final: eco
	$(call stage,final,$(SETTINGS) flow/final.tcl $(BUILD)/10_eco.odb,$(PNR) flow/final.tcl,$(BUILD)/final/pau.def)

# The layout is streamed with the kit's layer map. The memories have no layout in the
# kit and stay black boxes.
comma := ,
empty :=
space := $(empty) $(empty)
KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
           $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
           $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
KIT_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_MERGE = $(PIN) klayout -zz -r flow/gds.py -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
            -rd def_file=$(BUILD)/final/pau.def -rd gds_out=$(BUILD)/final/pau.gds -rd top=pau \
            -rd lef_files=$(subst $(space),$(comma),$(strip $(KIT_LEFS))) \
            -rd cell_gds=$(subst $(space),$(comma),$(strip $(KIT_GDS))) -rd allow_empty=fake

gds: final
	$(call stage,gds,flow/gds.py $(BUILD)/final/pau.def,$(GDS_MERGE),$(BUILD)/final/pau.gds)

views: final
	$(call stage,views_ss,$(SETTINGS) flow/views.tcl $(BUILD)/10_eco.odb $(BUILD)/final/pau_ss.spef,VIEW_CORNER=slow $(PNR) flow/views.tcl,$(BUILD)/final/pau_ss.lib)
	$(call stage,views_ff,$(SETTINGS) flow/views.tcl $(BUILD)/10_eco.odb $(BUILD)/final/pau_ff.spef,VIEW_CORNER=fast $(PNR) flow/views.tcl,$(BUILD)/final/pau_ff.lib)

signoff: gds views
	signoff run signoff/pau.toml -j 8 --out $(BUILD)/signoff/full

clean:
	rm -rf $(BUILD)/*
