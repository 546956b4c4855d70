// Unit testbench of the filter core: every pose word and command is compared with the filter model
`timescale 1ns / 1ps

module filter_core_tb;

  import "DPI-C" function void tb_start(input int imu_words, input int stalled_imu_words);
  import "DPI-C" function int tb_next(output int address, output int data);
  import "DPI-C" function int tb_word(input int k);
  import "DPI-C" function int tb_check_pose(input int w0, input int w1, input int w2, input int w3,
                                            input int w4, input int w5, input int w6, input int w7);
  import "DPI-C" function int tb_check_command(input int low, input int high);
  import "DPI-C" function int tb_left();
  import "DPI-C" function int tb_register(input int address);
  import "DPI-C" function int tb_status_before_reset(input int address);
  import "DPI-C" function int tb_entries_waiting();

  // The stall outlasts the 65 poses that the history and the port hold, so poses are dropped.
  localparam int IMU_WORDS = 14;
  localparam int STALLED_IMU_WORDS = 70;
  localparam logic [7:0] STATUS [11] = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h08, 8'h09, 8'h0A,
                                         8'h0B};

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         imu_valid = 1'b0;
  logic [127:0] imu_data = '0;
  logic         imu_ready;
  logic         pose_valid;
  logic [255:0] pose_data;
  logic         pose_ready = 1'b0;
  logic         meas_valid = 1'b0;
  logic [255:0] meas_data = '0;
  logic         meas_ready;
  logic         cmd_valid;
  logic [63:0]  cmd_data;
  logic         cmd_ready = 1'b1;
  logic         vision_in_reset = 1'b0;
  logic         reg_valid = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [15:0]  reg_wdata = '0;
  logic [15:0]  reg_rdata;
  int           errors = 0;
  int           poses = 0;
  int           commands = 0;
  int           imu_stalls = 0;
  int           reads = 0;
  logic         pose_stall = 1'b0;
  logic [255:0] entry_queue [$];

  always #0.5555 clk = !clk;

  filter_core dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .imu_valid(imu_valid),
    .imu_data(imu_data),
    .imu_ready(imu_ready),
    .pose_valid(pose_valid),
    .pose_data(pose_data),
    .pose_ready(pose_ready),
    .meas_valid(meas_valid),
    .meas_data(meas_data),
    .meas_ready(meas_ready),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .cmd_ready(cmd_ready),
    .vision_in_reset(vision_in_reset),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata)
  );

  // pose port and command FIFO, both with back-pressure
  always @(posedge clk) begin
    if (rst_n) begin
      pose_ready <= !pose_stall && ($urandom % 4) != 0;
      cmd_ready <= ($urandom % 3) != 0;
      if (pose_valid && pose_ready) begin
        poses++;
        errors += tb_check_pose(pose_data[31:0], pose_data[63:32], pose_data[95:64], pose_data[127:96],
                                pose_data[159:128], pose_data[191:160], pose_data[223:192], pose_data[255:224]);
      end
      if (cmd_valid) begin
        commands++;
        errors += tb_check_command(cmd_data[31:0], cmd_data[63:32]);
      end
    end
  end

  // measurement FIFO: entries go in as the core pops them, one bubble after each pop
  always @(posedge clk) begin
    if (meas_valid && meas_ready) begin
      void'(entry_queue.pop_front());
      meas_valid <= 1'b0;
    end else if (!meas_valid && entry_queue.size() != 0) begin
      meas_data <= entry_queue[0];
      meas_valid <= 1'b1;
    end
  end

  task automatic register_access(input logic write, input logic [7:0] address, input logic [15:0] data);
    @(posedge clk);
    reg_valid <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    @(posedge clk);
    reg_valid <= 1'b0;
    reg_write <= 1'b0;
    @(posedge clk);
  endtask

  // the status register's idle bit, with nothing pending
  task automatic wait_idle();
    int polls;
    polls = 0;
    forever begin
      repeat (8) @(posedge clk);
      register_access(1'b0, 8'h07, 16'd0);
      if (reg_rdata == 16'h0004) begin
        break;
      end
      polls++;
      if (polls > 100000) begin
        $error("filter never became idle");
        $finish;
      end
    end
  endtask

  // outputs that the model produced and the core has not yet sent
  task automatic wait_drained();
    int waited;
    waited = 0;
    while (tb_left() != 0 && waited < 100000) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // Programs run in the order in which the sequencer takes them, so the bench waits for idle
  // wherever a later request could overtake an earlier one: before register accesses, resets and an
  // IMU word that follows anything but an IMU word. Measurements go in as soon as the last one is
  // popped, or once the model shows the entry waiting for the read-back buffer. A write marked as
  // busy arrives while the program of the IMU word before it runs.
  initial begin
    int kind;
    int previous;
    int address;
    int data;
    int waited;
    tb_start(IMU_WORDS, STALLED_IMU_WORDS);
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    wait_idle();
    previous = 0;
    forever begin
      kind = tb_next(address, data);
      if (kind == 3) begin
        break;
      end
      if (kind == 0 || (kind >= 4 && kind <= 7) || (kind == 1 && previous != 1)) begin
        wait_idle();
      end
      if (kind == 8 && previous == 1) begin
        repeat (40) @(posedge clk);
      end
      if (kind == 0 || kind == 8) begin
        register_access(1'b1, 8'(address), 16'(data));

        // the commit must find the sequencer busy and wait for it
        if (kind == 8 && address == 8'h14) begin
          register_access(1'b0, 8'h07, 16'd0);
          if (reg_rdata[2] || !reg_rdata[0]) begin
            $display("window commit did not arrive while a program ran: status %04x", reg_rdata);
            errors++;
          end
        end
      end else if (kind == 6) begin
        register_access(1'b0, 8'(address), 16'd0);
        reads++;
        if (reg_rdata != 16'(data)) begin
          $display("read %02x: got %04x, model %04x", address, reg_rdata, 16'(data));
          errors++;
        end
      end else if (kind == 7) begin
        if (data != 0) begin
          wait_drained();
        end
        pose_stall <= data != 0;
      end else if (kind == 1) begin
        for (int k = 0; k < 4; k++) begin
          imu_data[32 * k +: 32] <= tb_word(k);
        end
        imu_valid <= 1'b1;
        @(posedge clk);
        while (!imu_ready) begin
          imu_stalls++;
          @(posedge clk);
        end
        imu_valid <= 1'b0;

        // the word reaches the sequencer two cycles after the handshake, ahead of a later measurement
        repeat (3) @(posedge clk);
      end else if (kind == 2) begin
        logic [255:0] entry;
        for (int k = 0; k < 8; k++) begin
          entry[32 * k +: 32] = tb_word(k);
        end
        entry_queue.push_back(entry);
        waited = 0;
        while (entry_queue.size() > tb_entries_waiting() && waited < 100000) begin
          @(posedge clk);
          waited++;
        end
      end else if (kind == 4) begin
        vision_in_reset <= 1'b1;
        repeat (5) @(posedge clk);
        vision_in_reset <= 1'b0;
      end else begin
        wait_drained();
        // status registers that the model keeps: counters, longest update, landmarks
        foreach (STATUS[k]) begin
          register_access(1'b0, STATUS[k], 16'd0);
          if (reg_rdata != 16'(tb_status_before_reset(int'(STATUS[k])))) begin
            $display("register %02x: got %0d, model %0d", STATUS[k], reg_rdata, tb_status_before_reset(int'(STATUS[k])));
            errors++;
          end
          if (STATUS[k] == 8'h03) begin
            $display("FIGURE update_cycles %0d", reg_rdata);
          end
        end
        rst_n <= 1'b0;
        repeat (5) @(posedge clk);
        rst_n <= 1'b1;
      end
      previous = kind;
    end
    wait_idle();
    wait_drained();

    // status against the model
    foreach (STATUS[k]) begin
      register_access(1'b0, STATUS[k], 16'd0);
      if (reg_rdata != 16'(tb_register(int'(STATUS[k])))) begin
        $display("register %02x at the end: got %0d, model %0d", STATUS[k], reg_rdata, tb_register(int'(STATUS[k])));
        errors++;
      end
      if (STATUS[k] == 8'h05) begin
        $display("poses dropped in the stall %0d", reg_rdata);
      end
    end
    if (tb_left() != 0) begin
      $display("%0d outputs of the model never came", tb_left());
      errors++;
    end
    $display("poses %0d commands %0d register reads %0d IMU stall cycles %0d", poses, commands, reads, imu_stalls);
    if (imu_stalls == 0) begin
      $display("the IMU port never stalled");
      errors++;
    end
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $error("filter core differs from the model in %0d places", errors);
      $display("0 passed, 1 failed");
    end
    $finish;
  end

  initial begin
    #40ms;
    $error("watchdog");
    $finish;
  end

endmodule
