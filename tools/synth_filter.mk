# Filter core synthesized alone at SS (gatesyn); results in build/filter/synth
FILTER_SYNTH_DIR := build/filter/synth

.PHONY: synth-filter
synth-filter: rtl/filter/filter_ucode_rom.sv
	mkdir -p $(FILTER_SYNTH_DIR)
	gatesyn tools/synth_filter.tcl $(CURDIR) $(CURDIR)/$(FILTER_SYNTH_DIR) > $(FILTER_SYNTH_DIR)/synth.log 2>&1
	grep -i "slack\|cells" $(FILTER_SYNTH_DIR)/synth.log | head -20
