# SYNTHESIS
SYNTH           = gatesyn tools/synth.tcl
CLOCK_GATE_CELL = ICGx2_ASAP7_75t_R

# LAYOUT
LAYOUT          = laypnr -threads $(THREADS) -no_splash -exit
LAYOUT_HOOKS    = tools/hooks.tcl
export LAYOUT_HOOKS
TIMER_HOOKS     = tools/timer.tcl
export TIMER_HOOKS

# EQUIVALENCE
# eqcheck refuses a path through a symbolic link and inputs in its working folder, so it runs in
# the resolved build folder (cd -P) with the reference, netlist and hints one folder below.
# The RTL ties scan_out low, so that port is taken off the reference and off a copy of the netlist,
# and scan_en is held at 0.
EQUIVALENCE      = eqcheck
EQCHECK_DIR     ?= $(CHECK_DIR)/eqcheck
EQCHECK_NETLIST ?= $(CHECK_DIR)/final.v
EQCHECK_RTL     ?= $(RTL_FILES)
EQCHECK_STAGES  ?= $(BUILD_DIR)/synth/stages
EQCHECK_LIBS     = $(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
                       INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                       AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib)) \
                   $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
EQCHECK_REF_LIBS = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
                   $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
empty :=
space := $(empty) $(empty)
comma := ,
quoted = $(subst $(space),$(comma)$(space),$(foreach word,$(1),'$(word)'))

define EQCHECK
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	gatesyn ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQCHECK_REF_LIBS)) --remove-port scan_out \
	    --findings $(EQCHECK_DIR)/in/findings.txt -o $(EQCHECK_DIR)/in/ref.v $(EQCHECK_RTL) > $(EQCHECK_DIR)/ref.log 2>&1 \
	    || { tail -n 20 $(EQCHECK_DIR)/ref.log; exit 1; }
	sed -e '/^ *scan_out,$$/d' -e '/^ *output \[31:0\] scan_out;$$/d' -e '/^ *assign scan_out\[[0-9]*\] = /d' \
	    $(EQCHECK_NETLIST) > $(EQCHECK_DIR)/in/netlist.v
	if grep -q '\bscan_out\b' $(EQCHECK_DIR)/in/netlist.v; then \
	    echo "EQCHECK FAIL: scan_out is still a port of the netlist copy"; exit 1; fi
	cp -r $(EQCHECK_STAGES) $(EQCHECK_DIR)/in/stages
	sed -e "s|@TOP@|$(DESIGN_TOP)|" -e "s|@THREADS@|$(THREADS)|" \
	    -e "s|@CLOCKS@|$(call quoted,$(CLOCK_PORTS))|" -e "s|@LIBERTY@|$(call quoted,$(EQCHECK_LIBS))|" \
	    tools/eqcheck.yaml > $(EQCHECK_DIR)/job.yaml
	cd -P $(EQCHECK_DIR) && { $(EQUIVALENCE) --config job.yaml > run.log 2>&1 || status=$$?; \
	    grep 'Verdict' run.log || tail -n 5 run.log; exit $${status:-0}; }
endef

# SIMULATION
SIMULATOR          = poppy
SIM_CELLS          = $(BUILD_DIR)/sim_cells
GATE_SIM           = poppy sim -f $(SIM_CELLS)/cells.f models/fakeram7_2048x39.v models/fakeregfile_64x64.v $(CHECK_DIR)/final.v -nospecify --threads 3 --build-threads 3 --cache $(CHECK_DIR)/sim_cache
SCAN_SIM           = $(GATE_SIM) tb/dcu_scan_tb.sv --top dcu_scan_tb +chains=$(CHECK_DIR)/scan/chains.txt
POWER_WORKLOAD_CMD = $(GATE_SIM) tb/dcu_tb.sv --top dcu_tb +test=workload +period_ns=$(BENCH_PERIOD_NS)
POWER_ACTIVITY_CMD = $(GATE_SIM) tb/dcu_tb.sv tb/dcu_power_tb.sv --top dcu_power_tb +test=workload +period_ns=$(BENCH_PERIOD_NS) +stop_ns={to_ns} --activity {out} --activity-scope dcu_power_tb.bench.dut --activity-from {from_ps}
export POWER_WORKLOAD_CMD POWER_ACTIVITY_CMD

# The four-state check reads the cells' sequential models as a library.
XCHECK_LIBRARY     = -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XCHECK_SIM         = poppy sim -f $(BUILD_DIR)/xcheck/files.f --top dcu_xcheck_tb --seed 1 --timescale 1ns/1ps

# The gate bench and the lockstep benches run the RTL in the same way. The lockstep runs release
# 2.1's hand-off (r21) beside the RTL on the locked bench, and beside the RTL renamed (r30) on the
# reset-entry bench; the recipe adds --seed N and the plusargs.
GATE_IDLE_SIM      = poppy sim -f $(BUILD_DIR)/gate/files.f --top dcu_gate_tb --seed 1 --timescale 1ns/1ps \
                         --threads 3 --build-threads 3 --cache $(BUILD_DIR)/gate/cache
LOCKSTEP_SIM       = poppy sim -f $(LOCKSTEP_DIR)/r21/files.f -f $(LOCKSTEP_DIR)/files.f \
                         --top dcu_lockstep_tb --timescale 1ns/1ps --threads 3 --build-threads 3 \
                         --cache $(LOCKSTEP_DIR)/cache
LOCKSTEP_ENTRY_SIM = poppy sim -f $(LOCKSTEP_DIR)/r21/files.f -f $(LOCKSTEP_DIR)/r30/files.f -f $(LOCKSTEP_DIR)/entry.f \
                         --top dcu_reset_entry_tb --timescale 1ns/1ps --threads 3 --build-threads 3 \
                         --cache $(LOCKSTEP_DIR)/entry_cache

# The sink bench runs the locked bench's sets with a sink that waits for m_axis_tvalid; the
# recipe adds --seed N and the plusargs.
SINK_SIM           = poppy sim -f $(SINK_DIR)/files.f --top dcu_sink_tb --timescale 1ns/1ps --threads 3 \
                         --build-threads 3 --cache $(SINK_DIR)/cache

# The reset-entry bench runs on the RTL and on the netlist with the kit's cell models.
RESET_ENTRY_SIM    = poppy sim --top dcu_reset_entry_tb --timescale 1ns/1ps --threads 3 --build-threads 3
RESET_ENTRY_GATES  = poppy sim -f $(SIM_CELLS)/cells.f models/fakeram7_2048x39.v models/fakeregfile_64x64.v -nospecify \
                         --top dcu_reset_entry_tb --timescale 1ns/1ps --threads 3 --build-threads 3

# The locked bench on a copy of the RTL with a deliberate fault, for the column-order assertion.
COLUMN_SIM         = poppy sim -f $(COLUMN_DIR)/files.f --top dcu_tb --seed 1 --timescale 1ns/1ps --threads 3 \
                         --build-threads 3 --cache $(COLUMN_DIR)/cache

# CLOCK SKEW
SKEW_CHECK         = $(LAYOUT) scripts/check_skew.tcl

TOOL_VERSIONS   = gatesyn --version; laypnr --version; eqcheck --version; poppy --version
