include tools/tools.mk

# CONFIGURATIONS
# One design, two outlines: pau, the release outline, builds in build/; pau_compact, the
# compact derivative, builds from the same scripts in build/compact/ with the settings of
# its outline. pau_eco and pau_compact_eco are the reset ECO on each release database
# (make/eco.mk); their commands run inside the patched copy, so their build folders are
# given whole. CONFIG chooses one; the targets that serve all run each in turn.
CONFIGS := pau pau_compact pau_eco pau_compact_eco pau_fast
CONFIG ?= pau
ifeq ($(CONFIG),pau)
BUILD := build
OUTLINE_SETTINGS := flow/outline_release.tcl
else ifeq ($(CONFIG),pau_compact)
BUILD := build/compact
OUTLINE_SETTINGS := flow/outline_compact.tcl
else ifeq ($(CONFIG),pau_eco)
ECO_BASE := pau
ECO_BASE_BUILD := build
BUILD := $(CURDIR)/build/eco
OUTLINE_SETTINGS :=
else ifeq ($(CONFIG),pau_compact_eco)
ECO_BASE := pau_compact
ECO_BASE_BUILD := build/compact
BUILD := $(CURDIR)/build/compact_eco
OUTLINE_SETTINGS := flow/outline_compact.tcl
else ifeq ($(CONFIG),pau_fast)
GRADE_SRC := build/fast_src
BUILD := $(CURDIR)/build/fast
OUTLINE_SETTINGS := flow/outline_release.tcl flow/grade_fast.tcl
else
$(error CONFIG is $(CONFIG), not one of $(CONFIGS))
endif
# A trial adds the settings it changes to the configuration's, and builds in a folder of
# its own: make CONFIG=pau_compact TRIAL=NAME reads flow/trials/NAME.tcl.
ifdef TRIAL
BUILD := $(BUILD)/trial_$(TRIAL)
OUTLINE_SETTINGS += flow/trials/$(TRIAL).tcl
endif
export OUTLINE_SETTINGS
export BUILD_DIR := $(abspath $(BUILD))
SIGNOFF_CONFIG := signoff/$(CONFIG).toml
SOURCE_COPY := $(if $(ECO_BASE),build/eco_src/,$(if $(GRADE_SRC),$(GRADE_SRC)/))
DESIGN_JSON := $(if $(ECO_BASE),eco/design.json,$(if $(GRADE_SRC),fast/design.json,design.json))
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SYNTH_SOURCES = $(patsubst $(SOURCE_COPY)%,%,$(RTL_FILES))
SDC_FILES := $(addprefix $(SOURCE_COPY),constraints/pau_func.sdc constraints/pau_shift.sdc constraints/pau_common.sdc)
SETTINGS := flow/settings.tcl $(OUTLINE_SETTINGS) $(SDC_FILES)
# The transition limits bind the routed database's repair and what reads it after; the
# stages before it do not read them, so the released layouts up to routing stay as built.
TRANSITION_FILES := $(SOURCE_COPY)constraints/pau_transition.sdc scripts/transition_limits.tcl
TB_DIR := $(SOURCE_COPY)tb

.PHONY: bench-src search-bench all ci slew-tables check-slew-tables check-slew-tables-fault synth floorplan place equivalence early picture check-floorplan check-floorplan-fault \
        check-outline-fault check-pin-order-fault sources check-sources check-sources-fault pin-table \
        signoff-ci ci-outline cts route eco final gds views picture-final signoff signoff-one clean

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
	$(call stage,synth,$(RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FILES),$(SYNTH) $(BUILD_DIR)/synth $(SYNTH_SOURCES),$(BUILD)/synth/pau.v)
	@grep -E '^(cells|registers|area|worst|total)' $(BUILD)/synth/results.txt

floorplan: synth
	$(call stage,floorplan,$(SETTINGS) flow/floorplan.tcl $(BUILD)/synth/pau.v,$(PNR) flow/floorplan.tcl,$(BUILD)/1_floorplan.odb)
	$(call stage,scan,$(SETTINGS) flow/scan.tcl $(BUILD)/1_floorplan.odb,$(PNR) flow/scan.tcl,$(BUILD)/2_scan.odb)
	$(call stage,macros,$(SETTINGS) flow/macros.tcl $(BUILD)/2_scan.odb,$(PNR) flow/macros.tcl,$(BUILD)/3_macros.odb)
	$(call stage,pins,$(SETTINGS) flow/pins.tcl flow/pins_ordered.tcl flow/pins_release.tcl $(PIN_SOURCE) $(BUILD)/3_macros.odb,$(if $(PIN_SOURCE),RELEASE_PINS=$(PIN_SOURCE) )$(PNR) flow/pins.tcl,$(BUILD)/4_pins.odb)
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
	@if CHECK_FAULT=tests/cases/faults/floorplan_fault.tcl $(PNR) scripts/check_floorplan.tcl > $(BUILD)/logs/check_fault.log 2>&1; then \
	    echo "the floorplan check passed a known-bad floorplan"; exit 1; \
	else \
	    grep '^FAIL\|^CHECK FAILED' $(BUILD)/logs/check_fault.log; echo "the floorplan check caught the fault, as it must"; \
	fi

# SUPPLY FEEDS
# The sign-off's feed points follow the bump rule on the placed grid's M9 straps.
SOURCES = python3 scripts/bump_sources.py $(BUILD)/7_place.def
SOURCES_FILE = signoff/$(CONFIG).sources.toml
SOURCES_NAMED = $(BUILD)/7_place.def
sources: place
	$(SOURCES) $(SOURCES_FILE) --as-named $(SOURCES_NAMED)

check-sources: place
	$(SOURCES) $(SOURCES_FILE) --as-named $(SOURCES_NAMED) --check

# The first feed point moved off its strap must make the comparison fail.
check-sources-fault: place
	@mkdir -p $(BUILD)/checks
	sed '0,/\["M9", [0-9.]*,/s//["M9", 1.0,/' $(SOURCES_FILE) > $(BUILD)/checks/sources_fault.toml
	@if $(SOURCES) $(BUILD)/checks/sources_fault.toml --as-named $(SOURCES_NAMED) --check; then \
	    echo "the feed point comparison passed a moved point"; exit 1; \
	else \
	    echo "the feed point comparison caught the moved point, as it must"; \
	fi

# A die one site narrower than the frozen outline must fail the check.
check-outline-fault: place
	@if CHECK_FAULT=tests/cases/faults/outline_fault.tcl $(PNR) scripts/check_floorplan.tcl > $(BUILD)/logs/check_outline_fault.log 2>&1; then \
	    echo "the floorplan check passed a changed outline"; exit 1; \
	elif ! grep -q '^FAIL die' $(BUILD)/logs/check_outline_fault.log; then \
	    tail -5 $(BUILD)/logs/check_outline_fault.log; echo "the floorplan check failed, but not on the outline"; exit 1; \
	else \
	    grep '^FAIL die' $(BUILD)/logs/check_outline_fault.log; echo "the floorplan check caught the changed outline, as it must"; \
	fi

# Where pins are ordered, two bits of a bus that change places must fail the check.
check-pin-order-fault: place
	@if CHECK_FAULT=tests/cases/faults/bit_order_fault.tcl $(PNR) scripts/check_floorplan.tcl > $(BUILD)/logs/check_pin_order_fault.log 2>&1; then \
	    echo "the floorplan check passed two bits out of order"; exit 1; \
	elif ! grep -q '^FAIL bus ref_tdata is not in bit order' $(BUILD)/logs/check_pin_order_fault.log; then \
	    tail -5 $(BUILD)/logs/check_pin_order_fault.log; echo "the floorplan check failed, but not on the bit order"; exit 1; \
	else \
	    grep '^FAIL bus' $(BUILD)/logs/check_pin_order_fault.log; echo "the floorplan check caught the bits out of order, as it must"; \
	fi

# PIN TABLE
# The integration notes' pin table is written from the placed layout's pins.
PIN_TABLE = $(if $(OUTLINE_SETTINGS),doc/pins_compact.rst,doc/pins.rst)
pin-table: place
	python3 scripts/pin_table.py $(BUILD)/7_place.def $(PIN_TABLE) --as-named $(BUILD)/7_place.def

EQ_DIR = $(realpath $(BUILD))/equivalence
equivalence: place
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	NETLIST_OUT=$(EQ_DIR)/in/net.v $(PNR) scripts/eq_netlist.tcl > $(BUILD)/logs/eq_netlist.log 2>&1
	$(EQ_REFERENCE) -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(BUILD)/logs/eq_reference.log 2>&1
	cp -r $(BUILD)/synth/stages $(EQ_DIR)/in/stages
	sed -e 's|@LIBS@|$(shell echo $(EQ_LIBS) | sed "s/ /, /g")|' -e 's|@THREADS@|$(THREADS)|' $(EQ_JOB) > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQ_CHECK) job.yaml

early: place bench-src
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/7_place.def --out $(BUILD)/signoff/early

# TOP-LEVEL TESTBENCH
# The testbench is locked, so the tests added since come as tests/bench.patch, applied to
# a copy in build/bench_src that the release configurations simulate. Only a changed file
# is written, so that a run reading the copy never finds it missing.
BENCH_SRC := build/bench_src

bench-src:
	@rm -rf $(BENCH_SRC).new && mkdir -p $(BENCH_SRC).new/tb $(BENCH_SRC)/tb
	@cp tb/pau_tb.sv $(BENCH_SRC).new/tb/
	@patch -s -p1 -d $(BENCH_SRC).new < tests/bench.patch
	@cmp -s $(BENCH_SRC).new/tb/pau_tb.sv $(BENCH_SRC)/tb/pau_tb.sv || \
	    { cp $(BENCH_SRC).new/tb/pau_tb.sv $(BENCH_SRC)/tb/pau_tb.sv && echo "bench-src: tb/pau_tb.sv written"; }
	@rm -rf $(BENCH_SRC).new

signoff-ci: bench-src
	signoff run signoff/pau.toml --only lock,design,bench,coverage,mutants,faults -j 8 --out $(BUILD)/signoff/ci

# SEARCH UNIT BENCH
# The pass latency bench of the search unit runs in the four-state simulator, two seeds.
SEARCH_BENCH_FILES = $(filter-out rtl/pau.sv,$(RTL_FILES)) tb/models/*.v tb/pau_search_tb.sv
search-bench:
	@mkdir -p $(BUILD)/logs
	for seed in 1 2; do \
	    $(call simulate,pau_search_tb) $(SEARCH_BENCH_FILES) +seed=$$seed > $(BUILD)/logs/search_bench_$$seed.log 2>&1 || { tail -20 $(BUILD)/logs/search_bench_$$seed.log; exit 1; }; \
	    grep -q '^BENCH PASS' $(BUILD)/logs/search_bench_$$seed.log || { tail -20 $(BUILD)/logs/search_bench_$$seed.log; exit 1; }; \
	    grep -h '^FIGURE' $(BUILD)/logs/search_bench_$$seed.log; \
	done

picture: place
	QT_QPA_PLATFORM=offscreen PICTURE=$(BUILD)/pau_place.png openroad -no_init -exit scripts/picture.tcl > $(BUILD)/logs/picture.log 2>&1

picture-final: final
	QT_QPA_PLATFORM=offscreen PICTURE=$(BUILD)/pau_layout.png PICTURE_DEF=$(BUILD)/final/pau.def \
	    openroad -no_init -exit scripts/picture.tcl > $(BUILD)/logs/picture_final.log 2>&1

# The design's checks run once; each outline goes through placement, its floorplan check
# with the known-bad inputs, its feed points and the early sign-off (which includes the
# lock check of its configuration), and the release outline's placed netlist is checked
# against the RTL. The reset ECO's patched sources get their own lock, design and bench
# checks and their equivalence check (make/eco.mk); its layouts are made by make signoff.
# The speed grade goes through the same as the release outline (make/grade.mk).
ci: signoff-ci search-bench check-slew-tables check-slew-tables-fault
	$(MAKE) CONFIG=pau ci-outline equivalence
	$(MAKE) CONFIG=pau_compact ci-outline
	$(MAKE) ci-eco
	$(MAKE) ci-fast

# LIBERTY TRANSITION TABLES
# The figures behind the transition limits (the specification and plan, Clocks), written
# from the kit's Liberty files. The committed document must be what the script writes.
SLEW_TABLES = python3 scripts/slew_tables.py $(PLATFORM_DIR)
slew-tables:
	$(SLEW_TABLES) > doc/slew_tables.rst

check-slew-tables:
	@mkdir -p $(BUILD)/checks
	$(SLEW_TABLES) > $(BUILD)/checks/slew_tables.rst
	@cmp doc/slew_tables.rst $(BUILD)/checks/slew_tables.rst && echo "slew tables: the committed document is the script's output"

# A document with one figure changed must fail the comparison.
check-slew-tables-fault:
	@mkdir -p $(BUILD)/checks
	sed '0,/ 80\.6 /s// 80.7 /' doc/slew_tables.rst > $(BUILD)/checks/slew_tables_fault.rst
	$(SLEW_TABLES) > $(BUILD)/checks/slew_tables.rst
	@if cmp -s $(BUILD)/checks/slew_tables_fault.rst $(BUILD)/checks/slew_tables.rst; then \
	    echo "the comparison passed a changed figure"; exit 1; \
	else \
	    echo "slew tables: the comparison caught the changed figure, as it must"; \
	fi

ci-outline: place check-floorplan check-floorplan-fault check-outline-fault $(if $(filter pau_compact,$(CONFIG)),check-pin-order-fault) \
            check-sources check-sources-fault early

# CLOCK TREE TO HAND-OFF
cts: place
	$(call stage,cts,$(SETTINGS) flow/cts.tcl $(BUILD)/7_place.odb,$(PNR) flow/cts.tcl,$(BUILD)/8_cts.odb)
	@grep -h '^CTS .*arrival\|^CTS .*root\|^TIMING\|^CELLS' $(BUILD)/logs/cts.log | tail -22

route: cts
	$(call stage,route,$(SETTINGS) flow/route.tcl $(BUILD)/8_cts.odb,$(PNR) flow/route.tcl,$(BUILD)/9_route.odb)
	@grep -h '^TIMING\|^ROUTE\|GRT-9011\|Number of violations' $(BUILD)/logs/route.log | tail -12

# The ECO configurations take their routed database from the reset ECO (make/eco.mk).
ifndef ECO_BASE
eco: route
	$(call stage,eco,$(SETTINGS) $(TRANSITION_FILES) flow/eco.tcl $(BUILD)/9_route.odb $(BUILD)/9_route.spef,$(PNR) flow/eco.tcl,$(BUILD)/10_eco.odb)
	@grep -h '^ECO' $(BUILD)/logs/eco.log
endif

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

# The hand-off views and reports are made by make/handoff.mk.

# The project's own checks run whatever the sign-off verdict, and either failing fails.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures.
signoff:
	status=0; \
	for config in $(CONFIGS); do $(MAKE) CONFIG=$$config signoff-one || status=1; done; \
	exit $$status

signoff-one: gds views-one bench-src
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 8 --out $(BUILD)/signoff/full $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own-checks-one || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/*

# OWN CHECKS
# What sign-off does not measure: scan shift through every chain, unknown control outputs
# after reset, clock insertion and skew, utilization and SLVT share, and the worst paths of
# the window network and compare tree. They read the final views unless told otherwise.
.PHONY: own-checks own-checks-faults own-checks-one own-checks-faults-one check-scan-shift check-reset-x check-clock check-clock-ss check-clock-ff check-clock-shift-ss check-clock-shift-ff check-clock-slew-fault report-classes report-port-paths report-port-paths-fault \
        check-area report-window-paths report-hold report-hold-fault check-clock-balance-fault \
        check-scan-shift-fault check-reset-x-fault check-clock-fault check-area-fault report-window-paths-fault

CHECK_DIR = $(BUILD)/checks
CHECK_DB ?= $(BUILD)/10_eco.odb
CHECK_NETLIST ?= $(BUILD)/final/pau.v
CHECK_SPEF_SS ?= $(BUILD)/final/pau_ss.spef
CHECK_SPEF_FF ?= $(BUILD)/final/pau_ff.spef
SCAN_RECORD ?= $(if $(ECO_BASE),$(ECO_BASE_BUILD),$(BUILD))/logs/place.log

# LIMITS
INSERTION_CORE_PS = 350
INSERTION_CTRL_PS = 420
CLOCK_SKEW_PS = 80
SLVT_LIMIT_PCT = 28
PATH_UNITS = u_search.u_window.* u_search.u_cmp_tree.*

CELL_MODELS = $(filter-out %/dff.v,$(wildcard $(PLATFORM_DIR)/verilog/stdcell/*.v))
MACRO_MODELS = $(TB_DIR)/models/fakeram_256x128.v $(TB_DIR)/models/fakeregfile_128x64.v
CHECK_TIMEOUT = timeout 900
CLOCK_ENV = CHECK_DB=$(CHECK_DB) INSERTION_CORE_PS=$(INSERTION_CORE_PS) INSERTION_CTRL_PS=$(INSERTION_CTRL_PS) \
            CLOCK_SKEW_PS=$(CLOCK_SKEW_PS)
AREA_ENV = CHECK_DB=$(CHECK_DB) SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT)
PATHS_ENV = CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF_SS) REPORT=$(abspath $(CHECK_DIR))/window_paths.txt

# $(call run_check,NAME,COMMAND,PASS LINE,SHOWN LINES) passes only when COMMAND succeeds
# and prints its pass line, so a crash, a time-out or a missing section fails.
define run_check
	@mkdir -p $(CHECK_DIR)
	@echo "$(1): log in $(CHECK_DIR)/$(1).log"
	@$(2) > $(CHECK_DIR)/$(1).log 2>&1; status=$$?; \
	grep -h '$(4)\|^FAIL\|FAILED\|PASSED' $(CHECK_DIR)/$(1).log; \
	if [ $$status -ne 0 ] || ! grep -q '^$(3)' $(CHECK_DIR)/$(1).log; then echo "$(1): FAILED"; exit 1; fi
endef

# $(call expect_failure,NAME,COMMAND,FINDING) passes only when COMMAND fails with the
# finding that its bad input was made to cause.
define expect_failure
	@mkdir -p $(CHECK_DIR)
	@if $(2) > $(CHECK_DIR)/$(1).log 2>&1; then \
	    echo "$(1): the check passed a known-bad input"; exit 1; \
	elif ! grep -q '$(3)' $(CHECK_DIR)/$(1).log; then \
	    tail -5 $(CHECK_DIR)/$(1).log; echo "$(1): the check failed, but not on the fault"; exit 1; \
	else \
	    grep -h '^FAIL\|FAIL$$\|FAILED' $(CHECK_DIR)/$(1).log; echo "$(1): the check caught the fault, as it must"; \
	fi
endef

own-checks:
	status=0; \
	for config in $(CONFIGS); do $(MAKE) CONFIG=$$config own-checks-one || status=1; done; \
	exit $$status

own-checks-faults:
	status=0; \
	for config in $(CONFIGS); do $(MAKE) CONFIG=$$config own-checks-faults-one || status=1; done; \
	exit $$status

own-checks-one: check-scan-shift check-reset-x check-clock check-area report-window-paths report-hold

own-checks-faults-one: check-scan-shift-fault check-reset-x-fault check-clock-fault check-clock-slew-fault check-area-fault \
                   report-window-paths-fault report-hold-fault

# SCAN SHIFT
# The kit models only its RVT cells, so a run-time copy is renamed to each flavour used.
# Only the first copy defines the shared primitives, which the kit guards by macros.
$(CHECK_DIR)/cells.v: $(CELL_MODELS)
	@mkdir -p $(CHECK_DIR)
	@test -n "$(CELL_MODELS)" || { echo "no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	for flavour in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(CELL_MODELS) || exit 1; done > $@

# The stitched lengths come from the placement log, where the chains were made. They are
# read afresh on every run, so that they always belong to the record given.
SCAN_LENGTHS = sed -n 's/^SCAN chain \([0-9]*\) on [a-z_]*: \([0-9]*\) registers.*/+length\1=\2/p' \
               $(SCAN_RECORD) > $(CHECK_DIR)/scan_lengths.f

SCAN_SHIFT = $(CHECK_TIMEOUT) $(call simulate_gates,scan_shift_tb) $(CHECK_DIR)/cells.v $(MACRO_MODELS) \
             $(1) $(TB_DIR)/scan_shift_tb.sv -f $(CHECK_DIR)/scan_lengths.f

check-scan-shift: $(CHECK_DIR)/cells.v
	$(SCAN_LENGTHS)
	$(call run_check,scan_shift,$(call SCAN_SHIFT,$(CHECK_NETLIST)),SCAN SHIFT PASSED,^SCAN)

check-scan-shift-fault: $(CHECK_DIR)/cells.v
	$(SCAN_LENGTHS)
	python3 tests/cases/faults/scan_chain_swap.py $(CHECK_NETLIST) $(CHECK_DIR)/scan_fault.v
	$(call expect_failure,scan_shift_fault,$(call SCAN_SHIFT,$(CHECK_DIR)/scan_fault.v),^FAIL chain 0)

# RESET
RESET_X = $(CHECK_TIMEOUT) $(call simulate,reset_x_tb) $(1) $(TB_DIR)/models/*.v $(TB_DIR)/reset_x_tb.sv

check-reset-x:
	$(call run_check,reset_x,$(call RESET_X,$(RTL_FILES)),RESET X PASSED,^RESET)

check-reset-x-fault:
	rm -rf $(CHECK_DIR)/rtl_fault && mkdir -p $(CHECK_DIR)/rtl_fault/rtl
	cp $(RTL_FILES) $(CHECK_DIR)/rtl_fault/rtl/
	patch -s -p1 -d $(CHECK_DIR)/rtl_fault < tests/cases/faults/rec_tvalid_no_reset.patch
	$(call expect_failure,reset_x_fault,$(call RESET_X,$(addprefix $(CHECK_DIR)/rtl_fault/rtl/,$(notdir $(RTL_FILES)))),^FAIL rec_tvalid)

# CLOCK TREE
# Insertion, skew and the slew of every clock network pin at SS and FF in both modes; the
# port registers' balance in func.
check-clock: check-clock-ss check-clock-ff check-clock-shift-ss check-clock-shift-ff

# Release 1.0 and the speed grade share the chip's slot, whose partners are balanced to
# release 1.0's mean clock arrival at the port registers (run r20, on the release
# database). On those two the check holds each clock's mean within 10 ps of it.
BALANCED_CONFIGS := pau pau_fast
BALANCE_TOLERANCE_PS = 10
RELEASE_MEAN_SS = CLOCK_MEAN_CORE_PS=281.5 CLOCK_MEAN_CTRL_PS=284.1
RELEASE_MEAN_FF = CLOCK_MEAN_CORE_PS=166.3 CLOCK_MEAN_CTRL_PS=163.9
BALANCE_ENV = $(if $(filter $(BALANCED_CONFIGS),$(CONFIG)),$(RELEASE_MEAN_$(1)) CLOCK_MEAN_TOLERANCE_PS=$(BALANCE_TOLERANCE_PS))
ifneq ($(filter $(BALANCED_CONFIGS),$(CONFIG)),)
own-checks-faults-one: check-clock-balance-fault
endif

check-clock-ss:
	$(call run_check,clock_ss,$(CLOCK_ENV) $(call BALANCE_ENV,SS) CHECK_CORNER=SS CHECK_SPEF=$(CHECK_SPEF_SS) $(CHECK_TIMEOUT) $(PNR) scripts/check_clock.tcl,CHECK PASSED,^CLOCK)

check-clock-ff:
	$(call run_check,clock_ff,$(CLOCK_ENV) $(call BALANCE_ENV,FF) CHECK_CORNER=FF CHECK_SPEF=$(CHECK_SPEF_FF) $(CHECK_TIMEOUT) $(PNR) scripts/check_clock.tcl,CHECK PASSED,^CLOCK)

check-clock-shift-ss:
	$(call run_check,clock_shift_ss,$(CLOCK_ENV) CHECK_MODE=shift CHECK_CORNER=SS CHECK_SPEF=$(CHECK_SPEF_SS) $(CHECK_TIMEOUT) $(PNR) scripts/check_clock.tcl,CHECK PASSED,^CLOCK)

check-clock-shift-ff:
	$(call run_check,clock_shift_ff,$(CLOCK_ENV) CHECK_MODE=shift CHECK_CORNER=FF CHECK_SPEF=$(CHECK_SPEF_FF) $(CHECK_TIMEOUT) $(PNR) scripts/check_clock.tcl,CHECK PASSED,^CLOCK)

# A leaf buffer of the core tree cut down to the smallest size, on the database as read
# (nothing is written back), must break the clock limit at its loads.
check-clock-slew-fault:
	$(call expect_failure,clock_slew_fault,$(CLOCK_ENV) CHECK_FAULT=tests/cases/faults/clock_buffer_downsized.tcl CHECK_CORNER=SS \
	    CHECK_SPEF=$(CHECK_SPEF_SS) $(CHECK_TIMEOUT) $(PNR) scripts/check_clock.tcl,clk_core *tree .*FAIL)

# No tree can reach a 100 ps insertion, so the check must fail on it.
check-clock-fault:
	$(call expect_failure,clock_fault,$(CLOCK_ENV) INSERTION_CORE_PS=100 CHECK_CORNER=FF CHECK_SPEF=$(CHECK_SPEF_FF) $(CHECK_TIMEOUT) $(PNR) scripts/check_clock.tcl,clk_core *judged.*FAIL)

# A reference 15 ps later than release 1.0's mean must fail the balance.
# The known-bad reference lies 25 ps after release 1.0's means, so that a layout anywhere
# within the tolerance of the true ones fails against it (run r34: with 15 ps, the speed
# grade's 288.4 ps read within 10 ps of the known-bad 296.5 and passed).
check-clock-balance-fault:
	$(call expect_failure,clock_balance_fault,$(CLOCK_ENV) CLOCK_MEAN_CORE_PS=306.5 CLOCK_MEAN_CTRL_PS=309.1 \
	    CLOCK_MEAN_TOLERANCE_PS=$(BALANCE_TOLERANCE_PS) CHECK_CORNER=SS CHECK_SPEF=$(CHECK_SPEF_SS) $(CHECK_TIMEOUT) $(PNR) scripts/check_clock.tcl,clk_core *port registers.*FAIL)

# UTILIZATION AND SLVT
check-area:
	$(call run_check,area,$(AREA_ENV) $(CHECK_TIMEOUT) $(PNR) scripts/check_area.tcl,CHECK PASSED,^AREA)

check-area-fault:
	$(call expect_failure,area_fault,$(AREA_ENV) CHECK_FAULT=tests/cases/faults/slvt_swap.tcl $(CHECK_TIMEOUT) $(PNR) scripts/check_area.tcl,^FAIL SLVT share)

# WINDOW NETWORK AND COMPARE TREE
# The worst setup slack at SS and hold slack at FF at each interface's inputs and outputs,
# against the budgets of the specification, for the release figures. Not one of the own
# checks, since the sign-off judges these paths.
PORT_PATHS = CHECK_DB=$(CHECK_DB) $(CHECK_TIMEOUT) $(PNR) scripts/report_port_paths.tcl

report-port-paths:
	$(call run_check,port_paths_ss,PORT_CORNER=ss CHECK_SPEF=$(CHECK_SPEF_SS) REPORT=$(abspath $(CHECK_DIR))/port_paths_ss.txt $(PORT_PATHS),REPORT WRITTEN,^PORTS)
	$(call run_check,port_paths_ff,PORT_CORNER=ff CHECK_SPEF=$(CHECK_SPEF_FF) REPORT=$(abspath $(CHECK_DIR))/port_paths_ff.txt $(PORT_PATHS),REPORT WRITTEN,^PORTS)

report-port-paths-fault:
	$(call expect_failure,port_paths_fault,PORT_CORNER=ss CHECK_SPEF=$(CHECK_SPEF_SS) REPORT=$(abspath $(CHECK_DIR))/port_paths_fault.txt PORT_PREFIX=x_ $(PORT_PATHS),^FAIL no port matches)

report-window-paths:
	$(call run_check,window_paths,$(PATHS_ENV) PATH_UNITS='$(PATH_UNITS)' $(CHECK_TIMEOUT) $(PNR) scripts/report_window_paths.tcl,REPORT WRITTEN,^PATHS)

# Instance names in the flat netlist join levels with '.', so names written with '/' match nothing.
report-window-paths-fault:
	$(call expect_failure,window_paths_fault,$(PATHS_ENV) REPORT=$(abspath $(CHECK_DIR))/window_paths_fault.txt PATH_UNITS='$(subst .,/,$(PATH_UNITS))' $(CHECK_TIMEOUT) $(PNR) scripts/report_window_paths.tcl,^FAIL no instances match)

# SETUP BY PATH CLASS
# The ends within a window of a setup miss at SS, grouped by the interface or unit where
# their worst path starts and ends. A report for the run records, on the placed database
# with ideal clocks or on the final one.
CLASS_DB ?= $(CHECK_DB)
CLASS_SPEF ?= $(CHECK_SPEF_SS)
CLASS_WINDOW_PS ?= 30
report-classes:
	$(call run_check,path_classes,CHECK_DB=$(CLASS_DB) CHECK_SPEF=$(CLASS_SPEF) CLASS_WINDOW_PS=$(CLASS_WINDOW_PS) \
	    REPORT=$(abspath $(CHECK_DIR))/path_classes.txt $(CHECK_TIMEOUT) $(PNR) scripts/report_path_classes.tcl,REPORT WRITTEN,^CLASSES)

# HOLD AT FF
# The worst hold ends at FF in both modes, by kind, start and end unit, and the count of
# ends under the chip's 10 ps. A report: the figure that is judged is the sign-off's.
HOLD_TARGET_PS = 10
HOLD_ENV = CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF_FF) CHECK_CORNER=FF HOLD_TARGET_PS=$(HOLD_TARGET_PS)

report-hold:
	$(call run_check,hold_func,$(HOLD_ENV) CHECK_MODE=func REPORT=$(abspath $(CHECK_DIR))/hold_ff_func.txt $(CHECK_TIMEOUT) $(PNR) scripts/report_hold_paths.tcl,REPORT WRITTEN,^HOLD)
	$(call run_check,hold_shift,$(HOLD_ENV) CHECK_MODE=shift REPORT=$(abspath $(CHECK_DIR))/hold_ff_shift.txt $(CHECK_TIMEOUT) $(PNR) scripts/report_hold_paths.tcl,REPORT WRITTEN,^HOLD)

# Parasitics of another design annotate no net, so the report must refuse to rank paths.
report-hold-fault:
	$(call expect_failure,hold_fault,$(HOLD_ENV) CHECK_SPEF=tests/cases/faults/foreign.spef CHECK_MODE=func REPORT=$(abspath $(CHECK_DIR))/hold_fault.txt $(CHECK_TIMEOUT) $(PNR) scripts/report_hold_paths.tcl,^FAIL)

# TOPICS
# The hand-off views and the full-frame rate have make files of their own.
include $(wildcard make/*.mk)
