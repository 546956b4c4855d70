// The vision core against one scenario folder of the model
`timescale 1ns/1ps

module vision_cases_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.493 clk = ~clk;

  // scenario files
  localparam int MAX_WORDS = 1 << 20;
  localparam int MAX_ENTRIES = 1024;

  logic [23:0] pixels [0:MAX_WORDS-1];
  logic [95:0] commands [0:MAX_ENTRIES-1];
  logic [63:0] stalls [0:15];
  logic [255:0] expected [0:MAX_ENTRIES-1];
  logic [15:0] counters [0:5];
  logic [31:0] sizes [0:10];
  string folder;

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      folder = "tests/cases/dense_band";
    end
    $readmemh({folder, "/pixels.hex"}, pixels);
    $readmemh({folder, "/commands.hex"}, commands);
    $readmemh({folder, "/stalls.hex"}, stalls);
    $readmemh({folder, "/measurements.hex"}, expected);
    $readmemh({folder, "/counters.hex"}, counters);
    $readmemh({folder, "/sizes.hex"}, sizes);
    if (sizes[0] > MAX_WORDS || sizes[1] > MAX_ENTRIES || sizes[2] > 16 || sizes[3] > MAX_ENTRIES) begin
      $display("%s: scenario larger than the bench's arrays, BENCH FAIL", folder);
      $finish;
    end
  end

  // design under test
  logic pix_valid;
  logic [9:0] pix_data;
  logic [1:0] pix_cam;
  logic pix_sol;
  logic pix_eol;
  logic pix_sof;
  logic pix_eof;
  logic pix_ts;
  logic cmd_valid;
  logic [63:0] cmd_data;
  logic cmd_ready;
  logic meas_valid;
  logic [255:0] meas_data;
  logic meas_ready;
  logic reg_valid;
  logic [7:0] reg_addr;
  logic [15:0] reg_rdata;

  vision_core dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .pix_valid(pix_valid),
    .pix_data(pix_data),
    .pix_cam(pix_cam),
    .pix_sol(pix_sol),
    .pix_eol(pix_eol),
    .pix_sof(pix_sof),
    .pix_eof(pix_eof),
    .pix_ts(pix_ts),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .cmd_ready(cmd_ready),
    .meas_valid(meas_valid),
    .meas_data(meas_data),
    .meas_ready(meas_ready),
    .filter_in_reset(1'b0),
    .reg_valid(reg_valid),
    .reg_write(1'b0),
    .reg_addr(reg_addr),
    .reg_wdata(16'h0000),
    .reg_rdata(reg_rdata)
  );

  // stream
  int cycle = -40;
  int word = 0;
  int idle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == -20) begin
      rst_n <= 1'b1;
    end
    pix_valid <= 1'b0;
    if (cycle >= 0 && word < sizes[0]) begin
      if (idle > 1) begin
        idle <= idle - 1;
      end else if (idle == 1) begin
        idle <= 0;
        word <= word + 1;
      end else if (pixels[word][23]) begin
        idle <= (pixels[word][19:0] > 1) ? int'(pixels[word][19:0]) - 1 : 0;
        if (pixels[word][19:0] <= 1) begin
          word <= word + 1;
        end
      end else begin
        pix_valid <= 1'b1;
        pix_data <= pixels[word][9:0];
        pix_cam <= pixels[word][11:10];
        pix_sol <= pixels[word][12];
        pix_eol <= pixels[word][13];
        pix_sof <= pixels[word][14];
        pix_eof <= pixels[word][15];
        pix_ts <= pixels[word][16];
        word <= word + 1;
      end
    end
  end

  // commands, each from its cycle on
  int command = 0;

  assign cmd_valid = (command < sizes[1]) && (cycle >= int'(commands[command][95:64]));
  assign cmd_data = commands[command][63:0];

  always @(posedge clk) begin
    if (cmd_valid && cmd_ready) begin
      command <= command + 1;
    end
  end

  // The measurement FIFO (eight entries and the head register) sits between
  // the vision core and the reader, so the reader's stalls fill it before they
  // hold the core.
  localparam int FIFO_ENTRIES = 9;

  int fifo_count = 0;
  logic reader_ready;

  assign meas_ready = rst_n && (fifo_count < FIFO_ENTRIES);

  always_comb begin
    reader_ready = 1'b1;
    for (int s = 0; s < sizes[2]; s++) begin
      if (cycle >= int'(stalls[s][63:32]) && cycle < int'(stalls[s][31:0])) begin
        reader_ready = 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    fifo_count <= fifo_count + ((meas_valid && meas_ready) ? 1 : 0) - ((reader_ready && fifo_count > 0) ? 1 : 0);
  end

  // Entries are matched by slot and kind in the model's order, and frame
  // starts, which all carry slot 0, by camera. A capture complete
  // with zero moments may come from a window outside the image, which has no
  // top row, so its timestamp field is not compared.
  logic [255:0] compare_mask;
  bit used [0:MAX_ENTRIES-1];
  int received = 0;
  int errors = 0;

  always @(posedge clk) begin
    if (rst_n && meas_valid && meas_ready) begin
      automatic int found = -1;
      automatic logic [255:0] mask = '1;
      if (meas_data[252:251] == 2'd1 && meas_data[99:36] == '0) begin
        mask[131:100] = '0;
      end
      for (int e = 0; e < sizes[3] && found < 0; e++) begin
        if (!used[e] && expected[e][252:244] == meas_data[252:244]
            && (meas_data[252:251] != 2'd2 || expected[e][1:0] == meas_data[1:0])) begin
          found = e;
        end
      end
      if (found < 0) begin
        $display("MISMATCH cycle %0d: unexpected entry %h", cycle, meas_data);
        errors <= errors + 1;
      end else begin
        used[found] = 1'b1;
        if (meas_data[252:251] == 2'd1 && ((meas_data ^ expected[found]) & mask & ~(256'hFFFFFFFF << 100)) == '0 && ((meas_data ^ expected[found]) & mask) != '0) begin
          $display("MISMATCH cycle %0d slot %0d: capture complete timestamp %h, expected %h", cycle, meas_data[250:244], meas_data[131:100], expected[found][131:100]);
          errors <= errors + 1;
        end else if (((meas_data ^ expected[found]) & mask) != '0) begin
          $display("MISMATCH cycle %0d slot %0d:\n  got      %h\n  expected %h", cycle, meas_data[250:244], meas_data, expected[found]);
          errors <= errors + 1;
        end
      end
      received <= received + 1;
    end
  end

  // end of run: counters through the register port
  initial begin
    reg_valid = 1'b0;
    reg_addr = '0;
    #1;
    wait (cycle > int'(sizes[6]) + 4000);
    for (int a = 0; a < 6; a++) begin
      @(posedge clk);
      reg_valid <= 1'b1;
      reg_addr <= 8'(a);
      @(posedge clk);
      reg_valid <= 1'b0;
      @(posedge clk);
      if (reg_rdata !== counters[a]) begin
        $display("MISMATCH register 0x%02x: got %h expected %h", a, reg_rdata, counters[a]);
        errors = errors + 1;
      end
    end
    if (received != sizes[3]) begin
      $display("MISMATCH %0d entries received, %0d expected", received, sizes[3]);
      errors = errors + 1;
    end

    // expected entries that never came
    for (int e = 0; e < sizes[3]; e++) begin
      if (!used[e]) begin
        $display("MISMATCH missing entry of slot %0d kind %0d", expected[e][250:244], expected[e][252:251]);
      end
    end
    if (errors == 0) begin
      $display("%s: %0d entries, BENCH PASS", folder, received);
    end else begin
      $display("%s: %0d errors, BENCH FAIL", folder, errors);
    end
    $finish;
  end

endmodule
