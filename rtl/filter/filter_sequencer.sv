// Microcoded sequencer of the filter core.
// The ROM is read combinationally into a registered instruction, which issues when its source and
// destination registers have no write pending and its write port is free in the cycle where its
// result will land. Taken branches cost one bubble; element stores, commands and engine passes hold
// issue for a fixed time, so the cycle count of every program is a function of the microcode alone.
module filter_sequencer
  import filter_isa_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // instruction fields
  output logic         issue,
  output logic [5:0]   issue_op,
  output logic [4:0]   field_d,
  output logic [4:0]   field_a,
  output logic [4:0]   field_b,
  output logic [4:0]   field_c,
  output logic [31:0]  field_imm,
  output logic [7:0]   x_value,
  output logic [7:0]   y_value,
  output logic [31:0]  in_value,

  // register writes from the datapath and memory path
  input  logic         write_a_valid,
  input  logic [4:0]   write_a_dest,
  input  logic         write_b_valid,
  input  logic [4:0]   write_b_dest,
  input  logic [31:0]  register_a,
  input  logic [31:0]  register_b,

  // ports and tables
  input  logic [127:0] imu_word,
  input  logic         imu_pending,
  input  logic [255:0] meas_data,
  input  logic         meas_pending,
  input  logic         meas_hold,
  input  logic         meas_fresh,
  input  logic         slot_template,
  input  logic         slot_capture,
  input  logic         slot_wait,
  input  logic         landmark_valid,
  input  logic         capture_room,
  input  logic         pred_due,
  input  logic         host_pending,
  input  logic         host_mode,
  input  logic         host_command_pending,
  input  logic [44:0]  host_command,
  input  logic         landmark_init_pending,
  input  logic         landmark_remove_pending,
  input  logic [4:0]   landmark_init_index,
  input  logic [4:0]   landmark_remove_index,
  input  logic         cmd_ready,
  input  logic [1:0]   command_frame,
  input  logic         command_generation,
  output logic         cmd_valid,
  output logic [63:0]  cmd_data,
  input  logic         vision_in_reset,
  input  logic         engine_busy,
  output logic         idle
);

  // fetch
  logic [9:0]  pc;
  logic [63:0] rom_data;
  logic [63:0] ir;
  logic        ir_valid;
  logic        redirect;
  logic [9:0]  target;

  filter_ucode_rom u_rom (
    .address(pc),
    .data(rom_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pc <= '0;
      ir <= '0;
      ir_valid <= 1'b0;
    end else if (redirect) begin
      pc <= target;
      ir_valid <= 1'b0;
    end else if (!ir_valid || issue) begin
      pc <= pc + 10'd1;
      ir <= rom_data;
      ir_valid <= 1'b1;
    end
  end

  // decode
  logic [5:0] op;
  logic [2:0] field_x;
  logic [2:0] field_y;
  logic       vector;
  logic       pair_b;

  assign op = ir[OP_LSB +: 6];
  assign field_d = ir[D_LSB +: 5];
  assign field_a = ir[A_LSB +: 5];
  assign field_b = ir[B_LSB +: 5];
  assign field_c = ir[C_LSB +: 5];
  assign field_x = ir[X_LSB +: 3];
  assign field_y = ir[Y_LSB +: 3];
  assign field_imm = ir[31:0];
  assign issue_op = op;
  assign vector = op == OP_FMA && ir[0];
  assign pair_b = op == OP_FMA && ir[1];

  // index registers, X0 reads zero
  logic [7:0] index_register [8];

  assign x_value = index_register[field_x];
  assign y_value = index_register[field_y];

  // operands and results
  logic       uses_a;
  logic       uses_a1;
  logic       uses_b;
  logic       uses_b1;
  logic       uses_c;
  logic       writes_a;
  logic       writes_b;
  logic [3:0] latency;
  logic [5:0] condition;
  logic       register_condition;

  assign condition = ir[BR_COND_LSB +: 6];
  assign register_condition = condition == CC_R_ZERO || condition == CC_R_NEG || condition == CC_R_NONPOS;

  always_comb begin
    uses_a = 1'b0;
    uses_a1 = 1'b0;
    uses_b = 1'b0;
    uses_b1 = 1'b0;
    uses_c = 1'b0;
    writes_a = 1'b0;
    writes_b = 1'b0;
    latency = 4'd0;
    case (op)
      OP_FMA: begin
        uses_a = 1'b1;
        uses_b = 1'b1;
        uses_c = 1'b1;
        uses_a1 = vector;
        uses_b1 = pair_b;
        writes_a = 1'b1;
        writes_b = vector;
        latency = 4'(LAT_FMA);
      end
      OP_RCP: begin
        uses_a = 1'b1;
        writes_a = 1'b1;
        latency = 4'(LAT_RCP);
      end
      OP_I2F, OP_F2I: begin
        uses_a = 1'b1;
        writes_a = 1'b1;
        latency = 4'(LAT_CONVERT);
      end
      OP_LI, OP_IN: begin
        writes_a = 1'b1;
        latency = 4'(LAT_IMMEDIATE);
      end
      OP_LDW: begin
        writes_a = 1'b1;
        writes_b = 1'b1;
        latency = 4'(LAT_LOAD_STATE);
      end
      OP_LDE: begin
        writes_a = 1'b1;
        latency = 4'(LAT_LOAD_STATE);
      end
      OP_LDP: begin
        writes_a = 1'b1;
        latency = 4'(LAT_LOAD_COV);
      end
      OP_STW, OP_STC, OP_STH: begin
        uses_a = 1'b1;
        uses_a1 = 1'b1;
      end
      OP_STE, OP_STP: begin
        uses_a = 1'b1;
      end
      OP_CMD: begin
        uses_a = 1'b1;
        uses_b = 1'b1;
      end
      OP_BR: begin
        uses_a = register_condition;
      end
      default: begin
      end
    endcase
  end

  // scoreboard and write-port reservations
  logic [31:0] pending;
  logic [15:0] reserve_a;
  logic [15:0] reserve_b;
  logic        register_busy;
  logic        port_busy;
  logic [3:0]  block_count;
  logic        blocked;
  logic        command_wait;
  logic        engine_wait;

  always_comb begin
    register_busy = 1'b0;
    if (uses_a && pending[field_a]) begin
      register_busy = 1'b1;
    end
    if (uses_a1 && pending[field_a | 5'd1]) begin
      register_busy = 1'b1;
    end
    if (uses_b && pending[field_b]) begin
      register_busy = 1'b1;
    end
    if (uses_b1 && pending[field_b | 5'd1]) begin
      register_busy = 1'b1;
    end
    if (uses_c && pending[field_c]) begin
      register_busy = 1'b1;
    end
    if (vector && pending[field_c | 5'd1]) begin
      register_busy = 1'b1;
    end
    if (writes_a && pending[field_d]) begin
      register_busy = 1'b1;
    end
    if (writes_b && pending[field_d | 5'd1]) begin
      register_busy = 1'b1;
    end
  end

  assign port_busy = (writes_a && reserve_a[latency]) || (writes_b && reserve_b[latency]);
  assign blocked = block_count != 4'd0;
  assign command_wait = op == OP_CMD && !cmd_ready && !vision_in_reset;
  assign engine_wait = op == OP_ENG && pending != 32'd0;
  assign issue = ir_valid && !blocked && !engine_busy && !register_busy && !port_busy && !command_wait && !engine_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int r = 0; r < 32; r++) begin
        if (issue && ((writes_a && field_d == 5'(r)) || (writes_b && (field_d | 5'd1) == 5'(r)))) begin
          pending[r] <= 1'b1;
        end else if ((write_a_valid && write_a_dest == 5'(r)) || (write_b_valid && write_b_dest == 5'(r))) begin
          pending[r] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_a <= '0;
      reserve_b <= '0;
    end else begin
      reserve_a <= (reserve_a >> 1) | ((issue && writes_a) ? 16'd1 << (latency - 4'd1) : 16'd0);
      reserve_b <= (reserve_b >> 1) | ((issue && writes_b) ? 16'd1 << (latency - 4'd1) : 16'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_count <= '0;
    end else if (issue && op == OP_STE) begin
      block_count <= 4'(BUSY_STORE_ELEMENT - 1);
    end else if (issue && op == OP_STP) begin
      block_count <= 4'(BUSY_STORE_PAIR - 1);
    end else if (issue && op == OP_CMD) begin
      block_count <= 4'd1;
    end else if (blocked) begin
      block_count <= block_count - 4'd1;
    end
  end

  // branch conditions
  logic condition_true;
  logic taken;
  logic zero_value;
  logic [7:0] compare_value;
  logic host_spare;

  assign zero_value = register_a[30:23] == 8'd0;
  assign compare_value = ir[BR_VALUE_LSB +: 8];
  assign host_spare = host_command[lobelia_pkg::CE_SLOT_LSB +: 7] >= 7'(FIRST_SPARE_SLOT);

  always_comb begin
    case (condition)
      CC_ALWAYS: condition_true = 1'b1;
      CC_X_EQ: condition_true = x_value == compare_value;
      CC_X_LT: condition_true = x_value < compare_value;
      CC_XY_EQ: condition_true = x_value == y_value;
      CC_R_ZERO: condition_true = zero_value;
      CC_R_NEG: condition_true = register_a[31] && !zero_value;
      CC_R_NONPOS: condition_true = register_a[31] || zero_value;
      CC_IMU: condition_true = imu_pending;
      CC_MEAS: condition_true = meas_pending;
      CC_MEAS_CAPTURE: condition_true = meas_data[lobelia_pkg::ME_KIND_LSB +: 2] == lobelia_pkg::ME_KIND_CAPTURED;
      CC_MEAS_FRESH: condition_true = meas_fresh;
      CC_SLOT_TEMPLATE: condition_true = slot_template;
      CC_SLOT_CAPTURE: condition_true = slot_capture;
      CC_SLOT_WAIT: condition_true = slot_wait;
      CC_LM_VALID: condition_true = landmark_valid;
      CC_CAPTURE_ROOM: condition_true = capture_room;
      CC_PRED_DUE: condition_true = pred_due;
      CC_HOST_WRITE: condition_true = host_pending;
      CC_LM_INIT: condition_true = landmark_init_pending;
      CC_LM_REMOVE: condition_true = landmark_remove_pending;
      CC_MEAS_FRAME: condition_true = meas_data[lobelia_pkg::ME_KIND_LSB +: 2] == lobelia_pkg::ME_KIND_FRAME;
      CC_MEAS_HOLD: condition_true = meas_hold;
      CC_MEAS_RESERVED: condition_true = meas_data[lobelia_pkg::ME_KIND_LSB +: 2] == 2'd3;
      CC_HOST_COMMAND: condition_true = host_command_pending;
      CC_HOST_ALLOWED: condition_true = host_mode || host_spare;
      CC_HOST_MODE: condition_true = host_mode;
      default: condition_true = 1'b0;
    endcase
  end

  assign taken = (op == OP_BR && (condition_true ^ ir[16])) || op == OP_CALL || op == OP_RET;
  assign redirect = issue && taken;

  // return addresses, two levels
  logic [9:0] link [2];
  logic [1:0] link_depth;

  assign target = op == OP_RET ? link[link_depth[1] ? 1 : 0] : ir[9:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_depth <= '0;
      link[0] <= '0;
      link[1] <= '0;
    end else if (issue && op == OP_CALL) begin
      link[link_depth[0]] <= pc;
      link_depth <= link_depth + 2'd1;
    end else if (issue && op == OP_RET) begin
      link_depth <= link_depth - 2'd1;
    end
  end

  // commands, dropped while the vision side is in reset; the host's goes out as written
  logic [1:0]  command_kind;
  logic        command_host;
  logic [63:0] command_word;

  assign command_kind = field_imm[1:0];
  assign command_host = field_imm[2];

  always_comb begin
    command_word = '0;
    if (command_host) begin
      command_word[44:0] = host_command;
    end else begin
      command_word[lobelia_pkg::CE_KIND_LSB +: 2] = command_kind;
      command_word[lobelia_pkg::CE_SLOT_LSB +: 7] = x_value[6:0];
      if (command_kind != lobelia_pkg::CE_KIND_RETIRE) begin
        command_word[lobelia_pkg::CE_PRED_LSB + lobelia_pkg::SW_CAM_LSB +: 2] = x_value[1:0];
        command_word[lobelia_pkg::CE_PRED_LSB + lobelia_pkg::SW_FRAME_LSB +: 2] = command_frame;
        command_word[lobelia_pkg::CE_PRED_LSB + lobelia_pkg::SW_GEN_BIT] = command_generation;
        command_word[lobelia_pkg::CE_PRED_LSB + lobelia_pkg::SW_TOP_LSB +: 10] = register_a[9:0];
        command_word[lobelia_pkg::CE_PRED_LSB + lobelia_pkg::SW_LEFT_LSB +: 11] = register_b[10:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd_data <= '0;
    end else begin
      cmd_valid <= issue && op == OP_CMD && !vision_in_reset;
      if (issue && op == OP_CMD) begin
        cmd_data <= command_word;
      end
    end
  end

  // index register updates
  logic [7:0] index_result;
  logic [7:0] meas_slot;

  assign meas_slot = {1'b0, meas_data[lobelia_pkg::ME_SLOT_LSB +: 7]};

  always_comb begin
    index_result = field_imm[7:0];
    if (op == OP_ADDX) begin
      case (field_imm[11:10])
        2'd0: index_result = (y_value << field_imm[9:8]) + field_imm[7:0];
        2'd1: index_result = (y_value >> field_imm[9:8]) + field_imm[7:0];
        2'd2: index_result = y_value & field_imm[7:0];
        default: index_result = y_value + (y_value << 1) + field_imm[7:0];
      endcase
    end else if (op == OP_INX) begin
      case (field_imm[2:0])
        INX_MEAS_SLOT: index_result = meas_slot;
        INX_MEAS_LANDMARK: index_result = meas_slot >> 2;
        INX_MEAS_CAMERA: index_result = meas_slot & 8'd3;
        INX_LM_INIT: index_result = {3'd0, landmark_init_index};
        default: index_result = {3'd0, landmark_remove_index};
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++) begin
        index_register[k] <= '0;
      end
    end else if (issue && (op == OP_SETX || op == OP_ADDX || op == OP_INX) && field_x != 3'd0) begin
      index_register[field_x] <= index_result;
    end
  end

  // input fields
  always_comb begin
    case (field_imm[3:0])
      IN_GYRO_X: in_value = 32'(signed'(imu_word[15:0]));
      IN_GYRO_Y: in_value = 32'(signed'(imu_word[31:16]));
      IN_GYRO_Z: in_value = 32'(signed'(imu_word[47:32]));
      IN_ACCEL_X: in_value = 32'(signed'(imu_word[63:48]));
      IN_ACCEL_Y: in_value = 32'(signed'(imu_word[79:64]));
      IN_ACCEL_Z: in_value = 32'(signed'(imu_word[95:80]));
      IN_IMU_TIME: in_value = imu_word[127:96];
      IN_SUM_RGX: in_value = 32'(signed'(meas_data[lobelia_pkg::SW_SRGX_LSB +: 28]));
      IN_SUM_RGY: in_value = 32'(signed'(meas_data[lobelia_pkg::SW_SRGY_LSB +: 28]));
      IN_MOMENT_A: in_value = 32'(meas_data[lobelia_pkg::SW_A_LSB +: 21]);
      IN_MOMENT_B: in_value = 32'(signed'(meas_data[lobelia_pkg::SW_B_LSB +: 22]));
      IN_MOMENT_C: in_value = 32'(meas_data[lobelia_pkg::SW_C_LSB +: 21]);
      IN_TOP: in_value = 32'(meas_data[lobelia_pkg::SW_TOP_LSB +: 10]);
      default: in_value = 32'(meas_data[lobelia_pkg::SW_LEFT_LSB +: 11]);
    endcase
  end

  // The idle loop runs from IDLE_ADDRESS to its closing jump, followed by the jump's bubble. pc is one past the
  // instruction register, and in the bubble it holds the jump's target.
  logic idle_loop;

  assign idle_loop = ir_valid ? pc > 10'(IDLE_ADDRESS) && pc <= 10'(IDLE_REPEAT_ADDRESS + 1)
                              : pc == 10'(IDLE_ADDRESS);

  assign idle = idle_loop && !imu_pending && !meas_pending && !host_pending && !host_command_pending
                && !landmark_init_pending && !landmark_remove_pending;

endmodule
