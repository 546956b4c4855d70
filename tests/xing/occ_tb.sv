// Clock controller test: shift, two-pulse capture per domain, func, and no runt pulses
module occ_tb;

  localparam int PCLK_HALF = 493;
  localparam int FCLK_HALF = 556;
  localparam int SCLK_HALF = 5000;
  localparam int RUNT_LIMIT = 450;
  localparam int MIN_WAIT_EDGES = 19;

  logic pclk = 1'b0;
  logic fclk = 1'b0;
  logic rclk = 1'b0;
  logic sclk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [1:0] test_domain = 2'd3;
  logic rclk_run = 1'b1;

  logic pclk_tree;
  logic fclk_tree;
  logic rclk_tree;

  int errors = 0;
  bit monitor_on = 1'b1;

  always #(PCLK_HALF) pclk = ~pclk;
  always #(FCLK_HALF) fclk = ~fclk;
  always #(SCLK_HALF) if (rclk_run) rclk = ~rclk;

  // The netlist run takes one synthesized controller per domain.
`ifdef OCC_NETLIST
  occ_pclk u_pclk_occ (
`else
  occ #(.DOMAIN(2'd0)) u_pclk_occ (
`endif
    .functional_clk(pclk),
    .sclk(sclk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .test_domain(test_domain),
    .clk_out(pclk_tree)
  );

`ifdef OCC_NETLIST
  occ_fclk u_fclk_occ (
`else
  occ #(.DOMAIN(2'd1)) u_fclk_occ (
`endif
    .functional_clk(fclk),
    .sclk(sclk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .test_domain(test_domain),
    .clk_out(fclk_tree)
  );

  test_clock_mux u_rclk_mux (
    .rclk(rclk),
    .sclk(sclk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .test_domain(test_domain),
    .clk_out(rclk_tree)
  );

  // registers on each tree count the edges that reach their clock pins
  int pclk_edges;
  int fclk_edges;
  int rclk_edges;
  int pclk_pin_edges;
  int fclk_pin_edges;
  realtime pclk_first_capture;
  realtime fclk_first_capture;
  realtime pclk_last_capture;
  realtime fclk_last_capture;
  int pclk_wait_edges;
  int fclk_wait_edges;
  bit pclk_seen;
  bit fclk_seen;

  always @(posedge pclk_tree) begin
    pclk_edges <= pclk_edges + 1;
    if (!pclk_seen) begin
      pclk_first_capture = $realtime;
      pclk_wait_edges = pclk_pin_edges;
    end
    pclk_seen = 1'b1;
    pclk_last_capture = $realtime;
  end

  always @(posedge fclk_tree) begin
    fclk_edges <= fclk_edges + 1;
    if (!fclk_seen) begin
      fclk_first_capture = $realtime;
      fclk_wait_edges = fclk_pin_edges;
    end
    fclk_seen = 1'b1;
    fclk_last_capture = $realtime;
  end

  always @(posedge rclk_tree) begin
    rclk_edges <= rclk_edges + 1;
  end

  always @(posedge pclk) begin
    pclk_pin_edges <= pclk_pin_edges + 1;
  end

  always @(posedge fclk) begin
    fclk_pin_edges <= fclk_pin_edges + 1;
  end

  // runt monitor: no high or low phase shorter than the fastest half period allows
  realtime pclk_tree_edge = 0;
  realtime fclk_tree_edge = 0;
  realtime rclk_tree_edge = 0;

  always @(pclk_tree) begin
    if (monitor_on && $realtime - pclk_tree_edge < RUNT_LIMIT) begin
      $error("runt on pclk tree: %0t ps phase at %0t", $realtime - pclk_tree_edge, $realtime);
      errors++;
    end
    pclk_tree_edge = $realtime;
  end

  always @(fclk_tree) begin
    if (monitor_on && $realtime - fclk_tree_edge < RUNT_LIMIT) begin
      $error("runt on fclk tree: %0t ps phase at %0t", $realtime - fclk_tree_edge, $realtime);
      errors++;
    end
    fclk_tree_edge = $realtime;
  end

  always @(rclk_tree) begin
    if (monitor_on && $realtime - rclk_tree_edge < RUNT_LIMIT) begin
      $error("runt on rclk tree: %0t ps phase at %0t", $realtime - rclk_tree_edge, $realtime);
      errors++;
    end
    rclk_tree_edge = $realtime;
  end

  task automatic clear_counts();
    pclk_edges = 0;
    fclk_edges = 0;
    rclk_edges = 0;
    pclk_pin_edges = 0;
    fclk_pin_edges = 0;
    pclk_seen = 1'b0;
    fclk_seen = 1'b0;
  endtask

  task automatic check_count(input string name, input int count, input int expected);
    if (count != expected) begin
      $error("%s: %0d pulses, expected %0d", name, count, expected);
      errors++;
    end
  endtask

  task automatic sclk_pulses(input int count);
    repeat (count) begin
      #(SCLK_HALF);
      sclk = 1'b1;
      #(SCLK_HALF);
      sclk = 1'b0;
    end
  endtask

  // One pattern as the tester runs it: shift, scan_en falls with sclk held low,
  // an at-speed capture, one sclk pulse for the ring domain, then scan_en rises.
  task automatic pattern(input logic [1:0] domain);
    bit pclk_selected;
    bit fclk_selected;
    pclk_selected = domain == 2'd0;
    fclk_selected = domain == 2'd1;
    test_domain = domain;

    clear_counts();
    sclk_pulses(6);
    #1;
    check_count("pclk tree in shift", pclk_edges, 6);
    check_count("fclk tree in shift", fclk_edges, 6);
    check_count("rclk tree in shift", rclk_edges, 6);

    #(3 * 2 * SCLK_HALF);
    clear_counts();
    scan_en = 1'b0;
    #(60000);
    sclk_pulses(1);
    #(3 * 2 * SCLK_HALF);
    scan_en = 1'b1;
    #(3 * 2 * SCLK_HALF);

    check_count($sformatf("pclk tree in capture of domain %0d", domain), pclk_edges, pclk_selected ? 2 : 0);
    check_count($sformatf("fclk tree in capture of domain %0d", domain), fclk_edges, fclk_selected ? 2 : 0);
    check_count($sformatf("rclk tree in capture of domain %0d", domain), rclk_edges, domain == 2'd2 ? 1 : 0);
    if (pclk_selected) begin
      if (pclk_wait_edges < MIN_WAIT_EDGES) begin
        $error("pclk capture after %0d cycles", pclk_wait_edges);
        errors++;
      end
      if (pclk_last_capture - pclk_first_capture != 2 * PCLK_HALF) begin
        $error("pclk capture pulses %0t ps apart", pclk_last_capture - pclk_first_capture);
        errors++;
      end
    end
    if (fclk_selected) begin
      if (fclk_wait_edges < MIN_WAIT_EDGES) begin
        $error("fclk capture after %0d cycles", fclk_wait_edges);
        errors++;
      end
      if (fclk_last_capture - fclk_first_capture != 2 * FCLK_HALF) begin
        $error("fclk capture pulses %0t ps apart", fclk_last_capture - fclk_first_capture);
        errors++;
      end
    end
  endtask

  initial begin
    // functional mode passes the pin clocks
    monitor_on = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    #(20000);
    monitor_on = 1'b1;
    clear_counts();
    #(100000);
    if (pclk_edges != pclk_pin_edges || pclk_edges < 100) begin
      $error("pclk tree %0d edges against %0d at the pin", pclk_edges, pclk_pin_edges);
      errors++;
    end
    if (fclk_edges != fclk_pin_edges || fclk_edges < 80) begin
      $error("fclk tree %0d edges against %0d at the pin", fclk_edges, fclk_pin_edges);
      errors++;
    end
    if (rclk_edges != 10) begin
      $error("rclk tree %0d edges in 100 ns", rclk_edges);
      errors++;
    end

    // test_mode is static in every pattern, so its own switch is not watched
    @(negedge rclk);
    rclk_run = 1'b0;
    monitor_on = 1'b0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    #(3 * 2 * SCLK_HALF);
    monitor_on = 1'b1;
    pattern(2'd0);
    pattern(2'd1);
    pattern(2'd2);
    pattern(2'd3);
    pattern(2'd1);
    pattern(2'd0);

    if (errors == 0) begin
      $display("occ_tb PASS");
    end else begin
      $display("occ_tb FAIL, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $error("watchdog");
    $finish;
  end

endmodule
