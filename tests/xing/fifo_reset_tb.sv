// Reset handshake test of the dual-clock FIFO
module fifo_reset_tb;

  localparam int WIDTH = 16;
  localparam int DEPTH = 8;

  logic write_clk = 1'b0;
  logic read_clk = 1'b0;
  logic write_pin_n = 1'b0;
  logic read_pin_n = 1'b0;
  logic write_rst_n;
  logic read_rst_n;

  logic write_valid = 1'b0;
  logic [WIDTH-1:0] write_data = '0;
  logic write_ready;
  logic read_valid;
  logic [WIDTH-1:0] read_data;
  logic read_ready = 1'b0;

  logic write_enable = 1'b0;
  logic read_enable = 1'b0;
  int write_percent = 100;
  int read_percent = 100;

  // tracking
  logic [WIDTH-1:0] next_value = 16'd1;
  logic [WIDTH-1:0] last_popped = '0;
  logic [WIDTH-1:0] oldest_allowed = '0;
  int pops = 0;
  int errors = 0;
  logic [WIDTH-1:0] reset_mark = '0;

  always #500 write_clk = ~write_clk;
  always #563 read_clk = ~read_clk;

  reset_sync #(.STAGES(3)) u_write_reset (
    .clk(write_clk),
    .arst_n(write_pin_n),
    .test_mode(1'b0),
    .rst_n_out(write_rst_n)
  );

  reset_sync #(.STAGES(3)) u_read_reset (
    .clk(read_clk),
    .arst_n(read_pin_n),
    .test_mode(1'b0),
    .rst_n_out(read_rst_n)
  );

  async_fifo #(.WIDTH(WIDTH), .DEPTH(DEPTH)) dut (
    .write_clk(write_clk),
    .write_rst_n(write_rst_n),
    .write_valid(write_valid),
    .write_data(write_data),
    .write_ready(write_ready),
    .read_clk(read_clk),
    .read_rst_n(read_rst_n),
    .read_valid(read_valid),
    .read_data(read_data),
    .read_ready(read_ready)
  );

  // writer: a new value on every push, never reused
  always @(posedge write_clk) begin
    if (write_valid && write_ready) begin
      next_value <= next_value + 1'b1;
    end
  end

  always @(negedge write_clk) begin
    write_valid <= write_enable && ($urandom_range(99) < write_percent);
    write_data <= next_value;
    if (!write_rst_n && write_ready) begin
      $error("write end ready while in reset");
      errors++;
    end
  end

  // reader: values rise by one, except that a reset may lose the entries
  // pushed before it, and none is taken twice or after its reset took effect
  always @(negedge read_clk) begin
    read_ready <= read_enable && ($urandom_range(99) < read_percent);
    if (!read_rst_n && read_valid) begin
      $error("read end valid while in reset");
      errors++;
    end
  end

  always @(posedge read_clk) begin
    if (read_valid && read_ready) begin
      if (read_data <= last_popped) begin
        $error("entry %0d taken after %0d", read_data, last_popped);
        errors++;
      end else if (read_data < oldest_allowed) begin
        $error("stale entry %0d taken, oldest allowed %0d", read_data, oldest_allowed);
        errors++;
      end else if (read_data != last_popped + 1'b1 && !(last_popped < reset_mark && read_data >= reset_mark)) begin
        $error("entry %0d follows %0d", read_data, last_popped);
        errors++;
      end
      last_popped <= read_data;
      pops++;
    end
  end

  task automatic run_traffic(input int cycles);
    write_enable = 1'b1;
    read_enable = 1'b1;
    repeat (cycles) @(posedge write_clk);
  endtask

  task automatic drain();
    write_enable = 1'b0;
    read_enable = 1'b1;
    repeat (40) @(posedge read_clk);
  endtask

  task automatic fill();
    read_enable = 1'b0;
    write_enable = 1'b1;
    repeat (40) @(posedge write_clk);
    if (write_ready) begin
      $error("FIFO not full after filling");
      errors++;
    end
    write_enable = 1'b0;
  endtask

  // Entries pushed before the pin falls may still be taken until the freeze
  // reaches the reader, so the stale limit starts a few reader cycles later.
  task automatic pulse_reset(input bit write_side, input int length);
    logic [WIDTH-1:0] first_new;
    first_new = next_value;
    reset_mark = next_value;
    if (write_side) begin
      write_pin_n = 1'b0;
    end else begin
      read_pin_n = 1'b0;
    end
    fork
      begin
        repeat (6) @(posedge read_clk);
        oldest_allowed = first_new;
      end
      begin
        #(length);
        write_pin_n = 1'b1;
        read_pin_n = 1'b1;
      end
    join
  endtask

  task automatic expect_empty_reader(input int cycles);
    read_enable = 1'b1;
    repeat (cycles) begin
      @(posedge read_clk);
      if (read_valid) begin
        $error("reader sees entry %0d after the reset", read_data);
        errors++;
      end
    end
  endtask

  initial begin
    repeat (20) @(posedge read_clk);
    write_pin_n = 1'b1;
    read_pin_n = 1'b1;
    repeat (40) @(posedge read_clk);
    if (!write_ready || read_valid) begin
      $error("FIFO not ready and empty after reset");
      errors++;
    end

    // plain traffic
    run_traffic(200);
    write_percent = 40;
    run_traffic(200);
    write_percent = 100;
    read_percent = 30;
    run_traffic(200);
    read_percent = 100;
    drain();

    // write end reset, FIFO empty
    pulse_reset(1'b1, 3000);
    expect_empty_reader(30);
    run_traffic(100);

    // write end reset, FIFO full: the old entries are lost
    fill();
    pulse_reset(1'b1, 700);
    write_enable = 1'b0;
    expect_empty_reader(40);
    run_traffic(100);

    // read end reset, FIFO empty
    drain();
    pulse_reset(1'b0, 3000);
    run_traffic(100);

    // read end reset, FIFO full
    fill();
    pulse_reset(1'b0, 700);
    write_enable = 1'b0;
    expect_empty_reader(40);
    run_traffic(100);

    // resets in mid-traffic, with traffic from the first cycle after each
    repeat (6) begin
      fork
        run_traffic(300);
        begin
          repeat ($urandom_range(150, 20)) @(posedge write_clk);
          pulse_reset($urandom_range(1), $urandom_range(4000, 300));
        end
      join
    end

    // both ends together
    fork
      run_traffic(300);
      begin
        repeat (50) @(posedge write_clk);
        reset_mark = next_value;
        write_pin_n = 1'b0;
        read_pin_n = 1'b0;
        repeat (6) @(posedge read_clk);
        oldest_allowed = reset_mark;
        #2000;
        write_pin_n = 1'b1;
        read_pin_n = 1'b1;
      end
    join
    drain();

    if (pops < 1000) begin
      $error("only %0d entries taken", pops);
      errors++;
    end
    if (errors == 0) begin
      $display("fifo_reset_tb PASS, %0d entries taken", pops);
    end else begin
      $display("fifo_reset_tb FAIL, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $error("watchdog");
    $finish;
  end

endmodule
