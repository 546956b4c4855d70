# Unit synthesis of the FP32 units with gatesyn at the SS corner, timed with OpenSTA (make fp-synth)
# Libraries, cell exclusions and register rules follow tools/synth.tcl, so that a unit is built as in the block.

FP_SYNTH_DIR ?= build/fptiming/synth
FP_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
FP_LIBS := $(foreach flavour,LVT RVT SLVT,\
  $(FP_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib \
  $(FP_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
  $(FP_LIB_DIR)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
  $(FP_LIB_DIR)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz \
  $(FP_LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz)
FP_DONT_USE := *DFFHQx4_* *DFFLQ* SDF* ICG* DHL* DLL* BUF*_SL INV*_SL CKINV*_SL HB*_SL DFF*_SL TIE*_SL
FP_UNITS := fma_lane fp_recip fp_from_int fp_to_int

# Extra synthesis flags, such as --goal speed to see how far a unit's structure reaches
FP_SYNTH_FLAGS ?=

.PHONY: fp-synth
.SECONDARY:
fp-synth: $(foreach unit,$(FP_UNITS),$(FP_SYNTH_DIR)/$(unit).slack)
	@for unit in $(FP_UNITS); do echo "$$unit: $$(cat $(FP_SYNTH_DIR)/$$unit.slack | tr '\n' ' ') $$(cat $(FP_SYNTH_DIR)/$$unit.cells)"; done

$(FP_SYNTH_DIR)/%.v: rtl/filter/%.sv rtl/common/clock_gate.sv tests/fp/fp_unit.sdc
	mkdir -p $(FP_SYNTH_DIR)
	gatesyn --top $* $(foreach lib,$(FP_LIBS),--lib $(lib)) --sdc tests/fp/fp_unit.sdc \
	  $(foreach pattern,$(FP_DONT_USE),--dont-use '$(pattern)') --registers keep --same-polarity --threads 4 $(FP_SYNTH_FLAGS) \
	  -o $@ rtl/common/clock_gate.sv $< > $(FP_SYNTH_DIR)/$*.log 2>&1
	grep -o 'FLOW-040\] [0-9]* cells, [0-9]* of them registers, area [0-9.]*' $(FP_SYNTH_DIR)/$*.log | sed 's/FLOW-040\] //' > $(FP_SYNTH_DIR)/$*.cells

$(FP_SYNTH_DIR)/%.slack: $(FP_SYNTH_DIR)/%.v tests/fp/unit_timing.tcl
	FP_NETLIST=$< FP_TOP=$* FP_REPORT=$@ FP_LIBERTY="$(FP_LIBS)" sta -no_init -no_splash -exit tests/fp/unit_timing.tcl \
	  > $(FP_SYNTH_DIR)/$*.sta.log 2>&1 < /dev/null || \
	  (tail -20 $(FP_SYNTH_DIR)/$*.sta.log; exit 1)
