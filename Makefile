SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
.DEFAULT_GOAL := place

DESIGN_TOP   := dcu
THREADS      ?= 6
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
.PHONY: FORCE synth floorplan pdn place cts route finish gds views signoff early check-floorplan image versions clean

# SYNTHESIS
$(BUILD_DIR)/synth.stamp: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(DONT_USE_CELLS) $(SYNTH_DONT_USE_CELLS) $(CLOCK_GATE_CELL) $(SYNTH))

$(BUILD_DIR)/dcu.v: $(BUILD_DIR)/synth.stamp
	@mkdir -p $(BUILD_DIR)/synth
	SYNTH_DIR=$(BUILD_DIR)/synth SYNTH_SDC=$(FLOW_SDC) $(SYNTH) 2>&1 | tee $(BUILD_DIR)/synth/synth.log
	cp $(BUILD_DIR)/synth/dcu.v $@

synth: $(BUILD_DIR)/dcu.v

# LAYOUT STAGES
$(BUILD_DIR)/floorplan.stamp: $(BUILD_DIR)/dcu.v flow/setup.tcl flow/floorplan.tcl flow/scan.tcl $(SDC_FILES) FORCE
	$(call stamp,$(DONT_USE_CELLS) $(LAYOUT))

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.stamp
	$(LAYOUT) -log $(BUILD_DIR)/floorplan.log flow/floorplan.tcl

$(BUILD_DIR)/pdn.stamp: $(BUILD_DIR)/floorplan.odb flow/setup.tcl flow/pdn.tcl FORCE
	$(call stamp,$(LAYOUT))

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/pdn.stamp
	$(LAYOUT) -log $(BUILD_DIR)/pdn.log flow/pdn.tcl

$(BUILD_DIR)/place.stamp: $(BUILD_DIR)/pdn.odb flow/setup.tcl flow/place.tcl flow/scan.tcl $(SDC_FILES) FORCE
	$(call stamp,$(LAYOUT))

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/place.stamp
	$(LAYOUT) -log $(BUILD_DIR)/place.log flow/place.tcl

$(BUILD_DIR)/cts.stamp: $(BUILD_DIR)/place.odb flow/setup.tcl flow/cts.tcl $(SDC_FILES) $(LAYOUT_HOOKS) FORCE
	$(call stamp,$(LAYOUT))

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.stamp
	$(LAYOUT) -log $(BUILD_DIR)/cts.log flow/cts.tcl

$(BUILD_DIR)/route.stamp: $(BUILD_DIR)/cts.odb flow/setup.tcl flow/route.tcl $(SDC_FILES) FORCE
	$(call stamp,$(LAYOUT))

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/route.stamp
	$(LAYOUT) -log $(BUILD_DIR)/route.log flow/route.tcl

$(BUILD_DIR)/final.stamp: $(BUILD_DIR)/route.odb flow/setup.tcl flow/finish.tcl $(SDC_FILES) FORCE
	$(call stamp,$(LAYOUT))

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/final.stamp
	$(LAYOUT) -log $(BUILD_DIR)/final.log flow/finish.tcl

# The GDS merge is KLayout's, on the final DEF.
$(BUILD_DIR)/gds.stamp: $(BUILD_DIR)/final.odb flow/gds.py FORCE
	$(call stamp,klayout)

$(BUILD_DIR)/dcu.gds: $(BUILD_DIR)/gds.stamp
	klayout -zz -r flow/gds.py -rd in_def=$(BUILD_DIR)/final.def -rd out_gds=$@

# HAND-OFF VIEWS
# Each timing view is written in a session of its own corner.
VIEW_CORNERS := slow typical fast
$(BUILD_DIR)/views.stamp: $(BUILD_DIR)/final.odb $(BUILD_DIR)/dcu.gds flow/setup.tcl flow/views.tcl $(SDC_FILES) FORCE
	$(call stamp,$(VIEW_CORNERS) $(LAYOUT))

$(BUILD_DIR)/views/dcu.lef: $(BUILD_DIR)/views.stamp
	@mkdir -p $(@D)
	for corner in $(VIEW_CORNERS); do \
	    VIEW_CORNER=$$corner $(LAYOUT) -log $(BUILD_DIR)/views/$$corner.log flow/views.tcl; \
	done
	cp $(BUILD_DIR)/final.v $(BUILD_DIR)/views/dcu.v
	cp $(BUILD_DIR)/final.spef $(BUILD_DIR)/views/dcu.spef
	cp $(BUILD_DIR)/final.sdc $(BUILD_DIR)/views/dcu.sdc
	cp $(BUILD_DIR)/dcu.gds $(BUILD_DIR)/views/dcu.gds

floorplan: $(BUILD_DIR)/pdn.odb
pdn: $(BUILD_DIR)/pdn.odb
place: $(BUILD_DIR)/place.odb
cts: $(BUILD_DIR)/cts.odb
route: $(BUILD_DIR)/route.odb
finish: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/dcu.gds
views: $(BUILD_DIR)/views/dcu.lef

# CHECKS
early: $(BUILD_DIR)/place.odb
	signoff run signoff/dcu.toml --early $(BUILD_DIR)/place.def --out build/signoff/dcu.early

signoff: $(BUILD_DIR)/dcu.gds
	signoff run signoff/dcu.toml

check-floorplan: $(BUILD_DIR)/place.odb
	openroad -python -no_splash -exit scripts/check_floorplan.py --def $(BUILD_DIR)/place.def --flow flow

# PICTURE
IMAGE_STAGE ?= place
image: $(BUILD_DIR)/$(IMAGE_STAGE).odb
	IMAGE_DEF=$(BUILD_DIR)/$(IMAGE_STAGE).def IMAGE_PNG=runs/layout.png IMAGE_WIDTH=1600 \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/image.tcl

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD_DIR)
