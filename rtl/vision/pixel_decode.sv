// Per-camera row, column, frame and timestamp tracking of the registered pixel bus
//
// Each camera's enable bit (in_keep) is taken at its pix_sof and holds for the whole frame. Pixels of a frame that
// started disabled leave with out_valid low, and the first pixel of each of its lines raises out_masked_sol instead,
// so the capture engines can still find their window's line.
module pixel_decode
  import lobelia_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic in_valid,
  input  logic in_keep,
  input  logic [PIX_W-1:0] in_data,
  input  logic [1:0] in_cam,
  input  logic in_sol,
  input  logic in_eol,
  input  logic in_sof,
  input  logic in_eof,
  input  logic in_ts,

  output logic out_valid,
  output logic [1:0] out_cam,
  output logic [1:0] out_frame,
  output logic [ROW_W-1:0] out_row,
  output logic [COL_W-1:0] out_col,
  output logic [PIX_W-1:0] out_data,
  output logic out_sol,
  output logic out_eol,
  output logic out_sof,
  output logic out_eof,
  output logic [TS_W-1:0] out_line_ts,
  output logic [1:0] out_tag,
  output logic out_masked_sol
);

  logic [CAMERAS-1:0] synced;
  logic [CAMERAS-1:0] enabled;
  logic [ROW_W-1:0] row [CAMERAS];
  logic [1:0] frame [CAMERAS];
  logic [TS_W-1:0] ts_shift;
  logic pixel;
  logic line_first;
  logic [ROW_W-1:0] next_row;
  logic [1:0] next_frame;
  logic next_synced;
  logic next_enabled;

  assign pixel = in_valid && !in_ts;
  assign line_first = pixel && in_sol;

  // row and frame of a starting line
  always_comb begin
    next_row = row[in_cam] + 1'b1;
    next_frame = frame[in_cam];
    if (in_sof) begin
      next_row = '0;
      next_frame = frame[in_cam] + 1'b1;
    end
  end

  assign next_synced = synced[in_cam] || in_sof;
  assign next_enabled = in_sof ? in_keep : enabled[in_cam];

  // camera state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      synced <= '0;
      enabled <= '0;
      for (int c = 0; c < CAMERAS; c++) begin
        row[c] <= '1;
        frame[c] <= 2'd3;
      end
    end else if (line_first) begin
      row[in_cam] <= next_row;
      frame[in_cam] <= next_frame;
      synced[in_cam] <= next_synced;
      enabled[in_cam] <= next_enabled;
    end
  end

  // line timestamp, least significant byte first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ts_shift <= '0;
    end else if (in_valid && in_ts) begin
      ts_shift <= {in_data[7:0], ts_shift[TS_W-1:8]};
    end
  end

  // line fields hold from the first pixel to the next line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_cam <= '0;
      out_frame <= '0;
      out_row <= '0;
      out_line_ts <= '0;
    end else if (line_first) begin
      out_cam <= in_cam;
      out_frame <= next_frame;
      out_row <= next_row;
      out_line_ts <= ts_shift;
    end
  end

  // pixel fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_masked_sol <= 1'b0;
      out_col <= '0;
      out_tag <= '0;
    end else begin
      out_valid <= pixel && (in_sol ? next_enabled : enabled[in_cam]);
      out_masked_sol <= line_first && next_synced && !next_enabled;
      if (line_first) begin
        out_col <= '0;
      end else if (pixel) begin
        out_col <= out_col + 1'b1;
      end
      if (line_first && next_enabled) begin
        out_tag <= out_tag + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    out_data <= in_data;
    out_sol <= in_sol;
    out_eol <= in_eol;
    out_sof <= in_sof;
    out_eof <= in_eof;
  end

endmodule
