// Unit testbench of vision_core: captures, drifting patches, lane overflow, discarded prediction, retire, full-line bands
`timescale 1ns / 1ps

module vision_core_tb;
  import lobelia_pkg::*;

  localparam int WIDTH = 64;
  localparam int HEIGHT = 24;
  localparam int BLANK = 40;
  localparam int FRAMES = 5;
  localparam int TRACKED = 32;

  // full lines at the operation's line rate, one every 1,625 cycles
  localparam int LINE = COLUMNS;
  localparam int LINE_BLANK = 341;
  localparam int BAND_HEIGHT = 12;
  localparam int BANDS = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pix_valid = 1'b0;
  logic [PIX_W-1:0] pix_data = '0;
  logic [1:0] pix_cam = '0;
  logic pix_sol = 1'b0;
  logic pix_eol = 1'b0;
  logic pix_sof = 1'b0;
  logic pix_eof = 1'b0;
  logic pix_ts = 1'b0;
  logic cmd_valid = 1'b0;
  logic [CMD_W-1:0] cmd_data = '0;
  logic cmd_ready;
  logic meas_valid;
  logic [MEAS_W-1:0] meas_data;
  logic meas_ready;
  logic filter_in_reset = 1'b0;
  logic reg_valid = 1'b0;
  logic reg_write = 1'b0;
  logic [REG_ADDR_W-1:0] reg_addr = '0;
  logic [REG_DATA_W-1:0] reg_wdata = '0;
  logic [REG_DATA_W-1:0] reg_rdata;

  int errors = 0;
  int cycle = 0;
  int current_frame = -1;
  int current_row = -1;
  int captures_seen = 0;
  logic band_stream = 1'b0;
  logic [MEAS_W-1:0] received [$];

  // capture positions and the templates they give, per slot
  int capture_frame [SLOTS];
  int capture_top [SLOTS];
  int capture_left [SLOTS];
  int template_t [SLOTS][8][8];
  int template_gx [SLOTS][8][8];
  int template_gy [SLOTS][8][8];
  longint moment_a [SLOTS];
  longint moment_b [SLOTS];
  longint moment_c [SLOTS];
  logic [31:0] capture_time [SLOTS];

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
    .filter_in_reset(filter_in_reset),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata)
  );

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // scene model
  function automatic int image(int camera, int frame, int row, int column);
    return (row * 37 + column * 11 + frame * 53 + ((row * column) % 17) * 5 + camera * 301) % 1024;
  endfunction

  function automatic logic [31:0] line_time(int camera, int frame, int row);
    return 32'(frame * 100000 + row * 10 + camera);
  endfunction

  function automatic logic [PRED_W-1:0] prediction(int camera, int frame, int generation, int top, int left, int drift);
    logic [PRED_W-1:0] fields;
    fields = '0;
    fields[SW_CAM_LSB +: 2] = 2'(camera);
    fields[SW_FRAME_LSB +: 2] = 2'(frame);
    fields[SW_GEN_BIT] = 1'(generation);
    fields[SW_TOP_LSB +: ROW_W] = ROW_W'(top);
    fields[SW_LEFT_LSB +: COL_W] = COL_W'(left);
    fields[SW_DRIFT_LSB +: DRIFT_W] = DRIFT_W'(drift);
    return fields;
  endfunction

  // a window that leaves the image gives a zero template
  task automatic model_empty_capture(int slot);
    moment_a[slot] = 0;
    moment_b[slot] = 0;
    moment_c[slot] = 0;
    capture_time[slot] = '0;
    for (int k = 0; k < 8; k++) begin
      for (int j = 0; j < 8; j++) begin
        template_t[slot][k][j] = 0;
        template_gx[slot][k][j] = 0;
        template_gy[slot][k][j] = 0;
      end
    end
  endtask

  // template rows and gradient moments of a capture window
  task automatic model_capture(int slot, int frame, int top, int left);
    int ix;
    int iy;
    moment_a[slot] = 0;
    moment_b[slot] = 0;
    moment_c[slot] = 0;
    capture_time[slot] = line_time(0, frame, top);
    for (int k = 0; k < 8; k++) begin
      for (int j = 0; j < 8; j++) begin
        iy = top + k;
        ix = left + j;
        template_t[slot][k][j] = image(0, frame, iy, ix) >> 2;
        template_gx[slot][k][j] = (image(0, frame, iy, ix + 1) - image(0, frame, iy, ix - 1)) >>> 3;
        template_gy[slot][k][j] = (image(0, frame, iy + 1, ix) - image(0, frame, iy - 1, ix)) >>> 3;
        moment_a[slot] += template_gx[slot][k][j] * template_gx[slot][k][j];
        moment_b[slot] += template_gx[slot][k][j] * template_gy[slot][k][j];
        moment_c[slot] += template_gy[slot][k][j] * template_gy[slot][k][j];
      end
    end
  endtask

  function automatic logic [MEAS_W-1:0] capture_entry(int slot, logic [PRED_W-1:0] fields);
    logic [MEAS_W-1:0] entry;
    entry = '0;
    entry[PRED_W-1:0] = fields;
    entry[SW_A_LSB +: MOMENT_A_W] = MOMENT_A_W'(moment_a[slot]);
    entry[SW_B_LSB +: MOMENT_B_W] = MOMENT_B_W'(moment_b[slot]);
    entry[SW_C_LSB +: MOMENT_C_W] = MOMENT_C_W'(moment_c[slot]);
    entry[SW_TS_LSB +: TS_W] = capture_time[slot];
    entry[ME_SLOT_LSB +: 7] = 7'(slot);
    entry[ME_KIND_LSB +: 2] = ME_KIND_CAPTURED;
    return entry;
  endfunction

  // measurement of a tracked patch in a later frame
  function automatic logic [MEAS_W-1:0] measurement_entry(int slot, int camera, int frame, int generation, int top, int left, int drift);
    logic [MEAS_W-1:0] entry;
    longint sum_rgx;
    longint sum_rgy;
    longint sum_r;
    longint sum_rr;
    int start;
    int residual;
    sum_rgx = 0;
    sum_rgy = 0;
    sum_r = 0;
    sum_rr = 0;
    for (int k = 0; k < 8; k++) begin
      start = left + ((k * drift) >>> 4);
      for (int j = 0; j < 8; j++) begin
        residual = image(camera, frame, top + k, start + j) - 4 * template_t[slot][k][j];
        sum_rgx += residual * template_gx[slot][k][j];
        sum_rgy += residual * template_gy[slot][k][j];
        sum_r += residual;
        sum_rr += residual * residual;
      end
    end
    entry = '0;
    entry[PRED_W-1:0] = prediction(camera, frame, generation, top, left, drift);
    entry[SW_A_LSB +: MOMENT_A_W] = MOMENT_A_W'(moment_a[slot]);
    entry[SW_B_LSB +: MOMENT_B_W] = MOMENT_B_W'(moment_b[slot]);
    entry[SW_C_LSB +: MOMENT_C_W] = MOMENT_C_W'(moment_c[slot]);
    entry[SW_TS_LSB +: TS_W] = line_time(camera, frame, top);
    entry[SW_SRGX_LSB +: SUM_W] = SUM_W'(sum_rgx);
    entry[SW_SRGY_LSB +: SUM_W] = SUM_W'(sum_rgy);
    entry[SW_SR_LSB +: SUM_W] = SUM_W'(sum_r);
    entry[SW_SRR_LSB +: SUM_W] = SUM_W'(sum_rr);
    entry[ME_SLOT_LSB +: 7] = 7'(slot);
    entry[ME_KIND_LSB +: 2] = ME_KIND_MEASUREMENT;
    return entry;
  endfunction

  // pixel stream, cameras 0 and 1 interleaved by line
  task automatic send_line(int camera, int frame, int row, int width, int blank, int height);
    logic [31:0] stamp;
    stamp = line_time(camera, frame, row);
    for (int b = 0; b < 4; b++) begin
      @(posedge clk);
      pix_valid <= 1'b1;
      pix_ts <= 1'b1;
      pix_cam <= 2'(camera);
      pix_data <= {2'b00, stamp[8*b +: 8]};
      pix_sol <= 1'b0;
      pix_eol <= 1'b0;
      pix_sof <= 1'b0;
      pix_eof <= 1'b0;
    end
    for (int x = 0; x < width; x++) begin
      @(posedge clk);
      pix_ts <= 1'b0;
      pix_data <= PIX_W'(image(camera, frame, row, x));
      pix_sol <= (x == 0);
      pix_eol <= (x == width - 1);
      pix_sof <= (row == 0) && (x == 0);
      pix_eof <= (row == height - 1) && (x == width - 1);
    end
    @(posedge clk);
    pix_valid <= 1'b0;
    pix_sol <= 1'b0;
    pix_eol <= 1'b0;
    pix_sof <= 1'b0;
    pix_eof <= 1'b0;
    repeat (blank - 1) @(posedge clk);
  endtask

  initial begin : pixels
    wait (rst_n);
    repeat (20) @(posedge clk);
    for (int f = 0; f < FRAMES; f++) begin
      for (int r = 0; r < HEIGHT; r++) begin
        current_frame = f;
        current_row = r;
        send_line(0, f, r, WIDTH, BLANK, HEIGHT);
        send_line(1, f, r, WIDTH, BLANK, HEIGHT);
      end
    end
    current_frame = FRAMES;

    // the bands, after the block has been reset
    wait (band_stream);
    for (int f = 0; f < BANDS; f++) begin
      for (int r = 0; r < BAND_HEIGHT; r++) begin
        current_frame = f;
        current_row = r;
        send_line(0, f, r, LINE, LINE_BLANK, BAND_HEIGHT);
        send_line(1, f, r, LINE, LINE_BLANK, BAND_HEIGHT);
      end
    end
    current_frame = BANDS;
  end

  // measurement FIFO with room for two, read once every 50 cycles so that it fills up, and every other cycle
  // in the bands
  int fifo_count = 0;
  int full_cycles = 0;
  int read_period = 50;

  always @(posedge clk) begin
    fifo_count <= fifo_count + int'(meas_valid) - int'((fifo_count > 0) && (cycle % read_period == 0));
    if (fifo_count >= 2) begin
      full_cycles <= full_cycles + 1;
    end
  end

  assign meas_ready = rst_n && (fifo_count < 2);

  always @(posedge clk) begin
    if (meas_valid && !meas_ready) begin
      $error("push into a full measurement FIFO");
      errors++;
    end
    if (meas_valid && (meas_data[ME_KIND_LSB +: 2] == ME_KIND_FRAME)) begin
      check_frame_start(meas_data);
    end else if (meas_valid) begin
      received.push_back(meas_data);
      if (meas_data[ME_KIND_LSB +: 2] == ME_KIND_CAPTURED) begin
        captures_seen <= captures_seen + 1;
      end
    end
  end

  // frame starts come in each camera's frame order, with row 0's timestamp
  int frame_starts = 0;
  int next_frame [2] = '{0, 0};

  task automatic check_frame_start(logic [MEAS_W-1:0] entry);
    logic [MEAS_W-1:0] want;
    int camera;
    camera = int'(entry[SW_CAM_LSB +: 2]);
    want = '0;
    want[SW_CAM_LSB +: 2] = entry[SW_CAM_LSB +: 2];
    want[SW_FRAME_LSB +: 2] = 2'(next_frame[camera & 1]);
    want[SW_TS_LSB +: TS_W] = line_time(camera, next_frame[camera & 1], 0);
    want[ME_KIND_LSB +: 2] = ME_KIND_FRAME;
    if ((camera > 1) || (entry !== want)) begin
      $error("frame start %h, expected %h", entry, want);
      errors++;
    end
    next_frame[camera & 1]++;
    frame_starts++;
  endtask

  task automatic send_command(logic [1:0] kind, int slot, logic [PRED_W-1:0] fields);
    @(posedge clk);
    cmd_valid <= 1'b1;
    cmd_data <= {19'd0, fields, 7'(slot), kind};
    do @(posedge clk); while (!cmd_ready);
    cmd_valid <= 1'b0;
  endtask

  task automatic capture(int slot, int frame, int top, int left);
    capture_frame[slot] = frame;
    capture_top[slot] = top;
    capture_left[slot] = left;
    model_capture(slot, frame, top, left);
    send_command(CE_KIND_CAPTURE, slot, prediction(0, frame, 0, top, left, 0));
  endtask

  task automatic read_register(logic [7:0] address, int expected, string name);
    @(posedge clk);
    reg_valid <= 1'b1;
    reg_write <= 1'b0;
    reg_addr <= address;
    @(posedge clk);
    reg_valid <= 1'b0;
    @(posedge clk);
    if (reg_rdata !== REG_DATA_W'(expected)) begin
      $error("register %s reads %0d, expected %0d", name, reg_rdata, expected);
      errors++;
    end else begin
      $display("register %s = %0d", name, reg_rdata);
    end
  endtask

  task automatic wait_line(int frame, int row);
    wait ((current_frame > frame) || ((current_frame == frame) && (current_row >= row)));
  endtask

  task automatic wait_captures(int count);
    int limit;
    limit = cycle + 20000;
    wait ((captures_seen >= count) || (cycle > limit));
    if (captures_seen < count) begin
      $error("only %0d of %0d capture-complete entries arrived", captures_seen, count);
      errors++;
    end
  endtask

  // the expected entries, in the order the block must send them
  logic [MEAS_W-1:0] expected [$];

  // entries that finish together may leave in either order, so each expected entry is matched to an
  // equal one not matched before, or else reported against the first of its kind and slot
  task automatic compare_entries(string name);
    bit used [$];
    int found;
    $display("%s: %0d entries received, %0d expected, FIFO full for %0d cycles", name, received.size(), expected.size(),
             full_cycles);
    if (received.size() != expected.size()) begin
      $error("%s: %0d entries received, %0d expected", name, received.size(), expected.size());
      errors++;
    end
    foreach (received[j]) begin
      used.push_back(1'b0);
    end
    foreach (expected[i]) begin
      found = -1;
      foreach (received[j]) begin
        if ((found < 0) && !used[j] && (received[j] === expected[i])) begin
          found = j;
        end
      end
      if (found >= 0) begin
        used[found] = 1'b1;
      end else begin
        foreach (received[j]) begin
          if ((found < 0) && (received[j][MEAS_W-1:ME_SLOT_LSB] == expected[i][MEAS_W-1:ME_SLOT_LSB])) begin
            found = j;
          end
        end
        if (found < 0) begin
          $error("no entry of kind %0d for slot %0d", expected[i][ME_KIND_LSB +: 2], expected[i][ME_SLOT_LSB +: 7]);
        end else begin
          $error("slot %0d kind %0d: got %h, expected %h", expected[i][ME_SLOT_LSB +: 7], expected[i][ME_KIND_LSB +: 2],
                 received[found][SLOT_WORD_W-1:0], expected[i][SLOT_WORD_W-1:0]);
        end
        errors++;
      end
    end
  endtask

  // Start column of a slot's patch in each band. Both bands hold every slot in groups of LANES patches
  // on one column, eight columns apart, so no pixel is under more patches than there are lanes. In band 0
  // the slots come in order and each group starts one column into a window, so the scan must pick every
  // cycle, across windows and past an empty first column. In band 1 all of prediction memory 0's slots
  // come first, so the lanes of a group end their rows together into one completion queue.
  function automatic int band_left(int band, int slot);
    int group;
    if (band == 0) begin
      return 65 + 8 * (slot / LANES);
    end
    group = (slot % 2) * ((SLOTS / 2 + LANES - 1) / LANES) + (slot / 2) / LANES;
    return 64 + 8 * group;
  endfunction

  task automatic predict_band(int band);
    for (int s = 0; s < SLOTS; s++) begin
      send_command(CE_KIND_PREDICT, s, prediction(0, band, 0, 2, band_left(band, s), 0));
      expected.push_back(measurement_entry(s, 0, band, 0, 2, band_left(band, s), 0));
    end
  endtask

  initial begin : filter
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    wait_line(0, 0);

    // templates: two per batch, as the filter keeps at most two captures open
    capture(0, 0, 2, 8);
    capture(1, 0, 2, 30);
    wait_captures(2);
    capture(2, 0, 14, 8);
    capture(3, 0, 14, 30);
    wait_captures(4);
    capture(4, 1, 2, 8);
    capture(5, 1, 2, 40);
    wait_captures(6);
    capture(6, 1, 14, 8);
    capture(7, 1, 14, 40);
    wait_captures(8);
    for (int s = 0; s < 8; s++) begin
      expected.push_back(capture_entry(s, prediction(0, capture_frame[s], 0, capture_top[s], capture_left[s], 0)));
    end

    // frame 2: one drifting patch and seven patches on one column, one more than the lanes
    send_command(CE_KIND_PREDICT, 0, prediction(0, 2, 1, 14, 8, 16));
    for (int s = 1; s < 8; s++) begin
      send_command(CE_KIND_PREDICT, s, prediction(0, 2, 1, 4, 30, 0));
    end

    // while the patches accumulate: a prediction that must be discarded, and a retire
    wait_line(2, 6);
    send_command(CE_KIND_PREDICT, 1, prediction(0, 3, 0, 4, 30, 0));
    send_command(CE_KIND_RETIRE, 3, '0);

    for (int s = 1; s <= LANES && s < 8; s++) begin
      if (s != 3) begin
        expected.push_back(measurement_entry(s, 0, 2, 1, 4, 30, 0));
      end
    end
    expected.push_back(measurement_entry(0, 0, 2, 1, 14, 8, 16));

    // zero templates for a dense band on camera 1, from windows that leave the image
    for (int s = 8; s < TRACKED; s++) begin
      capture_frame[s] = 2;
      capture_top[s] = 0;
      capture_left[s] = 8;
      model_empty_capture(s);
      send_command(CE_KIND_CAPTURE, s, prediction(1, 2, 0, 0, 8, 0));
      expected.push_back(capture_entry(s, prediction(1, 2, 0, 0, 8, 0)));
      wait_captures(s + 1);
    end

    // frame 3: groups of LANES patches eight columns apart, so that every pixel of the band is under
    // exactly LANES patches
    for (int s = 8; s < TRACKED; s++) begin
      send_command(CE_KIND_PREDICT, s, prediction(1, 3, 1, 4, 8 + 8 * ((s - 8) / LANES), 0));
      expected.push_back(measurement_entry(s, 1, 3, 1, 4, 8 + 8 * ((s - 8) / LANES), 0));
    end

    // frame 3: a patch drifting left, and a prediction that comes after its top row has passed
    send_command(CE_KIND_PREDICT, 2, prediction(0, 3, 1, 16, 30, -16));
    expected.push_back(measurement_entry(2, 0, 3, 1, 16, 30, -16));
    wait_line(3, 6);
    send_command(CE_KIND_PREDICT, 0, prediction(0, 3, 1, 2, 20, 0));

    // frame 4: a filter reset in the middle of six patches ends them, and the block takes a new
    // prediction once the reset is over
    wait_line(3, 20);
    for (int s = 8; s < 14; s++) begin
      send_command(CE_KIND_PREDICT, s, prediction(1, 4, 0, 8, 8 + 8 * (s - 8), 0));
    end
    wait_line(4, 11);
    @(posedge clk);
    filter_in_reset <= 1'b1;
    repeat (12) @(posedge clk);
    filter_in_reset <= 1'b0;
    repeat (4) @(posedge clk);
    send_command(CE_KIND_PREDICT, 8, prediction(1, 4, 1, 15, 40, 0));
    expected.push_back(measurement_entry(8, 1, 4, 1, 15, 40, 0));

    wait (current_frame == FRAMES);
    repeat (200) @(posedge clk);
    compare_entries("short lines");
    read_register(8'h00, LANES, "lanes");
    read_register(8'h01, (LANES < 7) ? 7 - LANES : 0, "lane overflow drops");
    read_register(8'h02, 0, "slot-busy drops");
    read_register(8'h03, 1, "discarded predictions");
    read_register(8'h04, TRACKED, "capture completes");
    read_register(8'h05, ((LANES < 7) ? LANES : 7) + 26, "measurements sent");
    read_register(8'h06, 0, "unlisted address");
    if (frame_starts != 2 * FRAMES) begin
      $error("%0d frame starts, expected %0d", frame_starts, 2 * FRAMES);
      errors++;
    end
    read_register(8'h10, 15, "camera enable");

    // Bands on full lines, after a reset. Every slot gets a zero template and is predicted into row 2 of
    // camera 0, one band a frame, and each band must be measured whole with no drop.
    expected.delete();
    received.delete();
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    captures_seen = 0;
    frame_starts = 0;
    next_frame = '{0, 0};
    read_period = 2;
    repeat (5) @(posedge clk);
    for (int s = 0; s < SLOTS; s++) begin
      model_empty_capture(s);
      send_command(CE_KIND_CAPTURE, s, prediction(1, 0, 0, 0, 8, 0));
      expected.push_back(capture_entry(s, prediction(1, 0, 0, 0, 8, 0)));
      wait_captures(s + 1);
    end
    predict_band(0);
    current_frame = -1;
    band_stream = 1'b1;

    // each band is over by row 11, and the next band is predicted before its frame starts
    for (int b = 0; b < BANDS; b++) begin
      wait_line(b, BAND_HEIGHT - 1);
      compare_entries($sformatf("band %0d", b));
      expected.delete();
      received.delete();
      if (b + 1 < BANDS) begin
        predict_band(b + 1);
      end
    end

    wait (current_frame == BANDS);
    repeat (200) @(posedge clk);
    read_register(8'h01, 0, "lane overflow drops in the bands");
    read_register(8'h03, 0, "discarded predictions in the bands");
    read_register(8'h04, SLOTS, "capture completes in the bands");
    read_register(8'h05, BANDS * SLOTS, "measurements sent in the bands");
    if (frame_starts != 2 * BANDS) begin
      $error("%0d frame starts in the bands, expected %0d", frame_starts, 2 * BANDS);
      errors++;
    end

    if (errors == 0) begin
      $display("VISION UNIT PASS");
    end else begin
      $display("VISION UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin : watchdog
    #1000000;
    $error("watchdog expired");
    $display("VISION UNIT FAIL (watchdog)");
    $finish;
  end

endmodule
