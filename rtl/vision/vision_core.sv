// Vision core on pclk: pixel input, patch scheduler, matcher lanes, template store, capture engines and sums unit
module vision_core
  import lobelia_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic pix_valid,
  input  logic [PIX_W-1:0] pix_data,
  input  logic [1:0] pix_cam,
  input  logic pix_sol,
  input  logic pix_eol,
  input  logic pix_sof,
  input  logic pix_eof,
  input  logic pix_ts,

  input  logic cmd_valid,
  input  logic [CMD_W-1:0] cmd_data,
  output logic cmd_ready,

  output logic meas_valid,
  output logic [MEAS_W-1:0] meas_data,
  input  logic meas_ready,

  input  logic filter_in_reset,

  input  logic reg_valid,
  input  logic reg_write,
  input  logic [REG_ADDR_W-1:0] reg_addr,
  input  logic [REG_DATA_W-1:0] reg_wdata,
  output logic [REG_DATA_W-1:0] reg_rdata
);

  // pixels reach the lanes this many cycles after the scheduler sees the line start
  localparam int DELAY = 18;
  localparam int LEAD = DELAY + 2;

  logic [CAMERAS-1:0] camera_enable;
  logic filter_reset;

  logic line_start;
  logic [1:0] line_cam;
  logic [1:0] line_frame;
  logic [ROW_W-1:0] line_row;
  logic [1:0] line_tag;

  logic px_valid;
  logic [1:0] px_cam;
  logic [1:0] px_frame;
  logic [ROW_W-1:0] px_row;
  logic [COL_W-1:0] px_col;
  logic [PIX_W-1:0] px_data;
  logic px_sol;
  logic px_eol;
  logic px_sof;
  logic px_eof;
  logic [TS_W-1:0] px_line_ts;
  logic [1:0] px_line_tag;
  logic px_masked_sol;

  logic header_write;
  logic [6:0] header_write_slot;
  logic [PRED_W-1:0] header_write_pred;
  logic header_clear;
  logic [6:0] header_clear_slot;
  logic [SLOTS-1:0] started;
  logic [SLOTS-1:0] stale;
  logic [SLOTS-1:0] done;
  logic [1:0] done_set;
  logic [6:0] done_set_slot [2];
  logic [SLOTS-1:0] dispatch_mask;

  logic [1:0] column_request;
  logic [5:0] column_address [2];
  logic [1:0] column_grant;
  logic [1:0] forward_valid;
  logic [1:0] forward_refresh;
  logic [5:0] forward_address [2];
  logic [2:0] forward_row [2];
  logic [PRED_W-1:0] forward_pred [2];

  logic fetch_valid;
  logic [6:0] fetch_slot;
  logic [2:0] fetch_row;
  logic [2:0] fetch_lane;
  logic [COL_W-1:0] fetch_start;
  logic [1:0] fetch_tag;

  logic [LANES-1:0] load_valid;
  logic [TROW_W-1:0] load_data;
  logic [COL_W-1:0] load_start;
  logic [6:0] load_slot;
  logic [2:0] load_row;
  logic [1:0] load_tag;

  logic [LANES-1:0] lane_entry_done;
  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0] lane_ready;
  logic [1:0] queue_pop;
  logic [6:0] lane_slot [LANES];
  logic [2:0] lane_row [LANES];
  logic signed [20:0] lane_sum_rgx [LANES];
  logic signed [20:0] lane_sum_rgy [LANES];
  logic signed [13:0] lane_sum_r [LANES];
  logic [23:0] lane_sum_rr [LANES];

  logic predict_valid;
  logic [6:0] predict_slot;
  logic [PRED_W-1:0] predict_fields;
  logic predict_ready;
  logic done_clear;
  logic [6:0] done_clear_slot;

  logic [1:0] capture_request;
  logic [6:0] capture_request_slot;
  logic [PRED_W-1:0] capture_request_pred;
  logic [1:0] capture_idle;
  logic [1:0] tw_valid;
  logic [6:0] tw_slot [2];
  logic [2:0] tw_row [2];
  logic [TROW_W-1:0] tw_data [2];
  logic [1:0] tw_ready;
  logic [1:0] capture_done;
  logic [6:0] capture_done_slot [2];
  logic [PRED_W-1:0] capture_done_pred [2];
  logic [63:0] capture_done_moments [2];
  logic [TS_W-1:0] capture_done_timestamp [2];
  logic [1:0] capture_done_ready;
  logic [1:0] capture_stored;

  logic lane_overflow_drop;
  logic slot_busy_drop;
  logic prediction_discarded;
  logic measurement_sent;
  logic capture_sent;

  // the filter's reset flag reaches about a thousand flops, so it is registered once here
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filter_reset <= 1'b0;
    end else begin
      filter_reset <= filter_in_reset;
    end
  end

  pixel_input #(
    .DELAY(DELAY)
  ) u_pixel_input (
    .clk(clk),
    .rst_n(rst_n),
    .pix_valid(pix_valid),
    .pix_data(pix_data),
    .pix_cam(pix_cam),
    .pix_sol(pix_sol),
    .pix_eol(pix_eol),
    .pix_sof(pix_sof),
    .pix_eof(pix_eof),
    .pix_ts(pix_ts),
    .camera_enable(camera_enable),
    .line_start(line_start),
    .line_cam(line_cam),
    .line_frame(line_frame),
    .line_row(line_row),
    .line_tag(line_tag),
    .px_valid(px_valid),
    .px_cam(px_cam),
    .px_frame(px_frame),
    .px_row(px_row),
    .px_col(px_col),
    .px_data(px_data),
    .px_sol(px_sol),
    .px_eol(px_eol),
    .px_sof(px_sof),
    .px_eof(px_eof),
    .px_line_ts(px_line_ts),
    .px_line_tag(px_line_tag),
    .px_masked_sol(px_masked_sol)
  );

  command_decode u_command_decode (
    .clk(clk),
    .rst_n(rst_n),
    .filter_in_reset(filter_reset),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .cmd_ready(cmd_ready),
    .started(started),
    .done(done),
    .stale(stale),
    .dispatch_mask(dispatch_mask),
    .capture_engine_slot(capture_done_slot),
    .header_write(header_write),
    .header_write_slot(header_write_slot),
    .header_write_pred(header_write_pred),
    .header_clear(header_clear),
    .header_clear_slot(header_clear_slot),
    .predict_valid(predict_valid),
    .predict_slot(predict_slot),
    .predict_fields(predict_fields),
    .predict_ready(predict_ready),
    .done_clear(done_clear),
    .done_clear_slot(done_clear_slot),
    .capture_request(capture_request),
    .capture_slot(capture_request_slot),
    .capture_pred(capture_request_pred),
    .capture_idle(capture_idle),
    .capture_stored(capture_stored),
    .prediction_discarded(prediction_discarded)
  );

  patch_scheduler #(
    .LEAD(LEAD)
  ) u_scheduler (
    .clk(clk),
    .rst_n(rst_n),
    .filter_in_reset(filter_reset),
    .line_start(line_start),
    .line_cam(line_cam),
    .line_frame(line_frame),
    .line_row(line_row),
    .line_tag(line_tag),
    .header_write(header_write),
    .header_write_slot(header_write_slot),
    .header_write_pred(header_write_pred),
    .header_clear(header_clear),
    .header_clear_slot(header_clear_slot),
    .started(started),
    .stale(stale),
    .dispatch_mask(dispatch_mask),
    .done(done),
    .done_set(done_set),
    .done_set_slot(done_set_slot),
    .column_request(column_request),
    .column_address(column_address),
    .column_grant(column_grant),
    .forward_valid(forward_valid),
    .forward_refresh(forward_refresh),
    .forward_address(forward_address),
    .forward_row(forward_row),
    .forward_pred(forward_pred),
    .lane_entry_done(lane_entry_done),
    .queue_pop(queue_pop),
    .fetch_valid(fetch_valid),
    .fetch_slot(fetch_slot),
    .fetch_row(fetch_row),
    .fetch_lane(fetch_lane),
    .fetch_start(fetch_start),
    .fetch_tag(fetch_tag),
    .lane_overflow_drop(lane_overflow_drop),
    .slot_busy_drop(slot_busy_drop)
  );

  template_store u_template_store (
    .clk(clk),
    .rst_n(rst_n),
    .fetch_valid(fetch_valid),
    .fetch_slot(fetch_slot),
    .fetch_row(fetch_row),
    .fetch_lane(fetch_lane),
    .fetch_start(fetch_start),
    .fetch_tag(fetch_tag),
    .tw_valid(tw_valid),
    .tw_slot(tw_slot),
    .tw_row(tw_row),
    .tw_data(tw_data),
    .tw_ready(tw_ready),
    .load_valid(load_valid),
    .load_data(load_data),
    .load_start(load_start),
    .load_slot(load_slot),
    .load_row(load_row),
    .load_tag(load_tag)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    matcher_lane u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .px_valid(px_valid),
      .px_col(px_col),
      .px_data(px_data),
      .px_eol(px_eol),
      .px_line_tag(px_line_tag),
      .load_valid(load_valid[l]),
      .load_data(load_data),
      .load_start(load_start),
      .load_slot(load_slot),
      .load_row(load_row),
      .load_tag(load_tag),
      .entry_done(lane_entry_done[l]),
      .out_valid(lane_valid[l]),
      .out_slot(lane_slot[l]),
      .out_row(lane_row[l]),
      .out_sum_rgx(lane_sum_rgx[l]),
      .out_sum_rgy(lane_sum_rgy[l]),
      .out_sum_r(lane_sum_r[l]),
      .out_sum_rr(lane_sum_rr[l]),
      .out_ready(lane_ready[l])
    );
  end

  for (genvar e = 0; e < 2; e++) begin : g_capture
    template_capture u_capture (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .filter_in_reset(filter_reset),
      .px_valid(px_valid),
      .px_cam(px_cam),
      .px_frame(px_frame),
      .px_row(px_row),
      .px_col(px_col),
      .px_data(px_data),
      .px_sol(px_sol),
      .px_masked_sol(px_masked_sol),
      .camera_enable(camera_enable),
      .px_eol(px_eol),
      .px_sof(px_sof),
      .px_eof(px_eof),
      .px_line_ts(px_line_ts),
      .req_valid(capture_request[e]),
      .req_ready(capture_idle[e]),
      .req_slot(capture_request_slot),
      .req_pred(capture_request_pred),
      .tw_valid(tw_valid[e]),
      .tw_slot(tw_slot[e]),
      .tw_row(tw_row[e]),
      .tw_data(tw_data[e]),
      .tw_ready(tw_ready[e]),
      .done_valid(capture_done[e]),
      .done_slot(capture_done_slot[e]),
      .done_pred(capture_done_pred[e]),
      .done_moments(capture_done_moments[e]),
      .done_timestamp(capture_done_timestamp[e]),
      .done_ready(capture_done_ready[e])
    );
  end

  sums_unit u_sums (
    .clk(clk),
    .rst_n(rst_n),
    .filter_in_reset(filter_reset),
    .px_valid(px_valid),
    .px_sol(px_sol),
    .px_sof(px_sof),
    .px_cam(px_cam),
    .px_frame(px_frame),
    .px_row(px_row),
    .px_line_ts(px_line_ts),
    .lane_valid(lane_valid),
    .lane_slot(lane_slot),
    .lane_row(lane_row),
    .lane_sum_rgx(lane_sum_rgx),
    .lane_sum_rgy(lane_sum_rgy),
    .lane_sum_r(lane_sum_r),
    .lane_sum_rr(lane_sum_rr),
    .lane_ready(lane_ready),
    .queue_pop(queue_pop),
    .column_request(column_request),
    .column_address(column_address),
    .column_grant(column_grant),
    .forward_valid(forward_valid),
    .forward_refresh(forward_refresh),
    .forward_address(forward_address),
    .forward_row(forward_row),
    .forward_pred(forward_pred),
    .started(started),
    .done(done),
    .done_set(done_set),
    .done_set_slot(done_set_slot),
    .predict_valid(predict_valid),
    .predict_slot(predict_slot),
    .predict_fields(predict_fields),
    .predict_ready(predict_ready),
    .done_clear(done_clear),
    .done_clear_slot(done_clear_slot),
    .capture_valid(capture_done),
    .capture_slot(capture_done_slot),
    .capture_pred(capture_done_pred),
    .capture_moments(capture_done_moments),
    .capture_timestamp(capture_done_timestamp),
    .capture_ready(capture_done_ready),
    .capture_stored(capture_stored),
    .meas_valid(meas_valid),
    .meas_data(meas_data),
    .meas_ready(meas_ready),
    .measurement_sent(measurement_sent),
    .capture_sent(capture_sent)
  );

  vision_regs u_regs (
    .clk(clk),
    .rst_n(rst_n),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .lane_overflow_drop(lane_overflow_drop),
    .slot_busy_drop(slot_busy_drop),
    .prediction_discarded(prediction_discarded),
    .capture_sent(capture_sent),
    .measurement_sent(measurement_sent),
    .camera_enable(camera_enable)
  );

endmodule
