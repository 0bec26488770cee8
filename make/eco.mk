# RESET ECO
# The ECO layouts add the reset gates of the valid and ready outputs to each release
# database (eco/eco.tcl). The released sources stay as they are: the ECO's RTL, bench and
# constraint changes are patches, applied to one copy in build/eco_src that both ECO
# configurations share, and every command that reads the flow's files by their relative
# paths runs inside that copy.
.PHONY: eco-src eco-synth eco-equivalence ci-eco check-reset-x-netlist check-reset-x-netlist-fault \
        check-reset-fanout check-reset-fanout-fault picture-eco \
        report-reset-falls report-reset-falls-fault

ECO_SRC := build/eco_src
ECO_PATCHES := eco/rtl.patch eco/constraints.patch tests/bench.patch $(wildcard eco/tb.patch)
ECO_COPY := rtl tb tests constraints flow scripts tools
IN_COPY := $(CURDIR)/eco/in_copy.sh $(CURDIR)/$(ECO_SRC)

# Only the files whose content changed are written, so that a run reading the copy never
# finds a file missing.
eco-src:
	@rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new $(ECO_SRC)
	@cp -r $(ECO_COPY) $(ECO_SRC).new/
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC).new < $$patch || exit 1; done
	@cd $(ECO_SRC).new && find . -type f | while read file; do \
	    cmp -s "$$file" "../eco_src/$$file" || { mkdir -p "../eco_src/$$(dirname $$file)" && cp "$$file" "../eco_src/$$file" && echo "eco-src: $$file written"; }; \
	done
	@cd $(ECO_SRC) && find . -type f | while read file; do \
	    test -e "../eco_src.new/$$file" || { rm "$$file" && echo "eco-src: $$file removed"; }; \
	done
	@rm -rf $(ECO_SRC).new

# SYNTHESIS OF THE PATCHED RTL
# The reference for equivalence with the ECO layouts; the layouts themselves keep the
# release netlists and add the gates by script.
ECO_SYNTH := $(CURDIR)/build/eco_synth
ECO_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
ECO_SDC := $(addprefix $(ECO_SRC)/constraints/,pau_func.sdc pau_common.sdc)

eco-synth: BUILD := $(ECO_SYNTH)
eco-synth: eco-src
	$(call stage,synth,$(ECO_RTL) $(ECO_SDC) $(SYNTH_SCRIPT),$(IN_COPY) $(SYNTH) $(ECO_SYNTH) $(patsubst $(ECO_SRC)/%,%,$(ECO_RTL)),$(ECO_SYNTH)/pau.v)
	@grep -E '^(cells|registers|area|worst|total)' $(ECO_SYNTH)/results.txt

# The patched RTL against its synthesized netlist, without the scan outputs as for the
# release.
ECO_EQ_DIR = $(realpath build)/eco_synth/equivalence
eco-equivalence: eco-synth
	rm -rf $(ECO_EQ_DIR) && mkdir -p $(ECO_EQ_DIR)/in
	NETLIST_IN=$(ECO_SYNTH)/pau.v NETLIST_OUT=$(ECO_EQ_DIR)/in/net.v $(PNR) $(CURDIR)/eco/eq_netlist.tcl > $(ECO_SYNTH)/eq_netlist.log 2>&1
	$(EQ_REFERENCE) -o $(ECO_EQ_DIR)/in/ref.v $(ECO_RTL) > $(ECO_SYNTH)/eq_reference.log 2>&1
	cp -r $(ECO_SYNTH)/stages $(ECO_EQ_DIR)/in/stages
	sed -e 's|@LIBS@|$(shell echo $(EQ_LIBS) | sed "s/ /, /g")|' -e 's|@THREADS@|$(THREADS)|' $(EQ_JOB) > $(ECO_EQ_DIR)/job.yaml
	cd $(ECO_EQ_DIR) && $(EQ_CHECK) job.yaml

# THE ECO ON THE RELEASE DATABASE
# The release database is rebuilt first, as make signoff rebuilds it, and the ECO reads it
# unchanged. Its result takes the name of the release flow's last database, so that the
# final views, hand-off and own checks run on it as they stand; the floorplan's record of
# the synthesized area, which the area check reads, comes with it.
ifdef ECO_BASE
PNR := $(IN_COPY) $(PNR)
ECO_START := $(CURDIR)/$(ECO_BASE_BUILD)/10_eco.odb

eco: eco-src
	$(MAKE) CONFIG=$(ECO_BASE) gds
	$(call stage,reset_eco,$(SETTINGS) $(TRANSITION_FILES) eco/eco.tcl $(ECO_START),ECO_START=$(ECO_START) $(PNR) $(CURDIR)/eco/eco.tcl,$(BUILD)/10_eco.odb)
	@cp $(ECO_BASE_BUILD)/floorplan.txt $(BUILD)/floorplan.txt
	@grep -h '^ECO' $(BUILD)/logs/reset_eco.log

signoff-one: eco-synth
own-checks-one: check-reset-x-netlist check-reset-fanout report-reset-falls check-timed-sim
views-one: report-reset-falls
ECO_MANIFEST_ROWS = $(call MANIFEST_ROW,reports/reset_falls.txt,SS+FF,func,reset pin to gated port falls from the database and pau_ss.spef and pau_ff.spef)
own-checks-faults-one: check-reset-x-netlist-fault check-reset-fanout-fault report-reset-falls-fault check-timed-sim-fault \
                       check-timed-sim-swap-fault
endif

# RESET FALLS
# The delay from each reset pin to its gated ports at SS and FF, with the slack against
# the bound, into the hand-off reports.
FALLS_ENV = CHECK_SPEF_SS=$(CHECK_SPEF_SS) CHECK_SPEF_FF=$(CHECK_SPEF_FF)

report-reset-falls:
	@mkdir -p $(BUILD)/handoff/reports
	$(call run_check,reset_falls,$(FALLS_ENV) CHECK_DB=$(CHECK_DB) REPORT=$(BUILD)/handoff/reports/reset_falls.txt \
	    $(CHECK_TIMEOUT) $(PNR) $(CURDIR)/eco/report_reset_falls.tcl,REPORT WRITTEN,^FALL)

# The release database has no path from a reset pin to a port, so the report must fail.
report-reset-falls-fault:
	$(call expect_failure,reset_falls_fault,$(FALLS_ENV) CHECK_DB=$(CURDIR)/$(ECO_BASE_BUILD)/10_eco.odb \
	    REPORT=$(CHECK_DIR)/reset_falls_fault.txt $(CHECK_TIMEOUT) $(PNR) $(CURDIR)/eco/report_reset_falls.tcl,^FAIL no path)

# RESET FAN-OUT
# The sign-off's crossing check sees no crossing in the pins' path to the output gates, so
# this check traces each reset pin through the final database instead: it must reach the
# first stages of its synchronizers and its domain's valid and ready ports, and no other
# register or port. The gates are found by connectivity and the cells' functions, and
# every path from a register to a gated port must pass through one of its pin's gates.
RESET_FANOUT_ENV = CHECK_DB=$(CHECK_DB)

check-reset-fanout:
	$(call run_check,reset_fanout,$(RESET_FANOUT_ENV) $(CHECK_TIMEOUT) $(PNR) $(CURDIR)/eco/check_reset_fanout.tcl,CHECK PASSED,^RESET)

# The record valid's gate moved to the control reset must fail it.
RESET_FANOUT_FAULT ?= tests/cases/faults/reset_gate_swap.tcl
check-reset-fanout-fault:
	$(call expect_failure,reset_fanout_fault,$(RESET_FANOUT_ENV) CHECK_FAULT=$(RESET_FANOUT_FAULT) $(CHECK_TIMEOUT) $(PNR) $(CURDIR)/eco/check_reset_fanout.tcl,^FAIL rst_core_n reaches the ports)

# RESET ON THE FINAL NETLIST
# The four-state reset check on the ECO layout's netlist, with the kit's cell models.
RESET_X_NETLIST = $(CHECK_TIMEOUT) $(call simulate_gates,reset_x_tb) $(CHECK_DIR)/cells.v $(1) $(MACRO_MODELS) $(TB_DIR)/reset_x_tb.sv

check-reset-x-netlist: $(CHECK_DIR)/cells.v
	$(call run_check,reset_x_netlist,$(call RESET_X_NETLIST,$(CHECK_NETLIST)),RESET X PASSED,^RESET)

# The release netlist, which has no gates, must fail it.
check-reset-x-netlist-fault: $(CHECK_DIR)/cells.v
	$(call expect_failure,reset_x_netlist_fault,$(call RESET_X_NETLIST,$(CURDIR)/$(ECO_BASE_BUILD)/final/pau.v),^FAIL)

# CI
# The ECO's sources: the lock, design and bench checks of both ECO configurations on the
# patched copy, and the patched RTL's equivalence with its synthesized netlist.
ci-eco: eco-src
	signoff run signoff/pau_eco.toml --only lock,design,bench -j 8 --out build/signoff/ci_eco
	signoff run signoff/pau_compact_eco.toml --only lock,design,bench -j 8 --out build/signoff/ci_compact_eco
	$(MAKE) eco-equivalence

# PICTURE
# The ECO's gates, buffers and their nets over the final layout's cells.
picture-eco: gds
	rm -f $(BUILD)/$(CONFIG)_layout.png
	QT_QPA_PLATFORM=offscreen PICTURE=$(BUILD)/$(CONFIG)_layout.png PICTURE_DEF=$(BUILD)/final/pau.def \
	    timeout 600 $(PIN) openroad -no_init -gui eco/picture_eco.tcl > $(BUILD)/logs/picture_eco.log 2>&1
	@grep '^PICTURE\|^FAIL' $(BUILD)/logs/picture_eco.log
	@! grep -q '^FAIL' $(BUILD)/logs/picture_eco.log && test -s $(BUILD)/$(CONFIG)_layout.png
