// Register file, operand registers and FP32 units of the filter core
module filter_datapath
  import filter_isa_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // issued instruction
  input  logic        issue,
  input  logic [5:0]  issue_op,
  input  logic [4:0]  field_d,
  input  logic [4:0]  field_a,
  input  logic [4:0]  field_b,
  input  logic [4:0]  field_c,
  input  logic [31:0] field_imm,
  input  logic [31:0] in_value,
  output logic [31:0] register_a,
  output logic [31:0] register_a1,
  output logic [31:0] register_b,

  // loads from the memory path
  input  logic        load_a_valid,
  input  logic [4:0]  load_a_dest,
  input  logic [31:0] load_a_data,
  input  logic        load_b_valid,
  input  logic [4:0]  load_b_dest,
  input  logic [31:0] load_b_data,

  // register writes, for the scoreboard
  output logic        write_a_valid,
  output logic [4:0]  write_a_dest,
  output logic        write_b_valid,
  output logic [4:0]  write_b_dest,

  // stream engine operands and results
  input  logic        engine_active,
  input  logic [4:0]  engine_b_address,
  input  logic        engine_valid,
  input  logic [63:0] engine_a,
  input  logic [31:0] engine_b,
  input  logic [63:0] engine_c,
  output logic        engine_result_valid,
  output logic [63:0] engine_result
);

  localparam int TAG_W = 6;

  // register file
  logic [31:0] register_file [32];
  logic [4:0]  read_b;
  logic        vector;
  logic        pair_b;

  assign vector = issue_op == OP_FMA && field_imm[0];
  assign pair_b = issue_op == OP_FMA && field_imm[1];
  assign read_b = engine_active ? engine_b_address : field_b;
  assign register_a = register_file[field_a];
  assign register_a1 = register_file[field_a | 5'd1];
  assign register_b = register_file[read_b];

  // operand registers
  logic [31:0] operand_a0;
  logic [31:0] operand_b0;
  logic [31:0] operand_c0;
  logic [31:0] operand_a1;
  logic [31:0] operand_b1;
  logic [31:0] operand_c1;
  logic        start_fma0;
  logic        start_fma1;
  logic        start_recip;
  logic        start_from_int;
  logic        start_to_int;
  logic [TAG_W-1:0] tag0;
  logic [TAG_W-1:0] tag1;
  logic [31:0] sign_a;
  logic [31:0] sign_c;

  assign sign_a = {field_imm[2], 31'd0};
  assign sign_c = {field_imm[3], 31'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_fma0 <= 1'b0;
      start_fma1 <= 1'b0;
      start_recip <= 1'b0;
      start_from_int <= 1'b0;
      start_to_int <= 1'b0;
    end else begin
      start_fma0 <= engine_valid || (issue && issue_op == OP_FMA);
      start_fma1 <= engine_valid || (issue && vector);
      start_recip <= issue && issue_op == OP_RCP;
      start_from_int <= issue && issue_op == OP_I2F;
      start_to_int <= issue && issue_op == OP_F2I;
    end
  end

  always_ff @(posedge clk) begin
    if (engine_valid) begin
      operand_a0 <= engine_a[31:0];
      operand_b0 <= engine_b;
      operand_c0 <= engine_c[31:0];
      operand_a1 <= engine_a[63:32];
      operand_b1 <= engine_b;
      operand_c1 <= engine_c[63:32];
      tag0 <= '0;
      tag1 <= '0;
    end else if (issue) begin
      operand_a0 <= register_file[field_a] ^ sign_a;
      operand_b0 <= register_file[field_b];
      operand_c0 <= register_file[field_c] ^ sign_c;
      operand_a1 <= register_file[field_a | 5'd1] ^ sign_a;
      operand_b1 <= pair_b ? register_file[field_b | 5'd1] : register_file[field_b];
      operand_c1 <= register_file[field_c | 5'd1] ^ sign_c;
      tag0 <= {1'b1, field_d};
      tag1 <= {1'b1, field_d | 5'd1};
    end
  end

  // FP32 units
  logic             fma0_valid;
  logic [TAG_W-1:0] fma0_tag;
  logic [31:0]      fma0_result;
  logic             fma1_valid;
  logic [TAG_W-1:0] fma1_tag;
  logic [31:0]      fma1_result;
  logic             recip_valid;
  logic [TAG_W-1:0] recip_tag;
  logic [31:0]      recip_result;
  logic             from_int_valid;
  logic [TAG_W-1:0] from_int_tag;
  logic [31:0]      from_int_result;
  logic             to_int_valid;
  logic [TAG_W-1:0] to_int_tag;
  logic [31:0]      to_int_result;

  fma_lane #(.TAG_W(TAG_W)) u_fma0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(start_fma0),
    .in_tag(tag0),
    .a(operand_a0),
    .b(operand_b0),
    .c(operand_c0),
    .out_valid(fma0_valid),
    .out_tag(fma0_tag),
    .result(fma0_result)
  );

  fma_lane #(.TAG_W(TAG_W)) u_fma1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(start_fma1),
    .in_tag(tag1),
    .a(operand_a1),
    .b(operand_b1),
    .c(operand_c1),
    .out_valid(fma1_valid),
    .out_tag(fma1_tag),
    .result(fma1_result)
  );

  fp_recip #(.TAG_W(TAG_W)) u_recip (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(start_recip),
    .in_tag(tag0),
    .d(operand_a0),
    .out_valid(recip_valid),
    .out_tag(recip_tag),
    .result(recip_result)
  );

  fp_from_int #(.TAG_W(TAG_W)) u_from_int (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(start_from_int),
    .in_tag(tag0),
    .value(operand_a0),
    .out_valid(from_int_valid),
    .out_tag(from_int_tag),
    .result(from_int_result)
  );

  fp_to_int #(.TAG_W(TAG_W)) u_to_int (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(start_to_int),
    .in_tag(tag0),
    .value(operand_a0),
    .out_valid(to_int_valid),
    .out_tag(to_int_tag),
    .result(to_int_result)
  );

  // immediates and input fields land one cycle after issue
  logic        immediate_valid;
  logic [4:0]  immediate_dest;
  logic [31:0] immediate_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      immediate_valid <= 1'b0;
    end else begin
      immediate_valid <= issue && (issue_op == OP_LI || issue_op == OP_IN);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      immediate_dest <= field_d;
      immediate_value <= issue_op == OP_IN ? in_value : field_imm;
    end
  end

  // write ports; the sequencer reserves each port, so at most one source is valid in a cycle
  logic        fma0_to_file;
  logic        fma1_to_file;
  logic [31:0] write_a_data;
  logic [31:0] write_b_data;

  assign fma0_to_file = fma0_valid && fma0_tag[5];
  assign fma1_to_file = fma1_valid && fma1_tag[5];

  always_comb begin
    write_a_valid = 1'b1;
    write_a_dest = load_a_dest;
    write_a_data = load_a_data;
    if (fma0_to_file) begin
      write_a_dest = fma0_tag[4:0];
      write_a_data = fma0_result;
    end else if (recip_valid) begin
      write_a_dest = recip_tag[4:0];
      write_a_data = recip_result;
    end else if (from_int_valid) begin
      write_a_dest = from_int_tag[4:0];
      write_a_data = from_int_result;
    end else if (to_int_valid) begin
      write_a_dest = to_int_tag[4:0];
      write_a_data = to_int_result;
    end else if (immediate_valid) begin
      write_a_dest = immediate_dest;
      write_a_data = immediate_value;
    end else if (!load_a_valid) begin
      write_a_valid = 1'b0;
    end
  end

  always_comb begin
    write_b_valid = 1'b1;
    write_b_dest = load_b_dest;
    write_b_data = load_b_data;
    if (fma1_to_file) begin
      write_b_dest = fma1_tag[4:0];
      write_b_data = fma1_result;
    end else if (!load_b_valid) begin
      write_b_valid = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int r = 0; r < 32; r++) begin
        register_file[r] <= '0;
      end
    end else begin
      for (int r = 0; r < 32; r++) begin
        if (write_a_valid && write_a_dest == 5'(r)) begin
          register_file[r] <= write_a_data;
        end else if (write_b_valid && write_b_dest == 5'(r)) begin
          register_file[r] <= write_b_data;
        end
      end
    end
  end

  // engine results
  assign engine_result_valid = fma0_valid && !fma0_tag[5];
  assign engine_result = {fma1_result, fma0_result};

endmodule
