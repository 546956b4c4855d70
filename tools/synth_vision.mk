# Unit synthesis of vision_core at SS with the SRAMs as Liberty black boxes (make vision-synth)

VISION_SYNTH_DIR := build/vision/synth
VISION_SYNTH_RTL := rtl/lobelia_pkg.sv rtl/common/clock_gate.sv rtl/common/sram_256x128.sv rtl/common/sram_256x64.sv \
  rtl/common/sram_64x256.sv $(sort $(wildcard rtl/vision/*.sv))

.PHONY: vision-synth
vision-synth: $(VISION_SYNTH_DIR)/vision_core.v

$(VISION_SYNTH_DIR)/vision_core.v: $(VISION_SYNTH_RTL) tests/vision/vision_core.sdc tools/synth_vision.tcl
	mkdir -p $(VISION_SYNTH_DIR)
	printf '%s\n' $(abspath $(VISION_SYNTH_RTL)) > $(VISION_SYNTH_DIR)/files.f
	gatesyn tools/synth_vision.tcl $(VISION_SYNTH_DIR)/files.f tests/vision/vision_core.sdc $@ 4 \
	  > $(VISION_SYNTH_DIR)/synth.log 2>&1
	grep -E 'FLOW-040|^wns|^tns' $(VISION_SYNTH_DIR)/synth.log
