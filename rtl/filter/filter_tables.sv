// View, landmark and status tables that the filter's microcode tests and sets
module filter_tables
  import filter_isa_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // sequencer
  input  logic         issue,
  input  logic [5:0]   issue_op,
  input  logic [31:0]  field_imm,
  input  logic [7:0]   index,
  input  logic [255:0] meas_data,
  output logic         slot_template,
  output logic         slot_capture,
  output logic         slot_wait,
  output logic         landmark_valid,
  output logic         capture_room,
  output logic         pred_due,
  output logic         meas_fresh,
  output logic [1:0]   command_frame,
  output logic         command_generation,
  output logic         landmark_init_pending,
  output logic         landmark_remove_pending,
  output logic [4:0]   landmark_init_index,
  output logic [4:0]   landmark_remove_index,

  // host requests and status
  input  logic         landmark_request,
  input  logic [15:0]  landmark_request_data,
  input  logic [7:0]   pred_period,
  input  logic         vision_in_reset,
  output logic [23:0]  landmark_mask,
  output logic [15:0]  updates,
  output logic [15:0]  stale,
  output logic [15:0]  skipped,
  output logic [15:0]  discarded,
  output logic [15:0]  unrequested,
  output logic [15:0]  host_ignored,
  output logic [15:0]  longest_update
);

  localparam int VIEW_COUNT = 96;
  localparam int LANDMARK_COUNT = 24;

  logic       control;
  logic [4:0] control_op;
  logic [7:0] control_argument;
  logic       in_range;
  logic [6:0] view;

  assign control = issue && issue_op == OP_CTL;
  assign control_op = field_imm[4:0];
  assign control_argument = field_imm[15:8];
  assign in_range = index < 8'(VIEW_COUNT);
  assign view = in_range ? index[6:0] : 7'd0;

  // per-view state
  logic [VIEW_COUNT-1:0] generation;
  logic [VIEW_COUNT-1:0] template_valid;
  logic [VIEW_COUNT-1:0] capture_pending;
  logic [1:0]            wait_rounds [VIEW_COUNT];
  logic [1:0]            captures;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      generation <= '0;
    end else if (control && control_op == CTL_GEN_TOGGLE && in_range) begin
      generation[view] <= !generation[view];
    end
  end

  // A vision reset empties every slot, so templates, captures and waits are dropped with it.
  always_ff @(posedge clk) begin
    if (!rst_n || vision_in_reset) begin
      template_valid <= '0;
      capture_pending <= '0;
      captures <= '0;
      for (int s = 0; s < VIEW_COUNT; s++) begin
        wait_rounds[s] <= '0;
      end
    end else if (control && in_range) begin
      case (control_op)
        CTL_TEMPLATE_SET: template_valid[view] <= 1'b1;
        CTL_TEMPLATE_CLEAR: template_valid[view] <= 1'b0;
        CTL_CAPTURE_SET: begin
          if (!capture_pending[view]) begin
            capture_pending[view] <= 1'b1;
            captures <= captures + 2'd1;
          end
        end
        CTL_CAPTURE_CLEAR: begin
          if (capture_pending[view]) begin
            capture_pending[view] <= 1'b0;
            captures <= captures - 2'd1;
          end
        end
        CTL_WAIT_SET: wait_rounds[view] <= control_argument[1:0];
        CTL_WAIT_DECREMENT: begin
          if (wait_rounds[view] != 2'd0) begin
            wait_rounds[view] <= wait_rounds[view] - 2'd1;
          end
        end
        CTL_WAIT_CLEAR: wait_rounds[view] <= 2'd0;
        default: begin
        end
      endcase
    end
  end

  assign slot_template = in_range && template_valid[view];
  assign slot_capture = in_range && capture_pending[view];
  assign slot_wait = in_range && wait_rounds[view] != 2'd0;
  assign capture_room = captures < 2'd2;
  assign command_generation = in_range && generation[view];

  // measurement generation against the table
  logic [6:0] meas_slot;
  logic       meas_in_range;
  logic [6:0] meas_view;

  assign meas_slot = meas_data[lobelia_pkg::ME_SLOT_LSB +: 7];
  assign meas_in_range = meas_slot < 7'(VIEW_COUNT);
  assign meas_view = meas_in_range ? meas_slot : 7'd0;
  // Registered to keep the FIFO's data out of the branch path; the microcode tests it several cycles
  // after it takes an entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meas_fresh <= 1'b0;
    end else begin
      meas_fresh <= meas_in_range && meas_data[lobelia_pkg::SW_GEN_BIT] == generation[meas_view];
    end
  end

  // Each camera's frame now being read out, from its frame-start entries. It starts at 3 like the
  // vision side's count, so commands name frame 0 until the first frame start arrives.
  logic [1:0] frame [4];
  logic [1:0] frame_camera;

  assign frame_camera = meas_data[lobelia_pkg::SW_CAM_LSB +: 2];

  always_ff @(posedge clk) begin
    if (!rst_n || vision_in_reset) begin
      for (int c = 0; c < 4; c++) begin
        frame[c] <= 2'd3;
      end
    end else if (control && control_op == CTL_FRAME_UPDATE) begin
      frame[frame_camera] <= meas_data[lobelia_pkg::SW_FRAME_LSB +: 2];
    end
  end

  assign command_frame = frame[index[1:0]] + 2'd1;

  // landmarks and host requests
  logic [LANDMARK_COUNT-1:0] init_request;
  logic [LANDMARK_COUNT-1:0] remove_request;
  logic                      landmark_in_range;
  logic [4:0]                landmark;
  logic [4:0]                requested;

  assign landmark_in_range = index < 8'(LANDMARK_COUNT);
  assign landmark = index[4:0];
  assign requested = landmark_request_data[4:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landmark_mask <= '0;
    end else if (control && landmark_in_range && control_op == CTL_LM_SET) begin
      landmark_mask[landmark] <= 1'b1;
    end else if (control && landmark_in_range && control_op == CTL_LM_CLEAR) begin
      landmark_mask[landmark] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_request <= '0;
      remove_request <= '0;
    end else begin
      for (int l = 0; l < LANDMARK_COUNT; l++) begin
        if (landmark_request && requested == 5'(l) && landmark_request_data[15]) begin
          init_request[l] <= 1'b1;
        end else if (control && landmark == 5'(l) && control_op == CTL_LM_INIT_DONE) begin
          init_request[l] <= 1'b0;
        end
        if (landmark_request && requested == 5'(l) && !landmark_request_data[15]) begin
          remove_request[l] <= 1'b1;
        end else if (control && landmark == 5'(l) && control_op == CTL_LM_REMOVE_DONE) begin
          remove_request[l] <= 1'b0;
        end
      end
    end
  end

  assign landmark_valid = landmark_in_range && landmark_mask[landmark];
  assign landmark_init_pending = init_request != '0;
  assign landmark_remove_pending = remove_request != '0;

  always_comb begin
    landmark_init_index = '0;
    landmark_remove_index = '0;
    for (int l = LANDMARK_COUNT - 1; l >= 0; l--) begin
      if (init_request[l]) begin
        landmark_init_index = 5'(l);
      end
      if (remove_request[l]) begin
        landmark_remove_index = 5'(l);
      end
    end
  end

  // prediction rounds
  logic [7:0] pred_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pred_count <= 8'd1;
      pred_due <= 1'b0;
    end else if (control && control_op == CTL_PRED_TICK) begin
      if (pred_count <= 8'd1) begin
        pred_count <= pred_period;
        pred_due <= 1'b1;
      end else begin
        pred_count <= pred_count - 8'd1;
        pred_due <= 1'b0;
      end
    end
  end

  // saturating status counters
  logic [2:0] counter_id;

  assign counter_id = control_argument[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      updates <= '0;
      stale <= '0;
      skipped <= '0;
      discarded <= '0;
      unrequested <= '0;
      host_ignored <= '0;
    end else if (control && control_op == CTL_COUNT) begin
      if (counter_id == 3'd0 && updates != 16'hFFFF) begin
        updates <= updates + 16'd1;
      end
      if (counter_id == 3'd1 && stale != 16'hFFFF) begin
        stale <= stale + 16'd1;
      end
      if (counter_id == 3'd2 && skipped != 16'hFFFF) begin
        skipped <= skipped + 16'd1;
      end
      if (counter_id == 3'd3 && discarded != 16'hFFFF) begin
        discarded <= discarded + 16'd1;
      end
      if (counter_id == 3'd4 && unrequested != 16'hFFFF) begin
        unrequested <= unrequested + 16'd1;
      end
      if (counter_id == 3'd5 && host_ignored != 16'hFFFF) begin
        host_ignored <= host_ignored + 16'd1;
      end
    end
  end

  // length of a scalar update, from its start mark to its stop mark
  logic [15:0] update_count;
  logic [15:0] update_length;

  assign update_length = update_count + 16'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_count <= '0;
      longest_update <= '0;
    end else if (control && control_op == CTL_UPDATE_START) begin
      update_count <= '0;
    end else if (control && control_op == CTL_UPDATE_STOP) begin
      if (update_length > longest_update) begin
        longest_update <= update_length;
      end
    end else if (update_count != 16'hFFFF) begin
      update_count <= update_count + 16'd1;
    end
  end

endmodule
