# Unit tests of the FP32 units: reciprocal sweep in C++, then the Poppy testbench against the C++ reference (make fp-test)

FP_SIM_DIR ?= build/fptiming/sim
FP_SIM_SEEDS := 1 2
FP_RTL := rtl/common/clock_gate.sv rtl/filter/fma_lane.sv rtl/filter/fp_recip.sv rtl/filter/fp_from_int.sv rtl/filter/fp_to_int.sv
FP_BENCH := tests/fp/icg_model.sv tests/fp/fp_units_tb.sv
FP_MODEL := model/fp/fp32.cpp tests/fp/fp_dpi.cpp

.PHONY: fp-test fp-recip-sweep fp-units

fp-test: fp-recip-sweep fp-units

fp-recip-sweep: model/fp/fp32.cpp model/fp/fp32.h tests/fp/recip_bounds.cpp
	mkdir -p $(FP_SIM_DIR)
	g++ -O2 -std=c++17 -Wall -Imodel/fp -o $(FP_SIM_DIR)/recip_bounds tests/fp/recip_bounds.cpp model/fp/fp32.cpp
	$(FP_SIM_DIR)/recip_bounds

fp-units: $(FP_RTL) $(FP_BENCH) $(FP_MODEL) model/fp/fp32.h
	mkdir -p $(FP_SIM_DIR)
	for seed in $(FP_SIM_SEEDS); do \
	  poppy sim --top fp_units_tb --seed $$seed --threads 4 -I$(CURDIR)/model/fp \
	    $(addprefix $(CURDIR)/,$(FP_RTL) $(FP_BENCH) $(FP_MODEL)) > $(FP_SIM_DIR)/units_seed$$seed.log 2>&1; \
	  status=$$?; \
	  tail -2 $(FP_SIM_DIR)/units_seed$$seed.log; \
	  grep -q '^FP UNITS PASS' $(FP_SIM_DIR)/units_seed$$seed.log && [ $$status -eq 0 ] || exit 1; \
	done
