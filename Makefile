# Lobelia-VIO: synthesis to GDS, each stage redone when the content of its inputs changes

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
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -threads 2 -exit
STREAM = QT_QPA_PLATFORM=offscreen klayout -zz -r flow/stream.py
# um per pixel of the pictures in doc/
SMALL_IMAGE_RESOLUTION = 0.6
UNITS_IMAGE_RESOLUTION = 0.4

.PHONY: synth floorplan place image check-placed check-placed-bad check-design-files early power-sources FORCE
.PHONY: cts route eco finish final-image layout-picture units-picture congestion-picture signoff-timing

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

$(BUILD)/cts.stamp: $(BUILD)/place.odb FORCE
	@flow/stamp.sh $@ $(BUILD)/place.odb $(CONSTRAINTS) $(FLOW_LIBRARY) flow/clock.tcl flow/lobelia_vio/setup.tcl \
	  flow/lobelia_vio/clock.tcl flow/scan_hold.tcl flow/checks/common.tcl flow/checks/clock_arrivals.tcl

$(BUILD)/route.stamp: $(BUILD)/cts.odb FORCE
	@flow/stamp.sh $@ $(BUILD)/cts.odb $(CONSTRAINTS) $(FLOW_LIBRARY) flow/route.tcl flow/lobelia_vio/setup.tcl

$(BUILD)/eco.stamp: $(BUILD)/routed.odb FORCE
	@flow/stamp.sh $@ $(BUILD)/routed.odb $(CONSTRAINTS) $(FLOW_LIBRARY) flow/eco.tcl $(ECO_REPAIR) flow/lobelia_vio/setup.tcl \
	  flow/lobelia_vio/eco.tcl

# Synthesis at the slow corner
SYNTH_SDC ?= constraints/func.sdc
synth: $(BUILD)/synth.v
$(BUILD)/synth.v: $(BUILD)/synth.stamp
	$(SYNTHESIS) $(BUILD)/rtl_files.f $(SYNTH_SDC) $@ $(BUILD)/synth_stages $(THREADS) > $(BUILD)/synth.log 2>&1 \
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

# Clock trees from the controllers, SRAMs on the register trees, repair at SS and FF, then scan shift hold
cts: $(BUILD)/cts.def
$(BUILD)/cts.odb $(BUILD)/cts.def &: $(BUILD)/cts.stamp
	$(LAYOUT) flow/clock.tcl > $(BUILD)/cts.log 2>&1 || (tail -20 $(BUILD)/cts.log; exit 1)
	$(LAYOUT) flow/scan_hold.tcl > $(BUILD)/scan_hold.log 2>&1 || (tail -20 $(BUILD)/scan_hold.log; exit 1)

# Global route with repair, then detailed route
route: $(BUILD)/routed.def
$(BUILD)/groute.odb $(BUILD)/routed.odb $(BUILD)/routed.def &: $(BUILD)/route.stamp
	$(LAYOUT) flow/route.tcl > $(BUILD)/route.log 2>&1 || (tail -20 $(BUILD)/route.log; exit 1)

# ECO on extracted parasitics, one session a mode in the order that the block's ECO file gives, and fill; final.odb
# and final.def are written before any extraction
ECO_MODES := $(shell sed -n 's/^set eco_modes {\(.*\)}$$/\1/p' flow/lobelia_vio/eco.tcl)

eco: $(BUILD)/final.def
$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v &: $(BUILD)/eco.stamp
	@test -n "$(ECO_MODES)" || (echo "flow/lobelia_vio/eco.tcl names no ECO modes"; exit 1)
	@from=routed; last=$(lastword $(ECO_MODES)); for mode in $(ECO_MODES); do \
	  if [ $$mode = $$last ]; then to=final; final=1; log=eco; else to=eco_$$mode; final=0; log=eco_$$mode; fi; \
	  echo "ECO $$mode: $$from to $$to"; \
	  ECO_SDC=constraints/$$mode.sdc ECO_FROM=$$from ECO_TO=$$to ECO_FINAL=$$final ECO_REPAIR=$(ECO_REPAIR) \
	    $(LAYOUT) flow/eco.tcl > $(BUILD)/$$log.log 2>&1 || { tail -20 $(BUILD)/$$log.log; exit 1; }; \
	  from=$$to; \
	done

# Routed timing on extracted parasitics, and the GDS merged with the kit's cell layouts
finish: $(BUILD)/final.gds $(BUILD)/final_timing.rpt $(BUILD)/final_clock_slew.rpt
$(BUILD)/final_timing.rpt $(BUILD)/final.spef &: $(BUILD)/final.odb flow/finish.tcl
	$(LAYOUT) flow/finish.tcl > $(BUILD)/finish.log 2>&1 || (tail -20 $(BUILD)/finish.log; exit 1)

# Clock pin slew at TT on the finishing stage's parasitics, which fails the target above the block's limit
$(BUILD)/final_clock_slew.rpt: $(BUILD)/final.spef flow/clock_slew.tcl flow/lobelia_vio/setup.tcl
	$(LAYOUT) flow/clock_slew.tcl > $(BUILD)/clock_slew.log 2>&1 || (tail -5 $(BUILD)/clock_slew.log; rm -f $@; exit 1)
$(BUILD)/final.gds: $(BUILD)/final.def flow/stream.py
	STREAM_DEF=$< STREAM_GDS=$@ $(STREAM) > $(BUILD)/stream.log 2>&1 || (tail -20 $(BUILD)/stream.log; exit 1)

# Pictures of the routed design: a full one in the build folder, and for doc/ a small overview and a larger one
# with the units coloured. IMAGE_DEF draws the doc pictures from another routed DEF.
IMAGE_DEF ?= $(BUILD)/final.def
final-image: $(BUILD)/final.png
$(BUILD)/final.png: $(BUILD)/final.def flow/image.tcl
	IMAGE_DEF=$< IMAGE_PNG=$@ $(PICTURE) flow/image.tcl > $(BUILD)/final_image.log 2>&1
layout-picture: doc/layout.png
doc/layout.png: $(IMAGE_DEF) flow/image.tcl
	@mkdir -p $(BUILD)
	IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_VIEW=overview IMAGE_RESOLUTION=$(SMALL_IMAGE_RESOLUTION) \
	  $(PICTURE) flow/image.tcl > $(BUILD)/layout_picture.log 2>&1 || (tail -20 $(BUILD)/layout_picture.log; exit 1)
	@test $$(stat -c %s $@) -lt 200000 || (echo "doc/layout.png is 200 kB or more"; exit 1)
units-picture: doc/layout_units.png
doc/layout_units.png: $(IMAGE_DEF) flow/image.tcl
	@mkdir -p $(BUILD)
	IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_VIEW=units IMAGE_RESOLUTION=$(UNITS_IMAGE_RESOLUTION) \
	  $(PICTURE) flow/image.tcl > $(BUILD)/units_picture.log 2>&1 || (tail -20 $(BUILD)/units_picture.log; exit 1)
	@test $$(stat -c %s $@) -lt 600000 || (echo "doc/layout_units.png is 600 kB or more"; exit 1)

# Global-route usage against track capacity from the routing stage's guides: the grid and its figures in the build
# folder, the heat map for doc/. The picture tool cannot read the flow's databases, so the layout tool counts the
# grid and a Python script draws it.
congestion-picture: doc/congestion.png
doc/congestion.png: $(BUILD)/groute.odb flow/congestion_map.tcl flow/congestion_map.py
	$(LAYOUT) flow/congestion_map.tcl > $(BUILD)/congestion_map.log 2>&1 || (tail -20 $(BUILD)/congestion_map.log; exit 1)
	python3 flow/congestion_map.py $(BUILD)/congestion_map.csv $(BUILD)/congestion_shapes.csv $@ \
	  > $(BUILD)/congestion_map.txt
	@cat $(BUILD)/congestion_map.txt
	@test $$(stat -c %s $@) -lt 300000 || (echo "doc/congestion.png is 300 kB or more"; exit 1)

# Hand-off views of the routed block: GDS, abstract, netlists, parasitics, constraints by mode and timing models by
# mode and corner
VIEWS := $(BUILD)/views
VIEW_MODES := func shift capture
VIEW_CORNERS := SS TT FF
view_model = $(VIEWS)/$(DESIGN)_$(1)_$(2).lib
VIEW_FILES := $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_pg.v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc) \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call view_model,$(mode),$(corner))))

.PHONY: views views-check views-check-bad
views: $(VIEW_FILES)

$(VIEWS)/$(DESIGN).gds: $(BUILD)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_pg.v &: $(BUILD)/final.odb $(BUILD)/final.def \
  $(BUILD)/power_sources.toml flow/views/abstract.tcl flow/views/outline.tcl
	@mkdir -p $(VIEWS)
	VIEW_DIR=$(VIEWS) $(LAYOUT) flow/views/abstract.tcl > $(BUILD)/views_abstract.log 2>&1 \
	  || (tail -20 $(BUILD)/views_abstract.log; exit 1)

# The kit has one set of extraction rules, so every corner's parasitics are the finishing stage's one extraction,
# which the timing models read too.
$(VIEWS)/$(DESIGN)_%.spef: $(BUILD)/final.spef
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN)_%.sdc: $(BUILD)/final.odb $(BUILD)/final.spef $(CONSTRAINTS) flow/views/expand_sdc.tcl
	@mkdir -p $(VIEWS)
	VIEW_MODE=$* VIEW_SDC=$@ $(LAYOUT) flow/views/expand_sdc.tcl > $(BUILD)/views_sdc_$*.log 2>&1 \
	  || (tail -20 $(BUILD)/views_sdc_$*.log; exit 1)

# One session for each model: $(1) mode, $(2) corner
define view_model_rule
$(call view_model,$(1),$(2)): $(VIEWS)/$(DESIGN)_$(1).sdc $(BUILD)/final.odb $(BUILD)/final.spef $(BUILD)/final.def \
  flow/views/timing_model.tcl flow/views/outline.tcl
	VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_SDC=$$< VIEW_LIB=$$@ $$(LAYOUT) flow/views/timing_model.tcl \
	  > $(BUILD)/views_model_$(1)_$(2).log 2>&1 || (tail -20 $(BUILD)/views_model_$(1)_$(2).log; exit 1)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_model_rule,$(mode),$(corner)))))

# Port timing of the views in each mode at each corner, in OpenROAD: the block from its abstract and one model in a
# small top, each interface against its budget
VIEWS_CHECK = QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads 1 flow/views/check.tcl
# One check session: $(1) mode, $(2) corner, $(3) model, $(4) name of the log and the top's netlist; leaves the
# exit status in $$status
views_check_run = status=0; VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_LIB=$(3) VIEW_LEF=$(VIEWS)/$(DESIGN).lef \
  VIEW_TOP=$(4).v $(VIEWS_CHECK) > $(4).log 2>&1 || status=$$?; grep -E '^(PASS|MISS|CHECK) ' $(4).log

views-check: $(VIEW_FILES) flow/views/check.tcl
	@failed=0; for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  name=$(BUILD)/views_check_$${mode}_$$corner; \
	  $(call views_check_run,$$mode,$$corner,$(VIEWS)/$(DESIGN)_$${mode}_$$corner.lib,$$name); \
	  if [ $$status -ne 0 ] || ! grep -q "^CHECK views_$${mode}_$$corner PASS" $$name.log; then failed=1; fi; \
	done; done; exit $$failed

# The check on a broken view: the func model at SS with the arcs of pix_valid taken out; passes only when the check
# reports that port without its arcs
views-check-bad: $(VIEW_FILES) flow/views/check.tcl tests/checks/bad/drop_port_arcs.py
	python3 tests/checks/bad/drop_port_arcs.py --port pix_valid $(call view_model,func,SS) > $(BUILD)/views_bad_func_SS.lib
	@$(call views_check_run,func,SS,$(BUILD)/views_bad_func_SS.lib,$(BUILD)/views_check_bad); \
	test $$status -ne 0 && grep -q '^CHECK views_func_SS FAIL' $(BUILD)/views_check_bad.log \
	  && grep -q '^MISS func SS pixel: 2 arcs against pclk missing: pix_valid (setup), pix_valid (hold)$$' \
	  $(BUILD)/views_check_bad.log

# Static drop of the routed grid, an estimate for grid design (sign-off's ir check is the judge)
.PHONY: grid-drop
grid-drop: $(BUILD)/routed.odb
	GRID_STAGE=routed $(LAYOUT) flow/grid_drop.tcl > $(BUILD)/grid_drop.log 2>&1 || (tail -20 $(BUILD)/grid_drop.log; exit 1)
	@grep -A10 "IR report" $(BUILD)/grid_drop.log | grep "Net\|Total power\|Percentage"

# Sign-off timing of the routed layout alone: slack and electrical limits
signoff-timing: $(BUILD)/final.def $(BUILD)/final.gds
	signoff run signoff/$(DESIGN).toml --only slack,electrical --out build/signoff_timing

# The whole sign-off of the layout built from the committed files, its figures recorded in runs/signoff.csv, then the
# project's own checks and the worst-paths report (build/checks/paths.rpt) on the routed netlist and sign-off's
# parasitics; each part runs whatever the others give, and the target fails if any fails.
SIGNOFF_CORES ?= 4
SIGNOFF_OUT := build/signoff/$(DESIGN)
.PHONY: signoff
signoff: $(BUILD)/final.def $(BUILD)/final.gds $(BUILD)/final.v $(BUILD)/final_timing.rpt doc/layout.png \
  doc/layout_units.png
	@status=0; signoff run signoff/$(DESIGN).toml --record -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) --no-print-directory checks OCC_NETLIST=$(BUILD)/final.v RESET_NETLIST=$(BUILD)/final.v \
	  SCAN_NETLIST=$(BUILD)/final.v CHECKS_FLOORPLAN_DB=$(BUILD)/floorplan.def CHECKS_FINAL_DB=$(BUILD)/final.def \
	  CHECKS_SPEF_SS=$(SIGNOFF_OUT)/parasitics/SS.spef CHECKS_SPEF_FF=$(SIGNOFF_OUT)/parasitics/FF.spef || status=1; \
	$(MAKE) --no-print-directory paths CHECKS_FINAL_DB=$(BUILD)/final.def \
	  CHECKS_SPEF_SS=$(SIGNOFF_OUT)/parasitics/SS.spef CHECKS_SPEF_FF=$(SIGNOFF_OUT)/parasitics/FF.spef || status=1; \
	exit $$status

image: $(BUILD)/place.png
$(BUILD)/place.png: $(BUILD)/place.def flow/image.tcl
	IMAGE_DEF=$< IMAGE_PNG=$@ $(PICTURE) flow/image.tcl > $(BUILD)/image.log 2>&1

check-placed: $(BUILD)/place.def
	CHECK_DEF=$(BUILD)/place.def $(PICTURE) flow/check_placed.tcl

# The placed-design check on a broken case: the placed design with the pose history SRAM turned to face east, away
# from its logic in the pin strip; passes only when the check reports that macro
check-placed-bad: $(BUILD)/place.def
	sed '/u_pose_history.u_macro.u_macro fakeram_256x64 + FIXED/s/ N ;$$/ FN ;/' $< > $(BUILD)/place_bad_side.def
	! grep -q 'u_pose_history.u_macro.u_macro fakeram_256x64 + FIXED.* N ;' $(BUILD)/place_bad_side.def
	CHECK_DEF=$(BUILD)/place_bad_side.def $(PICTURE) flow/check_placed.tcl > $(BUILD)/check_placed_bad.log 2>&1; \
	  status=$$?; grep -E '^(PASS|MISS)' $(BUILD)/check_placed_bad.log; \
	  test $$status -ne 0 && grep -q '^MISS  macro sides: .*u_pose_history' $(BUILD)/check_placed_bad.log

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
