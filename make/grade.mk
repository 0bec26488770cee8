# SPEED GRADE
# pau_fast is the reset ECO's design laid out again for a 909 ps core clock, in the
# release outline and at the release's pins. Its sources are the ECO's patched copy with
# the grade's constraints patch on top, in build/fast_src, and every command that reads
# the flow's files by their relative paths runs inside that copy.
.PHONY: fast-src

FAST_SRC := build/fast_src
FAST_PATCHES := $(ECO_PATCHES) fast/constraints.patch
FAST_IN_COPY := $(CURDIR)/eco/in_copy.sh $(CURDIR)/$(FAST_SRC)

# Only the files whose content changed are written, as for the ECO's copy.
fast-src:
	@rm -rf $(FAST_SRC).new && mkdir -p $(FAST_SRC).new $(FAST_SRC)
	@cp -r $(ECO_COPY) $(FAST_SRC).new/
	@for patch in $(FAST_PATCHES); do patch -s -p1 -d $(FAST_SRC).new < $$patch || exit 1; done
	@cd $(FAST_SRC).new && find . -type f | while read file; do \
	    cmp -s "$$file" "../fast_src/$$file" || { mkdir -p "../fast_src/$$(dirname $$file)" && cp "$$file" "../fast_src/$$file" && echo "fast-src: $$file written"; }; \
	done
	@cd $(FAST_SRC) && find . -type f | while read file; do \
	    test -e "../fast_src.new/$$file" || { rm "$$file" && echo "fast-src: $$file removed"; }; \
	done
	@rm -rf $(FAST_SRC).new

ifeq ($(CONFIG),pau_fast)
PNR := $(FAST_IN_COPY) $(PNR)
SYNTH := $(FAST_IN_COPY) $(SYNTH)

# The pins come from the release's placed layout, which is built first with the
# release's cores and threads, so that its stages stay as built.
PIN_SOURCE := $(CURDIR)/build/7_place.def
export RELEASE_PINS := $(PIN_SOURCE)
synth: fast-src
floorplan: release-pins

.PHONY: release-pins
release-pins:
	$(MAKE) CONFIG=pau CPUS=$(RELEASE_CPUS) THREADS=$(RELEASE_THREADS) place

# The sign-off's frozen check holds the grade's pins and outline to the release's final
# layout, which a clean checkout builds first.
signoff-one: release-final
.PHONY: release-final
release-final:
	$(MAKE) CONFIG=pau CPUS=$(RELEASE_CPUS) THREADS=$(RELEASE_THREADS) final

# The grade's own SLVT budget, well under the specification's 28%, from the leakage it
# costs (the plan's speed grade section).
SLVT_LIMIT_PCT = 8

# The same power grid and bump rule as the release, so the same feed points: the grade's
# placed grid must give the release's file exactly, header included.
SOURCES_FILE = signoff/pau.sources.toml
SOURCES_NAMED = build/7_place.def

# The reset ECO's own checks, against the grade's bounds in its constraints. Their
# known-bad inputs are the release's netlist and database, which have no gates.
ECO_BASE_BUILD := build
RESET_FANOUT_FAULT := tests/cases/faults/reset_gate_swap_synthesized.tcl
own-checks-one: check-reset-x-netlist check-reset-fanout report-reset-falls check-timed-sim
views-one: report-reset-falls
ECO_MANIFEST_ROWS = $(call MANIFEST_ROW,reports/reset_falls.txt,SS+FF,func,reset pin to gated port falls from the database and pau_ss.spef and pau_ff.spef)
own-checks-faults-one: check-reset-x-netlist-fault check-reset-fanout-fault check-reset-fanout-gate-fault \
                       report-reset-falls-fault check-timed-sim-fault

# The timed simulation runs the grade's bench copy at its own period.
TIMED_SRC := $(FAST_SRC)
TIMED_PERIOD_NS := 0.909
endif

# The record valid's synthesized gate taken out, with its register-side net driving the
# gate's load, must fail the fan-out check on the register it leaves ungated.
.PHONY: check-reset-fanout-gate-fault
RESET_GATE_FAULT := tests/cases/faults/reset_gate_removed_synthesized.tcl

check-reset-fanout-gate-fault:
	$(call expect_failure,reset_fanout_gate_fault,$(RESET_FANOUT_ENV) CHECK_FAULT=$(RESET_GATE_FAULT) $(CHECK_TIMEOUT) $(PNR) $(CURDIR)/eco/check_reset_fanout.tcl,^FAIL rec_tvalid is reached from register)

# CI
# The grade's sources get their lock, design and bench checks at the grade's period, and
# its layout goes through placement with the floorplan checks, the early sign-off and the
# equivalence of its placed netlist with the RTL.
.PHONY: ci-fast
ci-fast: fast-src
	signoff run signoff/pau_fast.toml --only lock,design,bench -j 8 --out build/signoff/ci_fast
	$(MAKE) CONFIG=pau_fast ci-outline equivalence
