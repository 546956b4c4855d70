// Pixel input: pin registers, an early decode for the scheduler and a delayed broadcast for the lanes
//
// The bus is registered at the pins and decoded twice. The early decode tells the scheduler which line
// has started, and the same words pass through a delay line before the second decode, so the stream
// that reaches the lanes and capture engines runs DELAY + 2 cycles behind the early view. The
// scheduler spends that lead fetching template rows for the line's first patches. A frame that
// starts with its camera disabled reaches neither view as pixels, and the broadcast marks only
// its line starts (px_masked_sol) for the capture engines.
module pixel_input
  import lobelia_pkg::*;
#(
  parameter int DELAY = 16
) (
  input  logic clk,
  input  logic rst_n,

  input  logic pix_valid,
  input  logic [PIX_W-1:0] pix_data,
  input  logic [1:0] pix_cam,
  input  logic pix_sol,
  input  logic pix_eol,
  input  logic pix_sof,
  input  logic pix_eof,
  input  logic pix_ts,

  input  logic [CAMERAS-1:0] camera_enable,

  output logic line_start,
  output logic [1:0] line_cam,
  output logic [1:0] line_frame,
  output logic [ROW_W-1:0] line_row,
  output logic [1:0] line_tag,

  output logic px_valid,
  output logic [1:0] px_cam,
  output logic [1:0] px_frame,
  output logic [ROW_W-1:0] px_row,
  output logic [COL_W-1:0] px_col,
  output logic [PIX_W-1:0] px_data,
  output logic px_sol,
  output logic px_eol,
  output logic px_sof,
  output logic px_eof,
  output logic [TS_W-1:0] px_line_ts,
  output logic [1:0] px_line_tag,
  output logic px_masked_sol
);

  localparam int WORD_W = PIX_W + 9;

  logic [WORD_W-1:0] pin_word;
  logic [DELAY-1:0] delay_valid;
  logic [WORD_W-2:0] delay_word [DELAY];
  logic [WORD_W-1:0] late_word;

  logic early_valid;
  logic [1:0] early_cam;
  logic [1:0] early_frame;
  logic [ROW_W-1:0] early_row;
  logic early_sol;
  logic [1:0] early_tag;

  logic late_valid;
  logic [1:0] late_cam;
  logic [1:0] late_frame;
  logic [ROW_W-1:0] late_row;
  logic [COL_W-1:0] late_col;
  logic [PIX_W-1:0] late_data;
  logic late_sol;
  logic late_eol;
  logic late_sof;
  logic late_eof;
  logic [TS_W-1:0] late_line_ts;
  logic [1:0] late_tag;
  logic late_masked_sol;

  logic fan_valid;
  logic [1:0] fan_cam;
  logic [1:0] fan_frame;
  logic [ROW_W-1:0] fan_row;
  logic [COL_W-1:0] fan_col;
  logic [PIX_W-1:0] fan_data;
  logic fan_sol;
  logic fan_eol;
  logic fan_sof;
  logic fan_eof;
  logic [TS_W-1:0] fan_line_ts;
  logic [1:0] fan_tag;
  logic fan_masked_sol;

  // pin registers; each decode takes the enable bit of a pix_sof word for its frame, so both decodes agree
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_word <= '0;
    end else begin
      pin_word <= {pix_valid, camera_enable[pix_cam], pix_ts, pix_sof, pix_eof, pix_sol, pix_eol, pix_cam, pix_data};
    end
  end

  // early view
  pixel_decode u_early (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(pin_word[PIX_W+8]),
    .in_keep(pin_word[PIX_W+7]),
    .in_ts(pin_word[PIX_W+6]),
    .in_sof(pin_word[PIX_W+5]),
    .in_eof(pin_word[PIX_W+4]),
    .in_sol(pin_word[PIX_W+3]),
    .in_eol(pin_word[PIX_W+2]),
    .in_cam(pin_word[PIX_W+:2]),
    .in_data(pin_word[PIX_W-1:0]),
    .out_valid(early_valid),
    .out_cam(early_cam),
    .out_frame(early_frame),
    .out_row(early_row),
    .out_col(),
    .out_data(),
    .out_sol(early_sol),
    .out_eol(),
    .out_sof(),
    .out_eof(),
    .out_line_ts(),
    .out_tag(early_tag),
    .out_masked_sol()
  );

  assign line_start = early_valid && early_sol;
  assign line_cam = early_cam;
  assign line_frame = early_frame;
  assign line_row = early_row;
  assign line_tag = early_tag;

  // delay line; only the valid bits need a reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[DELAY-2:0], pin_word[WORD_W-1]};
    end
  end

  always_ff @(posedge clk) begin
    delay_word[0] <= pin_word[WORD_W-2:0];
    for (int i = 1; i < DELAY; i++) begin
      delay_word[i] <= delay_word[i-1];
    end
  end

  assign late_word = {delay_valid[DELAY-1], delay_word[DELAY-1]};

  // broadcast view
  pixel_decode u_late (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(late_word[PIX_W+8]),
    .in_keep(late_word[PIX_W+7]),
    .in_ts(late_word[PIX_W+6]),
    .in_sof(late_word[PIX_W+5]),
    .in_eof(late_word[PIX_W+4]),
    .in_sol(late_word[PIX_W+3]),
    .in_eol(late_word[PIX_W+2]),
    .in_cam(late_word[PIX_W+:2]),
    .in_data(late_word[PIX_W-1:0]),
    .out_valid(late_valid),
    .out_cam(late_cam),
    .out_frame(late_frame),
    .out_row(late_row),
    .out_col(late_col),
    .out_data(late_data),
    .out_sol(late_sol),
    .out_eol(late_eol),
    .out_sof(late_sof),
    .out_eof(late_eof),
    .out_line_ts(late_line_ts),
    .out_tag(late_tag),
    .out_masked_sol(late_masked_sol)
  );

  // two-stage fan-out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fan_valid <= 1'b0;
      fan_sol <= 1'b0;
      fan_eol <= 1'b0;
      fan_sof <= 1'b0;
      fan_eof <= 1'b0;
      fan_masked_sol <= 1'b0;
      px_valid <= 1'b0;
      px_sol <= 1'b0;
      px_eol <= 1'b0;
      px_sof <= 1'b0;
      px_eof <= 1'b0;
      px_masked_sol <= 1'b0;
    end else begin
      fan_valid <= late_valid;
      fan_sol <= late_valid && late_sol;
      fan_eol <= late_valid && late_eol;
      fan_sof <= late_valid && late_sof;
      fan_eof <= late_valid && late_eof;
      fan_masked_sol <= late_masked_sol;
      px_valid <= fan_valid;
      px_sol <= fan_sol;
      px_eol <= fan_eol;
      px_sof <= fan_sof;
      px_eof <= fan_eof;
      px_masked_sol <= fan_masked_sol;
    end
  end

  always_ff @(posedge clk) begin
    fan_cam <= late_cam;
    fan_frame <= late_frame;
    fan_row <= late_row;
    fan_col <= late_col;
    fan_data <= late_data;
    fan_line_ts <= late_line_ts;
    fan_tag <= late_tag;
    px_cam <= fan_cam;
    px_frame <= fan_frame;
    px_row <= fan_row;
    px_col <= fan_col;
    px_data <= fan_data;
    px_line_ts <= fan_line_ts;
    px_line_tag <= fan_tag;
  end

endmodule
