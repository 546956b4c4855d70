// Command decode: predictions, capture requests and retires from the command FIFO
module command_decode
  import lobelia_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic filter_in_reset,

  input  logic cmd_valid,
  input  logic [CMD_W-1:0] cmd_data,
  output logic cmd_ready,

  input  logic [SLOTS-1:0] started,
  input  logic [SLOTS-1:0] done,
  input  logic [SLOTS-1:0] stale,
  input  logic [SLOTS-1:0] dispatch_mask,
  input  logic [6:0] capture_engine_slot [2],

  output logic header_write,
  output logic [6:0] header_write_slot,
  output logic [PRED_W-1:0] header_write_pred,
  output logic header_clear,
  output logic [6:0] header_clear_slot,

  output logic predict_valid,
  output logic [6:0] predict_slot,
  output logic [PRED_W-1:0] predict_fields,
  input  logic predict_ready,

  output logic done_clear,
  output logic [6:0] done_clear_slot,

  output logic [1:0] capture_request,
  output logic [6:0] capture_slot,
  output logic [PRED_W-1:0] capture_pred,
  input  logic [1:0] capture_idle,
  input  logic [1:0] capture_stored,

  output logic prediction_discarded
);

  logic hold_valid;
  logic [1:0] hold_kind;
  logic [6:0] hold_slot;
  logic [SLOTS-1:0] hold_select;
  logic [PRED_W-1:0] hold_pred;
  logic checked;
  logic clash;
  logic busy;
  logic predict;
  logic capture;
  logic retire;
  logic finish;

  // one command held while its resource is taken; the FIFO shows empty while the filter is in reset
  assign cmd_ready = !hold_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || filter_in_reset) begin
      hold_valid <= 1'b0;
    end else if (cmd_valid && cmd_ready) begin
      hold_valid <= 1'b1;
    end else if (finish) begin
      hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid && cmd_ready) begin
      hold_kind <= cmd_data[CE_KIND_LSB +: 2];
      hold_slot <= cmd_data[CE_SLOT_LSB +: 7];
      hold_select <= SLOTS'(1) << cmd_data[CE_SLOT_LSB +: 7];
      hold_pred <= cmd_data[CE_PRED_LSB +: PRED_W];
    end
  end

  // The slot's state is sampled into flops first, so a command acts one cycle after it is taken. The
  // state is then one cycle old, but a slot that the dispatcher held in that cycle still counts as a
  // clash, and only the dispatcher sets a started bit. A prediction is also refused while the slot's
  // capture is under way or a dropped patch may still have rows on their way to its word. A capture
  // whose slot word is written is over, even while its engine waits to send the capture complete.
  always_ff @(posedge clk) begin
    if (!rst_n || filter_in_reset) begin
      checked <= 1'b0;
    end else begin
      checked <= hold_valid && !finish;
    end
  end

  // The slot is held decoded as well, so the state lookups are AND-OR trees rather than 128-way selects.
  always_ff @(posedge clk) begin
    clash <= |(hold_select & dispatch_mask);
    busy <= |(hold_select & (started | done | stale))
            || (!capture_idle[0] && !capture_stored[0] && (capture_engine_slot[0] == hold_slot))
            || (!capture_idle[1] && !capture_stored[1] && (capture_engine_slot[1] == hold_slot));
  end

  assign predict = hold_valid && checked && !clash && (hold_kind == CE_KIND_PREDICT);
  assign capture = hold_valid && checked && !clash && (hold_kind == CE_KIND_CAPTURE);
  assign retire = hold_valid && checked && !clash && (hold_kind == CE_KIND_RETIRE);

  assign prediction_discarded = predict && busy;
  assign predict_valid = predict && !busy;
  assign predict_slot = hold_slot;
  assign predict_fields = hold_pred;
  assign header_write = predict && !busy && predict_ready;
  assign header_write_slot = hold_slot;
  assign header_write_pred = hold_pred;

  always_comb begin
    capture_request = 2'b00;
    if (capture) begin
      if (capture_idle[0]) begin
        capture_request[0] = 1'b1;
      end else if (capture_idle[1]) begin
        capture_request[1] = 1'b1;
      end
    end
  end

  assign capture_slot = hold_slot;
  assign capture_pred = hold_pred;

  // a capture replaces the template, so it retires the slot's tracking as well
  assign header_clear = retire || (capture_request != 2'b00);
  assign header_clear_slot = hold_slot;
  assign done_clear = header_clear;
  assign done_clear_slot = hold_slot;

  assign finish = prediction_discarded || header_write || header_clear
                  || (hold_valid && checked && (hold_kind == 2'd3));

endmodule
