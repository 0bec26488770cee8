FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 6
CPUS ?= 0-5
RELEASE_THREADS := 6
RELEASE_CPUS := 0-5
PIN := taskset -c $(CPUS)
export PLATFORM_DIR THREADS

# SYNTHESIS
SYNTH_SCRIPT := tools/synth.tcl
SYNTH = $(PIN) gatesyn $(SYNTH_SCRIPT)

# PLACE AND ROUTE
# The layout scripts are OpenROAD Tcl and run as they stand.
PNR = $(PIN) laypnr -exit

# EQUIVALENCE
# The reference is the RTL as word-level cells, without the scan outputs, which the RTL
# ties low and the chains drive.
EQ_LIBS = $(foreach flavour,LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*))) \
          $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
EQ_REFERENCE = $(PIN) gatesyn ref --top pau $(foreach lib,$(EQ_LIBS),--lib $(lib)) --remove-port scan_out --threads $(THREADS)
EQ_JOB = tools/eqcheck.yaml
EQ_CHECK = $(PIN) eqcheck --config

# SIMULATION
# $(call simulate,TOP) runs the testbench TOP in four states. Netlists run from X with
# the kit's cell models and without their timing blocks.
simulate = $(PIN) poppy sim --top $(1) --seed 1
# The same with every register starting at 0, for a bench that reads the frame tags, whose
# counter has no reset.
simulate_zero_start = $(PIN) poppy sim --x-initial 0 --top $(1) --seed 1
simulate_gates = $(PIN) poppy sim -nospecify --top $(1) --seed 1

# $(call simulate_timed,TOP,min|max,SDF,LOG,PASS LINE,SHOWN LINES) runs the testbench TOP
# on a netlist with the SDF's delays and timing checks, the memories timed at their pins,
# and passes only on the bench's pass line with every delay applied and no check fired.
simulate_timed = $(PIN) $(CURDIR)/tools/sim_timed.py --top $(1) --delays $(2) --sdf $(3) \
                 --macros fakeram_256x128,fakeregfile_128x64 --log $(4) --violations $(basename $(4)).tchk \
                 --pass-line '$(5)' --show '$(6)' --
