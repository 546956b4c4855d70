// Filter core on fclk: the sequencer, its datapath and stream engine, the three stores and the ports
module filter_core
  import filter_isa_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // IMU and pose ports
  input  logic         imu_valid,
  input  logic [127:0] imu_data,
  output logic         imu_ready,
  output logic         pose_valid,
  output logic [255:0] pose_data,
  input  logic         pose_ready,

  // measurement FIFO read side and command FIFO write side
  input  logic         meas_valid,
  input  logic [255:0] meas_data,
  output logic         meas_ready,
  output logic         cmd_valid,
  output logic [63:0]  cmd_data,
  input  logic         cmd_ready,
  input  logic         vision_in_reset,

  // register port
  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [15:0]  reg_wdata,
  output logic [15:0]  reg_rdata
);

  // sequencer
  logic         issue;
  logic [5:0]   issue_op;
  logic [4:0]   field_d;
  logic [4:0]   field_a;
  logic [4:0]   field_b;
  logic [4:0]   field_c;
  logic [31:0]  field_imm;
  logic [7:0]   x_value;
  logic [7:0]   y_value;
  logic [31:0]  in_value;
  logic         write_a_valid;
  logic [4:0]   write_a_dest;
  logic         write_b_valid;
  logic [4:0]   write_b_dest;
  logic [31:0]  register_a;
  logic [31:0]  register_a1;
  logic [31:0]  register_b;
  logic [127:0] imu_word;
  logic         imu_pending;
  logic         meas_fresh;
  logic         slot_template;
  logic         slot_capture;
  logic         slot_wait;
  logic         landmark_valid;
  logic         capture_room;
  logic         pred_due;
  logic         host_pending;
  logic         host_mode;
  logic         host_command_pending;
  logic [44:0]  host_command;
  logic         meas_pending;
  logic         meas_hold;
  logic         landmark_init_pending;
  logic         landmark_remove_pending;
  logic [4:0]   landmark_init_index;
  logic [4:0]   landmark_remove_index;
  logic [1:0]   command_frame;
  logic         command_generation;
  logic         engine_busy;
  logic         idle;

  // measurement entries for the host and the read-back buffer
  logic       hold_full;
  logic [1:0] meas_kind;
  logic [6:0] meas_slot;
  logic       meas_spare;
  logic       meas_seen;
  logic       meas_blocked;

  assign meas_kind = meas_data[lobelia_pkg::ME_KIND_LSB +: 2];
  assign meas_slot = meas_data[lobelia_pkg::ME_SLOT_LSB +: 7];
  assign meas_spare = meas_slot >= 7'(FIRST_SPARE_SLOT);
  assign meas_hold = meas_kind != lobelia_pkg::ME_KIND_FRAME && (host_mode || meas_spare);

  // An entry counts as pending once it has been stable for a cycle, and not while it waits for the
  // read-back buffer, so the filter goes on with IMU words while the host has not read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meas_seen <= 1'b0;
      meas_blocked <= 1'b0;
    end else begin
      meas_seen <= meas_valid && !meas_ready;
      meas_blocked <= hold_full && meas_hold;
    end
  end

  assign meas_pending = meas_valid && meas_seen && !meas_blocked;

  filter_sequencer u_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .issue(issue),
    .issue_op(issue_op),
    .field_d(field_d),
    .field_a(field_a),
    .field_b(field_b),
    .field_c(field_c),
    .field_imm(field_imm),
    .x_value(x_value),
    .y_value(y_value),
    .in_value(in_value),
    .write_a_valid(write_a_valid),
    .write_a_dest(write_a_dest),
    .write_b_valid(write_b_valid),
    .write_b_dest(write_b_dest),
    .register_a(register_a),
    .register_b(register_b),
    .imu_word(imu_word),
    .imu_pending(imu_pending),
    .meas_data(meas_data),
    .meas_pending(meas_pending),
    .meas_hold(meas_hold),
    .meas_fresh(meas_fresh),
    .slot_template(slot_template),
    .slot_capture(slot_capture),
    .slot_wait(slot_wait),
    .landmark_valid(landmark_valid),
    .capture_room(capture_room),
    .pred_due(pred_due),
    .host_pending(host_pending),
    .host_mode(host_mode),
    .host_command_pending(host_command_pending),
    .host_command(host_command),
    .landmark_init_pending(landmark_init_pending),
    .landmark_remove_pending(landmark_remove_pending),
    .landmark_init_index(landmark_init_index),
    .landmark_remove_index(landmark_remove_index),
    .cmd_ready(cmd_ready),
    .command_frame(command_frame),
    .command_generation(command_generation),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .vision_in_reset(vision_in_reset),
    .engine_busy(engine_busy),
    .idle(idle)
  );

  // control operations
  logic control;
  logic pop_imu;
  logic push_pose;
  logic host_taken;
  logic hold_load;
  logic host_command_done;

  assign control = issue && issue_op == OP_CTL;
  assign pop_imu = control && field_imm[4:0] == CTL_POP_IMU;
  assign push_pose = control && field_imm[4:0] == CTL_PUSH_POSE;
  assign host_taken = control && field_imm[4:0] == CTL_HOST_WRITE;
  assign hold_load = control && field_imm[4:0] == CTL_HOLD;
  assign host_command_done = (control && field_imm[4:0] == CTL_HOST_DROP)
                             || (issue && issue_op == OP_CMD && field_imm[2]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meas_ready <= 1'b0;
    end else begin
      meas_ready <= control && field_imm[4:0] == CTL_POP_MEAS;
    end
  end

  // tables and registers
  logic        landmark_request;
  logic [15:0] landmark_request_data;
  logic [7:0]  pred_period;
  logic [23:0] landmark_mask;
  logic [15:0] updates;
  logic [15:0] stale;
  logic [15:0] skipped;
  logic [15:0] discarded;
  logic [15:0] unrequested;
  logic [15:0] host_ignored;
  logic [15:0] longest_update;
  logic [15:0] poses_sent;
  logic [15:0] poses_dropped;
  logic [7:0]  host_address;
  logic [63:0] host_data;

  filter_tables u_tables (
    .clk(clk),
    .rst_n(rst_n),
    .issue(issue),
    .issue_op(issue_op),
    .field_imm(field_imm),
    .index(x_value),
    .meas_data(meas_data),
    .slot_template(slot_template),
    .slot_capture(slot_capture),
    .slot_wait(slot_wait),
    .landmark_valid(landmark_valid),
    .capture_room(capture_room),
    .pred_due(pred_due),
    .meas_fresh(meas_fresh),
    .command_frame(command_frame),
    .command_generation(command_generation),
    .landmark_init_pending(landmark_init_pending),
    .landmark_remove_pending(landmark_remove_pending),
    .landmark_init_index(landmark_init_index),
    .landmark_remove_index(landmark_remove_index),
    .landmark_request(landmark_request),
    .landmark_request_data(landmark_request_data),
    .pred_period(pred_period),
    .vision_in_reset(vision_in_reset),
    .landmark_mask(landmark_mask),
    .updates(updates),
    .stale(stale),
    .skipped(skipped),
    .discarded(discarded),
    .unrequested(unrequested),
    .host_ignored(host_ignored),
    .longest_update(longest_update)
  );

  filter_regs u_regs (
    .clk(clk),
    .rst_n(rst_n),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .host_pending(host_pending),
    .host_address(host_address),
    .host_data(host_data),
    .host_taken(host_taken),
    .host_mode(host_mode),
    .host_command_pending(host_command_pending),
    .host_command(host_command),
    .host_command_done(host_command_done),
    .hold_load(hold_load),
    .meas_data(meas_data),
    .hold_full(hold_full),
    .landmark_request(landmark_request),
    .landmark_request_data(landmark_request_data),
    .pred_period(pred_period),
    .updates(updates),
    .stale(stale),
    .skipped(skipped),
    .longest_update(longest_update),
    .poses_sent(poses_sent),
    .poses_dropped(poses_dropped),
    .discarded(discarded),
    .unrequested(unrequested),
    .host_ignored(host_ignored),
    .landmark_request_pending(landmark_init_pending || landmark_remove_pending),
    .idle(idle),
    .landmark_mask(landmark_mask)
  );

  // datapath and engine
  logic        load_a_valid;
  logic [4:0]  load_a_dest;
  logic [31:0] load_a_data;
  logic        load_b_valid;
  logic [4:0]  load_b_dest;
  logic [31:0] load_b_data;
  logic [4:0]  engine_b_address;
  logic        engine_valid;
  logic [63:0] engine_a;
  logic [31:0] engine_b;
  logic [63:0] engine_c;
  logic        engine_result_valid;
  logic [63:0] engine_result;

  filter_datapath u_datapath (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .issue(issue),
    .issue_op(issue_op),
    .field_d(field_d),
    .field_a(field_a),
    .field_b(field_b),
    .field_c(field_c),
    .field_imm(field_imm),
    .in_value(in_value),
    .register_a(register_a),
    .register_a1(register_a1),
    .register_b(register_b),
    .load_a_valid(load_a_valid),
    .load_a_dest(load_a_dest),
    .load_a_data(load_a_data),
    .load_b_valid(load_b_valid),
    .load_b_dest(load_b_dest),
    .load_b_data(load_b_data),
    .write_a_valid(write_a_valid),
    .write_a_dest(write_a_dest),
    .write_b_valid(write_b_valid),
    .write_b_dest(write_b_dest),
    .engine_active(engine_busy),
    .engine_b_address(engine_b_address),
    .engine_valid(engine_valid),
    .engine_a(engine_a),
    .engine_b(engine_b),
    .engine_c(engine_c),
    .engine_result_valid(engine_result_valid),
    .engine_result(engine_result)
  );

  logic [1:0]  engine_state_ce;
  logic [1:0]  engine_state_we;
  logic [6:0]  engine_state_row [2];
  logic [63:0] engine_state_wdata;
  logic        engine_cov_read;
  logic [10:0] engine_cov_read_address;
  logic        engine_cov_write;
  logic [10:0] engine_cov_write_address;
  logic [63:0] engine_cov_wdata;
  logic [63:0] state_rdata [2];
  logic [63:0] cov_rdata;

  filter_engine u_engine (
    .clk(clk),
    .rst_n(rst_n),
    .start(issue && issue_op == OP_ENG),
    .kind(field_imm[1:0]),
    .landmark(x_value[4:0]),
    .busy(engine_busy),
    .b_address(engine_b_address),
    .register_b(register_b),
    .operand_valid(engine_valid),
    .operand_a(engine_a),
    .operand_b(engine_b),
    .operand_c(engine_c),
    .result_valid(engine_result_valid),
    .result(engine_result),
    .state_ce(engine_state_ce),
    .state_we(engine_state_we),
    .state_row(engine_state_row),
    .state_wdata(engine_state_wdata),
    .state_rdata(state_rdata),
    .cov_read(engine_cov_read),
    .cov_read_address(engine_cov_read_address),
    .cov_write(engine_cov_write),
    .cov_write_address(engine_cov_write_address),
    .cov_wdata(engine_cov_wdata),
    .cov_rdata(cov_rdata)
  );

  // sequencer memory path
  logic [1:0]  memory_state_ce;
  logic [1:0]  memory_state_we;
  logic [6:0]  memory_state_row [2];
  logic [63:0] memory_state_wdata;
  logic        memory_cov_read;
  logic [10:0] memory_cov_read_address;
  logic        memory_cov_write;
  logic [10:0] memory_cov_write_address;
  logic [63:0] memory_cov_wdata;
  logic        pose_write;
  logic [1:0]  pose_word;
  logic [63:0] pose_wdata;

  filter_memory u_memory (
    .clk(clk),
    .rst_n(rst_n),
    .issue(issue),
    .issue_op(issue_op),
    .field_d(field_d),
    .field_imm(field_imm),
    .x_value(x_value),
    .y_value(y_value),
    .register_a(register_a),
    .register_a1(register_a1),
    .host_address(host_address),
    .host_data(host_data),
    .state_ce(memory_state_ce),
    .state_we(memory_state_we),
    .state_row(memory_state_row),
    .state_wdata(memory_state_wdata),
    .state_rdata(state_rdata),
    .cov_read(memory_cov_read),
    .cov_read_address(memory_cov_read_address),
    .cov_write(memory_cov_write),
    .cov_write_address(memory_cov_write_address),
    .cov_wdata(memory_cov_wdata),
    .cov_rdata(cov_rdata),
    .pose_write(pose_write),
    .pose_word(pose_word),
    .pose_wdata(pose_wdata),
    .load_a_valid(load_a_valid),
    .load_a_dest(load_a_dest),
    .load_a_data(load_a_data),
    .load_b_valid(load_b_valid),
    .load_b_dest(load_b_dest),
    .load_b_data(load_b_data)
  );

  // stores, driven by the engine while a pass runs
  logic [1:0]  state_ce;
  logic [1:0]  state_we;
  logic [6:0]  state_row [2];
  logic [63:0] state_wdata;

  always_comb begin
    state_ce = engine_busy ? engine_state_ce : memory_state_ce;
    state_we = engine_busy ? engine_state_we : memory_state_we;
    state_row[0] = engine_busy ? engine_state_row[0] : memory_state_row[0];
    state_row[1] = engine_busy ? engine_state_row[1] : memory_state_row[1];
    state_wdata = engine_busy ? engine_state_wdata : memory_state_wdata;
  end

  state_store u_state_store (
    .clk(clk),
    .ce(state_ce),
    .we(state_we),
    .row(state_row),
    .wdata(state_wdata),
    .rdata(state_rdata)
  );

  cov_store u_cov_store (
    .clk(clk),
    .read(engine_busy ? engine_cov_read : memory_cov_read),
    .read_address(engine_busy ? engine_cov_read_address : memory_cov_read_address),
    .write(engine_busy ? engine_cov_write : memory_cov_write),
    .write_address(engine_busy ? engine_cov_write_address : memory_cov_write_address),
    .wdata(engine_busy ? engine_cov_wdata : memory_cov_wdata),
    .rdata(cov_rdata)
  );

  // ports
  logic         history_valid;
  logic [255:0] history_data;
  logic         history_ready;

  imu_receiver u_imu_receiver (
    .clk(clk),
    .rst_n(rst_n),
    .imu_valid(imu_valid),
    .imu_data(imu_data),
    .imu_ready(imu_ready),
    .pop(pop_imu),
    .pending(imu_pending),
    .word(imu_word)
  );

  pose_history u_pose_history (
    .clk(clk),
    .rst_n(rst_n),
    .write(pose_write),
    .word(pose_word),
    .wdata(pose_wdata),
    .push(push_pose),
    .out_valid(history_valid),
    .out_data(history_data),
    .out_ready(history_ready),
    .dropped(poses_dropped)
  );

  pose_transmitter u_pose_transmitter (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(history_valid),
    .in_data(history_data),
    .in_ready(history_ready),
    .pose_valid(pose_valid),
    .pose_data(pose_data),
    .pose_ready(pose_ready)
  );

  // poses handed over, counted one cycle late to keep pose_ready off the adder
  logic pose_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pose_taken <= 1'b0;
      poses_sent <= '0;
    end else begin
      pose_taken <= pose_valid && pose_ready;
      if (pose_taken && poses_sent != 16'hFFFF) begin
        poses_sent <= poses_sent + 16'd1;
      end
    end
  end

endmodule
