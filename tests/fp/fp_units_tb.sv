// Unit testbench of the FP32 units against the C++ reference
module fp_units_tb;

  import "DPI-C" function int unsigned dpi_fp_fma(input int unsigned a, input int unsigned b, input int unsigned c);
  import "DPI-C" function int unsigned dpi_fp_recip(input int unsigned d);
  import "DPI-C" function int unsigned dpi_fp_from_int(input int value);
  import "DPI-C" function int dpi_fp_to_int(input int unsigned value);

  localparam int TAG_W = 8;
  localparam int FMA_LATENCY = 5;
  localparam int RECIP_LATENCY = 8;
  localparam int CONVERT_LATENCY = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  longint cycle = 0;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // units under test
  logic             fma_in_valid = 1'b0;
  logic [TAG_W-1:0] fma_in_tag = '0;
  logic [31:0]      fma_a = '0;
  logic [31:0]      fma_b = '0;
  logic [31:0]      fma_c = '0;
  logic             fma_out_valid;
  logic [TAG_W-1:0] fma_out_tag;
  logic [31:0]      fma_result;

  fma_lane #(.TAG_W(TAG_W)) u_fma (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(fma_in_valid),
    .in_tag(fma_in_tag),
    .a(fma_a),
    .b(fma_b),
    .c(fma_c),
    .out_valid(fma_out_valid),
    .out_tag(fma_out_tag),
    .result(fma_result)
  );

  logic             recip_in_valid = 1'b0;
  logic [TAG_W-1:0] recip_in_tag = '0;
  logic [31:0]      recip_d = '0;
  logic             recip_out_valid;
  logic [TAG_W-1:0] recip_out_tag;
  logic [31:0]      recip_result;

  fp_recip #(.TAG_W(TAG_W)) u_recip (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(recip_in_valid),
    .in_tag(recip_in_tag),
    .d(recip_d),
    .out_valid(recip_out_valid),
    .out_tag(recip_out_tag),
    .result(recip_result)
  );

  logic             from_in_valid = 1'b0;
  logic [TAG_W-1:0] from_in_tag = '0;
  logic [31:0]      from_value = '0;
  logic             from_out_valid;
  logic [TAG_W-1:0] from_out_tag;
  logic [31:0]      from_result;

  fp_from_int #(.TAG_W(TAG_W)) u_from_int (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(from_in_valid),
    .in_tag(from_in_tag),
    .value(from_value),
    .out_valid(from_out_valid),
    .out_tag(from_out_tag),
    .result(from_result)
  );

  logic             to_in_valid = 1'b0;
  logic [TAG_W-1:0] to_in_tag = '0;
  logic [31:0]      to_value = '0;
  logic             to_out_valid;
  logic [TAG_W-1:0] to_out_tag;
  logic [31:0]      to_result;

  fp_to_int #(.TAG_W(TAG_W)) u_to_int (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(to_in_valid),
    .in_tag(to_in_tag),
    .value(to_value),
    .out_valid(to_out_valid),
    .out_tag(to_out_tag),
    .result(to_result)
  );

  // operand generators
  function automatic logic [31:0] pack(input logic sign, input int exponent, input logic [22:0] fraction);
    return {sign, 8'(exponent), fraction};
  endfunction

  function automatic int clamp_exponent(input int exponent);
    if (exponent < 1) begin
      return 1;
    end
    if (exponent > 254) begin
      return 254;
    end
    return exponent;
  endfunction

  function automatic logic [22:0] random_fraction();
    logic [22:0] fraction;
    fraction = 23'($urandom);
    case ($urandom_range(0, 5))
      0: fraction = fraction | 23'h7F_FFF0;
      1: fraction = fraction | 23'h00_0FFF;
      2: fraction = fraction & 23'h7F_0000;
      3: fraction = fraction & 23'h00_00FF;
      default: ;
    endcase
    return fraction;
  endfunction

  function automatic logic [31:0] special_operand();
    case ($urandom_range(0, 13))
      0: return 32'h0000_0000;
      1: return 32'h8000_0000;
      2: return {$urandom_range(0, 1) == 1, 8'd0, 23'($urandom) | 23'd1};
      3: return 32'h7F80_0000;
      4: return 32'hFF80_0000;
      5: return {$urandom_range(0, 1) == 1, 8'hFF, 23'($urandom) | 23'd1};
      6: return 32'h0080_0000;
      7: return 32'h8080_0000;
      8: return 32'h7F7F_FFFF;
      9: return 32'hFF7F_FFFF;
      10: return 32'h3F80_0000;
      11: return 32'hBF80_0000;
      12: return 32'h00FF_FFFF;
      default: return $urandom;
    endcase
  endfunction

  task automatic fma_operands(output logic [31:0] a, output logic [31:0] b, output logic [31:0] c);
    int exp_a;
    int exp_b;
    int exp_c;
    logic [31:0] product;
    exp_a = $urandom_range(90, 164);
    exp_b = $urandom_range(90, 164);
    a = pack($urandom_range(0, 1) == 1, exp_a, random_fraction());
    b = pack($urandom_range(0, 1) == 1, exp_b, random_fraction());
    case ($urandom_range(0, 9))
      // uniform bits
      0: begin
        a = $urandom;
        b = $urandom;
        c = $urandom;
      end
      // addend near the product
      1, 2: begin
        exp_c = clamp_exponent(exp_a + exp_b - 127 + $signed($urandom_range(0, 60)) - 30);
        c = pack($urandom_range(0, 1) == 1, exp_c, random_fraction());
      end
      // cancellation against the rounded product
      3, 4: begin
        product = dpi_fp_fma(a, b, 32'd0);
        c = {~product[31], product[30:0]} + 32'($signed($urandom_range(0, 8)) - 4);
      end
      // product near the smallest normal
      5: begin
        exp_a = $urandom_range(60, 190);
        exp_b = 127 - exp_a + $urandom_range(0, 3);
        a = pack($urandom_range(0, 1) == 1, exp_a, random_fraction());
        b = pack($urandom_range(0, 1) == 1, clamp_exponent(exp_b), random_fraction());
        if ($urandom_range(0, 1) == 1) begin
          c = {$urandom_range(0, 1) == 1, 8'd0, 23'($urandom)};
        end else begin
          c = pack($urandom_range(0, 1) == 1, $urandom_range(1, 3), random_fraction());
        end
      end
      // product near overflow
      6: begin
        exp_a = $urandom_range(127, 254);
        exp_b = clamp_exponent(381 - exp_a - $urandom_range(0, 3));
        a = pack($urandom_range(0, 1) == 1, exp_a, random_fraction());
        b = pack($urandom_range(0, 1) == 1, exp_b, random_fraction());
        c = pack($urandom_range(0, 1) == 1, $urandom_range(250, 254), random_fraction());
      end
      // ties and carries at the rounding point
      7: begin
        b = pack($urandom_range(0, 1) == 1, exp_b, {3'($urandom_range(0, 7)), 20'd0});
        if ($urandom_range(0, 1) == 1) begin
          c = 32'd0;
        end else begin
          c = pack($urandom_range(0, 1) == 1, clamp_exponent(exp_a + exp_b - 127 + $urandom_range(0, 4) - 2), {2'($urandom_range(0, 3)), 21'd0});
        end
      end
      // special operands
      8: begin
        a = $urandom_range(0, 1) == 1 ? special_operand() : a;
        b = $urandom_range(0, 1) == 1 ? special_operand() : b;
        c = special_operand();
      end
      // addend far from the product
      default: begin
        exp_c = clamp_exponent(exp_a + exp_b - 127 + ($urandom_range(0, 1) == 1 ? 1 : -1) * $urandom_range(24, 110));
        c = pack($urandom_range(0, 1) == 1, exp_c, random_fraction());
      end
    endcase
  endtask

  function automatic logic [31:0] recip_operand(input int index);
    if (index < 256) begin
      return pack(1'b0, 127, {index[7:1], index[0] ? 16'hFFFF : 16'h0000});
    end
    case ($urandom_range(0, 4))
      0: return special_operand();
      1: return pack($urandom_range(0, 1) == 1, $urandom_range(250, 254), 23'($urandom));
      2: return $urandom;
      default: return pack($urandom_range(0, 1) == 1, $urandom_range(1, 254), random_fraction());
    endcase
  endfunction

  function automatic logic [31:0] from_operand();
    case ($urandom_range(0, 5))
      0: return 32'h8000_0000;
      1: return 32'h7FFF_FFFF;
      2: return 32'($signed($urandom_range(0, 64)) - 32);
      3: return 32'($urandom) >> $urandom_range(0, 31);
      4: return -(32'($urandom) >> $urandom_range(0, 31));
      default: return $urandom;
    endcase
  endfunction

  function automatic logic [31:0] to_operand();
    case ($urandom_range(0, 4))
      0: return special_operand();
      1: return pack($urandom_range(0, 1) == 1, $urandom_range(124, 160), random_fraction());
      2: return pack($urandom_range(0, 1) == 1, $urandom_range(126, 150), {8'($urandom_range(0, 255)), 15'd0});
      3: return $urandom;
      default: return pack($urandom_range(0, 1) == 1, $urandom_range(100, 170), 23'($urandom));
    endcase
  endfunction

  // scoreboards
  typedef struct {
    logic [TAG_W-1:0] tag;
    logic [31:0]      expected;
    longint           issued;
    logic [95:0]      operands;
  } entry_t;

  entry_t fma_queue[$];
  entry_t recip_queue[$];
  entry_t from_queue[$];
  entry_t to_queue[$];

  int fma_checked = 0;
  int recip_checked = 0;
  int from_checked = 0;
  int to_checked = 0;
  int errors = 0;
  int fma_classes[5];

  // result classes of the fma vectors: NaN, infinity, zero, smallest normal, other normal
  function automatic int result_class(input logic [31:0] value);
    if (value[30:23] == 8'hFF) begin
      return value[22:0] != 23'd0 ? 0 : 1;
    end
    if (value[30:0] == 31'd0) begin
      return 2;
    end
    if (value[30:0] == 31'h0080_0000) begin
      return 3;
    end
    return 4;
  endfunction

  task automatic check(ref entry_t queue[$], input string unit, input int latency, input logic [TAG_W-1:0] tag, input logic [31:0] result, ref int checked);
    entry_t head;
    if (queue.size() == 0) begin
      $error("%s: result with no operation pending", unit);
      errors++;
      return;
    end
    head = queue.pop_front();
    if (head.tag !== tag || head.expected !== result || cycle - head.issued != latency) begin
      if (errors < 20) begin
        $display("MISMATCH %s operands %h tag %0d/%0d result %h expected %h latency %0d", unit, head.operands, tag, head.tag, result, head.expected, cycle - head.issued);
      end
      errors++;
    end
    checked++;
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if (fma_out_valid) begin
        fma_classes[result_class(fma_queue[0].expected)]++;
        check(fma_queue, "fma", FMA_LATENCY, fma_out_tag, fma_result, fma_checked);
      end
      if (recip_out_valid) begin
        check(recip_queue, "recip", RECIP_LATENCY, recip_out_tag, recip_result, recip_checked);
      end
      if (from_out_valid) begin
        check(from_queue, "from_int", CONVERT_LATENCY, from_out_tag, from_result, from_checked);
      end
      if (to_out_valid) begin
        check(to_queue, "to_int", CONVERT_LATENCY, to_out_tag, to_result, to_checked);
      end
    end
  end

  // drivers
  int fma_count = 200000;
  int recip_count = 40000;
  int convert_count = 40000;
  logic fma_done = 1'b0;
  logic recip_done = 1'b0;
  logic from_done = 1'b0;
  logic to_done = 1'b0;

  // directed fma cases: smallest-normal boundary, signed zeros, invalid operations, overflow, ties
  localparam int DIRECTED = 18;
  localparam logic [DIRECTED-1:0][95:0] FMA_DIRECTED = {
    {32'h3F7F_FFFF, 32'h0080_0000, 32'h0000_0000},
    {32'h3F7F_FFFE, 32'h0080_0000, 32'h0000_0000},
    {32'hBF7F_FFFF, 32'h0080_0000, 32'h0000_0000},
    {32'h3F80_0000, 32'h3F80_0000, 32'hBF80_0000},
    {32'hBF80_0000, 32'h3F80_0000, 32'h3F80_0000},
    {32'h8000_0000, 32'h3F80_0000, 32'h8000_0000},
    {32'h0000_0001, 32'h7F80_0000, 32'h3F80_0000},
    {32'h7F80_0000, 32'h3F80_0000, 32'hFF80_0000},
    {32'h7F7F_FFFF, 32'h4000_0000, 32'h0000_0000},
    {32'h7F7F_FFFF, 32'h3F80_0000, 32'h7380_0000},
    {32'h3F80_0001, 32'h3F80_0001, 32'hBF80_0002},
    {32'h0080_0000, 32'h3F00_0000, 32'h0000_0000},
    {32'h0080_0000, 32'hBF00_0000, 32'h0080_0000},
    {32'h4B80_0000, 32'h3F80_0000, 32'h3F80_0000},
    {32'h4B80_0000, 32'h3F80_0000, 32'h4040_0000},
    {32'h7FC0_0001, 32'h0000_0000, 32'h0000_0000},
    {32'h3F80_0000, 32'h0000_0000, 32'h0000_0005},
    {32'h3F80_0000, 32'h8000_0000, 32'h0000_0000}
  };

  initial begin
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    int issued;
    issued = 0;
    void'($value$plusargs("fma_vectors=%d", fma_count));
    wait (rst_n);
    while (issued < fma_count) begin
      @(posedge clk);
      if ($urandom_range(0, 15) == 0) begin
        fma_in_valid <= 1'b0;
        fma_a <= 32'($urandom);
      end else begin
        if (issued < DIRECTED) begin
          {a, b, c} = FMA_DIRECTED[issued];
        end else begin
          fma_operands(a, b, c);
        end
        fma_in_valid <= 1'b1;
        fma_in_tag <= TAG_W'(issued);
        fma_a <= a;
        fma_b <= b;
        fma_c <= c;
        fma_queue.push_back('{TAG_W'(issued), dpi_fp_fma(a, b, c), cycle + 1, {a, b, c}});
        issued++;
      end
    end
    @(posedge clk);
    fma_in_valid <= 1'b0;
    fma_done = 1'b1;
  end

  initial begin
    logic [31:0] d;
    int issued;
    issued = 0;
    wait (rst_n);
    while (issued < recip_count) begin
      @(posedge clk);
      if ($urandom_range(0, 15) == 0) begin
        recip_in_valid <= 1'b0;
      end else begin
        d = recip_operand(issued);
        recip_in_valid <= 1'b1;
        recip_in_tag <= TAG_W'(issued);
        recip_d <= d;
        recip_queue.push_back('{TAG_W'(issued), dpi_fp_recip(d), cycle + 1, {64'd0, d}});
        issued++;
      end
    end
    @(posedge clk);
    recip_in_valid <= 1'b0;
    recip_done = 1'b1;
  end

  initial begin
    logic [31:0] value;
    int issued;
    issued = 0;
    wait (rst_n);
    while (issued < convert_count) begin
      @(posedge clk);
      if ($urandom_range(0, 15) == 0) begin
        from_in_valid <= 1'b0;
      end else begin
        value = from_operand();
        from_in_valid <= 1'b1;
        from_in_tag <= TAG_W'(issued);
        from_value <= value;
        from_queue.push_back('{TAG_W'(issued), dpi_fp_from_int(value), cycle + 1, {64'd0, value}});
        issued++;
      end
    end
    @(posedge clk);
    from_in_valid <= 1'b0;
    from_done = 1'b1;
  end

  initial begin
    logic [31:0] value;
    int issued;
    issued = 0;
    wait (rst_n);
    while (issued < convert_count) begin
      @(posedge clk);
      if ($urandom_range(0, 15) == 0) begin
        to_in_valid <= 1'b0;
      end else begin
        value = to_operand();
        to_in_valid <= 1'b1;
        to_in_tag <= TAG_W'(issued);
        to_value <= value;
        to_queue.push_back('{TAG_W'(issued), 32'(dpi_fp_to_int(value)), cycle + 1, {64'd0, value}});
        issued++;
      end
    end
    @(posedge clk);
    to_in_valid <= 1'b0;
    to_done = 1'b1;
  end

  // reset, drain and verdict
  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    wait (fma_done && recip_done && from_done && to_done);
    repeat (RECIP_LATENCY + 4) @(posedge clk);
    if (fma_queue.size() != 0 || recip_queue.size() != 0 || from_queue.size() != 0 || to_queue.size() != 0) begin
      $display("results missing: fma %0d recip %0d from_int %0d to_int %0d", fma_queue.size(), recip_queue.size(), from_queue.size(), to_queue.size());
      errors++;
    end
    $display("fma results: NaN %0d, infinity %0d, zero %0d, smallest normal %0d, other %0d", fma_classes[0], fma_classes[1], fma_classes[2], fma_classes[3], fma_classes[4]);
    $display("checked fma %0d recip %0d from_int %0d to_int %0d, errors %0d", fma_checked, recip_checked, from_checked, to_checked, errors);
    if (errors == 0) begin
      $display("FP UNITS PASS");
    end else begin
      $error("FP UNITS FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(64'd20_000_000);
    $error("watchdog expired");
    $finish;
  end

endmodule
