# Filter core: microcode ROM, model check and unit test against the model (Poppy)
FILTER_BUILD := build/filter
FILTER_MODEL_SOURCES := model/filter/filter_model.cpp model/filter/filter_scenario.cpp model/fp/fp32.cpp
FILTER_UCODE_SOURCES := model/filter/ucode_gen.cpp model/filter/ucode_programs.cpp model/filter/ucode_programs.h \
  model/filter/ucode_asm.h model/filter/filter_isa.h
FILTER_RTL := rtl/lobelia_pkg.sv rtl/filter/filter_isa_pkg.sv rtl/common/clock_gate.sv rtl/common/sram_128x64.sv \
  rtl/common/sram_256x64.sv rtl/macros/ICGx2_ASAP7_75t_L.sv rtl/macros/fakeram7_128x64.sv rtl/macros/fakeram_256x64.sv \
  rtl/filter/filter_ucode_rom.sv rtl/filter/fma_lane.sv rtl/filter/fp_recip.sv rtl/filter/fp_from_int.sv \
  rtl/filter/fp_to_int.sv rtl/filter/filter_sequencer.sv rtl/filter/filter_tables.sv rtl/filter/filter_datapath.sv \
  rtl/filter/filter_engine.sv rtl/filter/filter_memory.sv rtl/filter/state_store.sv rtl/filter/cov_store.sv \
  rtl/filter/pose_history.sv rtl/filter/imu_receiver.sv rtl/filter/pose_transmitter.sv rtl/filter/filter_regs.sv \
  rtl/filter/filter_core.sv
FILTER_SEED ?= 1

FILTER_SEEDS ?= 1 2 3 4 5 6
FILTER_BENCH_C := model/filter/bench/filter_core_dpi.cpp $(FILTER_MODEL_SOURCES)

.PHONY: filter-ucode filter-model sim-filter sim-filter-seeds sim-filter-verilator sim-filter-ports

# microcode ROM and instruction-set package, generated and committed
$(FILTER_BUILD)/ucode_gen: $(FILTER_UCODE_SOURCES)
	mkdir -p $(FILTER_BUILD)
	g++ -std=c++17 -O2 -Wall -Wextra -o $@ model/filter/ucode_gen.cpp model/filter/ucode_programs.cpp

filter-ucode: $(FILTER_BUILD)/ucode_gen
	$(FILTER_BUILD)/ucode_gen rtl/filter/filter_ucode_rom.sv rtl/filter/filter_isa_pkg.sv model/filter/ucode_rom.h

# the model alone: the unit test's scenario, and a yaw error removed by measurements
$(FILTER_BUILD)/model_check: model/filter/model_check.cpp $(FILTER_MODEL_SOURCES) model/filter/ucode_rom.h
	mkdir -p $(FILTER_BUILD)
	g++ -std=c++17 -O2 -Wall -Wextra -Imodel/filter -o $@ model/filter/model_check.cpp $(FILTER_MODEL_SOURCES)

$(FILTER_BUILD)/model_converge: model/filter/model_converge.cpp model/filter/filter_model.cpp model/fp/fp32.cpp \
  model/filter/ucode_rom.h
	mkdir -p $(FILTER_BUILD)
	g++ -std=c++17 -O2 -Wall -Wextra -Imodel/filter -o $@ model/filter/model_converge.cpp model/filter/filter_model.cpp \
	  model/fp/fp32.cpp

filter-model: $(FILTER_BUILD)/model_check $(FILTER_BUILD)/model_converge
	$(FILTER_BUILD)/model_check 14 | grep 'before the fclk reset'
	$(FILTER_BUILD)/model_converge

# unit test: every pose and command of filter_core compared with the model
sim-filter: $(FILTER_RTL) model/filter/bench/filter_core_tb.sv
	mkdir -p $(FILTER_BUILD)
	poppy sim $(FILTER_RTL) model/filter/bench/filter_core_tb.sv model/filter/bench/filter_core_dpi.cpp \
	  $(FILTER_MODEL_SOURCES) --top filter_core_tb --seed $(FILTER_SEED) --threads 4 \
	  --cache $(FILTER_BUILD)/poppy_cache > $(FILTER_BUILD)/sim.log 2>&1; status=$$?; \
	  tail -4 $(FILTER_BUILD)/sim.log; exit $$status

sim-filter-seeds:
	for seed in $(FILTER_SEEDS); do $(MAKE) --no-print-directory sim-filter FILTER_SEED=$$seed || exit 1; done

# the same bench compiled by Verilator, as the sign-off bench runs
$(FILTER_BUILD)/verilator/filter_core_tb: $(FILTER_RTL) model/filter/bench/filter_core_tb.sv $(FILTER_BENCH_C)
	mkdir -p $(FILTER_BUILD)/verilator
	poppy verilate --binary --timing -j 4 --top-module filter_core_tb -Wno-fatal -Wno-lint -Wno-style \
	  -Mdir $(FILTER_BUILD)/verilator -CFLAGS "-O1 -std=c++17" $(FILTER_RTL) model/filter/bench/filter_core_tb.sv \
	  $(addprefix $(CURDIR)/,$(FILTER_BENCH_C)) -o filter_core_tb > $(FILTER_BUILD)/verilate.log 2>&1

sim-filter-verilator: $(FILTER_BUILD)/verilator/filter_core_tb
	for seed in $(FILTER_SEEDS); do \
	  $(FILTER_BUILD)/verilator/filter_core_tb +verilator+seed+$$seed > $(FILTER_BUILD)/verilator_$$seed.log 2>&1 \
	    || exit 1; \
	  grep -q "1 passed, 0 failed" $(FILTER_BUILD)/verilator_$$seed.log || exit 1; \
	  echo "seed $$seed: `grep passed $(FILTER_BUILD)/verilator_$$seed.log`"; \
	done

# ports alone: the IMU port and pose port under back-pressure, the pose queue's drop when full
sim-filter-ports: rtl/filter/imu_receiver.sv rtl/filter/pose_history.sv rtl/filter/pose_transmitter.sv
	mkdir -p $(FILTER_BUILD)
	poppy sim rtl/filter/imu_receiver.sv model/filter/bench/imu_receiver_tb.sv --top imu_receiver_tb \
	  --seed $(FILTER_SEED) --threads 4 > $(FILTER_BUILD)/sim_imu_port.log 2>&1; status=$$?; \
	  tail -1 $(FILTER_BUILD)/sim_imu_port.log; [ $$status -eq 0 ] || exit $$status
	poppy sim rtl/common/sram_256x64.sv rtl/macros/fakeram_256x64.sv rtl/filter/pose_history.sv \
	  model/filter/bench/pose_history_tb.sv --top pose_history_tb --seed $(FILTER_SEED) --threads 4 \
	  > $(FILTER_BUILD)/sim_pose_history.log 2>&1; status=$$?; tail -1 $(FILTER_BUILD)/sim_pose_history.log; \
	  [ $$status -eq 0 ] || exit $$status
	poppy sim rtl/common/clock_gate.sv rtl/macros/ICGx2_ASAP7_75t_L.sv rtl/filter/pose_transmitter.sv \
	  model/filter/bench/pose_transmitter_tb.sv --top pose_transmitter_tb --seed $(FILTER_SEED) --threads 4 \
	  > $(FILTER_BUILD)/sim_pose_port.log 2>&1; status=$$?; tail -1 $(FILTER_BUILD)/sim_pose_port.log; exit $$status
