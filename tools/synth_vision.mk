# Unit synthesis of vision_core at SS with the SRAMs as Liberty black boxes (make vision-synth), and at
# the other lane counts with the package copied into the build folder (make vision-synth-lanes)

VISION_SYNTH_DIR := build/vision2/synth
VISION_SYNTH_UNITS := rtl/common/clock_gate.sv rtl/common/sram_256x128.sv rtl/common/sram_256x64.sv \
  rtl/common/sram_64x256.sv $(sort $(wildcard rtl/vision/*.sv))
VISION_SYNTH_RTL := rtl/lobelia_pkg.sv $(VISION_SYNTH_UNITS)
VISION_SYNTH_LANES := 4 8

.PHONY: vision-synth vision-synth-lanes
vision-synth: $(VISION_SYNTH_DIR)/vision_core.v

$(VISION_SYNTH_DIR)/vision_core.v: $(VISION_SYNTH_RTL) tests/vision/vision_core.sdc tools/synth_vision.tcl
	mkdir -p $(VISION_SYNTH_DIR)
	printf '%s\n' $(abspath $(VISION_SYNTH_RTL)) > $(VISION_SYNTH_DIR)/files.f
	gatesyn tools/synth_vision.tcl $(VISION_SYNTH_DIR)/files.f tests/vision/vision_core.sdc $@ 4 \
	  > $(VISION_SYNTH_DIR)/synth.log 2>&1
	grep -E 'FLOW-040|^wns|^tns' $(VISION_SYNTH_DIR)/synth.log

vision-synth-lanes: $(VISION_SYNTH_RTL) tests/vision/vision_core.sdc tools/synth_vision.tcl
	for lanes in $(VISION_SYNTH_LANES); do \
	  dir=$(VISION_SYNTH_DIR)/lanes$$lanes; \
	  mkdir -p $$dir; \
	  sed -E "s/localparam int LANES = [0-9]+;/localparam int LANES = $$lanes;/" rtl/lobelia_pkg.sv > $$dir/lobelia_pkg.sv; \
	  printf '%s\n' $(CURDIR)/$$dir/lobelia_pkg.sv $(abspath $(VISION_SYNTH_UNITS)) > $$dir/files.f; \
	  gatesyn tools/synth_vision.tcl $$dir/files.f tests/vision/vision_core.sdc $$dir/vision_core.v 4 > $$dir/synth.log 2>&1 \
	    || exit 1; \
	  echo "LANES $$lanes: `grep -E 'FLOW-040' $$dir/synth.log`"; \
	done
