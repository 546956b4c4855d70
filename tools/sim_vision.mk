# Unit testbench of vision_core in Poppy, four-state (make vision-test), at the other lane counts
# (make vision-test-lanes) and in Verilator (make vision-verilator)

VISION_SIM_DIR := build/vision2/sim
VISION_SIM_SEEDS := 1 2
VISION_SIM_MODELS := rtl/common/clock_gate.sv rtl/common/sram_256x128.sv rtl/common/sram_256x64.sv \
  rtl/common/sram_64x256.sv rtl/macros/ICGx2_ASAP7_75t_L.sv rtl/macros/fakeram_256x128.sv rtl/macros/fakeram_256x64.sv \
  rtl/macros/fakeram7_64x256.sv $(sort $(wildcard rtl/vision/*.sv)) tests/vision/vision_core_tb.sv
VISION_SIM_FILES := rtl/lobelia_pkg.sv $(VISION_SIM_MODELS)
VISION_LANE_COUNTS := 4 5 6 7 8

.PHONY: vision-test vision-test-lanes vision-verilator
vision-test: $(VISION_SIM_FILES)
	mkdir -p $(VISION_SIM_DIR)
	for seed in $(VISION_SIM_SEEDS); do \
	  poppy sim --top vision_core_tb --seed $$seed --threads 4 $(addprefix $(CURDIR)/,$(VISION_SIM_FILES)) \
	    > $(VISION_SIM_DIR)/seed$$seed.log 2>&1; \
	  status=$$?; \
	  tail -1 $(VISION_SIM_DIR)/seed$$seed.log; \
	  grep -q '^VISION UNIT PASS' $(VISION_SIM_DIR)/seed$$seed.log && [ $$status -eq 0 ] || exit 1; \
	done

# the package with another LANES, in the build folder only
vision-test-lanes: $(VISION_SIM_FILES)
	for lanes in $(VISION_LANE_COUNTS); do \
	  mkdir -p $(VISION_SIM_DIR)/lanes$$lanes; \
	  sed -E "s/localparam int LANES = [0-9]+;/localparam int LANES = $$lanes;/" rtl/lobelia_pkg.sv \
	    > $(VISION_SIM_DIR)/lanes$$lanes/lobelia_pkg.sv; \
	  poppy sim --top vision_core_tb --seed 1 --threads 4 $(CURDIR)/$(VISION_SIM_DIR)/lanes$$lanes/lobelia_pkg.sv \
	    $(addprefix $(CURDIR)/,$(VISION_SIM_MODELS)) > $(VISION_SIM_DIR)/lanes$$lanes/sim.log 2>&1; \
	  status=$$?; \
	  echo "LANES $$lanes: `tail -1 $(VISION_SIM_DIR)/lanes$$lanes/sim.log`"; \
	  grep -q '^VISION UNIT PASS' $(VISION_SIM_DIR)/lanes$$lanes/sim.log && [ $$status -eq 0 ] || exit 1; \
	done

vision-verilator: $(VISION_SIM_FILES)
	mkdir -p $(VISION_SIM_DIR)/verilator
	poppy verilate --binary --timing -j 4 --top-module vision_core_tb -Wno-fatal -Wno-lint -Wno-style \
	  -Mdir $(VISION_SIM_DIR)/verilator -CFLAGS "-O1" $(addprefix $(CURDIR)/,$(VISION_SIM_FILES)) -o vision_core_tb \
	  > $(VISION_SIM_DIR)/verilate.log 2>&1
	$(VISION_SIM_DIR)/verilator/vision_core_tb > $(VISION_SIM_DIR)/verilator.log 2>&1; \
	  status=$$?; \
	  grep "VISION UNIT" $(VISION_SIM_DIR)/verilator.log; \
	  grep -q '^VISION UNIT PASS' $(VISION_SIM_DIR)/verilator.log && [ $$status -eq 0 ]
