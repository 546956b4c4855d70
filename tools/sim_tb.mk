# Top-level testbench runs in Verilator and in Poppy (four-state)
#
#   make tb              every run in both simulators
#   make tb-verilator    every run in Verilator
#   make tb-poppy        every run in Poppy
#   make tb-run TB_RUN=ring TB_SIM=poppy    one run

TB_BUILD ?= build/tb
TB_TOP := lobelia_vio_tb
TB_RUNS := workload reset_pclk reset_fclk reset_rclk late_prediction dense_band retire_queued lane_overflow stalls ring zero_a_capture tracking
TB_PERIOD := +period_ns=0.986
TB_SIM ?= verilator

# Every source under rtl/, packages first, with the models of the kit's cells and SRAMs under rtl/macros. design.json
# must list the same design files for sign-off.
TB_PACKAGES := rtl/lobelia_pkg.sv $(sort $(filter-out rtl/lobelia_pkg.sv,$(shell find rtl -name '*_pkg.sv')))
TB_RTL := $(TB_PACKAGES) $(sort $(filter-out $(TB_PACKAGES),$(shell find rtl -name '*.sv')))
TB_FILES := $(sort $(wildcard tb/*.sv))
TB_CASES := $(shell find tests/cases -type f 2>/dev/null)

$(TB_BUILD)/files.f: $(TB_RTL) $(TB_FILES)
	@mkdir -p $(TB_BUILD)
	@printf '%s\n' $(TB_RTL) $(TB_FILES) > $@

$(TB_BUILD)/verilator/V$(TB_TOP): $(TB_BUILD)/files.f
	@mkdir -p $(TB_BUILD)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
	  --top-module $(TB_TOP) -Mdir $(TB_BUILD)/verilator -f $(TB_BUILD)/files.f > $(TB_BUILD)/verilator/build.log 2>&1 \
	  || (tail -n 30 $(TB_BUILD)/verilator/build.log; exit 1)

# A run passes when its last line is BENCH PASS and no line says BENCH FAIL.
define tb_judge
if [ "$$(grep -v "^- " $(1) | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(1); then \
  echo "PASS $(2) $$run"; pass=$$((pass + 1)); \
else \
  echo "FAIL $(2) $$run: $$(grep -m 1 -E 'ERROR|Error|BENCH FAIL' $(1))"; fail=$$((fail + 1)); \
fi
endef

.PHONY: tb tb-verilator tb-poppy tb-run

tb: tb-verilator tb-poppy

tb-verilator: $(TB_BUILD)/verilator/V$(TB_TOP)
	@rm -f $(TB_BUILD)/verilator/times.txt
	@pass=0; fail=0; start=$$(date +%s.%N); \
	for run in $(TB_RUNS); do \
	  log=$(TB_BUILD)/verilator/$$run.log; \
	  run_start=$$(date +%s.%N); \
	  $(TB_BUILD)/verilator/V$(TB_TOP) +verilator+quiet +test=$$run $(TB_PERIOD) > $$log 2>&1; \
	  printf '%-16s %6.1f s\n' $$run $$(echo "$$(date +%s.%N) - $$run_start" | bc) >> $(TB_BUILD)/verilator/times.txt; \
	  $(call tb_judge,$$log,verilator); \
	done; \
	echo "verilator: $$pass passed, $$fail failed in $$(echo "$$(date +%s.%N) - $$start" | bc | cut -d. -f1) s"

tb-poppy: $(TB_BUILD)/files.f
	@mkdir -p $(TB_BUILD)/poppy
	@pass=0; fail=0; \
	for run in $(TB_RUNS); do \
	  log=$(TB_BUILD)/poppy/$$run.log; \
	  poppy sim -f $(TB_BUILD)/files.f --top $(TB_TOP) --timescale 1ns/1ps --seed 1 --threads 4 --build-threads 4 \
	    --cache $(TB_BUILD)/poppy/cache +test=$$run $(TB_PERIOD) > $$log 2>&1; \
	  $(call tb_judge,$$log,poppy); \
	done; \
	echo "poppy: $$pass passed, $$fail failed"

tb-run: $(TB_BUILD)/files.f $(if $(filter verilator,$(TB_SIM)),$(TB_BUILD)/verilator/V$(TB_TOP))
	@mkdir -p $(TB_BUILD)/$(TB_SIM)
	@if [ "$(TB_SIM)" = verilator ]; then \
	  $(TB_BUILD)/verilator/V$(TB_TOP) +verilator+quiet +test=$(TB_RUN) $(TB_PERIOD); \
	else \
	  poppy sim -f $(TB_BUILD)/files.f --top $(TB_TOP) --timescale 1ns/1ps --seed 1 --threads 4 --build-threads 4 \
	    --cache $(TB_BUILD)/poppy/cache +test=$(TB_RUN) $(TB_PERIOD); \
	fi
