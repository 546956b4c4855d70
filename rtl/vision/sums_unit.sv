// Sums unit: slot words in two macros, completion queues, done mask and the measurement output
//
// Slot s lives in macro s%2 at address s/2, and each macro port does one access a cycle. A read-modify-
// write reads in cycle t, registers the macro's output in t+1, adds the row into the word in t+2 and
// writes it back in t+3, so three reads and their three writes give one queue entry every two cycles.
// Each sum is added as two halves in t+2, and the low half's carry enters the high half in t+3.
// The completion queue has the port first, then prediction updates, capture writes, the scheduler's
// column reads and the sender's reads, and a read of a word whose write-back is still pending waits.
// Every stored row forwards the slot's prediction fields to the scheduler, which works out the start
// column of the slot's next row from them. A finished capture writes its slot word at once and keeps
// its engine until its capture complete is sent. The output register takes capture completes first,
// then frame starts, then the done slots, lowest first.
module sums_unit
  import lobelia_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic filter_in_reset,

  input  logic px_valid,
  input  logic px_sol,
  input  logic px_sof,
  input  logic [1:0] px_cam,
  input  logic [1:0] px_frame,
  input  logic [ROW_W-1:0] px_row,
  input  logic [TS_W-1:0] px_line_ts,

  input  logic [LANES-1:0] lane_valid,
  input  logic [6:0] lane_slot [LANES],
  input  logic [2:0] lane_row [LANES],
  input  logic signed [20:0] lane_sum_rgx [LANES],
  input  logic signed [20:0] lane_sum_rgy [LANES],
  input  logic signed [13:0] lane_sum_r [LANES],
  input  logic [23:0] lane_sum_rr [LANES],
  output logic [LANES-1:0] lane_ready,
  output logic [1:0] queue_pop,

  input  logic [1:0] column_request,
  input  logic [5:0] column_address [2],
  output logic [1:0] column_grant,

  output logic [1:0] forward_valid,
  output logic [1:0] forward_refresh,
  output logic [5:0] forward_address [2],
  output logic [2:0] forward_row [2],
  output logic [PRED_W-1:0] forward_pred [2],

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
  output logic [1:0] capture_stored,

  output logic meas_valid,
  output logic [MEAS_W-1:0] meas_data,
  input  logic meas_ready,

  output logic measurement_sent,
  output logic capture_sent
);

  localparam int ENTRY_W = 6 + 3 + 21 + 21 + 14 + 24;

  localparam logic [1:0] OP_ADD = 2'd0;
  localparam logic [1:0] OP_PREDICT = 2'd1;
  localparam logic [1:0] OP_COLUMN = 2'd2;
  localparam logic [1:0] OP_SEND = 2'd3;

  // Slot sums in halves. The halves are added apart, with the low half's carry returned on top, and
  // the carry is added into the high half a cycle later, so neither stage holds a 28-bit carry chain.
  localparam int HALF_W = SUM_W / 2;

  function automatic logic [SUM_W:0] sum_halves(input logic [SUM_W-1:0] x, input logic [SUM_W-1:0] y);
    logic [HALF_W:0] low;
    logic [SUM_W-HALF_W-1:0] high;
    low = {1'b0, x[HALF_W-1:0]} + {1'b0, y[HALF_W-1:0]};
    high = x[SUM_W-1:HALF_W] + y[SUM_W-1:HALF_W];
    return {low[HALF_W], high, low[HALF_W-1:0]};
  endfunction

  function automatic logic [SUM_W-1:0] sum_carry(input logic [SUM_W-1:0] x, input logic carry);
    return {x[SUM_W-1:HALF_W] + (SUM_W - HALF_W)'(carry), x[HALF_W-1:0]};
  endfunction

  // line timestamps by camera and row parity
  logic [TS_W-1:0] line_ts [8];

  always_ff @(posedge clk) begin
    if (px_valid && px_sol) begin
      line_ts[{px_cam, px_row[0]}] <= px_line_ts;
    end
  end

  // shared requests
  logic predict_pending;
  logic predict_issued;
  logic [6:0] predict_pending_slot;
  logic [PRED_W-1:0] predict_pending_fields;
  logic [1:0] predict_grant;
  logic [1:0] predict_written;

  logic out_valid;
  logic [1:0] out_kind;
  logic send_busy;
  logic send_pick_valid;
  logic [6:0] send_pick;
  logic [1:0] send_request;
  logic [1:0] send_grant;
  logic [1:0] send_return;
  logic [SLOT_WORD_W-1:0] send_word [2];
  logic [6:0] send_slot;

  logic [1:0] capture_seen;
  logic [1:0] capture_offer;
  logic capture_pick;
  logic capture_request_valid;
  logic [6:0] capture_request_slot;
  logic [SLOT_WORD_W-1:0] capture_word;
  logic [1:0] capture_grant;
  logic [1:0] capture_granted;
  logic capture_send_valid;
  logic capture_send_pick;
  logic [SLOT_WORD_W-1:0] capture_send_word;

  logic [CAMERAS-1:0] frame_pending;
  logic [1:0] frame_number [CAMERAS];
  logic [TS_W-1:0] frame_ts [CAMERAS];
  logic frame_take;
  logic [1:0] frame_camera;

  // Capture word writes, engine 0 first. The engines' offers and the pick between them are taken a
  // cycle late, so that the engines' state decode stays off the port arbitration, and an offer just
  // granted is not seen twice. The write does not wait for the measurement FIFO, so a prediction
  // that follows a finished capture finds its moments in the slot word even while the FIFO is full.
  always_comb begin
    capture_granted = 2'b00;
    if (capture_grant != 2'b00) begin
      capture_granted[capture_pick] = 1'b1;
    end
  end

  assign capture_offer = capture_valid & ~capture_stored & ~capture_granted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_seen <= 2'b00;
    end else begin
      capture_seen <= capture_offer;
    end
  end

  always_ff @(posedge clk) begin
    capture_pick <= !capture_offer[0];
    capture_request_slot <= capture_offer[0] ? capture_slot[0] : capture_slot[1];
  end

  assign capture_request_valid = (capture_seen != 2'b00) && !filter_in_reset;

  always_comb begin
    capture_word = '0;
    capture_word[PRED_W-1:0] = capture_pred[capture_pick];
    capture_word[SW_A_LSB +: 64] = capture_moments[capture_pick];
    capture_word[SW_TS_LSB +: TS_W] = capture_timestamp[capture_pick];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || filter_in_reset) begin
      capture_stored <= 2'b00;
    end else begin
      capture_stored <= (capture_stored | capture_granted) & ~capture_ready;
    end
  end

  // capture complete into the output register, engine 0 first
  assign capture_send_valid = (capture_stored != 2'b00) && !out_valid && !send_busy && !filter_in_reset;
  assign capture_send_pick = !capture_stored[0];

  always_comb begin
    capture_send_word = '0;
    capture_send_word[PRED_W-1:0] = capture_pred[capture_send_pick];
    capture_send_word[SW_A_LSB +: 64] = capture_moments[capture_send_pick];
    capture_send_word[SW_TS_LSB +: TS_W] = capture_timestamp[capture_send_pick];
  end

  always_comb begin
    capture_ready = 2'b00;
    if (filter_in_reset) begin
      capture_ready = capture_valid;
    end else if (capture_send_valid) begin
      capture_ready[capture_send_pick] = 1'b1;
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
    logic [SLOT_WORD_W-1:0] read_word;
    logic [SLOT_WORD_W-1:0] word;
    logic [3:0] word_carry;
    logic [SLOT_WORD_W-1:0] word_out;

    logic op1_valid;
    logic [1:0] op1_kind;
    logic [5:0] op1_addr;
    logic [ENTRY_W-7:0] op1_entry;
    logic op2_valid;
    logic [1:0] op2_kind;
    logic [5:0] op2_addr;
    logic [ENTRY_W-7:0] op2_entry;
    logic op3_valid;
    logic [1:0] op3_kind;
    logic [5:0] op3_addr;
    logic [5:0] op3_forward_addr;
    logic [2:0] op3_row;
    logic op1_update;
    logic op2_update;
    logic op3_update;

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
    logic [2:0] ts_index;
    logic signed [SUM_W-1:0] entry_rgx;
    logic signed [SUM_W-1:0] entry_rgy;
    logic signed [SUM_W-1:0] entry_r;
    logic [SUM_W-1:0] entry_rr;
    logic [SUM_W-1:0] old_rgx;
    logic [SUM_W-1:0] old_rgy;
    logic [SUM_W-1:0] old_r;
    logic [SUM_W-1:0] old_rr;
    logic [SLOT_WORD_W-1:0] add_word;
    logic [3:0] add_carry;
    logic [SLOT_WORD_W-1:0] predict_word;

    // lane arbitration, round robin
    always_comb begin
      for (int l = 0; l < LANES; l++) begin
        lane_request[l] = lane_valid[l] && (lane_slot[l][0] == (m == 1));
      end
      found = 1'b0;
      chosen = pointer;
      for (int l = 0; l < LANES; l++) begin
        if (!found && lane_request[l] && (l >= int'(pointer))) begin
          found = 1'b1;
          chosen = ($clog2(LANES))'(l);
        end
      end
      for (int l = 0; l < LANES; l++) begin
        if (!found && lane_request[l]) begin
          found = 1'b1;
          chosen = ($clog2(LANES))'(l);
        end
      end
      push = found && !full;
      for (int l = 0; l < LANES; l++) begin
        lane_grant[l] = push && (int'(chosen) == l);
      end
      push_entry = '0;
      for (int l = 0; l < LANES; l++) begin
        if (int'(chosen) == l) begin
          push_entry = {lane_slot[l][6:1], lane_row[l], lane_sum_rgx[l], lane_sum_rgy[l], lane_sum_r[l], lane_sum_rr[l]};
        end
      end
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

    // Port schedule: a read-modify-write reads in t and writes in t+3, and no access may overtake a
    // pending write of its own word. A slot's next row comes a line later, so at full line length the
    // queue never waits here; only short test lines can stall it.
    assign op1_update = op1_valid && ((op1_kind == OP_ADD) || (op1_kind == OP_PREDICT));
    assign op2_update = op2_valid && ((op2_kind == OP_ADD) || (op2_kind == OP_PREDICT));
    assign op3_update = op3_valid && ((op3_kind == OP_ADD) || (op3_kind == OP_PREDICT));

    assign hazard_queue = (op1_update && (op1_addr == head[ENTRY_W-1 -: 6]))
                          || (op2_update && (op2_addr == head[ENTRY_W-1 -: 6]));
    assign hazard_predict = (op1_update && (op1_addr == predict_pending_slot[6:1]))
                            || (op2_update && (op2_addr == predict_pending_slot[6:1]));
    assign hazard_capture = (op1_update && (op1_addr == capture_request_slot[6:1]))
                            || (op2_update && (op2_addr == capture_request_slot[6:1]));
    assign hazard_column = (op1_update && (op1_addr == column_address[m]))
                           || (op2_update && (op2_addr == column_address[m]));
    assign hazard_send = (op1_update && (op1_addr == send_pick[6:1]))
                         || (op2_update && (op2_addr == send_pick[6:1]));

    always_comb begin
      issue_queue = 1'b0;
      issue_predict = 1'b0;
      issue_capture = 1'b0;
      issue_column = 1'b0;
      issue_send = 1'b0;
      if (!op3_update) begin
        if (!empty && !hazard_queue) begin
          issue_queue = 1'b1;
        end else if (predict_pending && !predict_issued && (predict_pending_slot[0] == (m == 1)) && !hazard_predict) begin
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
    assign queue_pop[m] = issue_queue;
    assign predict_grant[m] = issue_predict;
    assign capture_grant[m] = issue_capture;
    assign column_grant[m] = issue_column;
    assign send_grant[m] = issue_send;
    assign predict_written[m] = op3_valid && (op3_kind == OP_PREDICT);

    // Old sums of the word and the entry's row sums. Row 0 replaces the sums and writes the timestamp
    // of the patch's top row, found by the word's camera and the parity of its top row.
    assign entry_row = op2_entry[ENTRY_W-7 -: 3];
    assign ts_index = {read_word[SW_CAM_LSB +: 2], read_word[SW_TOP_LSB]};
    assign entry_rgx = {{(SUM_W-21){op2_entry[79]}}, op2_entry[79:59]};
    assign entry_rgy = {{(SUM_W-21){op2_entry[58]}}, op2_entry[58:38]};
    assign entry_r = {{(SUM_W-14){op2_entry[37]}}, op2_entry[37:24]};
    assign entry_rr = {{(SUM_W-24){1'b0}}, op2_entry[23:0]};
    assign old_rgx = read_word[SW_SRGX_LSB +: SUM_W];
    assign old_rgy = read_word[SW_SRGY_LSB +: SUM_W];
    assign old_r = read_word[SW_SR_LSB +: SUM_W];
    assign old_rr = read_word[SW_SRR_LSB +: SUM_W];

    // write-back words
    always_comb begin
      add_word = read_word;
      {add_carry[0], add_word[SW_SRGX_LSB +: SUM_W]} = sum_halves(old_rgx, entry_rgx);
      {add_carry[1], add_word[SW_SRGY_LSB +: SUM_W]} = sum_halves(old_rgy, entry_rgy);
      {add_carry[2], add_word[SW_SR_LSB +: SUM_W]} = sum_halves(old_r, entry_r);
      {add_carry[3], add_word[SW_SRR_LSB +: SUM_W]} = sum_halves(old_rr, entry_rr);
      if (entry_row == 3'd0) begin
        add_word[SW_TS_LSB +: TS_W] = line_ts[ts_index];
      end
      predict_word = read_word;
      predict_word[PRED_W-1:0] = predict_pending_fields;
      predict_word[SLOT_WORD_W-1:SW_SRGX_LSB] = '0;
    end

    // macro pins
    always_comb begin
      ce = op3_update || issue_queue || issue_predict || issue_capture || issue_column || issue_send;
      we = op3_update || issue_capture;
      // The sender's address is the default, which keeps its hazard compare off the address pins. A
      // capture writes only where no write-back does, so the write-back flag alone selects the data
      // and the wide select stays off the issue logic.
      addr = send_pick[6:1];
      wdata = {{(256-SLOT_WORD_W){1'b0}}, op3_update ? word_out : capture_word};
      if (op3_update) begin
        addr = op3_addr;
      end else if (issue_queue) begin
        addr = head[ENTRY_W-1 -: 6];
      end else if (issue_predict) begin
        addr = predict_pending_slot[6:1];
      end else if (issue_capture) begin
        addr = capture_request_slot[6:1];
      end else if (issue_column) begin
        addr = column_address[m];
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
        op3_valid <= op2_valid;
      end
    end

    // Macro output register. Read data is defined only in the cycle after a read, so it is taken only then.
    // The sums that a row 0 replaces are cleared here, which keeps the restart select off the adders.
    always_ff @(posedge clk) begin
      if (op1_valid) begin
        read_word <= rdata[SLOT_WORD_W-1:0];
        if ((op1_kind == OP_ADD) && (op1_entry[ENTRY_W-7 -: 3] == 3'd0)) begin
          read_word[SW_SRGX_LSB +: SUM_W] <= '0;
          read_word[SW_SRGY_LSB +: SUM_W] <= '0;
          read_word[SW_SR_LSB +: SUM_W] <= '0;
          read_word[SW_SRR_LSB +: SUM_W] <= '0;
        end
      end
    end

    always_ff @(posedge clk) begin
      op1_addr <= addr;
      op1_entry <= head[ENTRY_W-7:0];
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
      op3_kind <= op2_kind;
      op3_addr <= op2_addr;
      op3_forward_addr <= op2_addr;
      op3_row <= entry_row;
      if (op2_kind == OP_ADD) begin
        word <= add_word;
        word_carry <= add_carry;
      end else if (op2_kind == OP_PREDICT) begin
        word <= predict_word;
        word_carry <= '0;
      end else begin
        word <= read_word;
        word_carry <= '0;
      end
    end

    // write-back word with the carries
    always_comb begin
      word_out = word;
      word_out[SW_SRGX_LSB +: SUM_W] = sum_carry(word[SW_SRGX_LSB +: SUM_W], word_carry[0]);
      word_out[SW_SRGY_LSB +: SUM_W] = sum_carry(word[SW_SRGY_LSB +: SUM_W], word_carry[1]);
      word_out[SW_SR_LSB +: SUM_W] = sum_carry(word[SW_SR_LSB +: SUM_W], word_carry[2]);
      word_out[SW_SRR_LSB +: SUM_W] = sum_carry(word[SW_SRR_LSB +: SUM_W], word_carry[3]);
    end

    // results; the done bit is set as the eighth row is written
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        done_set[m] <= 1'b0;
      end else begin
        done_set[m] <= op3_valid && (op3_kind == OP_ADD) && (op3_row == 3'd7) && started[{op3_addr, (m == 1)}];
      end
    end

    always_ff @(posedge clk) begin
      done_set_slot[m] <= {op3_addr, (m == 1)};
    end

    assign forward_valid[m] = op3_valid && ((op3_kind == OP_ADD) || (op3_kind == OP_COLUMN));
    assign forward_refresh[m] = op3_valid && (op3_kind == OP_COLUMN);
    // The scheduler looks the slot up by this address in a 64-way select, so it has a register of its
    // own that can be placed there, apart from the one that drives the macro's pins.
    assign forward_address[m] = op3_forward_addr;
    assign forward_row[m] = op3_row;
    assign forward_pred[m] = word[PRED_W-1:0];
    assign send_return[m] = op3_valid && (op3_kind == OP_SEND);
    assign send_word[m] = word_out;
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_ready[l] = g_macro[0].lane_grant[l] || g_macro[1].lane_grant[l];
    end
  end

  // pending prediction update, held until its word is written back
  assign predict_ready = !predict_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      predict_pending <= 1'b0;
      predict_issued <= 1'b0;
    end else if (predict_valid && !predict_pending) begin
      predict_pending <= 1'b1;
      predict_issued <= 1'b0;
    end else begin
      if (predict_grant != 2'b00) begin
        predict_issued <= 1'b1;
      end
      if (predict_written != 2'b00) begin
        predict_pending <= 1'b0;
      end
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
      done_index[b] = |(done_lowest & SLOT_INDEX_MASK[b]);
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
    if (send_pick_valid && done[send_pick] && !send_busy && !out_valid && !capture_request_valid
        && (capture_stored == 2'b00) && (frame_pending == '0) && !filter_in_reset) begin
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

  // Frame starts, one waiting per camera; a newer start of the same camera replaces the waiting one.
  assign frame_take = (frame_pending != '0) && !out_valid && !send_busy && !capture_request_valid
                      && (capture_stored == 2'b00) && !filter_in_reset;

  always_comb begin
    frame_camera = '0;
    for (int c = CAMERAS - 1; c >= 0; c--) begin
      if (frame_pending[c]) begin
        frame_camera = 2'(c);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_pending <= '0;
    end else begin
      for (int c = 0; c < CAMERAS; c++) begin
        if (px_valid && px_sof && (px_cam == 2'(c))) begin
          frame_pending[c] <= 1'b1;
        end else if (frame_take && (frame_camera == 2'(c))) begin
          frame_pending[c] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CAMERAS; c++) begin
      if (px_valid && px_sof && (px_cam == 2'(c))) begin
        frame_number[c] <= px_frame;
        frame_ts[c] <= px_line_ts;
      end
    end
  end

  // measurement output register
  always_ff @(posedge clk) begin
    if (!rst_n || filter_in_reset) begin
      out_valid <= 1'b0;
      out_kind <= ME_KIND_MEASUREMENT;
    end else if (send_return != 2'b00) begin
      out_valid <= 1'b1;
      out_kind <= ME_KIND_MEASUREMENT;
    end else if (capture_send_valid) begin
      out_valid <= 1'b1;
      out_kind <= ME_KIND_CAPTURED;
    end else if (frame_take) begin
      out_valid <= 1'b1;
      out_kind <= ME_KIND_FRAME;
    end else if (meas_valid) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (send_return != 2'b00) begin
      meas_data <= {3'b000, ME_KIND_MEASUREMENT, send_slot, send_word[send_return[1]]};
    end else if (capture_send_valid) begin
      meas_data <= {3'b000, ME_KIND_CAPTURED, capture_slot[capture_send_pick], capture_send_word};
    end else if (frame_take) begin
      meas_data <= '0;
      meas_data[SW_CAM_LSB +: 2] <= frame_camera;
      meas_data[SW_FRAME_LSB +: 2] <= frame_number[frame_camera];
      meas_data[SW_TS_LSB +: TS_W] <= frame_ts[frame_camera];
      meas_data[ME_KIND_LSB +: 2] <= ME_KIND_FRAME;
    end
  end

  assign meas_valid = out_valid && meas_ready;
  assign measurement_sent = meas_valid && (out_kind == ME_KIND_MEASUREMENT);
  assign capture_sent = meas_valid && (out_kind == ME_KIND_CAPTURED);

endmodule
