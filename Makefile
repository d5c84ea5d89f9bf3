SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
.DEFAULT_GOAL := place

DESIGN_TOP   := dcu
THREADS      ?= 4
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON       ?= python3

# GRADE
# The grade selects the functional clk_core period, the kit that its layout is built on, the build
# folder, the design file and sign-off configuration, and the full-load power limit. RTL, floorplan,
# pins, macro placement, spares, clock structure and scripts are common. The 1.35 GHz grade is
# built on the installed kit, frozen, and then takes the late kit update by ECO (ECO_DIR); the
# 1.5 GHz grade is built on the updated kit from synthesis on.
GRADE ?= 1500
ifeq ($(GRADE),1350)
GRADE_NAME     := dcu
CORE_PERIOD_PS := 740.7
DESIGN_JSON    := design.json
FULL_LIMIT_MW  := 55.2
LAYOUT_KIT     := installed
else ifeq ($(GRADE),1500)
GRADE_NAME     := dcu_1500
CORE_PERIOD_PS := 666.6
DESIGN_JSON    := designs/dcu_1500.json
FULL_LIMIT_MW  := 61.4
LAYOUT_KIT     := updated
BOUND_SETUP_PS := -50
else
$(error GRADE is 1350 or 1500, not $(GRADE))
endif
BUILD_DIR      := build/$(GRADE_NAME)
ECO_DIR        := build/dcu_eco

# The ECO's rules read the frozen layout as BUILD_DIR, so at another grade they would take that
# grade's layout for it.
ECO_GOALS := eco eco-timing signoff-eco ci-eco
ifneq ($(GRADE),1350)
ifneq ($(filter $(ECO_GOALS),$(MAKECMDGOALS)),)
$(error $(filter $(ECO_GOALS),$(MAKECMDGOALS)) builds on the 1.35 GHz frozen layout: run it with GRADE=1350)
endif
endif
SIGNOFF_CONFIG := signoff/$(GRADE_NAME).toml
BENCH_PERIOD_NS := $(shell $(PYTHON) -c 'print($(CORE_PERIOD_PS) / 1000.0)')
export CORE_PERIOD_PS

include tools/tools.mk

export DESIGN_TOP THREADS PLATFORM_DIR BUILD_DIR CLOCK_GATE_CELL

# SOURCES
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if f.startswith("rtl/")))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
CLOCK_PORTS := $(shell $(PYTHON) -c 'import json; print(" ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))' 2>/dev/null)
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
# The new stamp has a name of its own for each make call, since the streams of make signoff
# look at the same stamps side by side.
define stamp
@mkdir -p $(@D)
@new=$@.$$$$.new; { sha256sum $(filter-out FORCE,$^); echo '$(strip $(1))'; } | sha256sum > $$new; \
    if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

FORCE:
.PHONY: FORCE synth unit-cells kit trunk-trial stage-timing views-commit floorplan pdn place cts route finish gds views layout \
        eco eco-timing signoff signoff-layout signoff-eco agreement path-compare crosstalk early check-floorplan check-skew \
        check-cells check-spares check-pins track-use check-scan check-power power-branches xcheck equivalence gate-idle \
        lockstep reset-entry reset-entry-netlist column-check sink check-margins ci ci-function ci-early ci-layout ci-eco layouts layouts-1350 \
        layouts-1500 stream-signoff-a stream-signoff-b stream-checks ci-stream-1350 ci-stream-1500 ci-stream-function ci-layouts designs image versions clean $(ECO_CHECKS)

# SYNTHESIS
$(BUILD_DIR)/synth.stamp: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(GRADE_SETTINGS) $(DONT_USE_CELLS) $(SYNTH_DONT_USE_CELLS) $(CLOCK_GATE_CELL) $(SYNTH))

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

# GRADE DESIGN FILES
# The sign-off's design file of the 1.5 GHz grade is design.json at that grade's period, written
# by scripts/grade_design.py and committed; CI fails where the two differ in anything else.
designs:
	$(PYTHON) scripts/grade_design.py --period-ns 0.6666 --out designs/dcu_1500.json

# KITS
# The late kit update is a changed copy of the installed kit under build/kit, made at build time
# and compared with the installed one figure by figure. A layout stage takes the layer RC of its
# grade's kit (LAYER_RC), and each extraction the same kit's rules (RCX_RULES); the ECO and its
# checks take the updated kit's.
KIT_DIR := build/kit

KIT_FILES := $(addprefix $(KIT_DIR)/,rcx_patterns.rules setRC.tcl banned.txt manifest.txt)

# The copy is written afresh each time, and a file is rewritten only when its content changes.
$(KIT_FILES) &: scripts/kit_update.py scripts/check_kit_update.py FORCE
	$(PYTHON) scripts/kit_update.py --out $(KIT_DIR)
	$(PYTHON) scripts/check_kit_update.py --kit $(KIT_DIR)

kit: $(KIT_FILES)

UPDATED_RC    := $(KIT_DIR)/setRC.tcl
UPDATED_RULES := $(KIT_DIR)/rcx_patterns.rules
ifeq ($(LAYOUT_KIT),updated)
LAYER_RC         := $(UPDATED_RC)
RCX_RULES        := $(UPDATED_RULES)
LAYOUT_KIT_FILES := $(KIT_FILES)
else
LAYER_RC         := $(PLATFORM_DIR)/setRC.tcl
RCX_RULES        := $(PLATFORM_DIR)/rcx_patterns.rules
LAYOUT_KIT_FILES := $(LAYER_RC) $(RCX_RULES)
endif
export KIT_DIR LAYER_RC

# A stage's stamp holds the grade's settings, which no input file carries.
GRADE_SETTINGS := $(GRADE) $(CORE_PERIOD_PS) $(LAYER_RC) $(RCX_RULES)

# RELEASE 2.1'S ABSTRACT
# The grade keeps release 2.1's outline and pins. Its abstract is read from the commit that built
# it, and the file is rewritten only when its content changes.
PINS_COMMIT   := a97eba2
PIN_REFERENCE := $(BUILD_DIR)/release_2.1.lef
export PIN_REFERENCE

$(PIN_REFERENCE): FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; git show $(PINS_COMMIT):views/dcu.lef > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# LAYOUT STAGES
$(BUILD_DIR)/floorplan.stamp: $(BUILD_DIR)/dcu.v flow/setup.tcl flow/floorplan.tcl flow/scan.tcl $(SDC_FILES) $(LAYOUT_KIT_FILES) \
                              $(PIN_REFERENCE) FORCE
	$(call stamp,$(GRADE_SETTINGS) $(DONT_USE_CELLS) $(LAYOUT))

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.stamp
	$(LAYOUT) -log $(BUILD_DIR)/floorplan.log flow/floorplan.tcl

$(BUILD_DIR)/pdn.stamp: $(BUILD_DIR)/floorplan.odb flow/setup.tcl flow/pdn.tcl $(LAYOUT_KIT_FILES) FORCE
	$(call stamp,$(GRADE_SETTINGS) $(LAYOUT))

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/pdn.stamp
	$(LAYOUT) -log $(BUILD_DIR)/pdn.log flow/pdn.tcl

$(BUILD_DIR)/place.stamp: $(BUILD_DIR)/pdn.odb flow/setup.tcl flow/place.tcl flow/scan.tcl flow/spares.tcl $(SDC_FILES) $(LAYOUT_KIT_FILES) FORCE
	$(call stamp,$(GRADE_SETTINGS) $(LAYOUT))

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/place.stamp
	$(LAYOUT) -log $(BUILD_DIR)/place.log flow/place.tcl

$(BUILD_DIR)/cts.stamp: $(BUILD_DIR)/place.odb flow/setup.tcl flow/spares.tcl flow/cts.tcl $(SDC_FILES) $(LAYOUT_HOOKS) $(LAYOUT_KIT_FILES) FORCE
	$(call stamp,$(GRADE_SETTINGS) $(LAYOUT))

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.stamp
	$(LAYOUT) -log $(BUILD_DIR)/cts.log flow/cts.tcl

$(BUILD_DIR)/route.stamp: $(BUILD_DIR)/cts.odb flow/setup.tcl flow/route.tcl flow/vt_recovery.tcl flow/drive_recovery.tcl $(SDC_FILES) $(LAYOUT_KIT_FILES) FORCE
	$(call stamp,$(GRADE_SETTINGS) $(LAYOUT))

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/route.stamp
	$(LAYOUT) -log $(BUILD_DIR)/route.log flow/route.tcl


# EXTRACTION AND TIMING
# The routed layout is extracted by OpenRCX, as in sign-off, with the vias' resistance from the
# kit's layer RC file, since the technology LEF gives none. The layout tool's own extractor gave
# other slacks than sign-off on the same layout (runs/extraction.rst). Each mode and corner is
# then timed in a session of its own, the three corners of a mode side by side.
define extract_layout
TIME_DEF=$(1) TIME_RULES=$(2) TIME_LAYER_RC=$(3) TIME_SPEF=$(4) \
    openroad -no_splash -exit scripts/time_corner.tcl > $(4).log 2>&1 || { tail -n 5 $(4).log; exit 1; }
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

$(BUILD_DIR)/extract.stamp: $(BUILD_DIR)/final.odb scripts/time_corner.tcl flow/setup.tcl $(LAYOUT_KIT_FILES) FORCE
	$(call stamp,$(GRADE_SETTINGS) openroad)

$(BUILD_DIR)/final.spef: $(BUILD_DIR)/extract.stamp
	$(call extract_layout,$(BUILD_DIR)/final.def,$(RCX_RULES),$(LAYER_RC),$@)

$(BUILD_DIR)/timing.stamp: $(BUILD_DIR)/final.spef $(BUILD_DIR)/final.odb scripts/time_corner.tcl scripts/flow_timing.py \
                           flow/setup.tcl $(SDC_FILES) $(TIMER_HOOKS) FORCE
	$(call stamp,$(GRADE_SETTINGS) $(LAYOUT))

$(BUILD_DIR)/timing/summary.txt: $(BUILD_DIR)/timing.stamp
	$(call time_layout,$(BUILD_DIR)/final.odb,$(BUILD_DIR)/final.spef,$(BUILD_DIR)/timing,"Layout")

# The routed layout is extracted and timed before the last stage, which pads the hold endpoints
# that extraction reads under the margin.
$(BUILD_DIR)/route_extract.stamp: $(BUILD_DIR)/route.odb scripts/time_corner.tcl flow/setup.tcl $(LAYOUT_KIT_FILES) FORCE
	$(call stamp,$(GRADE_SETTINGS) openroad)

$(BUILD_DIR)/route.spef: $(BUILD_DIR)/route_extract.stamp
	$(call extract_layout,$(BUILD_DIR)/route.def,$(RCX_RULES),$(LAYER_RC),$@)

$(BUILD_DIR)/route_timing.stamp: $(BUILD_DIR)/route.spef $(BUILD_DIR)/route.odb scripts/time_corner.tcl scripts/flow_timing.py \
                                 flow/setup.tcl $(SDC_FILES) $(TIMER_HOOKS) FORCE
	$(call stamp,$(GRADE_SETTINGS) $(LAYOUT))

$(BUILD_DIR)/route_timing/summary.txt: $(BUILD_DIR)/route_timing.stamp
	$(call time_layout,$(BUILD_DIR)/route.odb,$(BUILD_DIR)/route.spef,$(BUILD_DIR)/route_timing,"Routed layout before the last stage",--report-only)

# The hold side of the crosstalk bound: the routed layout timed at the fast corner with every
# coupling capacitance left out (make crosstalk), one mode a session. The last stage pads the
# endpoints that go negative there.
define time_bound
for mode in func shift; do \
    out=$(3)/$${mode}_FF; rm -rf $$out; mkdir -p $$out; \
    $(4) TIME_DB=$(1) TIME_SPEF=$(2) TIME_SDC=constraints/dcu_$$mode.sdc TIME_CORNER=FF TIME_OUT=$$out TIME_COUPLING=0 \
        $(LAYOUT) scripts/time_corner.tcl > $$out/session.log 2>&1 & \
done; \
wait; \
for mode in func shift; do \
    grep -q '^TIME DONE' $(3)/$${mode}_FF/session.log || { tail -n 5 $(3)/$${mode}_FF/session.log; exit 1; }; \
done
endef

ROUTE_BOUND_FILES := $(BUILD_DIR)/route_bound/func_FF/endpoints.tsv $(BUILD_DIR)/route_bound/shift_FF/endpoints.tsv

$(BUILD_DIR)/route_bound.stamp: $(BUILD_DIR)/route.spef $(BUILD_DIR)/route.odb scripts/time_corner.tcl flow/setup.tcl \
                                $(SDC_FILES) $(TIMER_HOOKS) FORCE
	$(call stamp,$(GRADE_SETTINGS) $(LAYOUT))

$(ROUTE_BOUND_FILES) &: $(BUILD_DIR)/route_bound.stamp
	$(call time_bound,$(BUILD_DIR)/route.odb,$(BUILD_DIR)/route.spef,$(BUILD_DIR)/route_bound)

$(BUILD_DIR)/final.stamp: $(BUILD_DIR)/route.odb $(BUILD_DIR)/route.spef $(BUILD_DIR)/route_timing/summary.txt $(ROUTE_BOUND_FILES) \
                          flow/setup.tcl flow/finish.tcl flow/bound_hold.tcl flow/bound_setup.tcl $(SDC_FILES) $(LAYOUT_HOOKS) \
                          $(LAYOUT_KIT_FILES) $(PIN_REFERENCE) FORCE
	$(call stamp,$(GRADE_SETTINGS) $(LAYOUT) $(BOUND_SETUP_PS))

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/final.stamp
	$(if $(BOUND_SETUP_PS),FINISH_BOUND_SETUP_PS=$(BOUND_SETUP_PS)) FINISH_TIMING=$(BUILD_DIR)/route_timing FINISH_SPEF=$(BUILD_DIR)/route.spef FINISH_BOUND=$(BUILD_DIR)/route_bound \
	    $(LAYOUT) -log $(BUILD_DIR)/final.log flow/finish.tcl

# The GDS merge is KLayout's, on the final DEF.
$(BUILD_DIR)/gds.stamp: $(BUILD_DIR)/final.odb flow/gds.py FORCE
	$(call stamp,$(GRADE_SETTINGS) klayout)

$(BUILD_DIR)/dcu.gds: $(BUILD_DIR)/gds.stamp
	klayout -zz -r flow/gds.py -rd in_def=$(BUILD_DIR)/final.def -rd out_gds=$@

# KIT-UPDATE ECO
# The late kit update's ECO runs on the 1.35 GHz grade's frozen routed database with the updated
# kit. It never reruns synthesis, placement or the clock tree. The frozen layout is first extracted
# with the updated rules and timed, and the ECO repairs what that timing shows and pads the hold
# endpoints that go negative under the crosstalk bound. Its own layout is then extracted and timed
# the same way. Every session of the ECO and of its checks takes the updated kit.
ECO_KIT   := LAYER_RC=$(UPDATED_RC)
ECO_HOOKS := tools/eco_hooks.tcl
export ECO_DIR ECO_HOOKS

$(ECO_DIR)/before.stamp: $(BUILD_DIR)/final.odb $(KIT_FILES) scripts/time_corner.tcl flow/setup.tcl FORCE
	$(call stamp,$(GRADE_SETTINGS) openroad)

$(ECO_DIR)/before.spef: $(ECO_DIR)/before.stamp
	@mkdir -p $(ECO_DIR)
	$(call extract_layout,$(BUILD_DIR)/final.def,$(UPDATED_RULES),$(UPDATED_RC),$@)

$(ECO_DIR)/before_timing.stamp: $(ECO_DIR)/before.spef $(BUILD_DIR)/final.odb scripts/time_corner.tcl scripts/flow_timing.py \
                                flow/setup.tcl $(SDC_FILES) $(TIMER_HOOKS) $(KIT_FILES) FORCE
	$(call stamp,$(GRADE_SETTINGS) $(LAYOUT))

$(ECO_DIR)/before/summary.txt: $(ECO_DIR)/before_timing.stamp
	$(call time_layout,$(BUILD_DIR)/final.odb,$(ECO_DIR)/before.spef,$(ECO_DIR)/before,"Frozen layout with the updated rules",--report-only,$(ECO_KIT))

ECO_BOUND_FILES := $(ECO_DIR)/before_bound/func_FF/endpoints.tsv $(ECO_DIR)/before_bound/shift_FF/endpoints.tsv

$(ECO_DIR)/before_bound.stamp: $(ECO_DIR)/before.spef $(BUILD_DIR)/final.odb scripts/time_corner.tcl flow/setup.tcl \
                               $(SDC_FILES) $(TIMER_HOOKS) $(KIT_FILES) FORCE
	$(call stamp,$(GRADE_SETTINGS) $(LAYOUT))

$(ECO_BOUND_FILES) &: $(ECO_DIR)/before_bound.stamp
	$(call time_bound,$(BUILD_DIR)/final.odb,$(ECO_DIR)/before.spef,$(ECO_DIR)/before_bound,$(ECO_KIT))

# The clock balance picks the clock buffers that take their SLVT twins in the ECO, from the frozen
# layout timed at the slow corner with the updated rules.
$(ECO_DIR)/clock.stamp: $(BUILD_DIR)/final.odb $(ECO_DIR)/before.spef $(KIT_FILES) flow/setup.tcl flow/eco_clock.tcl \
                        $(SDC_FILES) $(TIMER_HOOKS) FORCE
	$(call stamp,$(GRADE_SETTINGS) $(LAYOUT))

$(ECO_DIR)/clock_swaps.txt: $(ECO_DIR)/clock.stamp
	$(ECO_KIT) $(LAYOUT) -log $(ECO_DIR)/clock.log flow/eco_clock.tcl

$(ECO_DIR)/eco.stamp: $(BUILD_DIR)/final.odb $(ECO_DIR)/before/summary.txt $(ECO_BOUND_FILES) $(ECO_DIR)/clock_swaps.txt \
                      $(KIT_FILES) flow/setup.tcl flow/eco.tcl flow/bound_hold.tcl $(SDC_FILES) $(LAYOUT_HOOKS) $(ECO_HOOKS) \
                      $(TIMER_HOOKS) FORCE
	$(call stamp,$(GRADE_SETTINGS) $(DONT_USE_CELLS) $(LAYOUT))

$(ECO_DIR)/final.odb: $(ECO_DIR)/eco.stamp
	$(ECO_KIT) ECO_TIMING=$(ECO_DIR)/before ECO_BOUND=$(ECO_DIR)/before_bound $(LAYOUT) -log $(ECO_DIR)/eco.log flow/eco.tcl

$(ECO_DIR)/extract.stamp: $(ECO_DIR)/final.odb $(KIT_FILES) scripts/time_corner.tcl flow/setup.tcl FORCE
	$(call stamp,$(GRADE_SETTINGS) openroad)

$(ECO_DIR)/final.spef: $(ECO_DIR)/extract.stamp
	$(call extract_layout,$(ECO_DIR)/final.def,$(UPDATED_RULES),$(UPDATED_RC),$@)

$(ECO_DIR)/timing.stamp: $(ECO_DIR)/final.spef $(ECO_DIR)/final.odb scripts/time_corner.tcl scripts/flow_timing.py \
                         flow/setup.tcl $(SDC_FILES) $(TIMER_HOOKS) $(KIT_FILES) FORCE
	$(call stamp,$(GRADE_SETTINGS) $(LAYOUT))

$(ECO_DIR)/timing/summary.txt: $(ECO_DIR)/timing.stamp
	$(call time_layout,$(ECO_DIR)/final.odb,$(ECO_DIR)/final.spef,$(ECO_DIR)/timing,"ECO layout with the updated rules",,$(ECO_KIT))

$(ECO_DIR)/gds.stamp: $(ECO_DIR)/final.odb flow/gds.py FORCE
	$(call stamp,$(GRADE_SETTINGS) klayout)

$(ECO_DIR)/dcu.gds: $(ECO_DIR)/gds.stamp
	klayout -zz -r flow/gds.py -rd in_def=$(ECO_DIR)/final.def -rd out_gds=$@

# The update's timing change by path class: the frozen layout with the installed rules (make's
# timing) against the updated rules before the ECO, and that against the ECO layout.
eco-timing: $(BUILD_DIR)/timing/summary.txt $(ECO_DIR)/before/summary.txt $(ECO_DIR)/timing/summary.txt
	$(PYTHON) scripts/timing_classes.py --before $(BUILD_DIR)/timing --after $(ECO_DIR)/before \
	    --csv $(ECO_DIR)/update_classes.csv | tee $(ECO_DIR)/update_classes.txt
	$(PYTHON) scripts/timing_classes.py --before $(ECO_DIR)/before --after $(ECO_DIR)/timing \
	    --csv $(ECO_DIR)/eco_classes.csv | tee $(ECO_DIR)/eco_classes.txt

eco: $(ECO_DIR)/final.odb $(ECO_DIR)/final.spef $(ECO_DIR)/timing/summary.txt $(ECO_DIR)/dcu.gds

# HAND-OFF VIEWS
# Views are built for each layout: the hand-off ones are the 1.35 GHz grade's ECO layout and the
# 1.5 GHz grade's layout. Each timing view is written in a session of its own corner, and the shift
# mode's constraints in one of their own. The tool's own header line is dropped, so that the views
# can be compared with the committed copies. A kit's one set of extraction rules gives the same
# parasitics at every corner.
VIEW_CORNERS := slow typical fast
define view_rules
$(1)/views.stamp: $(1)/final.odb $(1)/final.spef $(1)/dcu.gds flow/setup.tcl flow/views.tcl $(SDC_FILES) $(TIMER_HOOKS) $(3) FORCE
	$$(call stamp,$$(GRADE_SETTINGS) $(2) $(VIEW_CORNERS) $$(LAYOUT))

$(1)/views/dcu.lef: $(1)/views.stamp
	@mkdir -p $(1)/views
	for corner in $(VIEW_CORNERS); do \
	    $(2) VIEW_DIR=$(1) VIEW_CORNER=$$$$corner $$(LAYOUT) -log $(1)/views/$$$$corner.log flow/views.tcl; \
	done
	$(2) VIEW_DIR=$(1) VIEW_CORNER=typical VIEW_MODE=shift $$(LAYOUT) -log $(1)/views/shift.log flow/views.tcl
	sed -i '1{/generated-by/d}' $(1)/views/dcu.lef $(1)/views/dcu_*.lib $(1)/views/dcu_*.sdc
	cp $(1)/final.v $(1)/views/dcu.v
	for corner in SS TT FF; do cp $(1)/final.spef $(1)/views/dcu_$$$$corner.spef; done
	cp $(1)/dcu.gds $(1)/views/dcu.gds
endef
$(eval $(call view_rules,$(BUILD_DIR),,$(LAYOUT_KIT_FILES)))
$(eval $(call view_rules,$(ECO_DIR),$(ECO_KIT),$(KIT_FILES)))

# Each grade's hand-off abstracts are committed under views/GRADE.
HANDOFF_DIR := $(if $(filter 1350,$(GRADE)),$(ECO_DIR),$(BUILD_DIR))
VIEW_FILES  := dcu.lef dcu_slow.lib dcu_typical.lib dcu_fast.lib dcu_func.sdc dcu_shift.sdc
views-commit: $(HANDOFF_DIR)/views/dcu.lef
	@mkdir -p views/$(GRADE)
	cp $(addprefix $(HANDOFF_DIR)/views/,$(VIEW_FILES)) views/$(GRADE)/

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
	$(call extract_layout,$(TRUNK_DIR)/final.def,$(RCX_RULES),$(LAYER_RC),$(TRUNK_DIR)/final.spef)
	$(MAKE) --no-print-directory check-skew check-power CHECK_DIR=$(TRUNK_DIR) CHECK_LAYOUT=

# STAGE TIMING
# The worst func setup path of each class at SS after placement and after the tree, on the
# stage's own parasitic estimate.
stage-timing: $(BUILD_DIR)/place.odb $(BUILD_DIR)/cts.odb $(BUILD_DIR)/route_timing/summary.txt $(BUILD_DIR)/timing/summary.txt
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
views: $(BUILD_DIR)/views/dcu.lef $(if $(filter 1350,$(GRADE)),$(ECO_DIR)/views/dcu.lef)
layout: finish gds $(BUILD_DIR)/final.spef $(BUILD_DIR)/timing/summary.txt

# CHECKS
early: $(BUILD_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) -j 4 --early $(BUILD_DIR)/place.def --out build/signoff/$(GRADE_NAME).early

# A check reads the layout in CHECK_DIR, the grade's layout unless named, with the extraction of
# that layout's kit (CHECK_RULES, CHECK_LAYER_RC). It depends on that layout's last stage, or on
# CHECK_LAYOUT where that is given (empty checks the files as they are).
# CHECK_DIR is exported for the checks' scripts, so a value that a make call of another grade left
# in the environment is not taken.
ifneq ($(origin CHECK_DIR),command line)
CHECK_DIR      := $(BUILD_DIR)
endif
CHECK_LAYOUT   ?= $(CHECK_DIR)/final.odb
CHECK_RULES    ?= $(RCX_RULES)
CHECK_LAYER_RC ?= $(LAYER_RC)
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

# The 1.35 GHz grade's frozen layout leaves the ECO room: at least 20 ps of extracted setup slack
# at SS and at most 24% SLVT (the plan's section "Late kit update").
FROZEN_SETUP_MARGIN_PS := 20
FROZEN_MAX_SLVT        := 24
check-margins: $(if $(CHECK_LAYOUT),$(BUILD_DIR)/timing/summary.txt)
	$(PYTHON) scripts/flow_timing.py --dir $(BUILD_DIR)/timing --title "Frozen layout margins" \
	    --out $(BUILD_DIR)/timing/margins.txt --min-setup-ps $(FROZEN_SETUP_MARGIN_PS)
	$(PYTHON) scripts/check_cells.py --def $(BUILD_DIR)/final.def --max-slvt $(FROZEN_MAX_SLVT)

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
	    --rules $(CHECK_RULES) --layer-rc $(CHECK_LAYER_RC) --full-limit-mw $(FULL_LIMIT_MW) \
	    --work $(CHECK_DIR)/power --threads 3

# Power by clock branch, from the activity that check-power left.
power-branches: $(CHECK_LAYOUT)
	@mkdir -p $(CHECK_DIR)/power_branches
	$(PYTHON) scripts/power_branches.py --def $(CHECK_DIR)/final.def --netlist $(CHECK_DIR)/final.v --layer-rc $(CHECK_LAYER_RC) \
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

# A step "target@GRADE" is a make call at that grade.
define run_stream
@passed=0; failed=0; mkdir -p $(2); \
for entry in $(1); do \
    step=$${entry%@*}; grade=$${entry#*@}; name=$$step-$$grade; start=$$(date +%s); \
    if $(MAKE) -j1 --no-print-directory GRADE=$$grade $$step > $(2)/$$name.log 2>&1; then \
        result=PASS; passed=$$((passed + 1)); \
    else \
        result=FAIL; failed=$$((failed + 1)); tail -n 30 $(2)/$$name.log; \
    fi; \
    echo "$$result $$name ($$(( $$(date +%s) - start )) s, log $(2)/$$name.log)"; \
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
# at every edge of both clocks. The design's two later port changes, the stop flag and the start
# marker inside a frame, are carried into the reference as patches, so that they are the only
# differences allowed. LOCKSTEP_RTL and LOCKSTEP_DIR can point it at a changed copy.
LOCKSTEP_DIR         ?= $(BUILD_DIR)/lockstep
LOCKSTEP_RTL         ?= $(RTL_FILES)
LOCKSTEP_COMMIT      := a97eba2
LOCKSTEP_PATCH       := eco/reset_entry.patch
LOCKSTEP_CHANGES     := tests/lockstep/sink_stop.patch tests/lockstep/short_frame_restart.patch
LOCKSTEP_RUNS        := workload:1 stalls:1 stalls:2 stalls:3 config:1 malformed:1 reset_core:1 reset_tel:1 \
                        reset_both:1 reset_both:2 reset_both:3 telemetry:1 idle_beat:1 idle_tel:1 idle_tel:2 idle_tel:3 \
                        idle_reset:1 idle_reset:2 idle_config:1 restart:1
LOCKSTEP_ENTRY_SEEDS := 1 2 3

lockstep:
	@rm -rf $(LOCKSTEP_DIR)/r21 $(LOCKSTEP_DIR)/r30 $(LOCKSTEP_DIR)/*.log
	@mkdir -p $(LOCKSTEP_DIR)
	$(PYTHON) scripts/reference_rtl.py $(LOCKSTEP_DIR)/r21 --commit $(LOCKSTEP_COMMIT) --patch $(LOCKSTEP_PATCH) \
	    $(addprefix --change ,$(LOCKSTEP_CHANGES)) --suffix r21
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

# SINK THAT WAITS FOR TVALID
# The locked bench's sets run with a sink that raises m_axis_tready only while m_axis_tvalid is
# high, at a drop rate in percent of those cycles (run TEST:SEED:DROP). Every run must complete and
# pass the bench's checks and the sink bench's own.
SINK_DIR  := $(BUILD_DIR)/sink
SINK_RUNS := config:1:0 workload:1:0 malformed:1:0 config:1:20 stalls:1:20 malformed:1:20 reset_core:1:20 \
             telemetry:1:20 idle_config:1:20 restart:1:20
sink:
	@mkdir -p $(SINK_DIR)
	printf '%s\n' $(RTL_FILES) models/fakeram7_2048x39.v models/fakeregfile_64x64.v '$(XCHECK_LIBRARY)' \
	    tb/dcu_tb.sv tb/dcu_sink_tb.sv > $(SINK_DIR)/files.f
	@failed=0; for run in $(SINK_RUNS); do \
	    IFS=: read test seed drop <<< "$$run"; log=$(SINK_DIR)/$$test.$$seed.$$drop.log; \
	    $(SINK_SIM) --seed $$seed +test=$$test +seed=$$seed +sink_drop=$$drop +period_ns=$(BENCH_PERIOD_NS) \
	        > $$log 2>&1 || true; \
	    if grep -q 'BENCH FAIL' $$log || [ "$$(tail -n 1 $$log)" != "BENCH PASS" ]; then \
	        failed=$$((failed + 1)); echo "FAIL $$test seed $$seed drop $$drop%: $$(grep -m1 'BENCH FAIL' $$log || tail -n 1 $$log)"; \
	    else echo "PASS $$test seed $$seed drop $$drop%: $$(grep -m1 '^sink: drop' $$log)"; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "SINK FAIL: $$failed of $(words $(SINK_RUNS)) runs failed"; exit 1; fi; \
	echo "SINK PASS: $(words $(SINK_RUNS)) runs with a sink that waits for m_axis_tvalid"

# RESET-ENTRY TESTS
# The reset-entry bench must pass on the RTL and on the netlist at every seed.
RESET_SEEDS := 1 2 3
ENTRY_DIR    = $(CHECK_DIR)/entry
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
# Each layout has its own sign-off configuration: signoff/dcu.toml for the 1.35 GHz grade's frozen
# layout, signoff/dcu_eco.toml for its kit-update ECO and signoff/dcu_1500.toml for the 1.5 GHz
# grade. A sign-off run takes most of the memory, so it is held to four jobs, and at most two run
# side by side. SIGNOFF_ARGS can add --release or --record. The configurations' corners may read
# the updated kit's extraction rules, so the kit comes first.
SIGNOFF_ARGS ?=
SIGNOFF_OUT  ?= build/signoff
signoff-layout: $(BUILD_DIR)/dcu.gds $(BUILD_DIR)/views/dcu.lef $(KIT_FILES)
	signoff run $(SIGNOFF_CONFIG) -j 4 $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/$(GRADE_NAME)

signoff-eco: $(ECO_DIR)/dcu.gds $(ECO_DIR)/views/dcu.lef $(KIT_FILES)
	signoff run signoff/dcu_eco.toml -j 4 $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/dcu_eco

# CI
# The function checks run once, on the 1.35 GHz grade's configuration, since both grades share
# the RTL. The layout checks run on the layout of the grade that CI builds.
ci-function: $(KIT_FILES)
	$(PYTHON) scripts/grade_design.py --period-ns 0.6666 --out designs/dcu_1500.json --check
	signoff run signoff/dcu.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

ci-early: $(BUILD_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) -j 4 --early $(BUILD_DIR)/place.def --out build/signoff/ci-early-$(GRADE)

ci-layout: $(BUILD_DIR)/final.odb $(BUILD_DIR)/dcu.gds
	signoff run $(SIGNOFF_CONFIG) -j 4 --only placement,macros,grid,routing,slack,constrained,sdc,exceptions \
	    --out build/signoff/ci-layout-$(GRADE)

# The sign-off's frozen check stops on an ECO that changed no cell, as the kit-update ECO of
# release 3.2 did (signoff/pending, dcu_eco:frozen), so make check-floorplan-eco stands in for it.
ci-eco: $(ECO_DIR)/final.odb $(ECO_DIR)/dcu.gds
	signoff run signoff/dcu_eco.toml -j 4 --only placement,macros,grid,routing,slack,constrained,sdc,exceptions \
	    --out build/signoff/ci-eco

# CI builds both grades side by side at full size, the ECO after the frozen layout, in three
# streams: the 1.35 GHz grade and its ECO, the 1.5 GHz grade, and the function checks.
CI_STREAM_1350     := layout@1350 eco@1350 ci-early@1350 check-floorplan@1350 check-margins@1350 ci-layouts@1350 \
                      equivalence-eco@1350 check-floorplan-eco@1350 check-cells-eco@1350
CI_STREAM_1500     := layout@1500 ci-early@1500 check-floorplan@1500 ci-layout@1500 equivalence@1500 check-cells@1500 \
                      check-spares@1500 check-pins@1500
CI_STREAM_FUNCTION := ci-function@1350 xcheck@1350 gate-idle@1350 lockstep@1350 reset-entry@1350 column-check@1350 \
                      sink@1350

# The 1.35 GHz grade's two layouts are checked by the sign-off side by side.
ci-layouts:
	$(MAKE) --no-print-directory -j 2 ci-layout ci-eco

ci-stream-1350:
	$(call run_stream,$(CI_STREAM_1350),build/ci)

ci-stream-1500:
	$(call run_stream,$(CI_STREAM_1500),build/ci)

ci-stream-function:
	$(call run_stream,$(CI_STREAM_FUNCTION),build/ci)

ci:
	$(call run_steps,kit,build/ci)
	@status=0; \
	$(MAKE) --no-print-directory -j 3 -k ci-stream-1350 ci-stream-1500 ci-stream-function 2>&1 | tee build/ci/streams.log \
	    || status=1; \
	echo "CI: $$(grep -c '^PASS ' build/ci/streams.log) steps passed, $$(grep -c '^FAIL ' build/ci/streams.log) failed"; \
	exit $$status

# OWN CHECKS
# Each layout's own checks. CHECK_NAME names its sign-off run, for the agreement of timing.
CHECK_NAME ?= $(GRADE_NAME)
LAYOUT_CHECKS := check-floorplan check-skew check-cells check-spares check-pins check-scan check-power power-branches \
                 equivalence reset-entry-netlist crosstalk
ECO_CHECKS    := $(addsuffix -eco,$(LAYOUT_CHECKS) agreement path-compare)
$(ECO_CHECKS): %-eco:
	$(MAKE) --no-print-directory $* GRADE=1350 CHECK_DIR=$(ECO_DIR) CHECK_NAME=dcu_eco CHECK_RULES=$(UPDATED_RULES) \
	    CHECK_LAYER_RC=$(UPDATED_RC)

# The flow's own timing of the layout is held to the sign-off's, mode by mode and corner by corner,
# and endpoint by endpoint between registers and memories. Paths from and to ports are listed
# apart (runs/extraction.rst).
AGREEMENT_PS ?= 2.0
SIGNOFF_OUT  ?= build/signoff
# Both comparisons run, so that the endpoint list that make path-compare reads is written even
# where the first fails; the target fails after the last.
agreement:
	@status=0; \
	rm -f $(CHECK_DIR)/timing/endpoint_gaps.tsv; \
	$(PYTHON) scripts/timing_agreement.py --report $(SIGNOFF_OUT)/$(CHECK_NAME)/report.json --flow $(CHECK_DIR)/timing \
	    --limit-ps $(AGREEMENT_PS) | tee $(CHECK_DIR)/timing/agreement.txt || status=1; \
	$(PYTHON) scripts/endpoint_gaps.py --flow $(CHECK_DIR)/timing --signoff $(SIGNOFF_OUT)/$(CHECK_NAME)/timing \
	    --worst $(CHECK_DIR)/timing/endpoint_gaps.tsv --limit-ps $(AGREEMENT_PS) | tee $(CHECK_DIR)/timing/endpoint_gaps.txt \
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
	@out=$(COMPARE_DIR)/$(CHECK_NAME); rm -rf $$out; mkdir -p $$out; \
	script=$(SIGNOFF_OUT)/$(CHECK_NAME)/timing/func/SS/sta.tcl; \
	for file in $(CHECK_DIR)/timing/func_SS/endpoints.tsv $(CHECK_DIR)/timing/endpoint_gaps.tsv $$script; do \
	    test -s $$file || { echo "PATH COMPARE FAIL: $$file is missing"; exit 1; }; done; \
	{ awk -F'\t' '$$1 == "setup" { print "setup", $$3; exit }' $(CHECK_DIR)/timing/func_SS/endpoints.tsv; \
	  awk -F'\t' '$$1 == "func" && $$2 == "SS" && $$3 == "hold" && $$4 == "inside" { print "hold", $$6; exit }' \
	      $(CHECK_DIR)/timing/endpoint_gaps.tsv; \
	  awk -F'\t' '$$1 == "func" && $$2 == "SS" && $$4 == "ports" { print $$3, $$6; exit }' \
	      $(CHECK_DIR)/timing/endpoint_gaps.tsv; \
	  if [ -n "$(PATH_ENDPOINTS_EXTRA)" ]; then cat $(PATH_ENDPOINTS_EXTRA); fi; } > $$out/endpoints.txt; \
	test $$(wc -l < $$out/endpoints.txt) -ge 3 || { echo "PATH COMPARE FAIL: fewer than three endpoints"; exit 1; }; \
	for joint in 1 0; do \
	    reading=$$([ $$joint = 1 ] && echo joint || echo apart); \
	    PATH_SESSION=flow PATH_OUT=$$out/$$reading PATH_ENDPOINTS=$$out/endpoints.txt TIME_JOINT_INPUTS=$$joint \
	        TIME_DB=$(CHECK_DIR)/final.odb TIME_SPEF=$(CHECK_DIR)/final.spef TIME_SDC=constraints/dcu_func.sdc TIME_CORNER=SS \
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
XTALK_DIR = build/crosstalk/$(CHECK_NAME)
crosstalk: $(CHECK_DIR)/timing/summary.txt
	@for run in SS:2 FF:0; do \
	    IFS=: read corner factor <<< "$$run"; \
	    for mode in func shift; do \
	        out=$(XTALK_DIR)/$${mode}_$$corner; rm -rf $$out; mkdir -p $$out; \
	        TIME_DB=$(CHECK_DIR)/final.odb TIME_SPEF=$(CHECK_DIR)/final.spef TIME_SDC=constraints/dcu_$$mode.sdc \
	            TIME_CORNER=$$corner TIME_OUT=$$out TIME_COUPLING=$$factor \
	            $(LAYOUT) scripts/time_corner.tcl > $$out/session.log 2>&1 & \
	    done; \
	    wait; \
	    for mode in func shift; do \
	        grep -q '^TIME DONE' $(XTALK_DIR)/$${mode}_$$corner/session.log \
	            || { tail -n 5 $(XTALK_DIR)/$${mode}_$$corner/session.log; exit 1; }; \
	    done; \
	done
	$(PYTHON) scripts/crosstalk_bound.py --bound $(XTALK_DIR) --layout $(CHECK_DIR) --rules $(BUILD_DIR)/reports/route_rules.txt \
	    --report-only | tee $(XTALK_DIR)/summary.txt

# WHOLE RUN
# make signoff builds the three layouts, two grades side by side, then signs each off with every
# own check. Three streams run at once after the layouts: the 1.5 GHz grade's sign-off and then
# the ECO's, the frozen layout's sign-off and the agreement of timing, and the own checks. Each
# step is a make call with a log of its own, and the run fails on any failed step.
GRADE_STEPS_1350 := layout stage-timing track-use eco eco-timing views
GRADE_STEPS_1500 := layout stage-timing track-use views
# A grade's steps run one after the other, since make -j would start them side by side.
layouts-1350 layouts-1500: layouts-%:
	for step in $(GRADE_STEPS_$*); do $(MAKE) -j1 --no-print-directory GRADE=$* $$step || exit 1; done

layouts:
	$(MAKE) --no-print-directory -j 2 layouts-1350 layouts-1500

STREAM_SIGNOFF_A := signoff-layout@1500 signoff-eco@1350 agreement@1500 agreement-eco@1350 path-compare@1500 path-compare-eco@1350
STREAM_SIGNOFF_B := signoff-layout@1350 agreement@1350 path-compare@1350
STREAM_CHECKS    := $(addsuffix @1500,$(LAYOUT_CHECKS)) check-margins@1350 $(addsuffix @1350,$(LAYOUT_CHECKS)) \
                    $(addsuffix @1350,$(addsuffix -eco,$(LAYOUT_CHECKS))) \
                    xcheck@1350 gate-idle@1350 lockstep@1350 reset-entry@1350 column-check@1350 sink@1350


stream-signoff-a:
	$(call run_stream,$(STREAM_SIGNOFF_A),build/steps)

stream-signoff-b:
	$(call run_stream,$(STREAM_SIGNOFF_B),build/steps)

stream-checks:
	$(call run_stream,$(STREAM_CHECKS),build/steps)

signoff:
	$(call run_steps,kit layouts,build/steps)
	@status=0; \
	$(MAKE) --no-print-directory -j 3 -k stream-signoff-a stream-signoff-b stream-checks 2>&1 | tee build/steps/streams.log \
	    || status=1; \
	echo "steps: $$(grep -c '^PASS ' build/steps/streams.log) passed, $$(grep -c '^FAIL ' build/steps/streams.log) failed after the layouts"; \
	exit $$status

# PICTURE
IMAGE_PNG ?= runs/layout_$(GRADE).png
image: $(CHECK_LAYOUT)
	IMAGE_DEF=$(CHECK_DIR)/final.def IMAGE_PNG=$(IMAGE_PNG) IMAGE_WIDTH=640 \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/image.tcl

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD_DIR) $(if $(filter 1350,$(GRADE)),$(ECO_DIR))
