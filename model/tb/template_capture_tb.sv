// Unit bench of the capture engine against the model's vectors
`timescale 1ns/1ps

module template_capture_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.493 clk = ~clk;

  // vectors
  logic [71:0] px_words [0:262143];
  logic [79:0] requests [0:63];
  logic [191:0] rows [0:511];
  logic [139:0] dones [0:63];
  logic [31:0] sizes [0:1];
  string folder;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/model/capture";
    end
    $readmemh({folder, "/px.hex"}, px_words);
    $readmemh({folder, "/requests.hex"}, requests);
    $readmemh({folder, "/rows.hex"}, rows);
    $readmemh({folder, "/done.hex"}, dones);
    $readmemh({folder, "/sizes.hex"}, sizes);
    $display("vectors from %s: %0d px words, %0d requests", folder, sizes[0], sizes[1]);
    if (sizes[0] > 262144 || sizes[1] > 64) begin
      $display("capture engine: vectors larger than the bench's arrays, BENCH FAIL");
      $finish;
    end
  end

  // design under test
  logic [71:0] px;
  logic req_valid;
  logic req_ready;
  logic [6:0] req_slot;
  logic [35:0] req_pred;
  logic tw_valid;
  logic [6:0] tw_slot;
  logic [2:0] tw_row;
  logic [191:0] tw_data;
  logic tw_ready;
  logic done_valid;
  logic [6:0] done_slot;
  logic [35:0] done_pred;
  logic [63:0] done_moments;
  logic [31:0] done_timestamp;
  logic done_ready;

  template_capture dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .filter_in_reset(1'b0),
    .px_valid(px[39]),
    .px_cam(px[34:33]),
    .px_frame(px[32:31]),
    .px_row(px[30:21]),
    .px_col(px[20:10]),
    .px_data(px[9:0]),
    .px_sol(px[35]),
    .px_masked_sol(1'b0),
    .camera_enable(4'hF),
    .px_eol(px[36]),
    .px_sof(px[37]),
    .px_eof(px[38]),
    .px_line_ts(px[71:40]),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_slot(req_slot),
    .req_pred(req_pred),
    .tw_valid(tw_valid),
    .tw_slot(tw_slot),
    .tw_row(tw_row),
    .tw_data(tw_data),
    .tw_ready(tw_ready),
    .done_valid(done_valid),
    .done_slot(done_slot),
    .done_pred(done_pred),
    .done_moments(done_moments),
    .done_timestamp(done_timestamp),
    .done_ready(done_ready)
  );

  // stream
  int cycle = -20;
  int errors = 0;
  int finished = 0;
  logic [15:0] lfsr = 16'hACE1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    if (cycle == -10) begin
      rst_n <= 1'b1;
    end
    if (cycle >= 0 && cycle < sizes[0]) begin
      px <= px_words[cycle];
    end else begin
      px <= '0;
    end
  end

  // requests
  initial begin
    req_valid = 1'b0;
    req_slot = '0;
    req_pred = '0;
    #1;
    for (int r = 0; r < sizes[1]; r++) begin
      while (cycle < int'(requests[r][79:48]) || !rst_n) begin
        @(posedge clk);
      end
      req_valid <= 1'b1;
      req_slot <= requests[r][42:36];
      req_pred <= requests[r][35:0];
      @(posedge clk);
      while (!req_ready) begin
        @(posedge clk);
      end
      req_valid <= 1'b0;
    end
  end

  // template rows, taken on about three cycles in four
  logic [7:0] rows_seen;

  assign tw_ready = lfsr[1] | lfsr[0];

  always @(posedge clk) begin
    if (!rst_n) begin
      rows_seen <= '0;
    end else begin
      if (tw_valid && tw_ready) begin
        if (tw_data !== rows[8 * finished + tw_row] || tw_slot !== dones[finished][106:100]) begin
          $display("MISMATCH request %0d row %0d: got %h expected %h", finished, tw_row, tw_data, rows[8 * finished + tw_row]);
          errors <= errors + 1;
        end
        if (rows_seen[tw_row]) begin
          $display("MISMATCH request %0d row %0d written twice", finished, tw_row);
          errors <= errors + 1;
        end
        rows_seen[tw_row] <= 1'b1;
      end
      if (done_valid && done_ready) begin
        if ({done_timestamp, done_slot, done_pred, done_moments} !== dones[finished][138:0]) begin
          $display("MISMATCH request %0d completion: got %h expected %h", finished, {done_timestamp, done_slot, done_pred, done_moments}, dones[finished][138:0]);
          errors <= errors + 1;
        end
        if (rows_seen != 8'hFF) begin
          $display("MISMATCH request %0d completed with rows %b", finished, rows_seen);
          errors <= errors + 1;
        end
        rows_seen <= '0;
        finished <= finished + 1;
        $display("request %0d complete at cycle %0d", finished, cycle);
      end
    end
  end

  assign done_ready = done_valid && lfsr[2];

  // end of run
  always @(posedge clk) begin
    if (sizes[1] > 0 && finished == sizes[1]) begin
      if (errors == 0) begin
        $display("capture engine: %0d requests, BENCH PASS", finished);
      end else begin
        $display("capture engine: %0d errors, BENCH FAIL", errors);
      end
      $finish;
    end
    if (cycle > int'(sizes[0]) + 2000) begin
      $display("capture engine: watchdog at cycle %0d after %0d of %0d requests, BENCH FAIL", cycle, finished, sizes[1]);
      $finish;
    end
  end

endmodule
