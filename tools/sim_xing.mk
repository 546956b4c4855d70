# Unit tests of the crossings, ring node and clock controllers on the simulator Poppy (make sim-xing)

XING_SIM_DIR := build/xing/sim
XING_POPPY := poppy sim --timescale 1ps/1ps --threads 1
XING_MODELS := rtl/macros/ICGx2_ASAP7_75t_L.sv rtl/macros/AO22x2_ASAP7_75t_L.sv rtl/macros/INVx2_ASAP7_75t_L.sv

XING_FIFO_FILES := $(XING_MODELS) rtl/common/sync_bit.sv rtl/common/reset_sync.sv rtl/crossing/fifo_reset_control.sv \
  rtl/crossing/async_fifo.sv tests/xing/fifo_reset_tb.sv
XING_RING_FILES := $(XING_MODELS) rtl/common/sync_bit.sv rtl/common/reset_sync.sv rtl/crossing/reg_bridge.sv rtl/ring/ring_regs.sv \
  rtl/ring/ring_node.sv tests/xing/ring_node_tb.sv
XING_OCC_FILES := rtl/lobelia_pkg.sv rtl/common/sync_bit.sv rtl/common/clock_gate.sv rtl/common/clock_mux.sv \
  $(XING_MODELS) rtl/clock/occ.sv rtl/clock/test_clock_mux.sv tests/xing/occ_tb.sv

.PHONY: sim-xing
sim-xing: $(XING_SIM_DIR)/fifo_reset_tb.log $(XING_SIM_DIR)/ring_node_tb.log $(XING_SIM_DIR)/occ_tb.log
	@grep -h -E 'PASS|FAIL' $^

$(XING_SIM_DIR)/fifo_reset_tb.log: $(XING_FIFO_FILES)
	mkdir -p $(XING_SIM_DIR)
	$(XING_POPPY) $(XING_FIFO_FILES) --top fifo_reset_tb --seed 1 > $@.tmp 2>&1 || (tail -20 $@.tmp; exit 1)
	mv $@.tmp $@

$(XING_SIM_DIR)/ring_node_tb.log: $(XING_RING_FILES)
	mkdir -p $(XING_SIM_DIR)
	$(XING_POPPY) $(XING_RING_FILES) --top ring_node_tb --seed 1 > $@.tmp 2>&1 || (tail -20 $@.tmp; exit 1)
	mv $@.tmp $@

$(XING_SIM_DIR)/occ_tb.log: $(XING_OCC_FILES)
	mkdir -p $(XING_SIM_DIR)
	$(XING_POPPY) $(XING_OCC_FILES) --top occ_tb --seed 1 > $@.tmp 2>&1 || (tail -20 $@.tmp; exit 1)
	mv $@.tmp $@

# Netlist run of the clock controllers (make sim-xing-netlist). Each controller is synthesized alone with gatesyn and
# simulated from X on the kit's cell models without delays. The kit ships models of its RVT cells only, so the
# netlist's LVT cell names are mapped onto them; the two flavours have the same functions.
XING_NET_DIR := build/xing/netlist
XING_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
XING_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
XING_LIBS := $(XING_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(XING_LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $(XING_LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $(XING_LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $(XING_LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
XING_CELL_MODELS := $(XING_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(XING_CELL_DIR)/asap7sc7p5t_AO_RVT_TT_201020.v \
  $(XING_CELL_DIR)/asap7sc7p5t_OA_RVT_TT_201020.v $(XING_CELL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $(XING_CELL_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
XING_OCC_RTL := rtl/lobelia_pkg.sv rtl/common/sync_bit.sv rtl/common/clock_gate.sv rtl/common/clock_mux.sv \
  rtl/clock/occ.sv rtl/clock/test_clock_mux.sv
XING_GATESYN := gatesyn $(foreach lib,$(XING_LIBS),--lib $(lib)) --dont-use 'SDF*' --same-polarity --threads 4

.PHONY: sim-xing-netlist
sim-xing-netlist: $(XING_NET_DIR)/occ_tb.log
	@grep -h -E 'PASS|FAIL' $^

$(XING_NET_DIR)/occ_pclk.v: $(XING_OCC_RTL)
	mkdir -p $(XING_NET_DIR)
	$(XING_GATESYN) --top occ -G DOMAIN=0 -o $@.raw $(XING_OCC_RTL) > $(XING_NET_DIR)/occ_pclk.log 2>&1
	sed -e 's/^module occ\b/module occ_pclk/' -e 's/_ASAP7_75t_L\b/_ASAP7_75t_R/g' $@.raw > $@

$(XING_NET_DIR)/occ_fclk.v: $(XING_OCC_RTL)
	mkdir -p $(XING_NET_DIR)
	$(XING_GATESYN) --top occ -G DOMAIN=1 -o $@.raw $(XING_OCC_RTL) > $(XING_NET_DIR)/occ_fclk.log 2>&1
	sed -e 's/^module occ\b/module occ_fclk/' -e 's/_ASAP7_75t_L\b/_ASAP7_75t_R/g' $@.raw > $@

$(XING_NET_DIR)/test_clock_mux.v: $(XING_OCC_RTL)
	mkdir -p $(XING_NET_DIR)
	$(XING_GATESYN) --top test_clock_mux -o $@.raw $(XING_OCC_RTL) > $(XING_NET_DIR)/test_clock_mux.log 2>&1
	sed -e 's/_ASAP7_75t_L\b/_ASAP7_75t_R/g' $@.raw > $@

XING_NETLISTS := $(XING_NET_DIR)/occ_pclk.v $(XING_NET_DIR)/occ_fclk.v $(XING_NET_DIR)/test_clock_mux.v

$(XING_NET_DIR)/occ_tb.log: $(XING_NETLISTS) tests/xing/occ_tb.sv
	$(XING_POPPY) -nospecify -DOCC_NETLIST $(XING_CELL_MODELS) $(XING_NETLISTS) tests/xing/occ_tb.sv --top occ_tb --seed 1 \
	  > $@.tmp 2>&1 || (tail -20 $@.tmp; exit 1)
	mv $@.tmp $@
