SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
.DEFAULT_GOAL := place

DESIGN_TOP   := dcu
THREADS      ?= 4
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD_DIR    := build/dcu
PYTHON       ?= python3

include tools/tools.mk

export DESIGN_TOP THREADS PLATFORM_DIR BUILD_DIR CLOCK_GATE_CELL

# SOURCES
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if f.startswith("rtl/")))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
CLOCK_PORTS := $(shell $(PYTHON) -c 'import json; print(" ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))' 2>/dev/null)
# The benches run clk_core at the grade's period, which design.json gives.
BENCH_PERIOD_NS := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])' 2>/dev/null)
SDC_FILES := constraints/dcu_common.sdc constraints/dcu_func.sdc constraints/dcu_shift.sdc
FLOW_SDC  := constraints/dcu_func.sdc
export RTL_FILES FLOW_SDC

# CELLS
# The late kit update bans the SLVT flops, latches and clock gates and the xp33 AOI and OAI cells
# of every Vt. DFFHQx4 has no scan twin, no scan flop has an asynchronous set or reset, and
# every flop is a rising-edge one. The weakest clock gate would drive its registers with slow edges.
DONT_USE_CELLS := DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL ICG*_ASAP7_75t_SL \
                  AOI*xp33_ASAP7_75t_* OAI*xp33_ASAP7_75t_* A2O1A1Ixp33_ASAP7_75t_* O2A1O1Ixp33_ASAP7_75t_* \
                  DFFHQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* DFFL*_ASAP7_75t_* SDFL*_ASAP7_75t_* \
                  DHL*_ASAP7_75t_* DLL*_ASAP7_75t_* ICGx1_ASAP7_75t_*
# Synthesis maps to plain flops, which the scan swap replaces after the floorplan.
SYNTH_DONT_USE_CELLS := SDF*_ASAP7_75t_*
export DONT_USE_CELLS SYNTH_DONT_USE_CELLS

# STAMPS
# A stage reruns when the hash of its inputs, its scripts and its settings changes. The stamp is
# rewritten only then, so a stage whose inputs came out the same leaves its successors alone.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); echo '$(strip $(1))'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:
.PHONY: FORCE synth unit-cells kit trunk-trial stage-timing views-commit floorplan pdn place cts route finish gds views layout \
        signoff signoff-1500 agreement path-compare crosstalk early check-floorplan check-skew check-cells check-spares check-pins \
        track-use check-scan check-power power-branches xcheck equivalence gate-idle lockstep reset-entry reset-entry-netlist \
        column-check ci ci-function ci-early ci-layout image versions clean

# SYNTHESIS
$(BUILD_DIR)/synth.stamp: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(DONT_USE_CELLS) $(SYNTH_DONT_USE_CELLS) $(CLOCK_GATE_CELL) $(SYNTH))

$(BUILD_DIR)/dcu.v: $(BUILD_DIR)/synth.stamp
	@mkdir -p $(BUILD_DIR)/synth
	SYNTH_DIR=$(BUILD_DIR)/synth SYNTH_SDC=$(FLOW_SDC) $(SYNTH) 2>&1 | tee $(BUILD_DIR)/synth/synth.log
	cp $(BUILD_DIR)/synth/dcu.v $@

synth: $(BUILD_DIR)/dcu.v

# CELLS BY UNIT
# The tables in runs/ are written from the synthesized netlists with the slow corner's areas.
CELL_LIBS := $(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
                 INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                 AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib))
LANES4_DIR := build/lanes4

$(LANES4_DIR)/synth/dcu.v: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl
	@mkdir -p $(LANES4_DIR)/synth
	SYNTH_DIR=$(LANES4_DIR)/synth SYNTH_SDC=$(FLOW_SDC) SYNTH_PARAMETERS=LANES=4 $(SYNTH) > $(LANES4_DIR)/synth/synth.log 2>&1 \
	    || { tail -n 20 $(LANES4_DIR)/synth/synth.log; exit 1; }

unit-cells: $(BUILD_DIR)/dcu.v $(LANES4_DIR)/synth/dcu.v
	$(PYTHON) scripts/unit_cells.py --netlist $(BUILD_DIR)/dcu.v $(addprefix --lib ,$(CELL_LIBS)) \
	    --title "Cells by unit, 8 lanes" --source "the synthesized netlist of make synth" \
	    --out runs/synth_cells_8.rst
	$(PYTHON) scripts/unit_cells.py --netlist $(LANES4_DIR)/synth/dcu.v $(addprefix --lib ,$(CELL_LIBS)) \
	    --title "Cells by unit, 4 lanes" --source "the synthesized netlist at LANES = 4" \
	    --out runs/synth_cells_4.rst

# UPDATED KIT
# The grade is built on the late kit update: a changed copy of the installed kit under build/kit,
# made at build time and compared with the installed one figure by figure. Every layout stage takes
# its layer RC, and every extraction its rules.
KIT_DIR := build/kit

KIT_FILES := $(addprefix $(KIT_DIR)/,rcx_patterns.rules setRC.tcl banned.txt manifest.txt)

# The copy is written afresh each time, and a file is rewritten only when its content changes.
$(KIT_FILES) &: scripts/kit_update.py scripts/check_kit_update.py FORCE
	$(PYTHON) scripts/kit_update.py --out $(KIT_DIR)
	$(PYTHON) scripts/check_kit_update.py --kit $(KIT_DIR)

kit: $(KIT_FILES)

export KIT_DIR

# RELEASE 2.1'S ABSTRACT
# The grade keeps release 2.1's outline and pins. Its abstract is read from the commit that built
# it, and the file is rewritten only when its content changes.
PINS_COMMIT   := a97eba2
PIN_REFERENCE := $(BUILD_DIR)/release_2.1.lef
export PIN_REFERENCE

$(PIN_REFERENCE): FORCE
	@mkdir -p $(@D)
	git show $(PINS_COMMIT):views/dcu.lef > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# LAYOUT STAGES
$(BUILD_DIR)/floorplan.stamp: $(BUILD_DIR)/dcu.v flow/setup.tcl flow/floorplan.tcl flow/scan.tcl $(SDC_FILES) $(KIT_FILES) \
                              $(PIN_REFERENCE) FORCE
	$(call stamp,$(DONT_USE_CELLS) $(LAYOUT))

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.stamp
	$(LAYOUT) -log $(BUILD_DIR)/floorplan.log flow/floorplan.tcl

$(BUILD_DIR)/pdn.stamp: $(BUILD_DIR)/floorplan.odb flow/setup.tcl flow/pdn.tcl $(KIT_FILES) FORCE
	$(call stamp,$(LAYOUT))

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/pdn.stamp
	$(LAYOUT) -log $(BUILD_DIR)/pdn.log flow/pdn.tcl

$(BUILD_DIR)/place.stamp: $(BUILD_DIR)/pdn.odb flow/setup.tcl flow/place.tcl flow/scan.tcl flow/spares.tcl $(SDC_FILES) $(KIT_FILES) FORCE
	$(call stamp,$(LAYOUT))

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/place.stamp
	$(LAYOUT) -log $(BUILD_DIR)/place.log flow/place.tcl

$(BUILD_DIR)/cts.stamp: $(BUILD_DIR)/place.odb flow/setup.tcl flow/spares.tcl flow/cts.tcl $(SDC_FILES) $(LAYOUT_HOOKS) $(KIT_FILES) FORCE
	$(call stamp,$(LAYOUT))

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.stamp
	$(LAYOUT) -log $(BUILD_DIR)/cts.log flow/cts.tcl

$(BUILD_DIR)/route.stamp: $(BUILD_DIR)/cts.odb flow/setup.tcl flow/route.tcl $(SDC_FILES) $(KIT_FILES) FORCE
	$(call stamp,$(LAYOUT))

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/route.stamp
	$(LAYOUT) -log $(BUILD_DIR)/route.log flow/route.tcl


# EXTRACTION AND TIMING
# The routed layout is extracted by OpenRCX, as in sign-off, with the vias' resistance from the
# kit's layer RC file, since the technology LEF gives none. The layout tool's own extractor gave
# other slacks than sign-off on the same layout (runs/extraction.rst). Each mode and corner is
# then timed in a session of its own, the three corners of a mode side by side.
define extract_layout
TIME_DEF=$(1) TIME_RULES=$(2)/rcx_patterns.rules TIME_LAYER_RC=$(2)/setRC.tcl TIME_SPEF=$(3) \
    openroad -no_splash -exit scripts/time_corner.tcl > $(3).log 2>&1 || { tail -n 5 $(3).log; exit 1; }
endef

define time_layout
for mode in func shift; do \
    for corner in SS TT FF; do \
        out=$(3)/$${mode}_$$corner; mkdir -p $$out; \
        $(6) TIME_DB=$(1) TIME_SPEF=$(2) TIME_SDC=constraints/dcu_$$mode.sdc TIME_CORNER=$$corner TIME_OUT=$$out \
            $(LAYOUT) scripts/time_corner.tcl > $$out/session.log 2>&1 & \
    done; \
    wait; \
    for corner in SS TT FF; do \
        grep -q '^TIME DONE' $(3)/$${mode}_$$corner/session.log || { tail -n 5 $(3)/$${mode}_$$corner/session.log; exit 1; }; \
    done; \
done
$(PYTHON) scripts/flow_timing.py --dir $(3) --title $(4) --out $(3)/summary.txt $(5)
endef

$(BUILD_DIR)/extract.stamp: $(BUILD_DIR)/final.odb scripts/time_corner.tcl flow/setup.tcl $(KIT_FILES) FORCE
	$(call stamp,openroad)

$(BUILD_DIR)/final.spef: $(BUILD_DIR)/extract.stamp
	$(call extract_layout,$(BUILD_DIR)/final.def,$(KIT_DIR),$@)

$(BUILD_DIR)/timing.stamp: $(BUILD_DIR)/final.spef $(BUILD_DIR)/final.odb scripts/time_corner.tcl scripts/flow_timing.py \
                           flow/setup.tcl $(SDC_FILES) $(TIMER_HOOKS) FORCE
	$(call stamp,$(LAYOUT))

$(BUILD_DIR)/timing/summary.txt: $(BUILD_DIR)/timing.stamp
	$(call time_layout,$(BUILD_DIR)/final.odb,$(BUILD_DIR)/final.spef,$(BUILD_DIR)/timing,"Layout")

# The routed layout is extracted and timed before the last stage, which pads the hold endpoints
# that extraction reads under the margin.
$(BUILD_DIR)/route_extract.stamp: $(BUILD_DIR)/route.odb scripts/time_corner.tcl flow/setup.tcl $(KIT_FILES) FORCE
	$(call stamp,openroad)

$(BUILD_DIR)/route.spef: $(BUILD_DIR)/route_extract.stamp
	$(call extract_layout,$(BUILD_DIR)/route.def,$(KIT_DIR),$@)

$(BUILD_DIR)/route_timing.stamp: $(BUILD_DIR)/route.spef $(BUILD_DIR)/route.odb scripts/time_corner.tcl scripts/flow_timing.py \
                                 flow/setup.tcl $(SDC_FILES) $(TIMER_HOOKS) FORCE
	$(call stamp,$(LAYOUT))

$(BUILD_DIR)/route_timing/summary.txt: $(BUILD_DIR)/route_timing.stamp
	$(call time_layout,$(BUILD_DIR)/route.odb,$(BUILD_DIR)/route.spef,$(BUILD_DIR)/route_timing,"Routed layout before the last stage",--report-only)

$(BUILD_DIR)/final.stamp: $(BUILD_DIR)/route.odb $(BUILD_DIR)/route.spef $(BUILD_DIR)/route_timing/summary.txt flow/setup.tcl \
                          flow/finish.tcl $(SDC_FILES) $(LAYOUT_HOOKS) $(KIT_FILES) $(PIN_REFERENCE) FORCE
	$(call stamp,$(LAYOUT))

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/final.stamp
	FINISH_TIMING=$(BUILD_DIR)/route_timing FINISH_SPEF=$(BUILD_DIR)/route.spef $(LAYOUT) -log $(BUILD_DIR)/final.log flow/finish.tcl

# The GDS merge is KLayout's, on the final DEF.
$(BUILD_DIR)/gds.stamp: $(BUILD_DIR)/final.odb flow/gds.py FORCE
	$(call stamp,klayout)

$(BUILD_DIR)/dcu.gds: $(BUILD_DIR)/gds.stamp
	klayout -zz -r flow/gds.py -rd in_def=$(BUILD_DIR)/final.def -rd out_gds=$@

# HAND-OFF VIEWS
# Each timing view is written in a session of its own corner, and the shift mode's constraints in
# one of their own. The tool's own header line is dropped, so that the views can be compared with
# the committed copies. The kit's one set of extraction rules gives the same parasitics at every
# corner.
VIEW_CORNERS := slow typical fast
$(BUILD_DIR)/views.stamp: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef $(BUILD_DIR)/dcu.gds flow/setup.tcl flow/views.tcl \
                          $(SDC_FILES) $(TIMER_HOOKS) $(KIT_FILES) FORCE
	$(call stamp,$(VIEW_CORNERS) $(LAYOUT))

$(BUILD_DIR)/views/dcu.lef: $(BUILD_DIR)/views.stamp
	@mkdir -p $(BUILD_DIR)/views
	for corner in $(VIEW_CORNERS); do \
	    VIEW_DIR=$(BUILD_DIR) VIEW_CORNER=$$corner $(LAYOUT) -log $(BUILD_DIR)/views/$$corner.log flow/views.tcl; \
	done
	VIEW_DIR=$(BUILD_DIR) VIEW_CORNER=typical VIEW_MODE=shift $(LAYOUT) -log $(BUILD_DIR)/views/shift.log flow/views.tcl
	sed -i '1{/generated-by/d}' $(BUILD_DIR)/views/dcu.lef $(BUILD_DIR)/views/dcu_*.lib $(BUILD_DIR)/views/dcu_*.sdc
	cp $(BUILD_DIR)/final.v $(BUILD_DIR)/views/dcu.v
	for corner in SS TT FF; do cp $(BUILD_DIR)/final.spef $(BUILD_DIR)/views/dcu_$$corner.spef; done
	cp $(BUILD_DIR)/dcu.gds $(BUILD_DIR)/views/dcu.gds

VIEW_FILES := dcu.lef dcu_slow.lib dcu_typical.lib dcu_fast.lib dcu_func.sdc dcu_shift.sdc
views-commit: $(BUILD_DIR)/views/dcu.lef
	cp $(addprefix $(BUILD_DIR)/views/,$(VIEW_FILES)) views/

# TRUNK TRIAL
# The planned trunk with the gates at its taps, built on the placement and taken through routing
# and extraction for comparison with the tree of flow/cts.tcl (runs/clock_structure.rst).
TRUNK_DIR := build/trunk
trunk-trial: $(BUILD_DIR)/place.odb
	@mkdir -p $(TRUNK_DIR)
	cp $(BUILD_DIR)/place.odb $(TRUNK_DIR)/place.odb
	BUILD_DIR=$(TRUNK_DIR) $(LAYOUT) -log $(TRUNK_DIR)/cts.log flow/cts_trunk.tcl
	BUILD_DIR=$(TRUNK_DIR) $(LAYOUT) -log $(TRUNK_DIR)/route.log flow/route.tcl
	BUILD_DIR=$(TRUNK_DIR) $(LAYOUT) -log $(TRUNK_DIR)/final.log flow/finish.tcl
	$(call extract_layout,$(TRUNK_DIR)/final.def,$(KIT_DIR),$(TRUNK_DIR)/final.spef)
	$(MAKE) --no-print-directory check-skew check-power CHECK_DIR=$(TRUNK_DIR) CHECK_LAYOUT=

# STAGE TIMING
# The worst func setup path of each class at SS after placement and after the tree, on the
# stage's own parasitic estimate.
stage-timing: $(BUILD_DIR)/place.odb $(BUILD_DIR)/cts.odb
	@mkdir -p $(BUILD_DIR)/stages
	STAGE_DB=$(BUILD_DIR)/place.odb STAGE_OUT=$(BUILD_DIR)/stages/place $(LAYOUT) scripts/stage_timing.tcl \
	    > $(BUILD_DIR)/stages/place.log 2>&1 || { tail -n 5 $(BUILD_DIR)/stages/place.log; exit 1; }
	STAGE_DB=$(BUILD_DIR)/cts.odb STAGE_OUT=$(BUILD_DIR)/stages/cts STAGE_TREE=1 $(LAYOUT) scripts/stage_timing.tcl \
	    > $(BUILD_DIR)/stages/cts.log 2>&1 || { tail -n 5 $(BUILD_DIR)/stages/cts.log; exit 1; }
	@for stage in place cts; do \
	    $(PYTHON) scripts/path_classes.py --dir $(BUILD_DIR)/stages/$$stage --title "func SS, $$stage" || exit 1; done
	@for stage in route_timing timing; do \
	    $(PYTHON) scripts/path_classes.py --dir $(BUILD_DIR)/$$stage/func_SS --title "func SS, $$stage" || exit 1; done

floorplan: $(BUILD_DIR)/pdn.odb
pdn: $(BUILD_DIR)/pdn.odb
place: $(BUILD_DIR)/place.odb
cts: $(BUILD_DIR)/cts.odb
route: $(BUILD_DIR)/route.odb
finish: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/dcu.gds
views: $(BUILD_DIR)/views/dcu.lef
layout: finish gds $(BUILD_DIR)/final.spef $(BUILD_DIR)/timing/summary.txt

# CHECKS
early: $(BUILD_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) -j 4 --early $(BUILD_DIR)/place.def --out build/signoff/dcu_1500.early

# A check reads the layout in CHECK_DIR, the grade's layout unless named. It depends on that layout's
# last stage, or on CHECK_LAYOUT where that is given (empty checks the files as they are).
CHECK_DIR    ?= $(BUILD_DIR)
CHECK_LAYOUT ?= $(CHECK_DIR)/final.odb
export CHECK_DIR

# The layout is checked as placed, and another one (the trunk trial's) also against it.
FROZEN_CHECK   = $(filter $(BUILD_DIR),$(CHECK_DIR))
FLOORPLAN_ARGS = $(if $(FROZEN_CHECK),--def $(BUILD_DIR)/place.def,--def $(CHECK_DIR)/final.def --frozen $(BUILD_DIR)/final.def)
check-floorplan: $(if $(CHECK_LAYOUT),$(if $(FROZEN_CHECK),$(BUILD_DIR)/place.odb,$(CHECK_LAYOUT)))
	openroad -python -no_splash -exit scripts/check_floorplan.py --flow flow $(FLOORPLAN_ARGS)

SKEW_LIMIT ?= 60
# Skew and insertion delay are read at each corner over every clk_core register and memory clock
# pin, from the layout's extraction.
check-skew: $(CHECK_LAYOUT) $(if $(CHECK_LAYOUT),$(CHECK_DIR)/final.spef)
	@mkdir -p $(CHECK_DIR)/reports
	@rm -f $(CHECK_DIR)/reports/skew_check.txt
	@for corner in SS TT FF; do \
	    SKEW_DEF=$(CHECK_DIR)/final.def SKEW_SPEF=$(CHECK_DIR)/final.spef SKEW_SDC=$(FLOW_SDC) SKEW_CORNER=$$corner \
	        SKEW_LIMIT_PS=$(SKEW_LIMIT) $(SKEW_CHECK) > $(CHECK_DIR)/reports/skew_check_$$corner.log 2>&1 || true; \
	    grep '^\(SS\|TT\|FF\|SKEW\)' $(CHECK_DIR)/reports/skew_check_$$corner.log | tee -a $(CHECK_DIR)/reports/skew_check.txt; \
	    grep -q '^SKEW PASS' $(CHECK_DIR)/reports/skew_check_$$corner.log || { echo "SKEW FAIL: no pass at $$corner"; exit 1; }; \
	done

check-cells: $(CHECK_LAYOUT)
	$(PYTHON) scripts/check_cells.py --def $(CHECK_DIR)/final.def

# The spares against the placement that made them.
check-spares: $(CHECK_LAYOUT)
	$(PYTHON) scripts/check_spares.py --def $(CHECK_DIR)/final.def --report $(BUILD_DIR)/reports/spares.txt

# Outline, pins, their layers and their order against release 2.1's abstract, in the layout and
# in its own abstract.
check-pins: $(if $(CHECK_LAYOUT),$(CHECK_DIR)/views/dcu.lef $(PIN_REFERENCE))
	$(PYTHON) scripts/check_pins.py --reference $(PIN_REFERENCE) --def $(CHECK_DIR)/final.def --lef $(CHECK_DIR)/views/dcu.lef

# Track use by routing layer in the band and at the column tables, from the routed DEF.
track-use: $(CHECK_LAYOUT)
	@mkdir -p $(CHECK_DIR)/reports
	openroad -python -no_splash -exit scripts/track_use.py --def $(CHECK_DIR)/route.def \
	    --out $(CHECK_DIR)/reports/track_use.txt

# The chains keep the order stitched in the placement.
check-scan: $(CHECK_LAYOUT)
	@mkdir -p $(CHECK_DIR)/scan
	$(PYTHON) scripts/sim_cells.py --out $(SIM_CELLS)
	$(PYTHON) scripts/scan_chains.py --netlist $(CHECK_DIR)/final.v --report $(BUILD_DIR)/reports/place_chains.txt \
	    --out $(CHECK_DIR)/scan/chains.txt
	$(SCAN_SIM) > $(CHECK_DIR)/scan/shift.log 2>&1 || { tail -n 20 $(CHECK_DIR)/scan/shift.log; exit 1; }
	grep '^SCAN PASS' $(CHECK_DIR)/scan/shift.log

check-power: $(CHECK_LAYOUT)
	$(PYTHON) scripts/sim_cells.py --out $(SIM_CELLS)
	$(PYTHON) scripts/check_power_ratio.py --netlist $(CHECK_DIR)/final.v --def $(CHECK_DIR)/final.def \
	    --work $(CHECK_DIR)/power --threads 3

# Power by clock branch, from the activity that check-power left.
power-branches: $(CHECK_LAYOUT)
	@mkdir -p $(CHECK_DIR)/power_branches
	$(PYTHON) scripts/power_branches.py --def $(CHECK_DIR)/final.def --netlist $(CHECK_DIR)/final.v \
	    --power-dir $(CHECK_DIR)/power --work $(CHECK_DIR)/power_branches \
	    --csv $(CHECK_DIR)/power_branches/power_branches.csv | tee $(CHECK_DIR)/power_branches/table.txt

# The four-state check runs on the RTL, with the memories' models and the kit's sequential cells.
XCHECK_LOG := $(BUILD_DIR)/xcheck/xcheck.log
xcheck:
	@mkdir -p $(BUILD_DIR)/xcheck
	printf '%s\n' $(RTL_FILES) models/fakeram7_2048x39.v models/fakeregfile_64x64.v '$(XCHECK_LIBRARY)' \
	    tb/dcu_xcheck_tb.sv > $(BUILD_DIR)/xcheck/files.f
	$(XCHECK_SIM) > $(XCHECK_LOG) 2>&1 || { tail -n 20 $(XCHECK_LOG); exit 1; }
	@if [ "$$(tail -n 1 $(XCHECK_LOG))" = "BENCH PASS" ]; then echo "XCHECK PASS: $(XCHECK_LOG)"; \
	else tail -n 20 $(XCHECK_LOG); echo "XCHECK FAIL: the last line of $(XCHECK_LOG) is not BENCH PASS"; exit 1; fi

equivalence: $(CHECK_LAYOUT)
	$(EQCHECK)

# STEPS
# Each step is a make call of its own, so that a failed step leaves the later ones to run. Its
# output goes to a log of its own, and the tail of that log is shown when the step fails.
define run_steps
@passed=0; failed=0; mkdir -p $(2); \
for step in $(1); do \
    start=$$(date +%s); \
    if $(MAKE) --no-print-directory $$step > $(2)/$$step.log 2>&1; then \
        result=PASS; passed=$$((passed + 1)); \
    else \
        result=FAIL; failed=$$((failed + 1)); tail -n 30 $(2)/$$step.log; \
    fi; \
    echo "$$result $$step ($$(( $$(date +%s) - start )) s, log $(2)/$$step.log)"; \
done; \
echo "$$passed passed, $$failed failed"; \
test $$failed -eq 0
endef

# IDLE GATING
# The gate bench counts the unit branches' clock edges in the workload's idle window.
gate-idle:
	@mkdir -p $(BUILD_DIR)/gate
	printf '%s\n' $(RTL_FILES) models/fakeram7_2048x39.v models/fakeregfile_64x64.v '$(XCHECK_LIBRARY)' \
	    tb/dcu_tb.sv tb/dcu_gate_tb.sv > $(BUILD_DIR)/gate/files.f
	$(GATE_IDLE_SIM) +test=workload +period_ns=$(BENCH_PERIOD_NS) > $(BUILD_DIR)/gate/gate.log 2>&1 || { tail -n 20 $(BUILD_DIR)/gate/gate.log; exit 1; }
	@if grep -q FAIL $(BUILD_DIR)/gate/gate.log || ! grep -q '^GATE PASS' $(BUILD_DIR)/gate/gate.log; then \
	    tail -n 20 $(BUILD_DIR)/gate/gate.log; exit 1; fi
	grep -m1 '^GATE PASS' $(BUILD_DIR)/gate/gate.log

# LOCKSTEP
# Release 2.1's hand-off (commit a97eba2 with its reset-entry patch) runs beside the RTL on every
# locked-bench and wake-up run and on the reset-entry bench, and every output port must be equal
# at every edge of both clocks. LOCKSTEP_RTL and LOCKSTEP_DIR can point it at a changed copy.
LOCKSTEP_DIR         ?= $(BUILD_DIR)/lockstep
LOCKSTEP_RTL         ?= $(RTL_FILES)
LOCKSTEP_COMMIT      := a97eba2
LOCKSTEP_PATCH       := eco/reset_entry.patch
LOCKSTEP_RUNS        := workload:1 stalls:1 stalls:2 stalls:3 config:1 malformed:1 reset_core:1 reset_tel:1 \
                        reset_both:1 reset_both:2 reset_both:3 telemetry:1 idle_beat:1 idle_tel:1 idle_tel:2 idle_tel:3 \
                        idle_reset:1 idle_reset:2 idle_config:1
LOCKSTEP_ENTRY_SEEDS := 1 2 3

lockstep:
	@rm -rf $(LOCKSTEP_DIR)/r21 $(LOCKSTEP_DIR)/r30 $(LOCKSTEP_DIR)/*.log
	@mkdir -p $(LOCKSTEP_DIR)
	$(PYTHON) scripts/reference_rtl.py $(LOCKSTEP_DIR)/r21 --commit $(LOCKSTEP_COMMIT) --patch $(LOCKSTEP_PATCH) --suffix r21
	$(PYTHON) scripts/reference_rtl.py $(LOCKSTEP_DIR)/r30 --worktree --files $(LOCKSTEP_RTL) --suffix r30
	printf '%s\n' $(LOCKSTEP_RTL) models/fakeram7_2048x39.v models/fakeregfile_64x64.v '$(XCHECK_LIBRARY)' \
	    tb/dcu_tb.sv tb/dcu_lockstep_compare.sv tb/dcu_lockstep_tb.sv > $(LOCKSTEP_DIR)/files.f
	printf '%s\n' models/fakeram7_2048x39.v models/fakeregfile_64x64.v '$(XCHECK_LIBRARY)' \
	    tb/dcu_lockstep_compare.sv tb/dcu_lockstep_entry.sv eco/tb/dcu_reset_entry_tb.sv > $(LOCKSTEP_DIR)/entry.f
	@runs=0; failed=0; \
	for run in $(addprefix bench:,$(LOCKSTEP_RUNS)) $(addprefix entry:reset_entry:,$(LOCKSTEP_ENTRY_SEEDS)); do \
	    IFS=: read bench test seed <<< "$$run"; log=$(LOCKSTEP_DIR)/$$bench.$$test.$$seed.log; start=$$(date +%s); \
	    if [ $$bench = bench ]; then sim="$(LOCKSTEP_SIM)"; else sim="$(LOCKSTEP_ENTRY_SIM)"; fi; \
	    $$sim --seed $$seed +test=$$test +seed=$$seed +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 && status=0 || status=$$?; \
	    if [ $$status -eq 0 ] && ! grep -q FAIL $$log && grep -q '^LOCKSTEP PASS' $$log && grep -q '^BENCH PASS' $$log; then \
	        result=PASS; else result=FAIL; failed=$$((failed + 1)); fi; \
	    if [ $$result = PASS ]; then line=$$(grep -m1 '^LOCKSTEP PASS' $$log); \
	    else line="exit $$status, $$(grep -m1 '^LOCKSTEP FAIL' $$log || grep -m1 FAIL $$log \
	        || echo "no LOCKSTEP PASS or BENCH PASS line, the last: $$(tail -n 1 $$log)")"; fi; \
	    runs=$$((runs + 1)); \
	    echo "$$result $$bench $$test seed $$seed ($$(( $$(date +%s) - start )) s, log $$log): $$line"; \
	done; \
	if [ $$failed -ne 0 ]; then echo "LOCKSTEP FAIL: $$failed of $$runs runs failed"; exit 1; fi; \
	echo "LOCKSTEP PASS: $$runs runs, every output port equal to release 2.1's hand-off at every clk_core and clk_tel edge"

# RESET-ENTRY TESTS
# The reset-entry bench must pass on the RTL and on the netlist at every seed.
RESET_SEEDS := 1 2 3
ENTRY_DIR   := $(BUILD_DIR)/entry
reset-entry:
	@mkdir -p $(ENTRY_DIR)
	printf '%s\n' $(RTL_FILES) models/fakeram7_2048x39.v models/fakeregfile_64x64.v '$(XCHECK_LIBRARY)' \
	    eco/tb/dcu_reset_entry_tb.sv > $(ENTRY_DIR)/rtl.f
	@for seed in $(RESET_SEEDS); do \
	    log=$(ENTRY_DIR)/rtl.$$seed.log; \
	    $(RESET_ENTRY_SIM) -f $(ENTRY_DIR)/rtl.f --seed $$seed --cache $(ENTRY_DIR)/cache_rtl \
	        +test=reset_entry +seed=$$seed +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 || true; \
	    if [ "$$(tail -n 1 $$log)" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then \
	        tail -n 20 $$log; echo "RESET ENTRY FAIL: the RTL fails at seed $$seed"; exit 1; fi; \
	    echo "seed $$seed, RTL: pass"; \
	done
	@echo "RESET ENTRY PASS: the RTL passes at seeds $(RESET_SEEDS)"

reset-entry-netlist: $(CHECK_LAYOUT)
	$(PYTHON) scripts/sim_cells.py --out $(SIM_CELLS)
	@mkdir -p $(ENTRY_DIR)
	@for seed in $(RESET_SEEDS); do \
	    log=$(ENTRY_DIR)/netlist.$$seed.log; \
	    $(RESET_ENTRY_GATES) $(CHECK_DIR)/final.v eco/tb/dcu_reset_entry_tb.sv --seed $$seed \
	        --cache $(ENTRY_DIR)/cache_netlist +test=reset_entry +seed=$$seed +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 || true; \
	    if [ "$$(tail -n 1 $$log)" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then \
	        tail -n 20 $$log; echo "RESET ENTRY FAIL: the netlist fails at seed $$seed"; exit 1; fi; \
	    echo "seed $$seed, netlist: pass"; \
	done
	@echo "RESET ENTRY PASS: the netlist $(CHECK_DIR)/final.v passes at seeds $(RESET_SEEDS)"

# COLUMN ORDER
# The lanes' column-order assertion must fire on a copy of the RTL whose columns recur every 4
# beats, shorter than the run-ahead and the statistics depth.
COLUMN_DIR := $(BUILD_DIR)/column_check
column-check:
	@rm -rf $(COLUMN_DIR) && mkdir -p $(COLUMN_DIR)
	cp --parents $(RTL_FILES) $(COLUMN_DIR)
	patch -s -d $(COLUMN_DIR) -p1 < tests/faults/short_column_recurrence.patch
	printf '%s\n' $(addprefix $(COLUMN_DIR)/,$(RTL_FILES)) models/fakeram7_2048x39.v models/fakeregfile_64x64.v \
	    '$(XCHECK_LIBRARY)' tb/dcu_tb.sv > $(COLUMN_DIR)/files.f
	$(COLUMN_SIM) +test=workload +period_ns=$(BENCH_PERIOD_NS) > $(COLUMN_DIR)/run.log 2>&1 || true
	@if grep -q 'a_column_order' $(COLUMN_DIR)/run.log; then \
	    echo "COLUMN CHECK PASS: a_column_order fires $$(grep -c 'Scope: .*a_column_order' $(COLUMN_DIR)/run.log) times on columns that recur every 4 beats"; \
	else tail -n 20 $(COLUMN_DIR)/run.log; echo "COLUMN CHECK FAIL: a_column_order did not fire on the short recurrence"; exit 1; fi

# SIGN-OFF
# Sign-off runs take most of the memory, so they are held to four jobs.
SIGNOFF_CONFIG := signoff/dcu_1500.toml
# The configuration's corners read the updated kit's extraction rules, so the kit comes first.
ci-function: $(KIT_FILES)
	signoff run $(SIGNOFF_CONFIG) -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

ci-early: $(BUILD_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) -j 4 --early $(BUILD_DIR)/place.def --out build/signoff/ci-early

ci-layout: $(BUILD_DIR)/final.odb $(BUILD_DIR)/dcu.gds
	signoff run $(SIGNOFF_CONFIG) -j 4 --only placement,macros,grid,routing,slack,constrained,sdc,exceptions \
	    --out build/signoff/ci-layout

ci:
	$(call run_steps,ci-function layout ci-early check-floorplan ci-layout equivalence check-cells check-spares check-pins \
	    xcheck gate-idle lockstep reset-entry column-check,build/ci)

# The grade's layout is signed off with every own check. SIGNOFF_ARGS can add --release or --record.
SIGNOFF_ARGS ?=
signoff-1500: $(BUILD_DIR)/dcu.gds $(BUILD_DIR)/views/dcu.lef $(KIT_FILES)
	signoff run $(SIGNOFF_CONFIG) -j 4 $(SIGNOFF_ARGS) --out build/signoff/dcu_1500

OWN_CHECKS := check-floorplan check-skew check-cells check-spares check-pins check-scan check-power power-branches equivalence

# The flow's own timing of the layout is held to the sign-off's, mode by mode and corner by corner,
# and endpoint by endpoint between registers and memories. Paths from and to ports are listed
# apart (runs/extraction.rst).
AGREEMENT_PS ?= 2.0
SIGNOFF_OUT  ?= build/signoff
# Both comparisons run, so that the endpoint list that make path-compare reads is written even
# where the first fails; the target fails after the last.
agreement:
	@status=0; \
	rm -f $(BUILD_DIR)/timing/endpoint_gaps.tsv; \
	$(PYTHON) scripts/timing_agreement.py --report $(SIGNOFF_OUT)/dcu_1500/report.json --flow $(BUILD_DIR)/timing \
	    --limit-ps $(AGREEMENT_PS) | tee $(BUILD_DIR)/timing/agreement.txt || status=1; \
	$(PYTHON) scripts/endpoint_gaps.py --flow $(BUILD_DIR)/timing --signoff $(SIGNOFF_OUT)/dcu_1500/timing \
	    --worst $(BUILD_DIR)/timing/endpoint_gaps.tsv --limit-ps $(AGREEMENT_PS) | tee $(BUILD_DIR)/timing/endpoint_gaps.txt \
	    || status=1; \
	exit $$status

# PATH COMPARISON
# At func SS: the flow's worst setup endpoint, and the endpoints with the largest gap to the
# sign-off among hold paths between registers and among paths to or from ports, each reported in
# the flow's session with the tool's own reading of gates whose inputs carry one signal (joint),
# with the reading that the flow uses (apart), and in a session that reads the sign-off's inputs
# in its order (signoff), then compared point by point. PATH_ENDPOINTS_EXTRA names more endpoints
# (a file of lines "side endpoint"). Needs make agreement's list and the sign-off's timing folder.
COMPARE_DIR := build/compare
PATH_ENDPOINTS_EXTRA ?=
path-compare:
	@out=$(COMPARE_DIR)/dcu_1500; rm -rf $$out; mkdir -p $$out; \
	script=$(SIGNOFF_OUT)/dcu_1500/timing/func/SS/sta.tcl; \
	for file in $(BUILD_DIR)/timing/func_SS/endpoints.tsv $(BUILD_DIR)/timing/endpoint_gaps.tsv $$script; do \
	    test -s $$file || { echo "PATH COMPARE FAIL: $$file is missing"; exit 1; }; done; \
	{ awk -F'\t' '$$1 == "setup" { print "setup", $$3; exit }' $(BUILD_DIR)/timing/func_SS/endpoints.tsv; \
	  awk -F'\t' '$$1 == "func" && $$2 == "SS" && $$3 == "hold" && $$4 == "inside" { print "hold", $$6; exit }' \
	      $(BUILD_DIR)/timing/endpoint_gaps.tsv; \
	  awk -F'\t' '$$1 == "func" && $$2 == "SS" && $$4 == "ports" { print $$3, $$6; exit }' \
	      $(BUILD_DIR)/timing/endpoint_gaps.tsv; \
	  if [ -n "$(PATH_ENDPOINTS_EXTRA)" ]; then cat $(PATH_ENDPOINTS_EXTRA); fi; } > $$out/endpoints.txt; \
	test $$(wc -l < $$out/endpoints.txt) -ge 3 || { echo "PATH COMPARE FAIL: fewer than three endpoints"; exit 1; }; \
	for joint in 1 0; do \
	    reading=$$([ $$joint = 1 ] && echo joint || echo apart); \
	    PATH_SESSION=flow PATH_OUT=$$out/$$reading PATH_ENDPOINTS=$$out/endpoints.txt TIME_JOINT_INPUTS=$$joint \
	        TIME_DB=$(BUILD_DIR)/final.odb TIME_SPEF=$(BUILD_DIR)/final.spef TIME_SDC=constraints/dcu_func.sdc TIME_CORNER=SS \
	        $(LAYOUT) scripts/path_report.tcl > $$out/$$reading.log 2>&1 & \
	done; \
	PATH_SESSION=signoff PATH_OUT=$$out/signoff PATH_ENDPOINTS=$$out/endpoints.txt PATH_SIGNOFF_SCRIPT=$$script \
	    openroad -threads $(THREADS) -no_splash -exit scripts/path_report.tcl > $$out/signoff.log 2>&1 & \
	wait; \
	for reading in joint apart signoff; do \
	    grep -q '^PATH REPORT DONE' $$out/$$reading.log || { tail -n 5 $$out/$$reading.log; exit 1; }; done; \
	for report in $$(cd $$out/signoff && ls *.rpt); do \
	    for reading in joint apart; do \
	        $(PYTHON) scripts/path_compare.py $$out/$$reading/$$report $$out/signoff/$$report \
	            > $$out/$${report%.rpt}_$$reading.txt || { cat $$out/$${report%.rpt}_$$reading.txt; exit 1; }; \
	    done; \
	done; \
	echo "PATH COMPARE: into $$out"

# CROSSTALK BOUND
# An estimate, since neither the flow nor the sign-off analyses crosstalk: the layout is timed with
# every coupling capacitance of its SPEF counted twice at the slow corner (setup) and left out at
# the fast corner (hold), one mode and corner a session. The coupling of the net groups that carry
# a routing rule comes from the SPEF.
XTALK_DIR := build/crosstalk
crosstalk: $(BUILD_DIR)/timing/summary.txt
	@for run in SS:2 FF:0; do \
	    IFS=: read corner factor <<< "$$run"; \
	    for mode in func shift; do \
	        out=$(XTALK_DIR)/$${mode}_$$corner; rm -rf $$out; mkdir -p $$out; \
	        TIME_DB=$(BUILD_DIR)/final.odb TIME_SPEF=$(BUILD_DIR)/final.spef TIME_SDC=constraints/dcu_$$mode.sdc \
	            TIME_CORNER=$$corner TIME_OUT=$$out TIME_COUPLING=$$factor \
	            $(LAYOUT) scripts/time_corner.tcl > $$out/session.log 2>&1 & \
	    done; \
	    wait; \
	    for mode in func shift; do \
	        grep -q '^TIME DONE' $(XTALK_DIR)/$${mode}_$$corner/session.log \
	            || { tail -n 5 $(XTALK_DIR)/$${mode}_$$corner/session.log; exit 1; }; \
	    done; \
	done
	$(PYTHON) scripts/crosstalk_bound.py --bound $(XTALK_DIR) --layout $(BUILD_DIR) --rules $(BUILD_DIR)/reports/route_rules.txt \
	    --report-only | tee $(XTALK_DIR)/summary.txt

signoff:
	$(call run_steps,layout stage-timing track-use views kit signoff-1500 agreement path-compare crosstalk \
	    $(OWN_CHECKS) xcheck gate-idle lockstep reset-entry reset-entry-netlist column-check,build/steps)

# PICTURE
IMAGE_PNG ?= runs/layout.png
image: $(CHECK_LAYOUT)
	IMAGE_DEF=$(CHECK_DIR)/final.def IMAGE_PNG=$(IMAGE_PNG) IMAGE_WIDTH=640 \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/image.tcl

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD_DIR)
