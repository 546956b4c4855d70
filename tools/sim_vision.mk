# Unit testbench of vision_core in Poppy, four-state (make vision-test)

VISION_SIM_DIR := build/vision/sim
VISION_SIM_SEEDS := 1 2
VISION_SIM_FILES := rtl/lobelia_pkg.sv rtl/common/clock_gate.sv rtl/common/sram_256x128.sv rtl/common/sram_256x64.sv \
  rtl/common/sram_64x256.sv rtl/macros/ICGx2_ASAP7_75t_L.sv rtl/macros/fakeram_256x128.sv rtl/macros/fakeram_256x64.sv \
  rtl/macros/fakeram7_64x256.sv $(sort $(wildcard rtl/vision/*.sv)) tests/vision/vision_core_tb.sv

.PHONY: vision-test
vision-test: $(VISION_SIM_FILES)
	mkdir -p $(VISION_SIM_DIR)
	for seed in $(VISION_SIM_SEEDS); do \
	  poppy sim --top vision_core_tb --seed $$seed --threads 4 $(addprefix $(CURDIR)/,$(VISION_SIM_FILES)) \
	    > $(VISION_SIM_DIR)/seed$$seed.log 2>&1; \
	  status=$$?; \
	  tail -1 $(VISION_SIM_DIR)/seed$$seed.log; \
	  grep -q '^VISION UNIT PASS' $(VISION_SIM_DIR)/seed$$seed.log && [ $$status -eq 0 ] || exit 1; \
	done
