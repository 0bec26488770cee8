# TIMED SIMULATION
# The reset ECO's gated outputs fall with their pins through gates that no clock times,
# and the scan enable is bounded only by the constraints. Both are run here on the final
# netlist with delays and timing checks at SS (maximum) and FF (minimum), from the
# parasitics that sign-off extracted, so make signoff runs them after the sign-off run.
.PHONY: check-timed-sim check-timed-sim-fault timed-sdf timed-bench timed-reset-ss timed-reset-ff \
        timed-scan-ss timed-scan-ff

TIMED_DIR = $(abspath $(CHECK_DIR))/timed
TIMED_SPEF = $(abspath $(BUILD))/signoff/full/parasitics
TIMED_PERIOD_NS ?= 1.0
TIMED_SRC ?= $(ECO_SRC)

# The main loop of the bench reads the outputs and drives the inputs 625 ps after each
# rising edge at the ports: after the latest output at SS (572 ps on pau_fast, sign-off
# parasitics) and before the earliest input budget ends (rec_tready, 400 ps after the
# registers' mean clock of about 282 ps).
PORT_SAMPLE_NS = 0.625

# The first stage of each reset synchronizer samples its pin at any time by design, so
# its timing checks are taken out of the simulation's copy of the SDF.
SYNC_FIRST_STAGES = u_rst_core.stage1* u_rst_ctrl.stage1*

# $(call write_sdf,CORNER,DATABASE,PARASITICS,OUT)
write_sdf = CHECK_DB=$(2) SDF_CORNER=$(1) SDF_SPEF=$(3) SDF_OUT=$(4).full \
            $(CHECK_TIMEOUT) $(PNR) $(CURDIR)/scripts/write_sdf.tcl > $(4).log 2>&1 && \
            python3 scripts/sdf_edit.py $(4).full $(4) --checks-off $(SYNC_FIRST_STAGES) >> $(4).log && \
            rm $(4).full && grep -h '^SDF' $(4).log || { grep -h 'FAIL\|rror' $(4).log; echo "timed-sdf: $(4) not written"; exit 1; }

TIMED_CELLS = $(abspath $(CHECK_DIR))/cells.v
TIMED_MACROS = $(abspath $(MACRO_MODELS))
TIMED_NETLIST = $(abspath $(CHECK_NETLIST))
TIMED_BENCH = $(TIMED_DIR)/pau_tb.sv
TIMED_IN_COPY = $(CURDIR)/eco/in_copy.sh $(CURDIR)/$(TIMED_SRC)

timed-sdf: $(CHECK_DIR)/cells.v
	@mkdir -p $(TIMED_DIR)
	@test -s $(TIMED_SPEF)/SS.spef && test -s $(TIMED_SPEF)/FF.spef || \
	    { echo "timed-sdf: no sign-off parasitics in $(TIMED_SPEF); run the sign-off first"; exit 1; }
	@$(call write_sdf,SS,$(abspath $(CHECK_DB)),$(TIMED_SPEF)/SS.spef,$(TIMED_DIR)/pau_ss.sdf)
	@$(call write_sdf,FF,$(abspath $(CHECK_DB)),$(TIMED_SPEF)/FF.spef,$(TIMED_DIR)/pau_ff.sdf)

# The ECO's bench with its pin checks moved from 10 ps to the constraints' bound.
timed-bench:
	@mkdir -p $(TIMED_DIR)/tb
	cp $(TIMED_SRC)/tb/pau_tb.sv $(TIMED_DIR)/tb/pau_tb.sv
	patch -s -p1 -d $(TIMED_DIR) < sim/pau_tb_timed.patch
	cp $(TIMED_DIR)/tb/pau_tb.sv $(TIMED_BENCH)

# The reset run takes 13 to 15 minutes at SS with three sign-offs beside it, where the
# checks' usual 15-minute time-out stopped it twice (run r33), so it has 30.
TIMED_TIMEOUT = timeout 1800

# $(call timed_reset,min|max,SDF,NETLIST,LOG)
timed_reset = $(TIMED_TIMEOUT) $(TIMED_IN_COPY) $(call simulate_timed,pau_tb,$(1),$(2),$(4),BENCH PASS,^reset_ports: fall|BENCH) \
              $(TIMED_CELLS) $(TIMED_MACROS) $(3) $(CURDIR)/$(TIMED_SRC)/rtl/pau_pkg.sv $(TIMED_BENCH) \
              +test=reset_ports +seed=1 +tag_kept +period_ns=$(TIMED_PERIOD_NS) +port_sample_ns=$(PORT_SAMPLE_NS)

# $(call timed_scan,min|max,SDF,NETLIST,LOG,ENABLE BOUND)
timed_scan = $(TIMED_TIMEOUT) $(call simulate_timed,scan_shift_timed_tb,$(1),$(2),$(4),SCAN SHIFT PASSED,^SCAN) \
             $(TIMED_CELLS) $(TIMED_MACROS) $(3) $(CURDIR)/sim/scan_shift_timed_tb.sv -f $(abspath $(CHECK_DIR))/scan_lengths.f \
             +enable_bound_ns=$(5)

timed-reset-ss:
	$(call run_check,timed_reset_ss,$(call timed_reset,max,$(TIMED_DIR)/pau_ss.sdf,$(TIMED_NETLIST),$(TIMED_DIR)/reset_ss.log),TIMED SIMULATION PASSED,^reset_ports: fall\|^ANNOTATION\|^TIMING)

timed-reset-ff:
	$(call run_check,timed_reset_ff,$(call timed_reset,min,$(TIMED_DIR)/pau_ff.sdf,$(TIMED_NETLIST),$(TIMED_DIR)/reset_ff.log),TIMED SIMULATION PASSED,^reset_ports: fall\|^ANNOTATION\|^TIMING)

timed-scan-ss:
	$(call run_check,timed_scan_ss,$(call timed_scan,max,$(TIMED_DIR)/pau_ss.sdf,$(TIMED_NETLIST),$(TIMED_DIR)/scan_ss.log,$(TIMED_PERIOD_NS)),TIMED SIMULATION PASSED,^SCAN SHIFT\|^ANNOTATION\|^TIMING)

timed-scan-ff:
	$(call run_check,timed_scan_ff,$(call timed_scan,min,$(TIMED_DIR)/pau_ff.sdf,$(TIMED_NETLIST),$(TIMED_DIR)/scan_ff.log,$(TIMED_PERIOD_NS)),TIMED SIMULATION PASSED,^SCAN SHIFT\|^ANNOTATION\|^TIMING)

# The four runs go side by side on the configuration's cores.
check-timed-sim: timed-sdf timed-bench
	$(SCAN_LENGTHS)
	$(MAKE) -j4 timed-reset-ss timed-reset-ff timed-scan-ss timed-scan-ff

# KNOWN-BAD INPUTS
# The release netlist without gates, with its own SDF, must fail the fall checks; so must
# this layout's SDF with the pix_tready gate slowed past its bound, and the scan shift with
# scan_en changed only 50 ps before the first edge. The release's parasitics on this
# layout must stop the SDF writer.
TIMED_BASE = $(abspath $(ECO_BASE_BUILD))
GATE_OF_PIX = sed -n 's/^RESET rst_core_n pix_tready: 1 gates (\(.*\))$$/\1/p' $(CHECK_DIR)/reset_fanout.log

check-timed-sim-fault: timed-sdf timed-bench
	$(SCAN_LENGTHS)
	@$(call write_sdf,SS,$(TIMED_BASE)/10_eco.odb,$(TIMED_BASE)/signoff/full/parasitics/SS.spef,$(TIMED_DIR)/release_ss.sdf)
	$(call expect_failure,timed_release_fault,$(call timed_reset,max,$(TIMED_DIR)/release_ss.sdf,$(TIMED_BASE)/final/pau.v,$(TIMED_DIR)/release_fault.log),BENCH FAIL: .*not low\|BENCH FAIL: .*did not fall within)
	gate=$$($(GATE_OF_PIX)); test -n "$$gate" || { echo "no pix_tready gate in $(CHECK_DIR)/reset_fanout.log"; exit 1; }; \
	python3 scripts/sdf_edit.py $(TIMED_DIR)/pau_ss.sdf $(TIMED_DIR)/slow_gate_ss.sdf --delay "$$gate" 1500
	$(call expect_failure,timed_gate_fault,$(call timed_reset,max,$(TIMED_DIR)/slow_gate_ss.sdf,$(TIMED_NETLIST),$(TIMED_DIR)/gate_fault.log),BENCH FAIL: .*pix_tready not low\|BENCH FAIL: rst_core_n fell and pix_tready did not fall within)
	$(call expect_failure,timed_parasitics_fault,CHECK_DB=$(abspath $(CHECK_DB)) SDF_CORNER=SS SDF_SPEF=$(TIMED_BASE)/signoff/full/parasitics/SS.spef \
	    SDF_OUT=$(TIMED_DIR)/foreign.sdf $(CHECK_TIMEOUT) $(PNR) $(CURDIR)/scripts/write_sdf.tcl,^FAIL routed net)
	$(call expect_failure,timed_enable_fault,$(call timed_scan,max,$(TIMED_DIR)/pau_ss.sdf,$(TIMED_NETLIST),$(TIMED_DIR)/enable_fault.log,0.05),^FAIL .*timing checks fired)

# The power-up case catches both of the above before any pin falls in traffic. With
# pix_tready's gate on the control reset, an ECO netlist passes power-up, where both pins
# are low, and must fail when rst_core_n falls alone.
.PHONY: check-timed-sim-swap-fault
check-timed-sim-swap-fault: timed-sdf timed-bench
	python3 tests/cases/faults/reset_gate_swap_netlist.py $(CHECK_NETLIST) $(TIMED_DIR)/swap_fault.v
	$(call expect_failure,timed_swap_fault,$(call timed_reset,max,$(TIMED_DIR)/pau_ss.sdf,$(TIMED_DIR)/swap_fault.v,$(TIMED_DIR)/swap_fault.log),BENCH FAIL: rst_core_n fell and pix_tready did not fall within)

