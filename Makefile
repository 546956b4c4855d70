# Lobelia-VIO: synthesis, floorplan and placement, each stage redone when the content of its inputs changes

DESIGN := lobelia_vio
BUILD ?= build/$(DESIGN)
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export BUILD_DIR = $(BUILD)

.PHONY: all
.DEFAULT_GOAL := all
all: place

include tools/flow.mk
include $(filter-out tools/flow.mk,$(wildcard tools/*.mk))

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOW_LIBRARY := $(wildcard flow/lib/*.tcl)
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -exit

.PHONY: synth floorplan place image check-placed check-design-files early power-sources FORCE

# Content stamps
# Each stamp depends on the stage before it, so that stage's output exists when the stamp is taken.
$(BUILD)/synth.stamp: FORCE
	@mkdir -p $(BUILD)
	@printf '%s\n' $(RTL_FILES) > $(BUILD)/rtl_files.f
	@flow/stamp.sh $@ $(BUILD)/rtl_files.f $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl

$(BUILD)/floorplan.stamp: $(BUILD)/synth.v FORCE
	@flow/stamp.sh $@ $(BUILD)/synth.v $(CONSTRAINTS) $(FLOW_LIBRARY) flow/floorplan.tcl \
	  flow/lobelia_vio/setup.tcl flow/lobelia_vio/floorplan.tcl

$(BUILD)/place.stamp: $(BUILD)/floorplan.odb FORCE
	@flow/stamp.sh $@ $(BUILD)/floorplan.odb $(CONSTRAINTS) $(FLOW_LIBRARY) flow/place.tcl flow/lobelia_vio/setup.tcl

# Synthesis at the slow corner
synth: $(BUILD)/synth.v
$(BUILD)/synth.v: $(BUILD)/synth.stamp
	$(SYNTHESIS) $(BUILD)/rtl_files.f constraints/func.sdc $@ $(BUILD)/synth_stages $(THREADS) > $(BUILD)/synth.log 2>&1 \
	  || (tail -20 $(BUILD)/synth.log; exit 1)

# Floorplan: outline, macros, pins, taps and power grid
floorplan: $(BUILD)/floorplan.odb
$(BUILD)/floorplan.odb $(BUILD)/floorplan.def $(BUILD)/power_sources.toml &: $(BUILD)/floorplan.stamp
	$(LAYOUT) flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 || (tail -20 $(BUILD)/floorplan.log; exit 1)
	@cmp -s $(BUILD)/power_sources.toml signoff/lobelia_vio.sources.toml \
	  || echo "The feed points moved: run make power-sources and commit signoff/lobelia_vio.sources.toml"

power-sources: $(BUILD)/power_sources.toml
	cp $< signoff/lobelia_vio.sources.toml

# Placement: scan, global placement, chains, repair and legalization, then the picture
place: $(BUILD)/place.def $(BUILD)/place.png
$(BUILD)/place.odb $(BUILD)/place.def $(BUILD)/place.v &: $(BUILD)/place.stamp
	$(LAYOUT) flow/place.tcl > $(BUILD)/place.log 2>&1 || (tail -20 $(BUILD)/place.log; exit 1)

image: $(BUILD)/place.png
$(BUILD)/place.png: $(BUILD)/place.def flow/image.tcl
	IMAGE_DEF=$< IMAGE_PNG=$@ $(PICTURE) flow/image.tcl > $(BUILD)/image.log 2>&1

check-placed: $(BUILD)/place.def
	CHECK_DEF=$(BUILD)/place.def $(PICTURE) flow/check_placed.tcl

early: $(BUILD)/place.def
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/place.def

# The RTL list in design.json against the tree
check-design-files:
	python3 flow/design_files.py --check

# Continuous integration: the bench and constraints, the flow through placement, equivalence, early sign-off and the
# project's own checks (the test command that .ci/run calls)
.PHONY: ci
ci:
	tests/run_ci.sh
