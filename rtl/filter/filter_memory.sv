// Sequencer access path to the state store, covariance store and pose history.
// Element stores read the word, merge the new half and write it back. A covariance element in the
// off-diagonal of a 2x2 diagonal block also has a lower copy, which is rewritten in the same way,
// so the pair word of the odd row always matches the upper triangle.
module filter_memory
  import filter_isa_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // issued instruction
  input  logic        issue,
  input  logic [5:0]  issue_op,
  input  logic [4:0]  field_d,
  input  logic [31:0] field_imm,
  input  logic [7:0]  x_value,
  input  logic [7:0]  y_value,
  input  logic [31:0] register_a,
  input  logic [31:0] register_a1,

  // host window write
  input  logic [7:0]  host_address,
  input  logic [63:0] host_data,

  // state store
  output logic [1:0]  state_ce,
  output logic [1:0]  state_we,
  output logic [6:0]  state_row [2],
  output logic [63:0] state_wdata,
  input  logic [63:0] state_rdata [2],

  // covariance store
  output logic        cov_read,
  output logic [10:0] cov_read_address,
  output logic        cov_write,
  output logic [10:0] cov_write_address,
  output logic [63:0] cov_wdata,
  input  logic [63:0] cov_rdata,

  // pose history
  output logic        pose_write,
  output logic [1:0]  pose_word,
  output logic [63:0] pose_wdata,

  // loaded registers
  output logic        load_a_valid,
  output logic [4:0]  load_a_dest,
  output logic [31:0] load_a_data,
  output logic        load_b_valid,
  output logic [4:0]  load_b_dest,
  output logic [31:0] load_b_data
);

  function automatic logic [10:0] row_base(input logic [6:0] row);
    logic [11:0] half;
    logic [11:0] below;
    half = 12'(row[6:1]);
    below = row[0] ? half * half : half * (half - 12'd1);
    return 11'(12'(row) * 12'd44 - below);
  endfunction

  // issue stage: addresses from the immediate and the index registers
  logic       state_op;
  logic       cov_op;
  logic       host_write;
  logic [7:0] word_address;
  logic [7:0] scaled_x;
  logic [7:0] element;
  logic [7:0] element_address;

  assign host_write = issue_op == OP_CTL && field_imm[4:0] == CTL_HOST_WRITE;
  assign state_op = issue && (issue_op == OP_LDW || issue_op == OP_STW || issue_op == OP_LDE || issue_op == OP_STE
                              || host_write);
  assign cov_op = issue && (issue_op == OP_LDP || issue_op == OP_STP || issue_op == OP_STC);
  assign word_address = field_imm[7:0] + (x_value << field_imm[9:8]);
  assign scaled_x = field_imm[16] ? x_value + (x_value << 1) : x_value;
  assign element = field_imm[15:8] + scaled_x;
  assign element_address = field_imm[7:0] + (element >> 1);

  // state path: access one cycle after issue, loaded data and merged writes three cycles after
  logic        state_valid_1;
  logic        state_write_1;
  logic        state_element_1;
  logic        state_merge_1;
  logic [7:0]  state_address_1;
  logic        state_half_1;
  logic [4:0]  state_dest_1;
  logic [63:0] state_data_1;
  logic        state_valid_2;
  logic        state_element_2;
  logic        state_merge_2;
  logic [7:0]  state_address_2;
  logic        state_half_2;
  logic [4:0]  state_dest_2;
  logic [31:0] state_data_2;
  logic        state_valid_3;
  logic        state_element_3;
  logic        state_merge_3;
  logic [7:0]  state_address_3;
  logic        state_half_3;
  logic [4:0]  state_dest_3;
  logic [31:0] state_data_3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_valid_1 <= 1'b0;
      state_valid_2 <= 1'b0;
      state_valid_3 <= 1'b0;
    end else begin
      state_valid_1 <= state_op;
      state_valid_2 <= state_valid_1 && !state_write_1;
      state_valid_3 <= state_valid_2;
    end
  end

  always_ff @(posedge clk) begin
    if (state_op) begin
      state_write_1 <= issue_op == OP_STW || host_write;
      state_element_1 <= issue_op == OP_LDE || issue_op == OP_STE;
      state_merge_1 <= issue_op == OP_STE;
      state_address_1 <= host_write ? host_address : (issue_op == OP_LDE || issue_op == OP_STE) ? element_address : word_address;
      state_half_1 <= element[0];
      state_dest_1 <= field_d;
      state_data_1 <= host_write ? host_data : {register_a1, register_a};
    end
    state_element_2 <= state_element_1;
    state_merge_2 <= state_merge_1;
    state_address_2 <= state_address_1;
    state_half_2 <= state_half_1;
    state_dest_2 <= state_dest_1;
    state_data_2 <= state_data_1[31:0];
    state_element_3 <= state_element_2;
    state_merge_3 <= state_merge_2;
    state_address_3 <= state_address_2;
    state_half_3 <= state_half_2;
    state_dest_3 <= state_dest_2;
    state_data_3 <= state_data_2;
  end

  logic [63:0] state_loaded;
  logic        state_merge_write;

  assign state_loaded = state_rdata[state_address_3[0]];
  assign state_merge_write = state_valid_3 && state_merge_3;

  always_comb begin
    state_ce = '0;
    state_we = '0;
    state_row[0] = '0;
    state_row[1] = '0;
    state_wdata = state_data_1;
    if (state_valid_1) begin
      state_ce[state_address_1[0]] = 1'b1;
      state_we[state_address_1[0]] = state_write_1;
      state_row[state_address_1[0]] = state_address_1[7:1];
    end
    if (state_merge_write) begin
      state_ce[state_address_3[0]] = 1'b1;
      state_we[state_address_3[0]] = 1'b1;
      state_row[state_address_3[0]] = state_address_3[7:1];
      state_wdata = state_half_3 ? {state_data_3, state_loaded[31:0]} : {state_loaded[63:32], state_data_3};
    end
  end

  // covariance path: indices, then address, then access two cycles after issue
  logic        cov_valid_1;
  logic [1:0]  cov_kind_1;
  logic [7:0]  index_i_1;
  logic [7:0]  index_j_1;
  logic        raw_1;
  logic [10:0] word_cov_1;
  logic [4:0]  cov_dest_1;
  logic [63:0] cov_data_1;
  logic [6:0]  row;
  logic [6:0]  column;

  localparam logic [1:0] COV_LOAD = 2'd0;
  localparam logic [1:0] COV_STORE = 2'd1;
  localparam logic [1:0] COV_WORD = 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cov_valid_1 <= 1'b0;
    end else begin
      cov_valid_1 <= cov_op;
    end
  end

  always_ff @(posedge clk) begin
    if (cov_op) begin
      cov_kind_1 <= issue_op == OP_LDP ? COV_LOAD : issue_op == OP_STP ? COV_STORE : COV_WORD;
      index_i_1 <= field_imm[7:0] + scaled_x;
      index_j_1 <= field_imm[15:8] + y_value;
      raw_1 <= field_imm[17];
      word_cov_1 <= field_imm[10:0] + {x_value, 3'd0};
      cov_dest_1 <= field_d;
      cov_data_1 <= {register_a1, register_a};
    end
  end

  logic        i_is_row;
  logic [10:0] base_i;
  logic [10:0] base_j;
  logic [10:0] address_by_i;
  logic [10:0] address_by_j;

  assign i_is_row = raw_1 || index_i_1 <= index_j_1;
  assign row = i_is_row ? index_i_1[6:0] : index_j_1[6:0];
  assign column = i_is_row ? index_j_1[6:0] : index_i_1[6:0];

  // Both orders of the triangle address are formed in parallel and the index compare only selects
  // one, to keep the compare out of the multiplier's path.
  assign base_i = row_base(index_i_1[6:0]);
  assign base_j = row_base(index_j_1[6:0]);
  assign address_by_i = base_i + 11'(index_j_1[6:1]) - 11'(index_i_1[6:1]);
  assign address_by_j = base_j + 11'(index_i_1[6:1]) - 11'(index_j_1[6:1]);

  logic        cov_valid_2;
  logic [1:0]  cov_kind_2;
  logic [10:0] cov_address_2;
  logic        cov_half_2;
  logic        duplicate_2;
  logic [10:0] duplicate_address_2;
  logic [4:0]  cov_dest_2;
  logic [63:0] cov_data_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cov_valid_2 <= 1'b0;
    end else begin
      cov_valid_2 <= cov_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    cov_kind_2 <= cov_kind_1;
    if (cov_kind_1 == COV_WORD) begin
      cov_address_2 <= word_cov_1;
    end else if (i_is_row) begin
      cov_address_2 <= address_by_i;
    end else begin
      cov_address_2 <= address_by_j;
    end
    cov_half_2 <= column[0];
    duplicate_2 <= !raw_1 && !row[0] && column == row + 7'd1;
    duplicate_address_2 <= i_is_row ? base_j : base_i;
    cov_dest_2 <= cov_dest_1;
    cov_data_2 <= cov_data_1;
  end

  // read at stage 2, duplicate read at 3, merged writes at 4 and 5
  logic        cov_valid_3;
  logic        cov_valid_4;
  logic        cov_valid_5;
  logic [1:0]  cov_kind_3;
  logic [1:0]  cov_kind_4;
  logic [1:0]  cov_kind_5;
  logic [10:0] cov_address_3;
  logic [10:0] cov_address_4;
  logic        cov_half_3;
  logic        cov_half_4;
  logic        duplicate_3;
  logic        duplicate_4;
  logic        duplicate_5;
  logic [10:0] duplicate_address_3;
  logic [10:0] duplicate_address_4;
  logic [10:0] duplicate_address_5;
  logic [4:0]  cov_dest_3;
  logic [4:0]  cov_dest_4;
  logic [31:0] cov_value_3;
  logic [31:0] cov_value_4;
  logic [31:0] cov_value_5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cov_valid_3 <= 1'b0;
      cov_valid_4 <= 1'b0;
      cov_valid_5 <= 1'b0;
    end else begin
      cov_valid_3 <= cov_valid_2 && cov_kind_2 != COV_WORD;
      cov_valid_4 <= cov_valid_3;
      cov_valid_5 <= cov_valid_4 && cov_kind_4 == COV_STORE;
    end
  end

  always_ff @(posedge clk) begin
    cov_kind_3 <= cov_kind_2;
    cov_kind_4 <= cov_kind_3;
    cov_kind_5 <= cov_kind_4;
    cov_address_3 <= cov_address_2;
    cov_address_4 <= cov_address_3;
    cov_half_3 <= cov_half_2;
    cov_half_4 <= cov_half_3;
    duplicate_3 <= duplicate_2;
    duplicate_4 <= duplicate_3;
    duplicate_5 <= duplicate_4;
    duplicate_address_3 <= duplicate_address_2;
    duplicate_address_4 <= duplicate_address_3;
    duplicate_address_5 <= duplicate_address_4;
    cov_dest_3 <= cov_dest_2;
    cov_dest_4 <= cov_dest_3;
    cov_value_3 <= cov_data_2[31:0];
    cov_value_4 <= cov_value_3;
    cov_value_5 <= cov_value_4;
  end

  always_comb begin
    cov_read = 1'b0;
    cov_read_address = cov_address_2;
    cov_write = 1'b0;
    cov_write_address = cov_address_2;
    cov_wdata = cov_data_2;
    if (cov_valid_2 && cov_kind_2 != COV_WORD) begin
      cov_read = 1'b1;
    end
    if (cov_valid_2 && cov_kind_2 == COV_WORD) begin
      cov_write = 1'b1;
    end
    if (cov_valid_3 && cov_kind_3 == COV_STORE && duplicate_3) begin
      cov_read = 1'b1;
      cov_read_address = duplicate_address_3;
    end
    if (cov_valid_4 && cov_kind_4 == COV_STORE) begin
      cov_write = 1'b1;
      cov_write_address = cov_address_4;
      cov_wdata = cov_half_4 ? {cov_value_4, cov_rdata[31:0]} : {cov_rdata[63:32], cov_value_4};
    end
    if (cov_valid_5 && duplicate_5) begin
      cov_write = 1'b1;
      cov_write_address = duplicate_address_5;
      cov_wdata = {cov_rdata[63:32], cov_value_5};
    end
  end

  // pose history
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pose_write <= 1'b0;
    end else begin
      pose_write <= issue && issue_op == OP_STH;
    end
  end

  always_ff @(posedge clk) begin
    if (issue && issue_op == OP_STH) begin
      pose_word <= field_imm[1:0];
      pose_wdata <= {register_a1, register_a};
    end
  end

  // loaded registers
  logic load_state;
  logic load_cov;

  assign load_state = state_valid_3 && !state_merge_3;
  assign load_cov = cov_valid_4 && cov_kind_4 == COV_LOAD;

  always_comb begin
    load_a_valid = load_state || load_cov;
    load_a_dest = load_cov ? cov_dest_4 : state_dest_3;
    if (load_cov) begin
      load_a_data = cov_half_4 ? cov_rdata[63:32] : cov_rdata[31:0];
    end else if (state_element_3) begin
      load_a_data = state_half_3 ? state_loaded[63:32] : state_loaded[31:0];
    end else begin
      load_a_data = state_loaded[31:0];
    end
    load_b_valid = load_state && !state_element_3;
    load_b_dest = state_dest_3 | 5'd1;
    load_b_data = state_loaded[63:32];
  end

endmodule
