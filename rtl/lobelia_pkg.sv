// Shared widths, field positions and sizes
package lobelia_pkg;

  // sizing
  localparam int LANES = 4;
  localparam int SLOTS = 128;
  localparam int CAMERAS = 4;
  localparam int CQ_DEPTH = 64 - 256 / LANES + LANES + 1;

  // image geometry
  localparam int ROWS = 1024;
  localparam int COLUMNS = 1280;
  localparam int ROW_W = 10;
  localparam int COL_W = 11;
  localparam int PIX_W = 10;
  localparam int TS_W = 32;

  // slot word fields
  localparam int SW_CAM_LSB = 0;
  localparam int SW_FRAME_LSB = 2;
  localparam int SW_GEN_BIT = 4;
  localparam int SW_TOP_LSB = 5;
  localparam int SW_LEFT_LSB = 15;
  localparam int SW_DRIFT_LSB = 26;
  localparam int DRIFT_W = 10;
  localparam int PRED_W = 36;
  localparam int SW_A_LSB = 36;
  localparam int SW_B_LSB = 57;
  localparam int SW_C_LSB = 79;
  localparam int MOMENT_A_W = 21;
  localparam int MOMENT_B_W = 22;
  localparam int MOMENT_C_W = 21;
  localparam int SW_TS_LSB = 100;
  localparam int SW_SRGX_LSB = 132;
  localparam int SW_SRGY_LSB = 160;
  localparam int SW_SR_LSB = 188;
  localparam int SW_SRR_LSB = 216;
  localparam int SUM_W = 28;
  localparam int SLOT_WORD_W = 244;

  // template row
  localparam int TEMPLATE_PIXELS = 8;
  localparam int TEMPLATE_ROWS = 8;
  localparam int TROW_W = 192;

  // measurement FIFO entry
  localparam int MEAS_W = 256;
  localparam int ME_SLOT_LSB = 244;
  localparam int ME_KIND_LSB = 251;
  localparam logic [1:0] ME_KIND_MEASUREMENT = 2'd0;
  localparam logic [1:0] ME_KIND_CAPTURED = 2'd1;
  localparam logic [1:0] ME_KIND_FRAME = 2'd2;

  // command FIFO entry
  localparam int CMD_W = 64;
  localparam int CE_KIND_LSB = 0;
  localparam int CE_SLOT_LSB = 2;
  localparam int CE_PRED_LSB = 9;
  localparam logic [1:0] CE_KIND_PREDICT = 2'd0;
  localparam logic [1:0] CE_KIND_CAPTURE = 2'd1;
  localparam logic [1:0] CE_KIND_RETIRE = 2'd2;

  // register ports
  localparam int REG_ADDR_W = 8;
  localparam int REG_DATA_W = 16;

  // test_domain codes
  localparam logic [1:0] DOMAIN_PCLK = 2'd0;
  localparam logic [1:0] DOMAIN_FCLK = 2'd1;
  localparam logic [1:0] DOMAIN_RCLK = 2'd2;
  localparam logic [1:0] DOMAIN_NONE = 2'd3;

  // slots whose number has bit b set, for one-hot to index encoders
  function automatic logic [6:0][SLOTS-1:0] slot_index_masks();
    logic [6:0][SLOTS-1:0] masks;
    for (int b = 0; b < 7; b++) begin
      for (int s = 0; s < SLOTS; s++) begin
        masks[b][s] = ((s >> b) & 1) == 1;
      end
    end
    return masks;
  endfunction

  localparam logic [6:0][SLOTS-1:0] SLOT_INDEX_MASK = slot_index_masks();

endpackage
