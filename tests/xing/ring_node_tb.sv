// Ring node test: local registers, both bridges, forwarding and resets
module ring_node_tb;

  logic rclk = 1'b0;
  logic pclk = 1'b0;
  logic fclk = 1'b0;
  logic rclk_pin_n = 1'b0;
  logic pclk_pin_n = 1'b0;
  logic fclk_pin_n = 1'b0;
  logic rclk_rst_n;
  logic pclk_rst_n;
  logic fclk_rst_n;

  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [15:0] ring_out_data;

  logic vision_start;
  logic vision_write;
  logic [7:0] vision_addr;
  logic [15:0] vision_wdata;
  logic vision_ready;
  logic vision_done;
  logic [15:0] vision_rdata;
  logic filter_start;
  logic filter_write;
  logic [7:0] filter_addr;
  logic [15:0] filter_wdata;
  logic filter_ready;
  logic filter_done;
  logic [15:0] filter_rdata;

  logic [1:0] reg_valid;
  logic [1:0] reg_write;
  logic [7:0] reg_addr [2];
  logic [15:0] reg_wdata [2];
  logic [15:0] reg_rdata [2];
  logic [15:0] space_registers [2][256];
  int reg_accesses [2];

  int errors = 0;
  logic [15:0] received [$];

  always #5000 rclk = ~rclk;
  always #493 pclk = ~pclk;
  always #556 fclk = ~fclk;

  reset_sync #(.STAGES(2)) u_rclk_reset (.clk(rclk), .arst_n(rclk_pin_n), .test_mode(1'b0), .rst_n_out(rclk_rst_n));
  reset_sync #(.STAGES(3)) u_pclk_reset (.clk(pclk), .arst_n(pclk_pin_n), .test_mode(1'b0), .rst_n_out(pclk_rst_n));
  reset_sync #(.STAGES(3)) u_fclk_reset (.clk(fclk), .arst_n(fclk_pin_n), .test_mode(1'b0), .rst_n_out(fclk_rst_n));

  ring_node dut (
    .clk(rclk),
    .rst_n(rclk_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .vision_start(vision_start),
    .vision_write(vision_write),
    .vision_addr(vision_addr),
    .vision_wdata(vision_wdata),
    .vision_ready(vision_ready),
    .vision_done(vision_done),
    .vision_rdata(vision_rdata),
    .filter_start(filter_start),
    .filter_write(filter_write),
    .filter_addr(filter_addr),
    .filter_wdata(filter_wdata),
    .filter_ready(filter_ready),
    .filter_done(filter_done),
    .filter_rdata(filter_rdata)
  );

  reg_bridge u_vision_bridge (
    .source_clk(rclk),
    .source_rst_n(rclk_rst_n),
    .source_start(vision_start),
    .source_write(vision_write),
    .source_addr(vision_addr),
    .source_wdata(vision_wdata),
    .source_ready(vision_ready),
    .source_done(vision_done),
    .source_rdata(vision_rdata),
    .dest_clk(pclk),
    .dest_rst_n(pclk_rst_n),
    .reg_valid(reg_valid[0]),
    .reg_write(reg_write[0]),
    .reg_addr(reg_addr[0]),
    .reg_wdata(reg_wdata[0]),
    .reg_rdata(reg_rdata[0])
  );

  reg_bridge u_filter_bridge (
    .source_clk(rclk),
    .source_rst_n(rclk_rst_n),
    .source_start(filter_start),
    .source_write(filter_write),
    .source_addr(filter_addr),
    .source_wdata(filter_wdata),
    .source_ready(filter_ready),
    .source_done(filter_done),
    .source_rdata(filter_rdata),
    .dest_clk(fclk),
    .dest_rst_n(fclk_rst_n),
    .reg_valid(reg_valid[1]),
    .reg_write(reg_write[1]),
    .reg_addr(reg_addr[1]),
    .reg_wdata(reg_wdata[1]),
    .reg_rdata(reg_rdata[1])
  );

  // destination register files, read data registered as on the cores
  always @(posedge pclk) begin
    if (reg_valid[0]) begin
      reg_accesses[0]++;
      if (!pclk_rst_n) begin
        $error("vision register access in reset");
        errors++;
      end
      if (reg_write[0]) begin
        space_registers[0][reg_addr[0]] <= reg_wdata[0];
      end
      reg_rdata[0] <= space_registers[0][reg_addr[0]];
    end else begin
      reg_rdata[0] <= 16'hxxxx;
    end
  end

  always @(posedge fclk) begin
    if (reg_valid[1]) begin
      reg_accesses[1]++;
      if (!fclk_rst_n) begin
        $error("filter register access in reset");
        errors++;
      end
      if (reg_write[1]) begin
        space_registers[1][reg_addr[1]] <= reg_wdata[1];
      end
      reg_rdata[1] <= space_registers[1][reg_addr[1]];
    end else begin
      reg_rdata[1] <= 16'hxxxx;
    end
  end

  // ring output collector
  always @(posedge rclk) begin
    if (ring_out_valid) begin
      received.push_back(ring_out_data);
    end
  end

  function automatic logic [15:0] header(input int hops, input bit write, input bit response, input int space,
                                         input int addr);
    return {4'(hops), write, response, 2'(space), 8'(addr)};
  endfunction

  task automatic send(input logic [15:0] first, input logic [15:0] second);
    @(negedge rclk);
    ring_in_valid = 1'b1;
    ring_in_data = first;
    @(negedge rclk);
    ring_in_data = second;
    @(negedge rclk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic expect_packet(input string name, input logic [15:0] first, input logic [15:0] second,
                               input int timeout);
    int waited;
    waited = 0;
    while (received.size() < 2 && waited < timeout) begin
      @(posedge rclk);
      waited++;
    end
    #1;
    if (received.size() < 2) begin
      $error("%s: no packet after %0d cycles", name, timeout);
      errors++;
    end else begin
      if (received[0] !== first || received[1] !== second) begin
        $error("%s: got %h %h, expected %h %h", name, received[0], received[1], first, second);
        errors++;
      end
      received.delete(0);
      received.delete(0);
    end
    if (received.size() != 0) begin
      $error("%s: %0d extra words", name, received.size());
      errors++;
      received.delete();
    end
  endtask

  task automatic access(input string name, input int space, input bit write, input int addr, input logic [15:0] data,
                        input logic [15:0] expected);
    send(header(0, write, 0, space, addr), data);
    expect_packet(name, header(0, write, 1, space, addr), expected, 40);
  endtask

  initial begin
    repeat (3) @(posedge rclk);
    rclk_pin_n = 1'b1;
    pclk_pin_n = 1'b1;
    fclk_pin_n = 1'b1;
    repeat (3) @(posedge rclk);

    // node registers
    access("identity", 0, 0, 8'h00, 16'h0000, 16'h4C56);
    access("identity write ignored", 0, 1, 8'h00, 16'h1111, 16'h1111);
    access("identity again", 0, 0, 8'h00, 16'h0000, 16'h4C56);
    access("scratch write", 0, 1, 8'h01, 16'h1234, 16'h1234);
    access("scratch read", 0, 0, 8'h01, 16'h0000, 16'h1234);
    access("unmapped read", 0, 0, 8'h7F, 16'h0000, 16'h0000);
    access("reserved space", 3, 0, 8'h05, 16'h0000, 16'h0000);

    // both bridges
    access("vision write", 1, 1, 8'h10, 16'hABCD, 16'hABCD);
    access("filter write", 2, 1, 8'h21, 16'h5A5A, 16'h5A5A);
    access("vision read", 1, 0, 8'h10, 16'h0000, 16'hABCD);
    access("filter read", 2, 0, 8'h21, 16'h0000, 16'h5A5A);
    if (space_registers[0][8'h10] !== 16'hABCD || space_registers[1][8'h21] !== 16'h5A5A) begin
      $error("bridge writes did not land");
      errors++;
    end
    if (reg_accesses[0] != 2 || reg_accesses[1] != 2) begin
      $error("reg_valid pulses %0d and %0d, expected 2 each", reg_accesses[0], reg_accesses[1]);
      errors++;
    end

    // forwarding: requests lose a hop, responses pass unchanged
    send(header(3, 1, 0, 2, 8'h44), 16'hBEEF);
    expect_packet("forward request", header(2, 1, 0, 2, 8'h44), 16'hBEEF, 10);
    send(header(0, 0, 1, 1, 8'h02), 16'h0042);
    expect_packet("forward response", header(0, 0, 1, 1, 8'h02), 16'h0042, 10);
    send(header(5, 0, 1, 0, 8'h01), 16'h0007);
    expect_packet("forward response with hops", header(5, 0, 1, 0, 8'h01), 16'h0007, 10);

    // ring reset in the middle of a filter access, then an access right after it
    send(header(0, 1, 0, 2, 8'h30), 16'h0303);
    @(posedge rclk);
    rclk_pin_n = 1'b0;
    @(posedge rclk);
    #1;
    if (ring_out_valid) begin
      $error("ring output valid in reset");
      errors++;
    end
    @(negedge rclk);
    rclk_pin_n = 1'b1;
    received.delete();
    @(posedge rclk);
    @(posedge rclk);
    access("filter read after ring reset", 2, 0, 8'h21, 16'h0000, 16'h5A5A);
    access("scratch cleared by ring reset", 0, 0, 8'h01, 16'h0000, 16'h0000);

    // a vision access while pclk is in reset completes after the release
    pclk_pin_n = 1'b0;
    space_registers[0][8'h10] = 16'h0000;
    fork
      begin
        send(header(0, 0, 0, 1, 8'h10), 16'h0000);
        expect_packet("vision read across pclk reset", header(0, 0, 1, 1, 8'h10), 16'h0000, 60);
      end
      begin
        repeat (20) @(posedge rclk);
        if (received.size() != 0) begin
          $error("response while pclk is in reset");
          errors++;
        end
        pclk_pin_n = 1'b1;
      end
    join
    access("vision write after pclk reset", 1, 1, 8'h11, 16'h00FF, 16'h00FF);

    if (errors == 0) begin
      $display("ring_node_tb PASS");
    end else begin
      $display("ring_node_tb FAIL, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #3ms;
    $error("watchdog");
    $finish;
  end

endmodule
