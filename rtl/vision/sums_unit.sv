// Sums unit: slot words in two macros, completion queues, done mask and the measurement sender
//
// Slot s lives in macro s%2 at address s/2, and each macro port does one access a cycle. A read-modify-
// write reads in cycle t and writes back in t+3, so three reads and their three writes give one queue
// entry every two cycles. The completion queue has the port first, then prediction updates, capture
// writes, the scheduler's column reads and the sender's reads, and a read of a word whose write-back is
// still pending waits. The sender moves done slots, lowest first, into the measurement output register.
module sums_unit
  import lobelia_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic filter_in_reset,

  input  logic px_valid,
  input  logic px_sol,
  input  logic [1:0] px_cam,
  input  logic [ROW_W-1:0] px_row,
  input  logic [TS_W-1:0] px_line_ts,

  input  logic [LANES-1:0] lane_valid,
  input  logic [6:0] lane_slot [LANES],
  input  logic [2:0] lane_row [LANES],
  input  logic [2:0] lane_ts_index [LANES],
  input  logic signed [20:0] lane_sum_rgx [LANES],
  input  logic signed [20:0] lane_sum_rgy [LANES],
  input  logic signed [13:0] lane_sum_r [LANES],
  input  logic [23:0] lane_sum_rr [LANES],
  output logic [LANES-1:0] lane_ready,

  input  logic [1:0] column_request,
  input  logic [5:0] column_address [2],
  output logic [1:0] column_grant,
  output logic [1:0] column_valid,
  output logic [PRED_W-1:0] column_pred [2],

  input  logic [SLOTS-1:0] started,
  output logic [SLOTS-1:0] done,
  output logic [1:0] done_set,
  output logic [6:0] done_set_slot [2],

  input  logic predict_valid,
  input  logic [6:0] predict_slot,
  input  logic [PRED_W-1:0] predict_fields,
  output logic predict_ready,

  input  logic done_clear,
  input  logic [6:0] done_clear_slot,

  input  logic [1:0] capture_valid,
  input  logic [6:0] capture_slot [2],
  input  logic [PRED_W-1:0] capture_pred [2],
  input  logic [63:0] capture_moments [2],
  input  logic [TS_W-1:0] capture_timestamp [2],
  output logic [1:0] capture_ready,

  output logic meas_valid,
  output logic [MEAS_W-1:0] meas_data,
  input  logic meas_ready,

  output logic measurement_sent,
  output logic capture_sent
);

  localparam int ENTRY_W = 6 + 3 + 3 + 21 + 21 + 14 + 24;
  localparam int RR_W = 24;

  localparam logic [1:0] OP_ADD = 2'd0;
  localparam logic [1:0] OP_PREDICT = 2'd1;
  localparam logic [1:0] OP_COLUMN = 2'd2;
  localparam logic [1:0] OP_SEND = 2'd3;

  // line timestamps by camera and row parity
  logic [TS_W-1:0] line_ts [8];

  always_ff @(posedge clk) begin
    if (px_valid && px_sol) begin
      line_ts[{px_cam, px_row[0]}] <= px_line_ts;
    end
  end

  // shared requests
  logic predict_pending;
  logic [6:0] predict_pending_slot;
  logic [PRED_W-1:0] predict_pending_fields;
  logic [1:0] predict_grant;

  logic out_valid;
  logic out_measurement;
  logic send_busy;
  logic send_pick_valid;
  logic [6:0] send_pick;
  logic [1:0] send_request;
  logic [1:0] send_grant;
  logic [1:0] send_return;
  logic [SLOT_WORD_W-1:0] send_word [2];
  logic [6:0] send_slot;

  logic capture_pick;
  logic capture_request_valid;
  logic [6:0] capture_request_slot;
  logic [SLOT_WORD_W-1:0] capture_word;
  logic [1:0] capture_grant;


  // capture completion, engine 0 first
  assign capture_pick = !capture_valid[0];
  assign capture_request_valid = (capture_valid != 2'b00) && !out_valid && !send_busy && !filter_in_reset;
  assign capture_request_slot = capture_slot[capture_pick];

  always_comb begin
    capture_word = '0;
    capture_word[PRED_W-1:0] = capture_pred[capture_pick];
    capture_word[SW_A_LSB +: 64] = capture_moments[capture_pick];
    capture_word[SW_TS_LSB +: TS_W] = capture_timestamp[capture_pick];
  end

  always_comb begin
    capture_ready = 2'b00;
    if (filter_in_reset) begin
      capture_ready = capture_valid;
    end else if (capture_grant != 2'b00) begin
      capture_ready[capture_pick] = 1'b1;
    end
  end

  // per-macro port
  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic [ENTRY_W-1:0] push_entry;
    logic push;
    logic full;
    logic empty;
    logic pop;
    logic [ENTRY_W-1:0] head;
    logic [LANES-1:0] lane_request;
    logic [$clog2(LANES)-1:0] pointer;
    logic [$clog2(LANES)-1:0] chosen;
    logic found;
    logic [LANES-1:0] lane_grant;

    logic ce;
    logic we;
    logic [5:0] addr;
    logic [255:0] wdata;
    logic [255:0] rdata;
    logic [255:0] word;
    logic [255:0] write_word;

    logic op1_valid;
    logic [1:0] op1_kind;
    logic [5:0] op1_addr;
    logic [ENTRY_W-1:0] op1_entry;
    logic [PRED_W-1:0] op1_pred;
    logic op2_valid;
    logic [1:0] op2_kind;
    logic [5:0] op2_addr;
    logic [ENTRY_W-1:0] op2_entry;
    logic [PRED_W-1:0] op2_pred;
    logic op3_valid;
    logic [5:0] op3_addr;
    logic op1_update;
    logic op2_update;

    logic write_back;
    logic hazard_queue;
    logic hazard_predict;
    logic hazard_capture;
    logic hazard_column;
    logic hazard_send;
    logic issue_queue;
    logic issue_predict;
    logic issue_capture;
    logic issue_column;
    logic issue_send;

    logic [2:0] entry_row;
    logic [2:0] entry_ts_index;
    logic signed [SUM_W-1:0] entry_rgx;
    logic signed [SUM_W-1:0] entry_rgy;
    logic signed [SUM_W-1:0] entry_r;
    logic [SUM_W-1:0] entry_rr;
    logic [SUM_W-1:0] old_rgx;
    logic [SUM_W-1:0] old_rgy;
    logic [SUM_W-1:0] old_r;
    logic [SUM_W-1:0] old_rr;
    logic [255:0] add_word;
    logic [255:0] predict_word;

    // lane arbitration, round robin
    always_comb begin
      for (int l = 0; l < LANES; l++) begin
        lane_request[l] = lane_valid[l] && (lane_slot[l][0] == (m == 1));
      end
      found = 1'b0;
      chosen = pointer;
      for (int i = 0; i < LANES; i++) begin
        if (!found && lane_request[(int'(pointer) + i) % LANES]) begin
          found = 1'b1;
          chosen = ($clog2(LANES))'((int'(pointer) + i) % LANES);
        end
      end
      push = found && !full;
      lane_grant = '0;
      lane_grant[chosen] = push;
      push_entry = {lane_slot[chosen][6:1], lane_row[chosen], lane_ts_index[chosen], lane_sum_rgx[chosen],
                    lane_sum_rgy[chosen], lane_sum_r[chosen], lane_sum_rr[chosen]};
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pointer <= '0;
      end else if (push) begin
        pointer <= (int'(chosen) == LANES - 1) ? '0 : chosen + 1'b1;
      end
    end

    completion_queue #(
      .WIDTH(ENTRY_W),
      .DEPTH(CQ_DEPTH)
    ) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .push(push),
      .push_data(push_entry),
      .full(full),
      .pop(pop),
      .empty(empty),
      .head(head)
    );

    // port schedule: a read-modify-write reads in t and writes in t+3, and no read may overtake a
    // pending write of its own word
    assign op1_update = op1_valid && ((op1_kind == OP_ADD) || (op1_kind == OP_PREDICT));
    assign op2_update = op2_valid && ((op2_kind == OP_ADD) || (op2_kind == OP_PREDICT));
    assign write_back = op3_valid;

    function automatic logic pending(input logic [5:0] address, input logic update1, input logic [5:0] address1,
                                     input logic update2, input logic [5:0] address2);
      return (update1 && (address1 == address)) || (update2 && (address2 == address));
    endfunction

    assign hazard_queue = pending(head[ENTRY_W-1 -: 6], op1_update, op1_addr, op2_update, op2_addr);
    assign hazard_predict = pending(predict_pending_slot[6:1], op1_update, op1_addr, op2_update, op2_addr);
    assign hazard_capture = pending(capture_request_slot[6:1], op1_update, op1_addr, op2_update, op2_addr);
    assign hazard_column = pending(column_address[m], op1_update, op1_addr, op2_update, op2_addr);
    assign hazard_send = pending(send_pick[6:1], op1_update, op1_addr, op2_update, op2_addr);

    always_comb begin
      issue_queue = 1'b0;
      issue_predict = 1'b0;
      issue_capture = 1'b0;
      issue_column = 1'b0;
      issue_send = 1'b0;
      if (!write_back) begin
        if (!empty && !hazard_queue) begin
          issue_queue = 1'b1;
        end else if (predict_pending && (predict_pending_slot[0] == (m == 1)) && !hazard_predict) begin
          issue_predict = 1'b1;
        end else if (capture_request_valid && (capture_request_slot[0] == (m == 1)) && !hazard_capture) begin
          issue_capture = 1'b1;
        end else if (column_request[m] && !hazard_column) begin
          issue_column = 1'b1;
        end else if (send_request[m] && !hazard_send) begin
          issue_send = 1'b1;
        end
      end
    end

    assign pop = issue_queue;
    assign predict_grant[m] = issue_predict;
    assign capture_grant[m] = issue_capture;
    assign column_grant[m] = issue_column;
    assign send_grant[m] = issue_send;

    // old sums of the word and the entry's row sums; row 0 replaces the sums and writes the timestamp
    assign {entry_row, entry_ts_index} = op2_entry[ENTRY_W-7 -: 6];
    assign entry_rgx = {{(SUM_W-21){op2_entry[79]}}, op2_entry[79:59]};
    assign entry_rgy = {{(SUM_W-21){op2_entry[58]}}, op2_entry[58:38]};
    assign entry_r = {{(SUM_W-14){op2_entry[37]}}, op2_entry[37:24]};
    assign entry_rr = {{(SUM_W-RR_W){1'b0}}, op2_entry[23:0]};
    assign old_rgx = (entry_row == 3'd0) ? '0 : word[SW_SRGX_LSB +: SUM_W];
    assign old_rgy = (entry_row == 3'd0) ? '0 : word[SW_SRGY_LSB +: SUM_W];
    assign old_r = (entry_row == 3'd0) ? '0 : word[SW_SR_LSB +: SUM_W];
    assign old_rr = (entry_row == 3'd0) ? '0 : word[SW_SRR_LSB +: SUM_W];

    // write-back words
    always_comb begin
      add_word = word;
      add_word[SW_SRGX_LSB +: SUM_W] = old_rgx + entry_rgx;
      add_word[SW_SRGY_LSB +: SUM_W] = old_rgy + entry_rgy;
      add_word[SW_SR_LSB +: SUM_W] = old_r + entry_r;
      add_word[SW_SRR_LSB +: SUM_W] = old_rr + entry_rr;
      if (entry_row == 3'd0) begin
        add_word[SW_TS_LSB +: TS_W] = line_ts[entry_ts_index];
      end
      add_word[255:SLOT_WORD_W] = '0;
      predict_word = word;
      predict_word[PRED_W-1:0] = op2_pred;
      predict_word[255:SW_SRGX_LSB] = '0;
    end

    // macro pins
    always_comb begin
      ce = write_back || issue_queue || issue_predict || issue_capture || issue_column || issue_send;
      we = write_back || issue_capture;
      addr = '0;
      wdata = write_word;
      if (write_back) begin
        addr = op3_addr;
      end else if (issue_queue) begin
        addr = head[ENTRY_W-1 -: 6];
      end else if (issue_predict) begin
        addr = predict_pending_slot[6:1];
      end else if (issue_capture) begin
        addr = capture_request_slot[6:1];
        wdata = {{(256-SLOT_WORD_W){1'b0}}, capture_word};
      end else if (issue_column) begin
        addr = column_address[m];
      end else if (issue_send) begin
        addr = send_pick[6:1];
      end
    end

    sram_64x256 u_words (
      .clk(clk),
      .ce(ce),
      .we(we),
      .addr(addr),
      .wdata(wdata),
      .rdata(rdata)
    );

    // read pipeline
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        op1_valid <= 1'b0;
        op2_valid <= 1'b0;
        op3_valid <= 1'b0;
      end else begin
        op1_valid <= issue_queue || issue_predict || issue_column || issue_send;
        op2_valid <= op1_valid;
        op3_valid <= op2_update;
      end
    end

    // read data is defined only in the cycle after a read, and only then is it used
    always_ff @(posedge clk) begin
      op1_addr <= addr;
      op1_entry <= head;
      op1_pred <= predict_pending_fields;
      if (issue_queue) begin
        op1_kind <= OP_ADD;
      end else if (issue_predict) begin
        op1_kind <= OP_PREDICT;
      end else if (issue_column) begin
        op1_kind <= OP_COLUMN;
      end else begin
        op1_kind <= OP_SEND;
      end
      op2_kind <= op1_kind;
      op2_addr <= op1_addr;
      op2_entry <= op1_entry;
      op2_pred <= op1_pred;
      op3_addr <= op2_addr;
      word <= rdata;
      write_word <= (op2_kind == OP_ADD) ? add_word : predict_word;
    end

    // results; the done bit is set as the eighth row is written
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        done_set[m] <= 1'b0;
      end else begin
        done_set[m] <= op2_valid && (op2_kind == OP_ADD) && (entry_row == 3'd7) && started[{op2_addr, (m == 1)}];
      end
    end

    always_ff @(posedge clk) begin
      done_set_slot[m] <= {op2_addr, (m == 1)};
    end

    assign column_valid[m] = op2_valid && (op2_kind == OP_COLUMN);
    assign column_pred[m] = word[PRED_W-1:0];
    assign send_return[m] = op2_valid && (op2_kind == OP_SEND);
    assign send_word[m] = word[SLOT_WORD_W-1:0];
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_ready[l] = g_macro[0].lane_grant[l] || g_macro[1].lane_grant[l];
    end
  end

  // pending prediction update
  assign predict_ready = !predict_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      predict_pending <= 1'b0;
    end else if (predict_valid && !predict_pending) begin
      predict_pending <= 1'b1;
    end else if (predict_grant != 2'b00) begin
      predict_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (predict_valid && !predict_pending) begin
      predict_pending_slot <= predict_slot;
      predict_pending_fields <= predict_fields;
    end
  end

  // sender pick, lowest done slot first, through a log-depth prefix OR
  logic [SLOTS-1:0] done_below;
  logic [SLOTS-1:0] done_lowest;
  logic [6:0] done_index;

  always_comb begin
    done_below = {done[SLOTS-2:0], 1'b0};
    for (int span = 1; span < SLOTS; span = span * 2) begin
      done_below = done_below | (done_below << span);
    end
    done_lowest = done & ~done_below;
    for (int b = 0; b < 7; b++) begin
      logic [SLOTS-1:0] select;
      for (int s = 0; s < SLOTS; s++) begin
        select[s] = done_lowest[s] && ((s >> b) & 1) == 1;
      end
      done_index[b] = |select;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_pick_valid <= 1'b0;
      send_pick <= '0;
    end else begin
      send_pick_valid <= done != '0;
      send_pick <= done_index;
    end
  end

  always_comb begin
    send_request = 2'b00;
    if (send_pick_valid && done[send_pick] && !send_busy && !out_valid && !capture_request_valid && !filter_in_reset) begin
      send_request[send_pick[0]] = 1'b1;
    end
  end

  // done mask
  always_ff @(posedge clk) begin
    if (!rst_n || filter_in_reset) begin
      done <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (done_set[m]) begin
          done[done_set_slot[m]] <= 1'b1;
        end
      end
      if (send_return != 2'b00) begin
        done[send_slot] <= 1'b0;
      end
      if (done_clear) begin
        done[done_clear_slot] <= 1'b0;
      end
    end
  end

  // sender state
  always_ff @(posedge clk) begin
    if (!rst_n || filter_in_reset) begin
      send_busy <= 1'b0;
    end else if (send_grant != 2'b00) begin
      send_busy <= 1'b1;
    end else if (send_return != 2'b00) begin
      send_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (send_grant != 2'b00) begin
      send_slot <= send_pick;
    end
  end

  // measurement output register

  always_ff @(posedge clk) begin
    if (!rst_n || filter_in_reset) begin
      out_valid <= 1'b0;
      out_measurement <= 1'b0;
    end else if (send_return != 2'b00) begin
      out_valid <= 1'b1;
      out_measurement <= 1'b1;
    end else if (capture_grant != 2'b00) begin
      out_valid <= 1'b1;
      out_measurement <= 1'b0;
    end else if (meas_valid) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (send_return != 2'b00) begin
      meas_data <= {3'b000, ME_KIND_MEASUREMENT, send_slot, send_word[send_return[1]]};
    end else if (capture_grant != 2'b00) begin
      meas_data <= {3'b000, ME_KIND_CAPTURED, capture_request_slot, capture_word};
    end
  end

  assign meas_valid = out_valid && meas_ready;
  assign measurement_sent = meas_valid && out_measurement;
  assign capture_sent = meas_valid && !out_measurement;

endmodule
