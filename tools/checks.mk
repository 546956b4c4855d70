# Project checks that sign-off does not run, on gatesyn, Poppy and laypnr (make checks, make checks-bad), and the
# worst-paths report (make paths)
#
# Every check prints one line 'CHECK <name> PASS|FAIL <figure>' and fails the target on FAIL or when it cannot run.
# Each check-bad-* target runs one check on a small broken case from tests/checks/bad and passes only when that
# check reports FAIL.

# The including Makefile keeps its own default goal
checks_default_goal := $(.DEFAULT_GOAL)

CHECKS_BUILD := build/checks
CHECKS_PLATFORM := $(FLOW_HOME)/platforms/asap7
CHECKS_LIB_DIR := $(CHECKS_PLATFORM)/lib/NLDM
CHECKS_CELL_DIR := $(CHECKS_PLATFORM)/verilog/stdcell

# Slow-corner libraries and cell choices as in the block's synthesis
CHECKS_LIBS := $(foreach flavour,LVT RVT SLVT,\
  $(CHECKS_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib \
  $(CHECKS_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
  $(CHECKS_LIB_DIR)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
  $(CHECKS_LIB_DIR)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz \
  $(CHECKS_LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz)
CHECKS_DONT_USE := *DFFHQx4_* *DFFLQ* SDF* ICG* DHL* DLL* BUF*_SL INV*_SL CKINV*_SL HB*_SL DFF*_SL TIE*_SL
# A run that outlives its time limit ends without a result line, which fails its check
CHECKS_TIME_LIMIT ?= 1800
CHECKS_GATESYN := timeout $(CHECKS_TIME_LIMIT) gatesyn $(foreach lib,$(CHECKS_LIBS),--lib $(lib)) $(foreach cell,$(CHECKS_DONT_USE),--dont-use '$(cell)') \
  --same-polarity --threads 4

# The kit models its RVT cells only. tests/checks/flavour_models.py writes the LVT and SLVT cells that a netlist uses
# as wrappers of their RVT twins.
CHECKS_KIT_MODELS := $(CHECKS_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(CHECKS_CELL_DIR)/asap7sc7p5t_AO_RVT_TT_201020.v \
  $(CHECKS_CELL_DIR)/asap7sc7p5t_OA_RVT_TT_201020.v $(CHECKS_CELL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $(CHECKS_CELL_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $(CHECKS_CELL_DIR)/empty.v
CHECKS_POPPY := timeout $(CHECKS_TIME_LIMIT) poppy sim --timescale 1ps/1ps --threads 1

# Result line of a finished run: $(1) check name, $(2) log, exit status in $$status
define checks_result
line=$$(grep -m 1 "^CHECK $(1) " $(2)); \
if [ -z "$$line" ]; then echo "CHECK $(1) FAIL no result line (exit $$status), see $(2)"; exit 1; fi; \
echo "$$line"; \
case "$$line" in \
  "CHECK $(1) PASS"*) if [ $$status -ne 0 ]; then echo "CHECK $(1) FAIL exit status $$status, see $(2)"; exit 1; fi ;; \
  *) exit 1 ;; \
esac
endef

# Expected failure of a run on a bad case: $(1) check name, $(2) log, exit status in $$status
# A run that could not judge its case (no result, a time-out, a crash) does not count as caught.
define checks_expect_fail
line=$$(grep -m 1 "^CHECK $(1) FAIL" $(2) | grep -v -e "FAIL cannot run" -e "FAIL time-out"); \
if [ -n "$$line" ] && [ $$status -ne 0 ]; then \
  echo "bad case caught: $$line"; \
else \
  echo "bad case NOT caught (exit $$status): $$(grep -m 1 "^CHECK $(1) " $(2)), see $(2)"; exit 1; \
fi
endef

.PHONY: checks checks-bad

# ---------------------------------------------------------------------------------------------------------------------
# Clock controller netlist simulation
# Sources, netlists and layouts are never prerequisites here, so that a check does not start the flow or a
# generator; every check target runs each time.
#
#   make check-occ                             each controller synthesized alone
#   make check-occ OCC_NETLIST=path/to/top.v   the controllers inside a flat netlist of the block

OCC_BUILD := $(CHECKS_BUILD)/occ
OCC_RTL := rtl/lobelia_pkg.sv rtl/common/sync_bit.sv rtl/common/clock_gate.sv rtl/common/clock_mux.sv rtl/clock/occ.sv \
  rtl/clock/test_clock_mux.sv
OCC_BENCH := tests/checks/occ_capture_tb.sv
OCC_SEED ?= 1
OCC_NETLIST ?=

# Synthesis of the two controllers and the rclk test mux from the sources under $(1), into folder $(2)
define occ_synthesize
@mkdir -p $(2)
@$(CHECKS_GATESYN) --top occ -G DOMAIN=0 -o $(2)/occ_pclk.raw.v $(addprefix $(1)/,$(OCC_RTL)) > $(2)/occ_pclk.log 2>&1 \
  || (tail -5 $(2)/occ_pclk.log; echo "CHECK occ_capture FAIL synthesis of the pclk controller"; exit 1)
@sed 's/^module occ(/module occ_pclk(/' $(2)/occ_pclk.raw.v > $(2)/occ_pclk.v
@$(CHECKS_GATESYN) --top occ -G DOMAIN=1 -o $(2)/occ_fclk.raw.v $(addprefix $(1)/,$(OCC_RTL)) > $(2)/occ_fclk.log 2>&1 \
  || (tail -5 $(2)/occ_fclk.log; echo "CHECK occ_capture FAIL synthesis of the fclk controller"; exit 1)
@sed 's/^module occ(/module occ_fclk(/' $(2)/occ_fclk.raw.v > $(2)/occ_fclk.v
@$(CHECKS_GATESYN) --top test_clock_mux -o $(2)/test_clock_mux.v $(addprefix $(1)/,$(OCC_RTL)) > $(2)/test_clock_mux.log 2>&1 \
  || (tail -5 $(2)/test_clock_mux.log; echo "CHECK occ_capture FAIL synthesis of the rclk test mux"; exit 1)
@python3 tests/checks/flavour_models.py --kit-models $(CHECKS_KIT_MODELS) --out $(2)/flavour_models.v \
  --netlists $(2)/occ_pclk.v $(2)/occ_fclk.v $(2)/test_clock_mux.v \
  || (echo "CHECK occ_capture FAIL cell models"; exit 1)
endef

OCC_UNIT_SIM = $(CHECKS_POPPY) -nospecify --top occ_capture_tb --seed $(OCC_SEED) rtl/lobelia_pkg.sv $(CHECKS_KIT_MODELS) \
  $(1)/flavour_models.v $(1)/occ_pclk.v $(1)/occ_fclk.v $(1)/test_clock_mux.v tests/checks/occ_harness_units.sv \
  $(OCC_BENCH)

.PHONY: check-occ check-bad-occ
checks: check-occ
checks-bad: check-bad-occ

ifeq ($(strip $(OCC_NETLIST)),)
check-occ: $(OCC_BENCH) tests/checks/flavour_models.py tests/checks/occ_harness_units.sv
	$(call occ_synthesize,.,$(OCC_BUILD)/units)
	@status=0; $(call OCC_UNIT_SIM,$(OCC_BUILD)/units) > $(OCC_BUILD)/units/sim.log 2>&1 || status=$$?; \
	$(call checks_result,occ_capture,$(OCC_BUILD)/units/sim.log)
else
check-occ: $(OCC_BENCH) tests/checks/flavour_models.py tests/checks/occ_harness_top.py
	@mkdir -p $(OCC_BUILD)/top
	@test -r $(OCC_NETLIST) || (echo "CHECK occ_capture FAIL no netlist $(OCC_NETLIST)"; exit 1)
	@python3 tests/checks/occ_harness_top.py --netlist $(OCC_NETLIST) --out $(OCC_BUILD)/top \
	  || (echo "CHECK occ_capture FAIL no flop found behind a controller"; exit 1)
	@python3 tests/checks/flavour_models.py --kit-models $(CHECKS_KIT_MODELS) --out $(OCC_BUILD)/top/flavour_models.v \
	  --netlists $(OCC_NETLIST) || (echo "CHECK occ_capture FAIL cell models"; exit 1)
	@status=0; $(CHECKS_POPPY) -nospecify --top occ_capture_tb --seed $(OCC_SEED) rtl/lobelia_pkg.sv $(CHECKS_KIT_MODELS) \
	  $(OCC_BUILD)/top/flavour_models.v $(wildcard rtl/macros/fakeram*.sv) $(OCC_NETLIST) $(OCC_BUILD)/top/occ_harness.sv \
	  $(OCC_BENCH) > $(OCC_BUILD)/top/sim.log 2>&1 || status=$$?; \
	$(call checks_result,occ_capture,$(OCC_BUILD)/top/sim.log)
endif

# Bad case: a controller whose 16-cycle wait is removed
check-bad-occ: tests/checks/bad/occ_no_wait.patch $(OCC_BENCH)
	@rm -rf $(OCC_BUILD)/no_wait && mkdir -p $(OCC_BUILD)/no_wait/src
	@cp --parents $(OCC_RTL) $(OCC_BUILD)/no_wait/src
	@patch -s -p1 -d $(OCC_BUILD)/no_wait/src < tests/checks/bad/occ_no_wait.patch
	$(call occ_synthesize,$(OCC_BUILD)/no_wait/src,$(OCC_BUILD)/no_wait)
	@status=0; $(call OCC_UNIT_SIM,$(OCC_BUILD)/no_wait) > $(OCC_BUILD)/no_wait/sim.log 2>&1 || status=$$?; \
	$(call checks_expect_fail,occ_capture,$(OCC_BUILD)/no_wait/sim.log)

# ---------------------------------------------------------------------------------------------------------------------
# Four-state reset simulation of the top
#
#   make check-reset                            the RTL of design.json
#   make check-reset RESET_NETLIST=path/to/top.v  a flat netlist of the block

RESET_BUILD := $(CHECKS_BUILD)/reset
RESET_BENCH := tests/checks/reset_x_tb.sv
RESET_SEED ?= 1
RESET_NETLIST ?=
# Sources not yet listed in design.json, for work in progress
RESET_EXTRA ?=
RESET_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
RESET_MODELS := $(wildcard rtl/macros/*.sv)

# Simulation of the top from the files $(1), log $(2)
RESET_SIM = $(CHECKS_POPPY) --top reset_x_tb --seed $(RESET_SEED) $(1) $(RESET_BENCH) > $(2) 2>&1

.PHONY: check-reset check-bad-reset
checks: check-reset
checks-bad: check-bad-reset

ifeq ($(strip $(RESET_NETLIST)),)
check-reset: $(RESET_BENCH)
	@mkdir -p $(RESET_BUILD)/rtl
	@test -n "$(RESET_RTL)" || (echo "CHECK reset_x FAIL no file list in design.json"; exit 1)
	@status=0; $(call RESET_SIM,$(RESET_RTL) $(RESET_EXTRA) $(RESET_MODELS),$(RESET_BUILD)/rtl/sim.log) || status=$$?; \
	$(call checks_result,reset_x,$(RESET_BUILD)/rtl/sim.log)
else
check-reset: $(RESET_BENCH) tests/checks/flavour_models.py
	@mkdir -p $(RESET_BUILD)/netlist
	@test -r $(RESET_NETLIST) || (echo "CHECK reset_x FAIL no netlist $(RESET_NETLIST)"; exit 1)
	@python3 tests/checks/flavour_models.py --kit-models $(CHECKS_KIT_MODELS) --out $(RESET_BUILD)/netlist/flavour_models.v \
	  --netlists $(RESET_NETLIST) || (echo "CHECK reset_x FAIL cell models"; exit 1)
	@status=0; $(call RESET_SIM,-nospecify $(CHECKS_KIT_MODELS) $(RESET_BUILD)/netlist/flavour_models.v \
	  $(wildcard rtl/macros/fakeram*.sv) $(RESET_NETLIST),$(RESET_BUILD)/netlist/sim.log) || status=$$?; \
	$(call checks_result,reset_x,$(RESET_BUILD)/netlist/sim.log)
endif

# Bad case: a register without reset in the imu_ready path
check-bad-reset: tests/checks/bad/reset_unreset_ready.patch $(RESET_BENCH)
	@rm -rf $(RESET_BUILD)/unreset_ready && mkdir -p $(RESET_BUILD)/unreset_ready/src
	@cp --parents rtl/lobelia_vio.sv $(RESET_BUILD)/unreset_ready/src
	@patch -s -p1 -d $(RESET_BUILD)/unreset_ready/src < tests/checks/bad/reset_unreset_ready.patch
	@status=0; $(call RESET_SIM,$(patsubst rtl/lobelia_vio.sv,$(RESET_BUILD)/unreset_ready/src/rtl/lobelia_vio.sv,$(RESET_RTL)) \
	  $(RESET_EXTRA) $(RESET_MODELS),$(RESET_BUILD)/unreset_ready/sim.log) || status=$$?; \
	$(call checks_expect_fail,reset_x,$(RESET_BUILD)/unreset_ready/sim.log)

# ---------------------------------------------------------------------------------------------------------------------
# Layout checks: OpenROAD Tcl scripts in flow/checks, run by laypnr (LAYOUT_CHECK=openroad runs them in OpenROAD)
#
#   make check-slvt check-utilization check-clock-insertion check-clock-skew check-scan
#   CHECKS_FLOORPLAN_DB, CHECKS_FINAL_DB: the layouts (DEF or ODB); CHECKS_SPEF_SS, CHECKS_SPEF_FF: parasitics, else
#   wires are estimated from placement

LAYOUT_CHECK ?= laypnr
LAYOUT_CHECK_RUN = timeout $(CHECKS_TIME_LIMIT) $(LAYOUT_CHECK) -no_init -no_splash -exit
CHECKS_FLOORPLAN_DB ?= build/lobelia_vio/floorplan.def
CHECKS_FINAL_DB ?= build/lobelia_vio/final.def
CHECKS_SPEF_SS ?=
CHECKS_SPEF_FF ?=
CHECKS_MACROS := fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_128x64
CHECKS_LEF := $(CHECKS_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL,$(CHECKS_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach macro,$(CHECKS_MACROS),$(CHECKS_PLATFORM)/lef/$(macro).lef)
checks_liberty = $(foreach flavour,LVT RVT SLVT,\
  $(CHECKS_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_$(1)_nldm_220123.lib \
  $(CHECKS_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_$(1)_nldm_220122.lib.gz \
  $(CHECKS_LIB_DIR)/asap7sc7p5t_AO_$(flavour)_$(1)_nldm_211120.lib.gz \
  $(CHECKS_LIB_DIR)/asap7sc7p5t_OA_$(flavour)_$(1)_nldm_211120.lib.gz \
  $(CHECKS_LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_$(1)_nldm_211120.lib.gz) \
  $(foreach macro,$(CHECKS_MACROS),$(CHECKS_LIB_DIR)/$(macro).lib)
CHECKS_LIBERTY_SS := $(call checks_liberty,SS)
CHECKS_LIBERTY_FF := $(call checks_liberty,FF)
CHECKS_LIBERTY_ss = $(CHECKS_LIBERTY_SS)
CHECKS_LIBERTY_ff = $(CHECKS_LIBERTY_FF)

# One layout check: $(1) script, $(2) result name, $(3) log name, $(4) environment
define layout_check
@mkdir -p $(CHECKS_BUILD)/layout
@status=0; env CHECK_LEF="$(CHECKS_LEF)" CHECK_LABEL=$(2) $(4) $(LAYOUT_CHECK_RUN) flow/checks/$(1).tcl \
  > $(CHECKS_BUILD)/layout/$(3).log 2>&1 || status=$$?; \
$(call checks_result,$(2),$(CHECKS_BUILD)/layout/$(3).log)
endef

# The per-mode, per-corner and per-script targets are pattern rules, which make skips for phony names
.PHONY: check-slvt check-utilization check-clock-insertion check-clock-skew check-scan check-bad-layout
checks: check-slvt check-utilization check-clock-insertion check-clock-skew check-scan
checks-bad: check-bad-layout

check-slvt:
	$(call layout_check,slvt_share,slvt_share,slvt_share,CHECK_DB=$(CHECKS_FINAL_DB))

# At the floorplan, where the starting utilization is set
check-utilization:
	$(call layout_check,utilization,utilization,utilization,CHECK_DB=$(CHECKS_FLOORPLAN_DB))

# Insertion at SS in func and capture, skew at both corners in both modes
# A target check-clock-insertion-MODE or check-clock-skew-MODE-CORNER runs one of them.
CHECKS_SPEF_ss = $(CHECKS_SPEF_SS)
CHECKS_SPEF_ff = $(CHECKS_SPEF_FF)
clock_mode = $(word 1,$(subst -, ,$(1)))
clock_corner = $(word 2,$(subst -, ,$(1)))

check-clock-insertion: check-clock-insertion-func check-clock-insertion-capture
check-clock-insertion-%:
	$(call layout_check,clock_insertion,clock_insertion_$*_ss,clock_insertion_$*_ss,CHECK_DB=$(CHECKS_FINAL_DB) \
	  CHECK_LIBERTY="$(CHECKS_LIBERTY_SS)" CHECK_SDC=constraints/$*.sdc CHECK_SPEF=$(CHECKS_SPEF_SS))

check-clock-skew: check-clock-skew-func-ss check-clock-skew-func-ff check-clock-skew-capture-ss check-clock-skew-capture-ff
check-clock-skew-%:
	$(call layout_check,clock_skew,clock_skew_$(subst -,_,$*),clock_skew_$(subst -,_,$*),CHECK_DB=$(CHECKS_FINAL_DB) \
	  CHECK_LIBERTY="$(CHECKS_LIBERTY_$(call clock_corner,$*))" CHECK_SDC=constraints/$(call clock_mode,$*).sdc \
	  CHECK_SPEF=$(CHECKS_SPEF_$(call clock_corner,$*)))

# Report of the clock arrivals' spread at SS in func, on the final layout; fails only when it cannot run
.PHONY: clock-spread
clock-spread:
	@mkdir -p $(CHECKS_BUILD)/layout
	env CHECK_LEF="$(CHECKS_LEF)" CHECK_LABEL=clock_spread CHECK_DB=$(CHECKS_FINAL_DB) CHECK_LIBERTY="$(CHECKS_LIBERTY_SS)" \
	  CHECK_SDC=constraints/func.sdc CHECK_SPEF=$(CHECKS_SPEF_SS) $(LAYOUT_CHECK_RUN) flow/checks/clock_spread.tcl \
	  > $(CHECKS_BUILD)/layout/clock_spread.log 2>&1 || (tail -20 $(CHECKS_BUILD)/layout/clock_spread.log; exit 1)
	@grep -E '^(SPREAD|EARLY|LATE|BIN|LATE_MODULE) ' $(CHECKS_BUILD)/layout/clock_spread.log

check-scan:
	$(call layout_check,scan_shift,scan_shift,scan_shift,CHECK_DB=$(CHECKS_FINAL_DB) CHECK_LIBERTY="$(CHECKS_LIBERTY_SS)")

# Bad case: a small layout on which each layout check must fail
CHECKS_BAD_LAYOUT := CHECK_DB=tests/checks/bad/tiny_block.def CHECK_SDC=tests/checks/bad/tiny_block.sdc \
  CHECK_LIBERTY="$(CHECKS_LIBERTY_SS)" CHECK_DOMAINS="pclk u_pclk_occ" CHECK_SCAN_CHAINS=2

# Expected failure of one layout check on the bad layout: $(1) script
define layout_check_bad
@mkdir -p $(CHECKS_BUILD)/layout_bad
@status=0; env CHECK_LEF="$(CHECKS_LEF)" $(CHECKS_BAD_LAYOUT) $(LAYOUT_CHECK_RUN) flow/checks/$(1).tcl \
  > $(CHECKS_BUILD)/layout_bad/$(1).log 2>&1 || status=$$?; \
$(call checks_expect_fail,$(1),$(CHECKS_BUILD)/layout_bad/$(1).log)
endef

CHECKS_LAYOUT_SCRIPTS := slvt_share utilization clock_insertion clock_skew scan_shift
check-bad-layout: $(addprefix check-bad-layout-,$(CHECKS_LAYOUT_SCRIPTS))
check-bad-layout-%: tests/checks/bad/tiny_block.def tests/checks/bad/tiny_block.sdc
	$(call layout_check_bad,$*)

# ---------------------------------------------------------------------------------------------------------------------
# Scan shift simulation of the block's netlist in Poppy
# The netlist is copied into the build folder first, because the flow may rewrite it during the run.
#
#   make check-scan-sim                              the routed netlist of the flow
#   make check-scan-sim SCAN_NETLIST=path/to/top.v   another stitched flat netlist of the block
#   make check-bad-scan-sim                          the same netlist with one chain broken

SCAN_SIM_BUILD := build/scansim
SCAN_SIM_BENCH := tests/checks/scan_shift_tb.sv
SCAN_SIM_SEED ?= 1
SCAN_NETLIST ?= build/lobelia_vio/final.v
SCAN_SIM_BROKEN_CHAIN ?= 5

# Chain trace, cell models and simulation of $(1)/netlist.v, judged by the result macro $(2)
define scan_sim_run
@timeout $(CHECKS_TIME_LIMIT) python3 tests/checks/scan_chains.py --netlist $(1)/netlist.v --kit-models $(CHECKS_KIT_MODELS) \
  --table $(1)/chains.txt --report $(1)/chains.rpt > $(1)/chains.log 2>&1 \
  || (tail -5 $(1)/chains.log; echo "CHECK scan_sim FAIL cannot run the chain trace"; exit 1)
@python3 tests/checks/flavour_models.py --kit-models $(CHECKS_KIT_MODELS) --out $(1)/flavour_models.v \
  --netlists $(1)/netlist.v || (echo "CHECK scan_sim FAIL cannot run: cell models"; exit 1)
@status=0; $(CHECKS_POPPY) -nospecify --top scan_shift_tb --seed $(SCAN_SIM_SEED) $(CHECKS_KIT_MODELS) \
  $(1)/flavour_models.v $(wildcard rtl/macros/fakeram*.sv) $(1)/netlist.v $(SCAN_SIM_BENCH) +chains=$(1)/chains.txt \
  > $(1)/sim.log 2>&1 || status=$$?; \
$(call $(2),scan_sim,$(1)/sim.log)
endef

.PHONY: check-scan-sim check-bad-scan-sim
checks: check-scan-sim
checks-bad: check-bad-scan-sim

check-scan-sim: $(SCAN_SIM_BENCH) tests/checks/scan_chains.py tests/checks/flavour_models.py
	@rm -rf $(SCAN_SIM_BUILD)/netlist && mkdir -p $(SCAN_SIM_BUILD)/netlist
	@test -r $(SCAN_NETLIST) || (echo "CHECK scan_sim FAIL no netlist $(SCAN_NETLIST)"; exit 1)
	@cp $(SCAN_NETLIST) $(SCAN_SIM_BUILD)/netlist/netlist.v
	$(call scan_sim_run,$(SCAN_SIM_BUILD)/netlist,checks_result)

# Bad case: the scan input of the middle flop of one chain tied to 0
check-bad-scan-sim: $(SCAN_SIM_BENCH) tests/checks/scan_chains.py tests/checks/bad/break_scan_chain.py
	@rm -rf $(SCAN_SIM_BUILD)/broken && mkdir -p $(SCAN_SIM_BUILD)/broken
	@test -r $(SCAN_NETLIST) || (echo "CHECK scan_sim FAIL cannot run: no netlist $(SCAN_NETLIST)"; exit 1)
	@cp $(SCAN_NETLIST) $(SCAN_SIM_BUILD)/broken/source.v
	@python3 tests/checks/bad/break_scan_chain.py --netlist $(SCAN_SIM_BUILD)/broken/source.v \
	  --kit-models $(CHECKS_KIT_MODELS) --chain $(SCAN_SIM_BROKEN_CHAIN) --out $(SCAN_SIM_BUILD)/broken/netlist.v \
	  || (echo "CHECK scan_sim FAIL cannot run: no whole chain $(SCAN_SIM_BROKEN_CHAIN) to break"; exit 1)
	@rm $(SCAN_SIM_BUILD)/broken/source.v
	$(call scan_sim_run,$(SCAN_SIM_BUILD)/broken,checks_expect_fail)

# ---------------------------------------------------------------------------------------------------------------------
# Worst paths report: setup at SS in func, hold at FF in every mode, on the routed layout with sign-off's parasitics
# Each mode and corner is a session of its own, because constraints read later add to the earlier ones and one corner
# is loaded at a time. The parts are joined into $(PATHS_REPORT) once all have run.
#
#   make paths                                 the flow's final layout and the last sign-off run's parasitics
#   make paths CHECKS_SPEF_SS=... CHECKS_SPEF_FF=...   other parasitics
#   make paths-bad                             the report on a missing SPEF, which must end in failure

PATHS_BUILD := $(CHECKS_BUILD)/paths
PATHS_REPORT := $(CHECKS_BUILD)/paths.rpt
PATHS_SPEF_SS = $(or $(CHECKS_SPEF_SS),build/signoff/$(DESIGN)/parasitics/SS.spef)
PATHS_SPEF_FF = $(or $(CHECKS_SPEF_FF),build/signoff/$(DESIGN)/parasitics/FF.spef)
PATHS_SPEF_ss = $(PATHS_SPEF_SS)
PATHS_SPEF_ff = $(PATHS_SPEF_FF)
PATHS_SESSIONS := setup-func-ss hold-func-ff hold-shift-ff hold-capture-ff
PATHS_THREADS ?= 1
paths_word = $(word $(2),$(subst -, ,$(1)))
paths_upper = $(shell echo $(1) | tr a-z A-Z)

# One session: $(1) kind-mode-corner, log and part in $(PATHS_BUILD)
define paths_session
@mkdir -p $(PATHS_BUILD)
@rm -f $(PATHS_BUILD)/$(1).rpt $(PATHS_REPORT)
@status=0; env CHECK_LEF="$(CHECKS_LEF)" CHECK_DB=$(CHECKS_FINAL_DB) CHECK_LIBERTY="$(CHECKS_LIBERTY_$(call paths_word,$(1),3))" \
  CHECK_SDC=constraints/$(call paths_word,$(1),2).sdc CHECK_SPEF=$(PATHS_SPEF_$(call paths_word,$(1),3)) \
  CHECK_PATHS=$(call paths_word,$(1),1) CHECK_MODE=$(call paths_word,$(1),2) \
  CHECK_CORNER=$(call paths_upper,$(call paths_word,$(1),3)) CHECK_SETTINGS="flow/$(DESIGN)/setup.tcl flow/$(DESIGN)/eco.tcl" \
  CHECK_REPORT=$(PATHS_BUILD)/$(1).rpt CHECK_LABEL=worst_paths_$(subst -,_,$(1)) \
  $(LAYOUT_CHECK_RUN) -threads $(PATHS_THREADS) flow/checks/worst_paths.tcl > $(PATHS_BUILD)/$(1).log 2>&1 || status=$$?; \
line=$$(grep -m 1 -e "^REPORT worst_paths_$(subst -,_,$(1)) " -e "^CHECK worst_paths_$(subst -,_,$(1)) " $(PATHS_BUILD)/$(1).log); \
case "$$status $$line" in \
  "0 REPORT worst_paths_$(subst -,_,$(1)) DONE"*) echo "$$line" ;; \
  *) echo "REPORT worst_paths_$(subst -,_,$(1)) FAIL (exit $$status) $${line:-no result line}, see $(PATHS_BUILD)/$(1).log"; exit 1 ;; \
esac
endef

.PHONY: paths paths-bad
checks-bad: paths-bad

paths: $(addprefix paths-,$(PATHS_SESSIONS))
	@cat $(foreach session,$(PATHS_SESSIONS),$(PATHS_BUILD)/$(session).rpt) > $(PATHS_REPORT)
	@echo "worst paths written to $(PATHS_REPORT)"

paths-%:
	$(call paths_session,$*)

# Bad case: a SPEF that does not exist; only a failure that names the file counts
paths-bad:
	@mkdir -p $(PATHS_BUILD)/bad
	@$(MAKE) --no-print-directory paths-setup-func-ss CHECKS_SPEF_SS=$(PATHS_BUILD)/missing.spef PATHS_BUILD=$(PATHS_BUILD)/bad \
	  PATHS_REPORT=$(PATHS_BUILD)/bad/paths.rpt \
	  > $(PATHS_BUILD)/bad/make.log 2>&1; status=$$?; cat $(PATHS_BUILD)/bad/make.log; \
	if [ $$status -ne 0 ] && grep -q "missing.spef, which cannot be read" $(PATHS_BUILD)/bad/setup-func-ss.log; then \
	  echo "bad case caught: the report fails on a missing SPEF"; \
	else \
	  echo "bad case NOT caught (exit $$status), see $(PATHS_BUILD)/bad/setup-func-ss.log"; exit 1; \
	fi

.DEFAULT_GOAL := $(checks_default_goal)
