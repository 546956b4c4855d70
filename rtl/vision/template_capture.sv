// Template capture engine
//
// An accepted request arms the engine on the next start of line top-1 of the
// named camera and frame, so a request that comes after that line has begun
// waits four frames for its frame number. The engine then takes the 10x10
// window from the pixel stream, hands out each template row as it completes
// and reports the gradient moments and the top row's timestamp. A window that
// leaves the active image, or whose line top-1 comes in a frame that started
// with its camera disabled, completes at once with eight zero rows, zero
// moments and a zero timestamp. So does a request whose camera's enable bit
// is low when it is checked, since a disabled camera's frame numbers do not
// reach the filter and the named frame may be four frames away. While the
// filter is held in reset the engine abandons its capture and returns to
// idle, with no row offered and no capture complete.
module template_capture
  import lobelia_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic filter_in_reset,

  input  logic px_valid,
  input  logic [1:0] px_cam,
  input  logic [1:0] px_frame,
  input  logic [ROW_W-1:0] px_row,
  input  logic [COL_W-1:0] px_col,
  input  logic [PIX_W-1:0] px_data,
  input  logic px_sol,
  input  logic px_masked_sol,
  input  logic [CAMERAS-1:0] camera_enable,
  input  logic px_eol,
  input  logic px_sof,
  input  logic px_eof,
  input  logic [TS_W-1:0] px_line_ts,

  input  logic req_valid,
  output logic req_ready,
  input  logic [6:0] req_slot,
  input  logic [PRED_W-1:0] req_pred,

  output logic tw_valid,
  output logic [6:0] tw_slot,
  output logic [2:0] tw_row,
  output logic [TROW_W-1:0] tw_data,
  input  logic tw_ready,

  output logic done_valid,
  output logic [6:0] done_slot,
  output logic [PRED_W-1:0] done_pred,
  output logic [63:0] done_moments,
  output logic [TS_W-1:0] done_timestamp,
  input  logic done_ready
);

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    FILL,
    ZERO,
    WAIT,
    CAPTURE,
    FLUSH,
    DONE
  } state_t;

  state_t state;
  logic accept;

  assign accept = (state == IDLE) && req_valid;

  // request
  logic [1:0] camera;
  logic [1:0] frame;
  logic [ROW_W-1:0] top;
  logic [COL_W-1:0] left;
  logic [ROW_W-1:0] row_first;
  logic [COL_W-1:0] column_first;

  always_ff @(posedge clk) begin
    if (accept) begin
      done_slot <= req_slot;
      done_pred <= req_pred;
      row_first <= req_pred[SW_TOP_LSB +: ROW_W] - 10'd1;
      column_first <= req_pred[SW_LEFT_LSB +: COL_W] - 11'd1;
    end
  end

  assign camera = done_pred[SW_CAM_LSB +: 2];
  assign frame = done_pred[SW_FRAME_LSB +: 2];
  assign top = done_pred[SW_TOP_LSB +: ROW_W];
  assign left = done_pred[SW_LEFT_LSB +: COL_W];
  assign tw_slot = done_slot;

  logic outside;

  assign outside = (top == '0) || (top > 10'd1015) || (left == '0) || (left > 11'd1271);

  // engine clock gate
  // The datapath clock ticks only for a taken pixel and for the zero fill, so
  // the line delay and the row registers shift without load muxes.
  logic take;
  logic gclk;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(take || (state == FILL)),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // window and gradients
  logic start;
  logic start_masked;
  logic grad_valid;
  logic grad_last;
  logic row_done;
  logic [2:0] row_index;
  logic [7:0] grad_t;
  logic [7:0] grad_x;
  logic [7:0] grad_y;

  template_capture_window u_window (
    .clk(clk),
    .gclk(gclk),
    .rst_n(rst_n),
    .abandon(filter_in_reset),
    .px_valid(px_valid),
    .px_cam(px_cam),
    .px_frame(px_frame),
    .px_row(px_row),
    .px_col(px_col),
    .px_data(px_data),
    .px_sol(px_sol),
    .px_masked_sol(px_masked_sol),
    .camera(camera),
    .frame(frame),
    .row_first(row_first),
    .column_first(column_first),
    .waiting(state == WAIT),
    .capturing(state == CAPTURE),
    .start(start),
    .start_masked(start_masked),
    .take(take),
    .grad_valid(grad_valid),
    .grad_last(grad_last),
    .row_done(row_done),
    .row_index(row_index),
    .grad_t(grad_t),
    .grad_x(grad_x),
    .grad_y(grad_y)
  );

  // moments
  logic moments_complete;
  logic [20:0] moment_a;
  logic signed [21:0] moment_b;
  logic [20:0] moment_c;

  template_capture_moments u_moments (
    .clk(clk),
    .rst_n(rst_n),
    .clear((state == CHECK) || filter_in_reset),
    .grad_valid(grad_valid),
    .grad_last(grad_last),
    .grad_x(grad_x),
    .grad_y(grad_y),
    .complete(moments_complete),
    .moment_a(moment_a),
    .moment_b(moment_b),
    .moment_c(moment_c)
  );

  assign done_moments = {moment_c, moment_b, moment_a};

  // template row assembly
  // Every take shifts in the previous take's gradients, so after the take of
  // window column 9 the register holds template pixels 0 to 7, pixel 0 in the
  // low byte. The zero fill shifts in eight zero pixels.
  logic blank;
  logic [63:0] row_intensity;
  logic [63:0] row_gx;
  logic [63:0] row_gy;

  assign blank = (state == FILL);

  always_ff @(posedge gclk) begin
    row_intensity <= {grad_t & {8{!blank}}, row_intensity[63:8]};
    row_gx <= {grad_x & {8{!blank}}, row_gx[63:8]};
    row_gy <= {grad_y & {8{!blank}}, row_gy[63:8]};
  end

  assign tw_data = {row_gy, row_gx, row_intensity};

  // template row handshake
  always_ff @(posedge clk) begin
    if (!rst_n || filter_in_reset) begin
      tw_valid <= 1'b0;
      tw_row <= '0;
    end else begin
      case (state)
        CHECK: begin
          tw_row <= '0;
        end
        FILL: begin
          tw_valid <= (tw_row == 3'd7);
          tw_row <= tw_row + 3'd1;
        end
        ZERO: begin
          if (tw_ready) begin
            tw_valid <= (tw_row != 3'd7);
            tw_row <= tw_row + 3'd1;
          end
        end
        default: begin
          if (row_done) begin
            tw_valid <= 1'b1;
            tw_row <= row_index;
          end else if (tw_ready) begin
            tw_valid <= 1'b0;
          end
        end
      endcase
    end
  end

  // The next row's first take shifts the assembly register, so the template
  // store must take each row before the camera's next line reaches the window.
  always_ff @(posedge clk) begin
    if (rst_n && (state == CAPTURE)) begin
      assert (!(take && tw_valid && !tw_ready)) else $error("template row %0d of slot %0d not taken before the next row", tw_row, done_slot);
    end
  end

  // timestamp of the window's top row, taken from any pixel of that line
  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      done_timestamp <= '0;
    end else if ((state == CAPTURE) && px_valid && (px_cam == camera) && (px_frame == frame) && (px_row == top)) begin
      done_timestamp <= px_line_ts;
    end
  end

  // engine state
  always_ff @(posedge clk) begin
    if (!rst_n || filter_in_reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (req_valid) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          state <= (outside || !camera_enable[camera]) ? FILL : WAIT;
        end
        FILL: begin
          if (tw_row == 3'd7) begin
            state <= ZERO;
          end
        end
        ZERO: begin
          if (tw_ready && (tw_row == 3'd7)) begin
            state <= DONE;
          end
        end
        WAIT: begin
          if (start) begin
            state <= CAPTURE;
          end else if (start_masked) begin
            state <= FILL;
          end
        end
        CAPTURE: begin
          if (row_done && (row_index == 3'd7)) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          if (!tw_valid && moments_complete) begin
            state <= DONE;
          end
        end
        DONE: begin
          if (done_ready) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign req_ready = (state == IDLE);
  assign done_valid = (state == DONE);

endmodule
