# Equivalence of the placed netlist with the RTL: gatesyn writes the reference, eqcheck proves the netlist
# (make equiv). eqcheck refuses paths through links and inputs in its own folder, so it runs in the real build
# folder with its inputs one folder below. Scan and test mode are held off, the three resets are held for four
# cycles, registers without a reset may take any value the reset leaves them, and the scan outputs, which the
# RTL ties low, are left out of both designs.

EQUIV_DIR = $(realpath $(BUILD))/equiv
EQUIV_LIBS = $(foreach flavour,LVT RVT SLVT,\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz) \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_128x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
EQUIV_BUDGET ?= 2700

.PHONY: equiv
equiv: $(BUILD)/place.v $(BUILD)/synth.v
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/inputs
	gatesyn ref --top $(DESIGN) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
	  -o $(EQUIV_DIR)/inputs/ref.v --findings $(EQUIV_DIR)/inputs/findings.txt -f $(BUILD)/rtl_files.f \
	  > $(EQUIV_DIR)/ref.log 2>&1 || (tail -20 $(EQUIV_DIR)/ref.log; exit 1)
	python3 flow/drop_outputs.py $(BUILD)/place.v $(EQUIV_DIR)/inputs/net.v scan_out
	cp -r $(BUILD)/synth_stages $(EQUIV_DIR)/inputs/stages
	{ echo "input_paths:"; \
	  echo "  - ['inputs/ref.v', 'inputs/ref.v.boxes']"; \
	  echo "  - ['inputs/net.v', 'inputs/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['pclk', 'fclk', 'rclk', 'sclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "reset: {prst_n: 0, frst_n: 0, rrst_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "unset_registers: chosen_after_reset"; \
	  echo "hints: ['inputs/stages']"; \
	  echo "report_json: 'report.json'"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET)"; \
	  echo "threads: 4"; } > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status

comma := ,
