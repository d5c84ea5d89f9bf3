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
.PHONY: FORCE reset-rtl reset-eco reset-eco-gds synth unit-cells kit kit-trial eco-timing eco eco-gds trunk-trial views-commit floorplan pdn place cts route finish gds views layout signoff signoff-frozen signoff-eco signoff-reset signoff-all agreement path-compare crosstalk early check-floorplan \
        check-skew check-cells check-spares check-frozen track-use check-scan check-power power-branches xcheck equivalence gate-idle lockstep \
        reset-entry reset-entry-run reset-entry-netlist lockstep-reset \
        $(ECO_CHECKS) $(RESET_CHECKS) ci ci-function ci-early ci-layout image versions clean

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

# LAYOUT STAGES
$(BUILD_DIR)/floorplan.stamp: $(BUILD_DIR)/dcu.v flow/setup.tcl flow/floorplan.tcl flow/scan.tcl $(SDC_FILES) FORCE
	$(call stamp,$(DONT_USE_CELLS) $(LAYOUT))

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.stamp
	$(LAYOUT) -log $(BUILD_DIR)/floorplan.log flow/floorplan.tcl

$(BUILD_DIR)/pdn.stamp: $(BUILD_DIR)/floorplan.odb flow/setup.tcl flow/pdn.tcl FORCE
	$(call stamp,$(LAYOUT))

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/pdn.stamp
	$(LAYOUT) -log $(BUILD_DIR)/pdn.log flow/pdn.tcl

$(BUILD_DIR)/place.stamp: $(BUILD_DIR)/pdn.odb flow/setup.tcl flow/place.tcl flow/scan.tcl flow/spares.tcl $(SDC_FILES) FORCE
	$(call stamp,$(LAYOUT))

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/place.stamp
	$(LAYOUT) -log $(BUILD_DIR)/place.log flow/place.tcl

$(BUILD_DIR)/cts.stamp: $(BUILD_DIR)/place.odb flow/setup.tcl flow/spares.tcl flow/cts.tcl $(SDC_FILES) $(LAYOUT_HOOKS) FORCE
	$(call stamp,$(LAYOUT))

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.stamp
	$(LAYOUT) -log $(BUILD_DIR)/cts.log flow/cts.tcl

$(BUILD_DIR)/route.stamp: $(BUILD_DIR)/cts.odb flow/setup.tcl flow/route.tcl $(SDC_FILES) FORCE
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

$(BUILD_DIR)/extract.stamp: $(BUILD_DIR)/final.odb scripts/time_corner.tcl flow/setup.tcl FORCE
	$(call stamp,openroad $(PLATFORM_DIR))

$(BUILD_DIR)/final.spef: $(BUILD_DIR)/extract.stamp
	$(call extract_layout,$(BUILD_DIR)/final.def,$(PLATFORM_DIR),$@)

$(BUILD_DIR)/timing.stamp: $(BUILD_DIR)/final.spef $(BUILD_DIR)/final.odb scripts/time_corner.tcl scripts/flow_timing.py \
                           flow/setup.tcl $(SDC_FILES) $(TIMER_HOOKS) FORCE
	$(call stamp,$(LAYOUT))

$(BUILD_DIR)/timing/summary.txt: $(BUILD_DIR)/timing.stamp
	$(call time_layout,$(BUILD_DIR)/final.odb,$(BUILD_DIR)/final.spef,$(BUILD_DIR)/timing,"Frozen layout")

# The routed layout is extracted and timed before the last stage, which pads the hold endpoints
# that extraction reads under the margin.
$(BUILD_DIR)/route_extract.stamp: $(BUILD_DIR)/route.odb scripts/time_corner.tcl flow/setup.tcl FORCE
	$(call stamp,openroad $(PLATFORM_DIR))

$(BUILD_DIR)/route.spef: $(BUILD_DIR)/route_extract.stamp
	$(call extract_layout,$(BUILD_DIR)/route.def,$(PLATFORM_DIR),$@)

$(BUILD_DIR)/route_timing.stamp: $(BUILD_DIR)/route.spef $(BUILD_DIR)/route.odb scripts/time_corner.tcl scripts/flow_timing.py \
                                 flow/setup.tcl $(SDC_FILES) $(TIMER_HOOKS) FORCE
	$(call stamp,$(LAYOUT))

$(BUILD_DIR)/route_timing/summary.txt: $(BUILD_DIR)/route_timing.stamp
	$(call time_layout,$(BUILD_DIR)/route.odb,$(BUILD_DIR)/route.spef,$(BUILD_DIR)/route_timing,"Routed layout before the last stage",--report-only)

$(BUILD_DIR)/final.stamp: $(BUILD_DIR)/route.odb $(BUILD_DIR)/route.spef $(BUILD_DIR)/route_timing/summary.txt flow/setup.tcl \
                          flow/finish.tcl $(SDC_FILES) $(LAYOUT_HOOKS) FORCE
	$(call stamp,$(LAYOUT))

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/final.stamp
	FINISH_TIMING=$(BUILD_DIR)/route_timing FINISH_SPEF=$(BUILD_DIR)/route.spef $(LAYOUT) -log $(BUILD_DIR)/final.log flow/finish.tcl

# The GDS merge is KLayout's, on the final DEF.
$(BUILD_DIR)/gds.stamp: $(BUILD_DIR)/final.odb flow/gds.py FORCE
	$(call stamp,klayout)

$(BUILD_DIR)/dcu.gds: $(BUILD_DIR)/gds.stamp
	klayout -zz -r flow/gds.py -rd in_def=$(BUILD_DIR)/final.def -rd out_gds=$@

# KIT UPDATE
# The late kit update is a changed copy of the installed kit under build/kit, made at build time
# and compared with the installed one figure by figure.
KIT_DIR := build/kit

KIT_FILES := $(addprefix $(KIT_DIR)/,rcx_patterns.rules setRC.tcl banned.txt manifest.txt)

# The copy is written afresh each time, and a file is rewritten only when its content changes.
$(KIT_FILES) &: scripts/kit_update.py scripts/check_kit_update.py FORCE
	$(PYTHON) scripts/kit_update.py --out $(KIT_DIR)
	$(PYTHON) scripts/check_kit_update.py --kit $(KIT_DIR)

kit: $(KIT_FILES)

# KIT TRIAL
# The frozen layout is timed unrepaired with the installed and the updated extraction rules. The
# sign-off extracts with OpenRCX, so the trial extracts with it as well as with the layout tool.
# The layout is not a prerequisite, because a changed stage input would rebuild it.
TRIAL_DIR := build/trial
kit-trial: kit
	@for file in $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def; do \
	    test -s $$file || { echo "KIT TRIAL FAIL: $$file is missing"; exit 1; }; done
	@mkdir -p $(TRIAL_DIR)
	for rules in installed updated; do \
	    if [ $$rules = installed ]; then kit=$(PLATFORM_DIR); else kit=$(KIT_DIR); fi; \
	    TIME_DB=$(BUILD_DIR)/final.odb TIME_RULES=$$kit/rcx_patterns.rules TIME_LAYER_RC=$$kit/setRC.tcl \
	        TIME_SPEF=$(TRIAL_DIR)/layout_$$rules.spef $(LAYOUT) scripts/time_corner.tcl > $(TRIAL_DIR)/layout_$$rules.log 2>&1 \
	        || { tail -n 5 $(TRIAL_DIR)/layout_$$rules.log; exit 1; }; \
	    TIME_DEF=$(BUILD_DIR)/final.def TIME_RULES=$$kit/rcx_patterns.rules TIME_LAYER_RC=$$kit/setRC.tcl \
	        TIME_SPEF=$(TRIAL_DIR)/openrcx_$$rules.spef openroad -no_splash -exit scripts/time_corner.tcl \
	        > $(TRIAL_DIR)/openrcx_$$rules.log 2>&1 || { tail -n 5 $(TRIAL_DIR)/openrcx_$$rules.log; exit 1; }; \
	done
	for extraction in layout openrcx; do for rules in installed updated; do for mode in func shift; do for corner in SS TT FF; do \
	    out=$(TRIAL_DIR)/$$extraction/$$rules/$${mode}_$$corner; mkdir -p $$out; \
	    TIME_DB=$(BUILD_DIR)/final.odb TIME_SPEF=$(TRIAL_DIR)/$${extraction}_$$rules.spef TIME_SDC=constraints/dcu_$$mode.sdc \
	        TIME_CORNER=$$corner TIME_OUT=$$out $(LAYOUT) scripts/time_corner.tcl > $$out/session.log 2>&1 \
	        || { tail -n 5 $$out/session.log; exit 1; }; \
	done; done; done; done
	for extraction in layout openrcx; do \
	    $(PYTHON) scripts/timing_classes.py --before $(TRIAL_DIR)/$$extraction/installed --after $(TRIAL_DIR)/$$extraction/updated \
	        --csv $(TRIAL_DIR)/$$extraction/classes.csv | tee $(TRIAL_DIR)/$$extraction/classes.txt; \
	done

# ECO
# The late kit update's ECO runs on the frozen routed database with the kit under build/kit. It
# never reruns synthesis, placement or the clock trees. The frozen layout is first extracted with
# the updated rules and timed, and the ECO repairs what that timing shows, and pads the hold
# endpoints that go negative under the crosstalk bound. Its own layout is then extracted and
# timed the same way.
ECO_DIR := build/eco
export ECO_DIR KIT_DIR

$(ECO_DIR)/before.stamp: $(BUILD_DIR)/final.odb $(KIT_FILES) scripts/time_corner.tcl flow/setup.tcl FORCE
	$(call stamp,openroad)

$(ECO_DIR)/before.spef: $(ECO_DIR)/before.stamp
	@mkdir -p $(ECO_DIR)
	$(call extract_layout,$(BUILD_DIR)/final.def,$(KIT_DIR),$@)

$(ECO_DIR)/before_timing.stamp: $(ECO_DIR)/before.spef $(BUILD_DIR)/final.odb scripts/time_corner.tcl scripts/flow_timing.py \
                                flow/setup.tcl $(SDC_FILES) $(TIMER_HOOKS) FORCE
	$(call stamp,$(LAYOUT))

$(ECO_DIR)/before/summary.txt: $(ECO_DIR)/before_timing.stamp
	$(call time_layout,$(BUILD_DIR)/final.odb,$(ECO_DIR)/before.spef,$(ECO_DIR)/before,"Frozen layout with the updated rules",--report-only)

# The crosstalk bound's hold reading of the frozen layout at the updated rules: the fast corner
# with the coupling capacitances left out (make crosstalk), one mode a session. The ECO pads the
# endpoints that go negative under it.
ECO_BOUND_FILES := $(ECO_DIR)/before_bound/func_FF/endpoints.tsv $(ECO_DIR)/before_bound/shift_FF/endpoints.tsv

$(ECO_DIR)/before_bound.stamp: $(ECO_DIR)/before.spef $(BUILD_DIR)/final.odb scripts/time_corner.tcl flow/setup.tcl \
                               $(SDC_FILES) $(TIMER_HOOKS) FORCE
	$(call stamp,$(LAYOUT))

$(ECO_BOUND_FILES) &: $(ECO_DIR)/before_bound.stamp
	for mode in func shift; do \
	    out=$(ECO_DIR)/before_bound/$${mode}_FF; rm -rf $$out; mkdir -p $$out; \
	    TIME_DB=$(BUILD_DIR)/final.odb TIME_SPEF=$(ECO_DIR)/before.spef TIME_SDC=constraints/dcu_$$mode.sdc \
	        TIME_CORNER=FF TIME_OUT=$$out TIME_COUPLING=0 $(LAYOUT) scripts/time_corner.tcl > $$out/session.log 2>&1 & \
	done; \
	wait; \
	for mode in func shift; do \
	    grep -q '^TIME DONE' $(ECO_DIR)/before_bound/$${mode}_FF/session.log \
	        || { tail -n 5 $(ECO_DIR)/before_bound/$${mode}_FF/session.log; exit 1; }; \
	done

$(ECO_DIR)/eco.stamp: $(BUILD_DIR)/final.odb $(ECO_DIR)/before/summary.txt $(ECO_BOUND_FILES) $(KIT_FILES) flow/setup.tcl \
                      flow/eco.tcl $(SDC_FILES) $(LAYOUT_HOOKS) $(TIMER_HOOKS) FORCE
	$(call stamp,$(DONT_USE_CELLS) $(LAYOUT))

$(ECO_DIR)/final.odb: $(ECO_DIR)/eco.stamp
	ECO_TIMING=$(ECO_DIR)/before ECO_BOUND=$(ECO_DIR)/before_bound $(LAYOUT) -log $(ECO_DIR)/eco.log flow/eco.tcl

$(ECO_DIR)/extract.stamp: $(ECO_DIR)/final.odb $(KIT_FILES) scripts/time_corner.tcl flow/setup.tcl FORCE
	$(call stamp,openroad)

$(ECO_DIR)/final.spef: $(ECO_DIR)/extract.stamp
	$(call extract_layout,$(ECO_DIR)/final.def,$(KIT_DIR),$@)

$(ECO_DIR)/timing.stamp: $(ECO_DIR)/final.spef $(ECO_DIR)/final.odb scripts/time_corner.tcl scripts/flow_timing.py \
                         flow/setup.tcl $(SDC_FILES) $(TIMER_HOOKS) FORCE
	$(call stamp,$(LAYOUT))

$(ECO_DIR)/timing/summary.txt: $(ECO_DIR)/timing.stamp
	$(call time_layout,$(ECO_DIR)/final.odb,$(ECO_DIR)/final.spef,$(ECO_DIR)/timing,"ECO layout with the updated rules")

$(ECO_DIR)/gds.stamp: $(ECO_DIR)/final.odb flow/gds.py FORCE
	$(call stamp,klayout)

$(ECO_DIR)/dcu.gds: $(ECO_DIR)/gds.stamp
	klayout -zz -r flow/gds.py -rd in_def=$(ECO_DIR)/final.def -rd out_gds=$@

# The ECO's timing by path class: the frozen layout with the installed rules (make's timing),
# with the updated rules before the ECO, and the ECO layout.
eco-timing: $(BUILD_DIR)/timing/summary.txt $(ECO_DIR)/before/summary.txt $(ECO_DIR)/timing/summary.txt
	$(PYTHON) scripts/timing_classes.py --before $(BUILD_DIR)/timing --after $(ECO_DIR)/before \
	    --csv $(ECO_DIR)/update_classes.csv | tee $(ECO_DIR)/update_classes.txt
	$(PYTHON) scripts/timing_classes.py --before $(ECO_DIR)/before --after $(ECO_DIR)/timing \
	    --csv $(ECO_DIR)/eco_classes.csv | tee $(ECO_DIR)/eco_classes.txt

eco: $(ECO_DIR)/final.odb $(ECO_DIR)/final.spef $(ECO_DIR)/timing/summary.txt
eco-gds: $(ECO_DIR)/dcu.gds

# RESET-ENTRY ECO
# The reset-entry fix is a functional ECO on the kit-updated database, in metal only, on spare
# cells. Its RTL change is a patch that is applied to a copy of the RTL under RESET_SRC, and the
# copy is synthesized for equivalence and sign-off. The frozen RTL stays as it is.
RESET_DIR := build/reset_eco
RESET_SRC := $(RESET_DIR)/src
RESET_RTL := $(addprefix $(RESET_SRC)/,$(RTL_FILES))
RESET_PATCH := eco/reset_entry.patch

$(RESET_DIR)/src.stamp: design.json $(RTL_FILES) $(RESET_PATCH) FORCE
	$(call stamp)

$(RESET_RTL) $(RESET_SRC)/design.json &: $(RESET_DIR)/src.stamp
	rm -rf $(RESET_SRC)
	mkdir -p $(RESET_SRC)
	cp --parents $(RTL_FILES) $(RESET_SRC)
	patch -s -d $(RESET_SRC) -p1 < $(RESET_PATCH)
	$(PYTHON) -c 'import json, sys; design = json.load(open("design.json")); \
	    design["files"] = [sys.argv[1] + "/" + f if f.startswith("rtl/") else f for f in design["files"]]; \
	    json.dump(design, open(sys.argv[2], "w"), indent=2)' $(RESET_SRC) $(RESET_SRC)/design.json

reset-rtl: $(RESET_SRC)/design.json

$(RESET_DIR)/synth.stamp: $(RESET_RTL) $(SDC_FILES) tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(DONT_USE_CELLS) $(SYNTH_DONT_USE_CELLS) $(CLOCK_GATE_CELL) $(SYNTH))

$(RESET_DIR)/dcu.v: $(RESET_DIR)/synth.stamp
	@mkdir -p $(RESET_DIR)/synth
	SYNTH_DIR=$(RESET_DIR)/synth SYNTH_SDC=$(FLOW_SDC) RTL_FILES="$(RESET_RTL)" $(SYNTH) > $(RESET_DIR)/synth/synth.log 2>&1 \
	    || { tail -n 20 $(RESET_DIR)/synth/synth.log; exit 1; }
	cp $(RESET_DIR)/synth/dcu.v $@

# The ECO reconnects spares on the kit-updated layout and routes the changed nets again.
$(RESET_DIR)/eco.stamp: $(ECO_DIR)/final.odb $(KIT_FILES) flow/setup.tcl flow/reset_eco.tcl FORCE
	$(call stamp,$(LAYOUT))

$(RESET_DIR)/final.odb: $(RESET_DIR)/eco.stamp
	RESET_ECO_START=$(ECO_DIR)/final.odb RESET_ECO_DIR=$(RESET_DIR) $(LAYOUT) -log $(RESET_DIR)/eco.log flow/reset_eco.tcl

$(RESET_DIR)/extract.stamp: $(RESET_DIR)/final.odb $(KIT_FILES) scripts/time_corner.tcl flow/setup.tcl FORCE
	$(call stamp,openroad)

$(RESET_DIR)/final.spef: $(RESET_DIR)/extract.stamp
	$(call extract_layout,$(RESET_DIR)/final.def,$(KIT_DIR),$@)

# The new path from the reset tree to the ready register is reported at every corner.
RESET_PATH := TIME_FROM='u_reset_core.tree1$$_DFF_P_/CLK' TIME_TO='u_ingress.tready$$_DFF_P_/D'

$(RESET_DIR)/timing.stamp: $(RESET_DIR)/final.spef $(RESET_DIR)/final.odb scripts/time_corner.tcl scripts/flow_timing.py \
                           flow/setup.tcl $(SDC_FILES) $(TIMER_HOOKS) FORCE
	$(call stamp,$(LAYOUT))

$(RESET_DIR)/timing/summary.txt: $(RESET_DIR)/timing.stamp
	$(call time_layout,$(RESET_DIR)/final.odb,$(RESET_DIR)/final.spef,$(RESET_DIR)/timing,"Reset-entry ECO layout with the updated rules",,$(RESET_PATH))

$(RESET_DIR)/gds.stamp: $(RESET_DIR)/final.odb flow/gds.py FORCE
	$(call stamp,klayout)

$(RESET_DIR)/dcu.gds: $(RESET_DIR)/gds.stamp
	klayout -zz -r flow/gds.py -rd in_def=$(RESET_DIR)/final.def -rd out_gds=$@

reset-eco: $(RESET_DIR)/final.odb $(RESET_DIR)/final.spef $(RESET_DIR)/timing/summary.txt $(RESET_DIR)/dcu.v
reset-eco-gds: $(RESET_DIR)/dcu.gds

# HAND-OFF VIEWS
# Views are built for the frozen layout and for the ECO layout, the hand-off. Each timing view is
# written in a session of its own corner, and the shift mode's constraints in one of their own.
# The tool's own header line is dropped, so that the views can be compared with the committed
# copies. The kit's one set of extraction rules gives the same parasitics at every corner.
VIEW_CORNERS := slow typical fast
define view_rules
$(1)/views.stamp: $(1)/final.odb $(1)/final.spef $(1)/dcu.gds flow/setup.tcl flow/views.tcl $(SDC_FILES) $(TIMER_HOOKS) FORCE
	$$(call stamp,$(VIEW_CORNERS) $$(LAYOUT))

$(1)/views/dcu.lef: $(1)/views.stamp
	@mkdir -p $(1)/views
	for corner in $(VIEW_CORNERS); do \
	    VIEW_DIR=$(1) VIEW_CORNER=$$$$corner $$(LAYOUT) -log $(1)/views/$$$$corner.log flow/views.tcl; \
	done
	VIEW_DIR=$(1) VIEW_CORNER=typical VIEW_MODE=shift $$(LAYOUT) -log $(1)/views/shift.log flow/views.tcl
	sed -i '1{/generated-by/d}' $(1)/views/dcu.lef $(1)/views/dcu_*.lib $(1)/views/dcu_*.sdc
	cp $(1)/final.v $(1)/views/dcu.v
	for corner in SS TT FF; do cp $(1)/final.spef $(1)/views/dcu_$$$$corner.spef; done
	cp $(1)/dcu.gds $(1)/views/dcu.gds
endef
$(eval $(call view_rules,$(BUILD_DIR)))
$(eval $(call view_rules,$(ECO_DIR)))
$(eval $(call view_rules,$(RESET_DIR)))

# The committed abstracts are those of the hand-off, the reset-entry ECO, with the kit-update ECO's
# under views/kit_update and the frozen layout's under views/frozen.
VIEW_FILES := dcu.lef dcu_slow.lib dcu_typical.lib dcu_fast.lib dcu_func.sdc dcu_shift.sdc
views-commit: $(BUILD_DIR)/views/dcu.lef $(ECO_DIR)/views/dcu.lef $(RESET_DIR)/views/dcu.lef
	@mkdir -p views/frozen views/kit_update
	cp $(addprefix $(RESET_DIR)/views/,$(VIEW_FILES)) views/
	cp $(addprefix $(ECO_DIR)/views/,$(VIEW_FILES)) views/kit_update/
	cp $(addprefix $(BUILD_DIR)/views/,$(VIEW_FILES)) views/frozen/

# TRUNK TRIAL
# The planned trunk with the gates at its taps, built on the frozen placement and taken through
# routing and extraction for comparison with the tree of flow/cts.tcl (runs/clock_structure.rst).
TRUNK_DIR := build/trunk
trunk-trial: $(BUILD_DIR)/place.odb
	@mkdir -p $(TRUNK_DIR)
	cp $(BUILD_DIR)/place.odb $(TRUNK_DIR)/place.odb
	BUILD_DIR=$(TRUNK_DIR) $(LAYOUT) -log $(TRUNK_DIR)/cts.log flow/cts_trunk.tcl
	BUILD_DIR=$(TRUNK_DIR) $(LAYOUT) -log $(TRUNK_DIR)/route.log flow/route.tcl
	BUILD_DIR=$(TRUNK_DIR) $(LAYOUT) -log $(TRUNK_DIR)/final.log flow/finish.tcl
	$(call extract_layout,$(TRUNK_DIR)/final.def,$(PLATFORM_DIR),$(TRUNK_DIR)/final.spef)
	$(MAKE) --no-print-directory check-skew check-power CHECK_DIR=$(TRUNK_DIR) CHECK_LAYOUT=

floorplan: $(BUILD_DIR)/pdn.odb
pdn: $(BUILD_DIR)/pdn.odb
place: $(BUILD_DIR)/place.odb
cts: $(BUILD_DIR)/cts.odb
route: $(BUILD_DIR)/route.odb
finish: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/dcu.gds
views: $(BUILD_DIR)/views/dcu.lef $(ECO_DIR)/views/dcu.lef $(RESET_DIR)/views/dcu.lef
layout: finish gds $(BUILD_DIR)/final.spef $(BUILD_DIR)/timing/summary.txt

# CHECKS
early: $(BUILD_DIR)/place.odb
	signoff run signoff/dcu.toml -j 4 --early $(BUILD_DIR)/place.def --out build/signoff/dcu.early

# A check reads the layout in CHECK_DIR, the frozen one unless named. It depends on that layout's
# last stage, or on CHECK_LAYOUT where that is given (empty checks the files as they are).
CHECK_DIR    ?= $(BUILD_DIR)
CHECK_LAYOUT ?= $(CHECK_DIR)/final.odb
export CHECK_DIR

# The frozen design is checked as placed, and a changed layout also against the frozen one.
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

# The spares against the placement that made them. A functional ECO names the spares it took
# (SPARES_TAKEN).
SPARES_TAKEN ?=
check-spares: $(CHECK_LAYOUT)
	$(PYTHON) scripts/check_spares.py --def $(CHECK_DIR)/final.def --report $(BUILD_DIR)/reports/spares.txt \
	    $(if $(SPARES_TAKEN),--taken $(SPARES_TAKEN))

# Track use by routing layer in the band and at the column tables, from the routed DEF.
track-use: $(CHECK_LAYOUT)
	@mkdir -p $(CHECK_DIR)/reports
	openroad -python -no_splash -exit scripts/track_use.py --def $(CHECK_DIR)/route.def \
	    --out $(CHECK_DIR)/reports/track_use.txt

# The chains keep the order stitched in the frozen placement.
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
# The gate bench counts the unit branches' clock edges in the workload's idle window. The
# lockstep bench runs release 1.2's RTL beside the design on every vector set and compares every
# port at every edge.
gate-idle:
	@mkdir -p $(BUILD_DIR)/gate
	printf '%s\n' $(RTL_FILES) models/fakeram7_2048x39.v models/fakeregfile_64x64.v '$(XCHECK_LIBRARY)' \
	    tb/dcu_tb.sv tb/dcu_gate_tb.sv > $(BUILD_DIR)/gate/files.f
	$(GATE_IDLE_SIM) +test=workload > $(BUILD_DIR)/gate/gate.log 2>&1 || { tail -n 20 $(BUILD_DIR)/gate/gate.log; exit 1; }
	@if grep -q FAIL $(BUILD_DIR)/gate/gate.log || ! grep -q '^GATE PASS' $(BUILD_DIR)/gate/gate.log; then \
	    tail -n 20 $(BUILD_DIR)/gate/gate.log; exit 1; fi
	grep -m1 '^GATE PASS' $(BUILD_DIR)/gate/gate.log

LOCKSTEP_RUNS := workload:1 stalls:1 stalls:2 stalls:3 config:1 malformed:1 reset_core:1 reset_tel:1 \
                 reset_both:1 reset_both:2 reset_both:3 telemetry:1 idle_beat:1 idle_tel:1 idle_tel:2 idle_tel:3 \
                 idle_reset:1 idle_reset:2 idle_config:1
lockstep:
	@mkdir -p $(BUILD_DIR)/lockstep
	$(PYTHON) scripts/reference_rtl.py $(BUILD_DIR)/lockstep/r12
	printf '%s\n' $(RTL_FILES) models/fakeram7_2048x39.v models/fakeregfile_64x64.v '$(XCHECK_LIBRARY)' \
	    tb/dcu_tb.sv tb/dcu_lockstep_tb.sv > $(BUILD_DIR)/lockstep/files.f
	@for run in $(LOCKSTEP_RUNS); do \
	    test=$${run%:*}; seed=$${run#*:}; log=$(BUILD_DIR)/lockstep/$$test.$$seed.log; \
	    $(LOCKSTEP_SIM) +test=$$test +seed=$$seed > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	    if grep -q FAIL $$log || ! grep -q '^LOCKSTEP PASS' $$log; then tail -n 20 $$log; exit 1; fi; \
	    echo "$$test seed $$seed: $$(grep -m1 '^LOCKSTEP PASS' $$log)"; \
	done

# RESET-ENTRY TESTS
# The reset-entry bench must fail on the frozen RTL and pass on the patched copy at every seed.
# The ECO's lockstep bench runs release 2.0's RTL beside the patched copy on every vector set.
RESET_SEEDS := 1 2 3
reset-entry: $(RESET_SRC)/design.json
	$(MAKE) --no-print-directory reset-entry-run

# The recipe alone, for a copy of the RTL that a fault has changed in place.
reset-entry-run:
	@mkdir -p $(RESET_DIR)/entry
	printf '%s\n' $(RTL_FILES) models/fakeram7_2048x39.v models/fakeregfile_64x64.v '$(XCHECK_LIBRARY)' \
	    eco/tb/dcu_reset_entry_tb.sv > $(RESET_DIR)/entry/frozen.f
	printf '%s\n' $(RESET_RTL) models/fakeram7_2048x39.v models/fakeregfile_64x64.v '$(XCHECK_LIBRARY)' \
	    eco/tb/dcu_reset_entry_tb.sv > $(RESET_DIR)/entry/patched.f
	@for seed in $(RESET_SEEDS); do \
	    for design in frozen patched; do \
	        log=$(RESET_DIR)/entry/$$design.$$seed.log; \
	        $(RESET_ENTRY_SIM) -f $(RESET_DIR)/entry/$$design.f --seed $$seed --cache $(RESET_DIR)/entry/cache_$$design \
	            +test=reset_entry +seed=$$seed > $$log 2>&1 || true; \
	        if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then result=pass; else result=fail; fi; \
	        echo "seed $$seed, $$design RTL: $$result ($$(grep -m1 'BENCH FAIL' $$log || tail -n 1 $$log))"; \
	        if [ $$design = frozen ] && [ $$result = pass ]; then echo "RESET ENTRY FAIL: the bench passes on the frozen RTL"; exit 1; fi; \
	        if [ $$design = patched ] && [ $$result = fail ]; then tail -n 20 $$log; echo "RESET ENTRY FAIL: the patched RTL fails"; exit 1; fi; \
	    done; \
	done
	@echo "RESET ENTRY PASS: the bench fails on the frozen RTL and passes on the patched copy at seeds $(RESET_SEEDS)"

# The sign-off runs an extra bench for coverage and mutants alone, so the reset-entry bench also
# runs on the netlists here: it must fail on the kit-update ECO and pass on the reset-entry ECO.
reset-entry-netlist: $(ECO_DIR)/final.odb $(RESET_DIR)/final.odb
	$(PYTHON) scripts/sim_cells.py --out $(SIM_CELLS)
	@mkdir -p $(RESET_DIR)/entry_netlist
	@for seed in $(RESET_SEEDS); do \
	    for layout in $(ECO_DIR) $(RESET_DIR); do \
	        name=$$(basename $$layout); log=$(RESET_DIR)/entry_netlist/$$name.$$seed.log; \
	        $(RESET_ENTRY_GATES) $$layout/final.v eco/tb/dcu_reset_entry_tb.sv --seed $$seed \
	            --cache $(RESET_DIR)/entry_netlist/cache_$$name +test=reset_entry +seed=$$seed > $$log 2>&1 || true; \
	        if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then result=pass; else result=fail; fi; \
	        echo "seed $$seed, $$name netlist: $$result ($$(grep -m1 'BENCH FAIL' $$log || tail -n 1 $$log))"; \
	        if [ $$layout = $(ECO_DIR) ] && [ $$result = pass ]; then echo "RESET ENTRY FAIL: the bench passes on $$layout"; exit 1; fi; \
	        if [ $$layout = $(RESET_DIR) ] && [ $$result = fail ]; then tail -n 20 $$log; echo "RESET ENTRY FAIL: $$layout fails"; exit 1; fi; \
	    done; \
	done
	@echo "RESET ENTRY PASS: the bench fails on the kit-update ECO netlist and passes on the reset-entry ECO netlist at seeds $(RESET_SEEDS)"

lockstep-reset: $(RESET_SRC)/design.json
	@mkdir -p $(RESET_DIR)/lockstep
	$(PYTHON) scripts/reference_rtl.py $(RESET_DIR)/lockstep/r20 --commit 0db0ce4 --suffix r20
	printf '%s\n' $(RESET_RTL) models/fakeram7_2048x39.v models/fakeregfile_64x64.v '$(XCHECK_LIBRARY)' \
	    tb/dcu_tb.sv eco/tb/dcu_reset_lockstep_tb.sv > $(RESET_DIR)/lockstep/files.f
	@for run in $(LOCKSTEP_RUNS); do \
	    test=$${run%:*}; seed=$${run#*:}; log=$(RESET_DIR)/lockstep/$$test.$$seed.log; \
	    $(RESET_LOCKSTEP_SIM) +test=$$test +seed=$$seed > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	    if grep -q FAIL $$log || ! grep -q '^LOCKSTEP PASS' $$log; then tail -n 20 $$log; exit 1; fi; \
	    echo "$$test seed $$seed: $$(grep -m1 '^LOCKSTEP PASS' $$log)"; \
	done

# SIGN-OFF
# Sign-off runs take most of the memory, so they are held to four jobs.
ci-function:
	signoff run signoff/dcu.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

ci-early: $(BUILD_DIR)/place.odb
	signoff run signoff/dcu.toml -j 4 --early $(BUILD_DIR)/place.def --out build/signoff/ci-early

ci-layout: $(BUILD_DIR)/final.odb $(BUILD_DIR)/dcu.gds
	signoff run signoff/dcu.toml -j 4 --only placement,macros,grid,routing,slack,constrained,sdc,exceptions \
	    --out build/signoff/ci-layout

ci:
	$(call run_steps,ci-function layout ci-early check-floorplan ci-layout equivalence check-cells check-spares xcheck gate-idle lockstep \
	    reset-entry lockstep-reset,build/ci)

# The frozen layout, the kit-update ECO and the reset-entry ECO are each signed off with every own
# check. SIGNOFF_ARGS can add --release or --record. Two sign-offs at four jobs each take about
# half of the memory, and three side by side ran out of it, so the third runs after the first two.
SIGNOFF_ARGS ?=
signoff-frozen: $(BUILD_DIR)/dcu.gds $(BUILD_DIR)/views/dcu.lef $(KIT_FILES)
	signoff run signoff/dcu.toml -j 4 $(SIGNOFF_ARGS) --out build/signoff/dcu

signoff-eco: $(ECO_DIR)/dcu.gds $(ECO_DIR)/views/dcu.lef $(KIT_FILES)
	signoff run signoff/dcu_eco.toml -j 4 $(SIGNOFF_ARGS) --out build/signoff/dcu_eco

signoff-reset: $(RESET_DIR)/dcu.gds $(RESET_DIR)/views/dcu.lef $(RESET_DIR)/dcu.v $(RESET_SRC)/design.json $(KIT_FILES)
	signoff run signoff/dcu_reset_eco.toml -j 4 $(SIGNOFF_ARGS) --out build/signoff/dcu_reset_eco

FROZEN_CHECKS := check-floorplan check-skew check-cells check-spares check-scan check-power power-branches equivalence
ECO_CHECKS    := $(addsuffix -eco,$(FROZEN_CHECKS))
$(ECO_CHECKS): %-eco: $(ECO_DIR)/final.odb
	$(MAKE) --no-print-directory $* CHECK_DIR=$(ECO_DIR)

# The reset-entry ECO is proved equal to the patched copy of the RTL.
RESET_CHECKS := $(addsuffix -reset,$(FROZEN_CHECKS))
$(RESET_CHECKS): %-reset: $(RESET_DIR)/final.odb $(RESET_DIR)/dcu.v
	$(MAKE) --no-print-directory $* CHECK_DIR=$(RESET_DIR) EQCHECK_RTL="$(RESET_RTL)" EQCHECK_STAGES=$(RESET_DIR)/synth/stages \
	    SPARES_TAKEN=$(RESET_DIR)/reports/reset_eco_spares.txt

# The ECO layout against the frozen one, cell by cell, net by net and pin by pin. It stood in for
# the sign-off's frozen check at release 1.1, when the ECO changed no cell and that check stopped
# on two equal files; it is kept as a quick look between runs, outside make signoff.
check-frozen: $(if $(CHECK_LAYOUT),$(ECO_DIR)/final.odb)
	$(PYTHON) scripts/check_frozen.py --start $(BUILD_DIR)/final.def --final $(ECO_DIR)/final.def

signoff-all:
	@status=0; \
	$(MAKE) --no-print-directory -j2 --output-sync=target signoff-frozen signoff-eco || status=1; \
	$(MAKE) --no-print-directory signoff-reset || status=1; \
	exit $$status

# The flow's own timing of each layout is held to the sign-off's, mode by mode and corner by corner,
# and endpoint by endpoint between registers and memories. Paths from and to ports are listed
# apart (runs/extraction.rst).
AGREEMENT_PS ?= 2.0
SIGNOFF_OUT  ?= build/signoff
# Every comparison runs, so that the endpoint lists that make path-compare reads are written even
# where one of them fails; the target fails after the last.
agreement:
	@status=0; \
	rm -f $(BUILD_DIR)/timing/endpoint_gaps.tsv $(ECO_DIR)/timing/endpoint_gaps.tsv $(RESET_DIR)/timing/endpoint_gaps.tsv; \
	$(PYTHON) scripts/timing_agreement.py --report $(SIGNOFF_OUT)/dcu/report.json --flow $(BUILD_DIR)/timing \
	    --limit-ps $(AGREEMENT_PS) | tee $(BUILD_DIR)/timing/agreement.txt || status=1; \
	$(PYTHON) scripts/timing_agreement.py --report $(SIGNOFF_OUT)/dcu_eco/report.json --flow $(ECO_DIR)/timing \
	    --limit-ps $(AGREEMENT_PS) | tee $(ECO_DIR)/timing/agreement.txt || status=1; \
	$(PYTHON) scripts/endpoint_gaps.py --flow $(BUILD_DIR)/timing --signoff $(SIGNOFF_OUT)/dcu/timing \
	    --worst $(BUILD_DIR)/timing/endpoint_gaps.tsv --limit-ps $(AGREEMENT_PS) | tee $(BUILD_DIR)/timing/endpoint_gaps.txt \
	    || status=1; \
	$(PYTHON) scripts/endpoint_gaps.py --flow $(ECO_DIR)/timing --signoff $(SIGNOFF_OUT)/dcu_eco/timing \
	    --worst $(ECO_DIR)/timing/endpoint_gaps.tsv --limit-ps $(AGREEMENT_PS) | tee $(ECO_DIR)/timing/endpoint_gaps.txt \
	    || status=1; \
	$(PYTHON) scripts/timing_agreement.py --report $(SIGNOFF_OUT)/dcu_reset_eco/report.json --flow $(RESET_DIR)/timing \
	    --limit-ps $(AGREEMENT_PS) | tee $(RESET_DIR)/timing/agreement.txt || status=1; \
	$(PYTHON) scripts/endpoint_gaps.py --flow $(RESET_DIR)/timing --signoff $(SIGNOFF_OUT)/dcu_reset_eco/timing \
	    --worst $(RESET_DIR)/timing/endpoint_gaps.tsv --limit-ps $(AGREEMENT_PS) | tee $(RESET_DIR)/timing/endpoint_gaps.txt \
	    || status=1; \
	exit $$status

# PATH COMPARISON
# For each layout at func SS: the flow's worst setup endpoint, and the endpoints with the largest
# gap to the sign-off among hold paths between registers and among paths to or from ports, each
# reported in the flow's session with the tool's own reading of gates whose inputs carry one
# signal (joint), with the reading that the flow uses (apart), and in a session that reads the
# sign-off's inputs in its order (signoff), then compared point by point. Needs make agreement's
# lists and the sign-off's timing folders.
COMPARE_DIR := build/compare
path-compare:
	@for pair in frozen:$(BUILD_DIR):dcu eco:$(ECO_DIR):dcu_eco reset:$(RESET_DIR):dcu_reset_eco; do \
	    IFS=: read name layout config <<< "$$pair"; out=$(COMPARE_DIR)/$$name; rm -rf $$out; mkdir -p $$out; \
	    script=$(SIGNOFF_OUT)/$$config/timing/func/SS/sta.tcl; \
	    for file in $$layout/timing/func_SS/endpoints.tsv $$layout/timing/endpoint_gaps.tsv $$script; do \
	        test -s $$file || { echo "PATH COMPARE FAIL: $$file is missing"; exit 1; }; done; \
	    { awk -F'\t' '$$1 == "setup" { print "setup", $$3; exit }' $$layout/timing/func_SS/endpoints.tsv; \
	      awk -F'\t' '$$1 == "func" && $$2 == "SS" && $$3 == "hold" && $$4 == "inside" { print "hold", $$6; exit }' \
	          $$layout/timing/endpoint_gaps.tsv; \
	      awk -F'\t' '$$1 == "func" && $$2 == "SS" && $$4 == "ports" { print $$3, $$6; exit }' \
	          $$layout/timing/endpoint_gaps.tsv; } > $$out/endpoints.txt; \
	    test $$(wc -l < $$out/endpoints.txt) -eq 3 || { echo "PATH COMPARE FAIL: no three endpoints for $$name"; exit 1; }; \
	    for joint in 1 0; do \
	        reading=$$([ $$joint = 1 ] && echo joint || echo apart); \
	        PATH_SESSION=flow PATH_OUT=$$out/$$reading PATH_ENDPOINTS=$$out/endpoints.txt TIME_JOINT_INPUTS=$$joint \
	            TIME_DB=$$layout/final.odb TIME_SPEF=$$layout/final.spef TIME_SDC=constraints/dcu_func.sdc TIME_CORNER=SS \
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
	    echo "PATH COMPARE: $$name into $$out"; \
	done

# CROSSTALK BOUND
# An estimate, since neither the flow nor the sign-off analyses crosstalk: each layout is timed
# with every coupling capacitance of its SPEF counted twice at the slow corner (setup) and left
# out at the fast corner (hold), one mode and corner a session. The nets with the largest
# coupling share come from the SPEF.
XTALK_DIR := build/crosstalk
crosstalk: $(BUILD_DIR)/timing/summary.txt $(ECO_DIR)/timing/summary.txt $(RESET_DIR)/timing/summary.txt
	@for pair in frozen:$(BUILD_DIR) eco:$(ECO_DIR) reset:$(RESET_DIR); do \
	    IFS=: read name layout <<< "$$pair"; \
	    for run in SS:2 FF:0; do \
	        IFS=: read corner factor <<< "$$run"; \
	        for mode in func shift; do \
	            out=$(XTALK_DIR)/$$name/$${mode}_$$corner; rm -rf $$out; mkdir -p $$out; \
	            TIME_DB=$$layout/final.odb TIME_SPEF=$$layout/final.spef TIME_SDC=constraints/dcu_$$mode.sdc \
	                TIME_CORNER=$$corner TIME_OUT=$$out TIME_COUPLING=$$factor \
	                $(LAYOUT) scripts/time_corner.tcl > $$out/session.log 2>&1 & \
	        done; \
	        wait; \
	        for mode in func shift; do \
	            grep -q '^TIME DONE' $(XTALK_DIR)/$$name/$${mode}_$$corner/session.log \
	                || { tail -n 5 $(XTALK_DIR)/$$name/$${mode}_$$corner/session.log; exit 1; }; \
	        done; \
	    done; \
	done
	$(PYTHON) scripts/crosstalk_bound.py --bound $(XTALK_DIR) --frozen $(BUILD_DIR) --eco $(ECO_DIR) --reset $(RESET_DIR) --report-only \
	    | tee $(XTALK_DIR)/summary.txt

signoff:
	$(call run_steps,layout track-use eco eco-timing reset-eco views kit signoff-all agreement path-compare crosstalk \
	    $(FROZEN_CHECKS) xcheck gate-idle lockstep reset-entry reset-entry-netlist lockstep-reset $(ECO_CHECKS) $(RESET_CHECKS),build/steps)

# PICTURE
# The README shows the hand-off, the ECO layout (make image CHECK_DIR=build/eco).
IMAGE_PNG ?= runs/layout.png
image: $(CHECK_LAYOUT)
	IMAGE_DEF=$(CHECK_DIR)/final.def IMAGE_PNG=$(IMAGE_PNG) IMAGE_WIDTH=640 \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/image.tcl

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD_DIR)
