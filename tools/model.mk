# Reference model, scenario cases, the DR4 model test and the capture engine's unit checks
#   make -f tools/model.mk cases | model-test | capture-test | capture-synth | capture-gates | vision-cases

MODEL_DIR ?= build/model
CASES_DIR ?= tests/cases
MODEL_CXX := g++
MODEL_CXXFLAGS := -std=c++17 -O2 -Wall -Wextra -Imodel

MODEL_FILTER_SOURCES := model/filter/filter_model.cpp model/fp/fp32.cpp
MODEL_GEN := $(MODEL_DIR)/gen_cases

MODEL_VISION_SOURCES := model/vision/vision_model.cpp model/vision/scene.cpp
MODEL_HEADERS := $(wildcard model/*.h model/vision/*.h model/filter/*.h model/fp/*.h)

.PHONY: cases model-test capture-test capture-synth

$(MODEL_GEN): model/gen_cases.cpp model/block_model.cpp $(MODEL_FILTER_SOURCES) $(MODEL_VISION_SOURCES) $(MODEL_HEADERS)
	mkdir -p $(MODEL_DIR)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -o $@ model/gen_cases.cpp model/block_model.cpp \
	  $(MODEL_FILTER_SOURCES) $(MODEL_VISION_SOURCES)

$(MODEL_DIR)/dr4_test: model/dr4_test.cpp model/fp/fp32.cpp $(MODEL_VISION_SOURCES) $(MODEL_HEADERS)
	mkdir -p $(MODEL_DIR)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -o $@ model/dr4_test.cpp model/fp/fp32.cpp $(MODEL_VISION_SOURCES)

$(MODEL_DIR)/capture_vectors: model/vision/capture_vectors.cpp $(MODEL_VISION_SOURCES) $(MODEL_HEADERS)
	mkdir -p $(MODEL_DIR)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -o $@ model/vision/capture_vectors.cpp $(MODEL_VISION_SOURCES)

# scenario files for the benches, written into tests/cases unless CASES_DIR names another folder
cases: $(MODEL_GEN)
	$(MODEL_GEN) rtl/lobelia_pkg.sv $(CASES_DIR)

model-test: $(MODEL_DIR)/dr4_test
	$(MODEL_DIR)/dr4_test

# capture engine against the model, in Poppy (four-state)
CAPTURE_RTL := rtl/lobelia_pkg.sv rtl/macros/ICGx2_ASAP7_75t_L.sv rtl/common/clock_gate.sv \
  rtl/vision/template_capture_window.sv rtl/vision/template_capture_moments.sv rtl/vision/template_capture.sv

capture-test: $(MODEL_DIR)/capture_vectors $(CAPTURE_RTL) model/tb/template_capture_tb.sv
	mkdir -p $(MODEL_DIR)/capture
	$(MODEL_DIR)/capture_vectors $(MODEL_DIR)/capture > $(MODEL_DIR)/capture/vectors.log
	poppy sim --top template_capture_tb --threads 4 $(CAPTURE_RTL) model/tb/template_capture_tb.sv \
	  +vectors=$(MODEL_DIR)/capture > $(MODEL_DIR)/capture/sim.log 2>&1
	tail -1 $(MODEL_DIR)/capture/sim.log
	grep -q 'BENCH PASS' $(MODEL_DIR)/capture/sim.log

# capture engine alone at SS, all three threshold voltages
CAPTURE_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CAPTURE_LIBS := $(foreach kind,SIMPLE INVBUF AO OA,$(foreach vt,LVT RVT SLVT,$(wildcard $(CAPTURE_LIB_DIR)/asap7sc7p5t_$(kind)_$(vt)_SS_nldm_2*.lib.gz))) \
  $(foreach vt,LVT RVT SLVT,$(CAPTURE_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

capture-synth: $(filter-out rtl/macros/%,$(CAPTURE_RTL))
	mkdir -p $(MODEL_DIR)/synth
	gatesyn --top template_capture $(addprefix --lib ,$(CAPTURE_LIBS)) --period 986 --same-polarity --threads 4 \
	  -o $(MODEL_DIR)/synth/template_capture.v $(filter-out rtl/macros/%,$(CAPTURE_RTL)) > $(MODEL_DIR)/synth/synth.log 2>&1
	grep -E 'FLOW-040|FLOW-046' $(MODEL_DIR)/synth/synth.log
	gatesyn counts $(addprefix --lib ,$(CAPTURE_LIBS)) --top template_capture $(MODEL_DIR)/synth/template_capture.v \
	  > $(MODEL_DIR)/synth/counts.txt 2>&1

# the vision core against every scenario defined at its boundary, in Poppy
VISION_CASES := back_to_back dense_band lane_overflow late_prediction retire_queued stalls window_columns zero_a_capture
VISION_CASES_RTL := rtl/lobelia_pkg.sv rtl/common/clock_gate.sv rtl/common/sram_256x128.sv rtl/common/sram_256x64.sv \
  rtl/common/sram_64x256.sv rtl/macros/ICGx2_ASAP7_75t_L.sv rtl/macros/fakeram_256x128.sv rtl/macros/fakeram_256x64.sv \
  rtl/macros/fakeram7_64x256.sv $(sort $(wildcard rtl/vision/*.sv))

.PHONY: vision-cases
vision-cases: $(VISION_CASES_RTL) model/tb/vision_cases_tb.sv
	mkdir -p $(MODEL_DIR)/vision_cases
	passed=0; failed=0; \
	for name in $(VISION_CASES); do \
	  poppy sim --top vision_cases_tb --threads 4 $(VISION_CASES_RTL) model/tb/vision_cases_tb.sv \
	    +case=$(CASES_DIR)/$$name > $(MODEL_DIR)/vision_cases/$$name.log 2>&1; \
	  tail -1 $(MODEL_DIR)/vision_cases/$$name.log; \
	  if grep -q 'BENCH PASS' $(MODEL_DIR)/vision_cases/$$name.log; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# the synthesized capture engine against the same vectors, from an unknown start; the
# kit ships typical RVT cell models only, which serve every threshold flavour
CAPTURE_CELL_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)

.PHONY: capture-gates
capture-gates: capture-synth capture-test
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(MODEL_DIR)/synth/template_capture.v > $(MODEL_DIR)/synth/template_capture_rvt.v
	poppy sim --top template_capture_tb $(CAPTURE_CELL_MODELS) $(MODEL_DIR)/synth/template_capture_rvt.v \
	  model/tb/template_capture_tb.sv +vectors=$(MODEL_DIR)/capture > $(MODEL_DIR)/synth/gates.log 2>&1
	tail -1 $(MODEL_DIR)/synth/gates.log
	grep -q 'BENCH PASS' $(MODEL_DIR)/synth/gates.log
