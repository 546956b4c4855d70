# Cells, area and registers by unit (make unit-cells): a second synthesis of the block with its modules kept, the
# same libraries and cell choices as tools/synth.tcl, and the table that the specification's Size and lanes gives

UNIT_CELLS_DIR := $(BUILD)/units
UNIT_CELLS_LIBERTY := '$(PLATFORM_DIR)/lib/NLDM/*_SS_*' '$(PLATFORM_DIR)/lib/NLDM/fakeram*.lib'

.PHONY: unit-cells
unit-cells: $(UNIT_CELLS_DIR)/unit_cells.rst
	@cat $<

$(UNIT_CELLS_DIR)/units.v: $(BUILD)/synth.stamp tools/synth_units.tcl
	@mkdir -p $(UNIT_CELLS_DIR)
	gatesyn tools/synth_units.tcl $(BUILD)/rtl_files.f $(SYNTH_SDC) $@ $(THREADS) > $(UNIT_CELLS_DIR)/synth.log 2>&1 \
	  || (tail -20 $(UNIT_CELLS_DIR)/synth.log; exit 1)
	@grep -E '^(cells|registers|area) ' $(UNIT_CELLS_DIR)/synth.log

$(UNIT_CELLS_DIR)/unit_cells.rst: $(UNIT_CELLS_DIR)/units.v flow/unit_cells.py
	python3 flow/unit_cells.py $< --liberty $(UNIT_CELLS_LIBERTY) > $@
