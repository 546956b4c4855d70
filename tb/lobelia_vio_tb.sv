`timescale 1ns/1ps

// Self-checking top-level testbench of Lobelia-VIO, driven and observed only at the block's pins
module lobelia_vio_tb;

  import lobelia_pkg::*;

  // ring header fields
  localparam logic [15:0] RESPONSE_FLAG = 16'h0400;
  localparam logic [15:0] ONE_HOP = 16'h1000;
  localparam logic [1:0] SPACE_RING = 2'd0;
  localparam logic [1:0] SPACE_VISION = 2'd1;
  localparam logic [1:0] SPACE_FILTER = 2'd2;

  // register map
  localparam logic [7:0] RING_IDENTITY = 8'h00;
  localparam logic [7:0] RING_SCRATCH = 8'h01;
  localparam logic [15:0] IDENTITY_VALUE = 16'h4C56;
  localparam logic [7:0] VISION_LANES = 8'h00;
  localparam logic [7:0] VISION_LANE_DROPS = 8'h01;
  localparam logic [7:0] VISION_CAPTURES = 8'h04;
  localparam logic [7:0] VISION_MEASUREMENTS = 8'h05;
  localparam logic [7:0] VISION_CAMERA_MASK = 8'h10;
  localparam logic [7:0] FILTER_UPDATES = 8'h00;
  localparam logic [7:0] FILTER_STALE = 8'h01;
  localparam logic [7:0] FILTER_SKIPPED = 8'h02;
  localparam logic [7:0] FILTER_LONGEST_UPDATE = 8'h03;
  localparam logic [7:0] FILTER_POSES = 8'h04;
  localparam logic [7:0] FILTER_DISCARDED = 8'h06;
  localparam logic [7:0] FILTER_STATE = 8'h07;
  localparam logic [7:0] FILTER_LANDMARKS = 8'h08;
  localparam logic [7:0] FILTER_UNREQUESTED = 8'h0A;
  localparam logic [7:0] FILTER_IGNORED = 8'h0B;
  localparam logic [7:0] FILTER_WINDOW = 8'h10;
  localparam logic [7:0] FILTER_LANDMARK = 8'h15;
  localparam logic [7:0] FILTER_PERIOD = 8'h16;
  localparam logic [7:0] FILTER_COMMAND_LOW = 8'h18;
  localparam logic [7:0] FILTER_COMMAND_MIDDLE = 8'h19;
  localparam logic [7:0] FILTER_COMMAND_HIGH = 8'h1A;
  localparam logic [7:0] FILTER_HOST_MODE = 8'h1B;
  localparam logic [7:0] FILTER_HELD = 8'h1C;
  localparam logic [7:0] FILTER_CONFIG = 8'h20;
  localparam logic [7:0] FILTER_READBACK = 8'h40;
  localparam int READBACK_WORDS = 16;
  localparam int CONFIG_VALUES = 10;
  // reset values of the ten configuration values, from the interface description's configuration table
  localparam logic [31:0] CONFIG_RESET [CONFIG_VALUES] = '{
    32'h3E800000, 32'h41800000, 32'h358637BD, 32'h3A83126F, 32'h411CF5C3,
    32'h3A83126F, 32'h2EDBE6FF, 32'h322BCC77, 32'h3C23D70A, 32'h3DCCCCCD};

  // bench timing
  localparam realtime FCLK_HIGH = 0.555;
  localparam realtime FCLK_LOW = 0.556;
  localparam realtime SLOW_HALF = 5.0;
  localparam realtime FAST_DRIVE = 0.1;
  localparam realtime SLOW_DRIVE = 1.0;
  localparam int RING_TIMEOUT = 200;
  localparam int RING_RESPONSE_CYCLES = 16;
  localparam int RING_FORWARD_CYCLES = 2;
  localparam int RING_WAIT_TIMEOUT = 12000;
  localparam int RESET_SETTLE = 16;
  localparam int PCLK_RESET_CYCLES = 1500;
  localparam int HOST_COMMAND_POLLS = 400;

  // The OCC pulses about 22 fclk cycles after the fall of scan_en. Around each scan_en edge sclk stays low 30 ns.
  localparam int CAPTURE_WINDOW_CYCLES = 48;
  localparam realtime TEST_QUIET_NS = 35.0;
  // The longest scan chain of the routed netlist has 1,744 flops.
  localparam int SCAN_CHAIN_FLOPS = 1744;
  localparam int SCAN_LOAD_SHIFTS = 16;
  localparam int SCAN_UNLOAD_SHIFTS = 1800;

  // The filter spends up to about 70,000 fclk cycles on one IMU word (a whole propagation), so runs use few words.
  localparam int IMU_PROGRAM_CYCLES = 90000;
  localparam int STALL_WORDS = 3;
  // longer than three IMU programs without a landmark, about 34,500 fclk cycles each
  localparam int LONG_STALL_CYCLES = 120000;

  // clocks and resets
  logic pclk = 1'b0;
  logic fclk = 1'b0;
  logic rclk = 1'b0;
  logic sclk = 1'b0;
  logic prst_n = 1'b1;
  logic frst_n = 1'b1;
  logic rrst_n = 1'b1;

  // pixel port
  logic       pix_valid = 1'b0;
  logic [9:0] pix_data = '0;
  logic [1:0] pix_cam = '0;
  logic       pix_sol = 1'b0;
  logic       pix_eol = 1'b0;
  logic       pix_sof = 1'b0;
  logic       pix_eof = 1'b0;
  logic       pix_ts = 1'b0;

  // IMU and pose ports
  logic         imu_valid = 1'b0;
  logic [127:0] imu_data = '0;
  logic         imu_ready;
  logic         pose_valid;
  logic [255:0] pose_data;
  logic         pose_ready = 1'b0;

  // ring and test
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        test_mode = 1'b0;
  logic [1:0]  test_domain = DOMAIN_NONE;

  lobelia_vio dut (
    .pclk           (pclk),
    .prst_n         (prst_n),
    .pix_valid      (pix_valid),
    .pix_data       (pix_data),
    .pix_cam        (pix_cam),
    .pix_sol        (pix_sol),
    .pix_eol        (pix_eol),
    .pix_sof        (pix_sof),
    .pix_eof        (pix_eof),
    .pix_ts         (pix_ts),
    .fclk           (fclk),
    .frst_n         (frst_n),
    .imu_valid      (imu_valid),
    .imu_data       (imu_data),
    .imu_ready      (imu_ready),
    .pose_valid     (pose_valid),
    .pose_data      (pose_data),
    .pose_ready     (pose_ready),
    .rclk           (rclk),
    .rrst_n         (rrst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .sclk           (sclk),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .test_mode      (test_mode),
    .test_domain    (test_domain)
  );

  // port monitors
  int imu_gate_errors;
  int pose_gate_errors;
  int ring_gate_errors;
  int pose_hold_errors;

  reset_gate_monitor imu_gate (
    .clk    (fclk),
    .reset_n(frst_n),
    .gated  (imu_ready),
    .label  ("imu_ready"),
    .errors (imu_gate_errors)
  );

  reset_gate_monitor pose_gate (
    .clk    (fclk),
    .reset_n(frst_n),
    .gated  (pose_valid),
    .label  ("pose_valid"),
    .errors (pose_gate_errors)
  );

  reset_gate_monitor ring_gate (
    .clk    (rclk),
    .reset_n(rrst_n),
    .gated  (ring_out_valid),
    .label  ("ring_out_valid"),
    .errors (ring_gate_errors)
  );

  stream_hold_monitor pose_hold (
    .clk    (fclk),
    .reset_n(frst_n),
    .valid  (pose_valid),
    .ready  (pose_ready),
    .data   (pose_data),
    .errors (pose_hold_errors)
  );

  // run selection
  string test_name = "workload";
  real pclk_period = 0.986;
  bit sclk_running = 1'b0;
  bit verbose = 1'b0;
  realtime watchdog_ns = 400000.0;
  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 30)
      $display("%0t ERROR %0s", $realtime, what);
  endtask

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", pclk_period));
    #0.2;
    forever begin
      #(pclk_period / 2.0);
      pclk = ~pclk;
    end
  end

  initial begin
    #0.37;
    forever begin
      fclk = 1'b1;
      #(FCLK_HIGH);
      fclk = 1'b0;
      #(FCLK_LOW);
    end
  end

  initial begin
    #1.3;
    forever begin
      #(SLOW_HALF);
      rclk = ~rclk;
    end
  end

  // sclk is a functional no-op with test_mode low; some runs toggle it so that every clock is exercised.
  // A stopped sclk waits for its flag instead of ticking, because every tick costs a time step.
  initial begin
    #2.9;
    forever begin
      if (!sclk_running) begin
        sclk = 1'b0;
        wait (sclk_running);
      end
      #(SLOW_HALF);
      if (sclk_running)
        sclk = ~sclk;
      else
        sclk = 1'b0;
    end
  end

  // Drive points for occasional changes, shortly after the next rising edge. The bench waits on no falling edge,
  // because a falling-edge trigger adds a further evaluation pass to every time step of the simulation.
  task automatic pclk_drive_point();
    @(posedge pclk);
    #(FAST_DRIVE);
  endtask

  task automatic fclk_drive_point();
    @(posedge fclk);
    #(FAST_DRIVE);
  endtask

  task automatic rclk_drive_point();
    @(posedge rclk);
    #(SLOW_DRIVE);
  endtask

  // scan outputs are gated by test_mode
  always @(posedge rclk) begin
    if (rrst_n === 1'b1 && scan_out !== 16'h0000)
      fail($sformatf("scan_out %h with test_mode low", scan_out));
  end

  // Bench random source. A private generator, so that reseeding the simulator's own one changes no stimulus.
  logic [31:0] random_state = 32'h1D872B41;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  task automatic draw(output int value, input int low, input int high);
    random_state = next_random(random_state);
    value = low + int'(random_state % (high - low + 1));
  endtask

  // ----------------------------------------------------------------------------------------------------------------
  // Register ring master

  logic [31:0] ring_received [$];
  int          ring_arrival [$];
  logic        ring_have_header = 1'b0;
  logic [15:0] ring_header = '0;
  int          ring_header_edge = 0;
  int          ring_packets_seen = 0;
  int          rclk_edges = 0;
  int          ring_data_edge = 0;

  always @(posedge rclk) begin
    rclk_edges <= rclk_edges + 1;
  end

  // Collect packets leaving the block, each with the rclk edge at which its header was seen.
  // A packet is exactly two consecutive valid words.
  always @(posedge rclk) begin
    if (rrst_n !== 1'b1) begin
      ring_have_header <= 1'b0;
    end else if (ring_out_valid === 1'b1) begin
      if ($isunknown(ring_out_data))
        fail("ring_out_data unknown while ring_out_valid is high");
      if (!ring_have_header) begin
        ring_header <= ring_out_data;
        ring_header_edge <= rclk_edges + 1;
        ring_have_header <= 1'b1;
      end else begin
        ring_received.push_back({ring_header, ring_out_data});
        ring_arrival.push_back(ring_header_edge);
        ring_packets_seen <= ring_packets_seen + 1;
        ring_have_header <= 1'b0;
      end
    end else if (ring_have_header) begin
      fail($sformatf("ring packet with header %h has no data word", ring_header));
      ring_have_header <= 1'b0;
    end
  end

  function automatic logic [15:0] ring_request(input logic [3:0] hops, input logic write, input logic [1:0] space,
                                               input logic [7:0] address);
    return {hops, write, 1'b0, space, address};
  endfunction

  task automatic ring_clear();
    ring_received.delete();
    ring_arrival.delete();
  endtask

  // Words are driven after an edge and taken at the next; ring_data_edge is the edge that takes the data word.
  task automatic ring_send(input logic [15:0] header, input logic [15:0] data);
    rclk_drive_point();
    ring_in_valid = 1'b1;
    ring_in_data = header;
    rclk_drive_point();
    ring_in_data = data;
    ring_data_edge = rclk_edges + 1;
    rclk_drive_point();
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  // Waits for the next packet; latency counts rclk cycles from the data word at ring_in to the header at ring_out.
  task automatic ring_wait_packet(input int timeout, output logic [31:0] packet, output int latency,
                                  output bit arrived);
    arrived = 1'b0;
    packet = '0;
    latency = 0;
    for (int cycle = 0; cycle < timeout && !arrived; cycle++) begin
      if (ring_received.size() == 0) begin
        rclk_drive_point();
      end
      if (ring_received.size() > 0) begin
        packet = ring_received.pop_front();
        latency = ring_arrival.pop_front() - ring_data_edge;
        arrived = 1'b1;
      end
    end
  endtask

  // One request to this node, answered by its own header with the response bit set and the read or written data.
  task automatic ring_access_waiting(input logic write, input logic [1:0] space, input logic [7:0] address,
                                     input logic [15:0] write_data, input int timeout,
                                     output logic [15:0] read_data, output int latency, output bit answered);
    logic [15:0] header;
    logic [31:0] packet;
    header = ring_request(4'd0, write, space, address);
    ring_clear();
    ring_send(header, write_data);
    ring_wait_packet(timeout, packet, latency, answered);
    read_data = packet[15:0];
    if (!answered) begin
      fail($sformatf("no response to ring request %h", header));
    end else begin
      if (packet[31:16] !== (header | RESPONSE_FLAG))
        fail($sformatf("ring response %h to request %h", packet[31:16], header));
      if (write && packet[15:0] !== write_data)
        fail($sformatf("ring write response %h carries %h, not the written %h", packet[31:16], packet[15:0],
                       write_data));
    end
  endtask

  task automatic ring_access(input logic write, input logic [1:0] space, input logic [7:0] address,
                             input logic [15:0] write_data, output logic [15:0] read_data);
    int latency;
    bit answered;
    ring_access_waiting(write, space, address, write_data, RING_TIMEOUT, read_data, latency, answered);
    if (answered && latency > RING_RESPONSE_CYCLES)
      fail($sformatf("response to space %0d register %h after %0d rclk cycles", space, address, latency));
  endtask

  task automatic ring_read(input logic [1:0] space, input logic [7:0] address, output logic [15:0] value);
    ring_access(1'b0, space, address, 16'h0000, value);
  endtask

  task automatic ring_write(input logic [1:0] space, input logic [7:0] address, input logic [15:0] value);
    logic [15:0] unused;
    ring_access(1'b1, space, address, value, unused);
  endtask

  task automatic ring_expect(input logic [1:0] space, input logic [7:0] address, input logic [15:0] expected,
                             input string what);
    logic [15:0] value;
    ring_read(space, address, value);
    if (value !== expected)
      fail($sformatf("%0s: space %0d register %h reads %h, expected %h", what, space, address, value, expected));
  endtask

  // A packet for another node leaves unchanged but for the hop count, two cycles after it came in.
  task automatic ring_expect_forward(input logic [15:0] header, input logic [15:0] data,
                                     input logic [15:0] expected_header);
    logic [31:0] packet;
    int latency;
    bit arrived;
    ring_clear();
    ring_send(header, data);
    ring_wait_packet(RING_TIMEOUT, packet, latency, arrived);
    if (!arrived)
      fail($sformatf("packet %h for another node was not forwarded", header));
    else if (packet !== {expected_header, data})
      fail($sformatf("packet %h %h forwarded as %h", header, data, packet));
    else if (latency + 1 != RING_FORWARD_CYCLES)
      fail($sformatf("packet %h forwarded after %0d rclk cycles", header, latency + 1));
  endtask

  // A 32-bit configuration value is written low half first; the high half commits it.
  task automatic ring_write_pair(input logic [7:0] address, input logic [31:0] value);
    ring_write(SPACE_FILTER, address, value[15:0]);
    ring_write(SPACE_FILTER, address + 8'd1, value[31:16]);
  endtask

  // ----------------------------------------------------------------------------------------------------------------
  // IMU source

  logic [127:0] imu_pending [$];
  logic [31:0]  pose_expected_time [$];
  int           imu_accepted = 0;
  int           imu_gap_max = 0;
  int           imu_gap = 0;
  logic [31:0]  imu_clock_us = 32'd1000;
  int           imu_generated = 0;

  // One IMU word: small rates about each axis, gravity along z, 1 ms apart.
  function automatic logic [127:0] imu_word(input int index, input logic [31:0] time_us);
    logic [15:0] gyro_x;
    logic [15:0] gyro_y;
    logic [15:0] gyro_z;
    logic [15:0] accel_x;
    logic [15:0] accel_y;
    logic [15:0] accel_z;
    gyro_x = 16'(40 + (index % 7) * 3);
    gyro_y = 16'(-25 + (index % 5) * 2);
    gyro_z = 16'(12 - (index % 3));
    accel_x = 16'(30 - (index % 11));
    accel_y = 16'(-18 + (index % 4));
    accel_z = 16'd20091;
    return {time_us, accel_z, accel_y, accel_x, gyro_z, gyro_y, gyro_x};
  endfunction

  task automatic imu_queue(input int count);
    for (int i = 0; i < count; i++) begin
      imu_pending.push_back(imu_word(imu_generated, imu_clock_us));
      imu_generated++;
      imu_clock_us = imu_clock_us + 32'd1000;
    end
  endtask

  // A transfer is counted at the edge where valid and ready are both high; the next word is offered after the edge.
  // imu_ready is sampled before the offer changes and again at the next edge, which shows any path from imu_valid to
  // imu_ready. The source sleeps while it has nothing to offer.
  initial begin
    bit taken;
    bit offer;
    bit check_ready;
    logic ready_early;
    check_ready = 1'b0;
    forever begin
      if (imu_valid !== 1'b1 && imu_gap == 0 && !check_ready)
        wait (imu_pending.size() > 0);
      @(posedge fclk);
      if (check_ready && frst_n === 1'b1 && imu_ready !== ready_early)
        fail("imu_ready changed with imu_valid inside a cycle");
      check_ready = 1'b0;
      taken = imu_valid === 1'b1 && imu_ready === 1'b1;
      if (taken) begin
        if (frst_n !== 1'b1)
          fail("IMU word taken while frst_n is low");
        pose_expected_time.push_back(imu_data[127:96]);
        imu_accepted++;
        if (verbose)
          $display("%0t IMU word %0d taken, timestamp %0d", $realtime, imu_accepted, imu_data[127:96]);
        void'(imu_pending.pop_front());
        if (imu_gap_max > 0)
          draw(imu_gap, 0, imu_gap_max);
      end
      if (imu_valid === 1'b1 && !taken) begin
        offer = 1'b1;
      end else if (imu_gap > 0) begin
        imu_gap--;
        offer = 1'b0;
      end else begin
        offer = imu_pending.size() > 0;
      end
      if (offer !== imu_valid || (offer && taken)) begin
        #(FAST_DRIVE);
        ready_early = imu_ready;
        imu_valid = offer;
        if (offer)
          imu_data = imu_pending[0];
        check_ready = frst_n === 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------------------------------------------------------
  // Pose sink

  int          poses_taken = 0;
  int          pose_stall_percent = 0;
  int          pose_stall_run = 0;
  int          pose_stall_left = 0;
  logic [255:0] poses_seen [$];

  // FP32 to real, written out because shortreal support differs between simulators
  function automatic real fp32(input logic [31:0] bits);
    real magnitude;
    int exponent;
    exponent = int'(bits[30:23]);
    if (exponent == 0)
      return 0.0;
    magnitude = (1.0 + real'(bits[22:0]) / 8388608.0) * (2.0 ** (exponent - 127));
    return bits[31] ? -magnitude : magnitude;
  endfunction

  task automatic check_pose(input logic [255:0] pose);
    real norm;
    logic [31:0] expected_time;
    if (pose_expected_time.size() == 0) begin
      fail($sformatf("pose %h with no IMU word to answer", pose[255:224]));
    end else begin
      expected_time = pose_expected_time.pop_front();
      if (pose[255:224] !== expected_time)
        fail($sformatf("pose carries timestamp %0d, the IMU word taken was %0d", pose[255:224], expected_time));
    end
    for (int field = 0; field < 7; field++) begin
      if (pose[32*field+23 +: 8] == 8'hFF)
        fail($sformatf("pose field %0d is not finite (%h)", field, pose[32*field +: 32]));
    end
    norm = fp32(pose[31:0]) * fp32(pose[31:0]) + fp32(pose[63:32]) * fp32(pose[63:32])
         + fp32(pose[95:64]) * fp32(pose[95:64]) + fp32(pose[127:96]) * fp32(pose[127:96]);
    if (norm < 0.99 || norm > 1.01)
      fail($sformatf("pose quaternion is not a unit quaternion (norm squared %f)", norm));
  endtask

  // Each rising edge takes a pose and sets the next cycle's pose_ready.
  always @(posedge fclk) begin
    if (pose_valid === 1'b1 && pose_ready === 1'b1 && frst_n === 1'b1) begin
      poses_taken++;
      poses_seen.push_back(pose_data);
      if (verbose)
        $display("%0t pose %0d taken, timestamp %0d", $realtime, poses_taken, pose_data[255:224]);
      check_pose(pose_data);
    end
    if (pose_stall_left > 0) begin
      pose_stall_left--;
      pose_ready <= 1'b0;
    end else if (pose_stall_percent > 0) begin
      int roll;
      draw(roll, 0, 99);
      if (roll < pose_stall_percent) begin
        draw(pose_stall_left, 0, pose_stall_run);
        pose_ready <= 1'b0;
      end else begin
        pose_ready <= 1'b1;
      end
    end else begin
      pose_ready <= 1'b1;
    end
  end

  // An fclk reset loses every IMU word not yet answered.
  always @(negedge frst_n) begin
    pose_expected_time.delete();
  end

  task automatic wait_poses_answered(input int limit_cycles);
    for (int cycle = 0; cycle < limit_cycles; cycle++) begin
      @(posedge fclk);
      if (imu_pending.size() == 0 && pose_expected_time.size() == 0 && imu_valid !== 1'b1)
        return;
    end
    fail($sformatf("%0d IMU words unanswered and %0d unsent after %0d fclk cycles", pose_expected_time.size(),
                   imu_pending.size(), limit_cycles));
  endtask

  // ----------------------------------------------------------------------------------------------------------------
  // Pixel source: lines of four cameras in turn, each a run of its own words, blank cycles between lines

  // Lines of one camera start 4 x (4 + 96 + 170) = 1,080 cycles apart, as in the reference cases.
  localparam int FRAME_ROWS = 16;
  localparam int FRAME_COLUMNS = 96;
  localparam int LINE_BLANK = 170;

  bit          pixels_on = 1'b0;
  int          frames_sent = 0;
  logic [31:0] line_time_us = 32'd900;

  // Each camera's frame number as the block counts it, and what the bench sent in each numbered frame
  logic [1:0]  camera_frame [CAMERAS];
  int          frame_source [4][CAMERAS];
  logic [31:0] frame_stamps [4][CAMERAS][FRAME_ROWS];

  initial begin
    foreach (camera_frame[camera])
      camera_frame[camera] = 2'd3;
  end

  always @(negedge prst_n) begin
    foreach (camera_frame[camera])
      camera_frame[camera] = 2'd3;
  end

  function automatic logic [9:0] pixel_value(input int camera, input int frame, input int row, input int column);
    int value;
    value = 512 + ((column * 29 + row * 47 + camera * 101 + frame * 7) % 193) - ((row * column) % 61);
    return 10'(value);
  endfunction

  // The pixel pins change at a rising edge through nonblocking assignments, as from a register of the aggregator, so
  // the block takes each word at the next edge. Driving them after a delay would add a time step for every word.
  task automatic pixel_word(input logic [1:0] camera, input logic [9:0] data, input logic timestamp,
                            input logic sol, input logic eol, input logic sof, input logic eof);
    @(posedge pclk);
    pix_valid <= 1'b1;
    pix_cam <= camera;
    pix_data <= data;
    pix_ts <= timestamp;
    pix_sol <= sol;
    pix_eol <= eol;
    pix_sof <= sof;
    pix_eof <= eof;
  endtask

  // The pins are driven once for the whole run of blank cycles.
  task automatic pixel_idle(input int cycles);
    if (cycles <= 0)
      return;
    @(posedge pclk);
    pix_valid <= 1'b0;
    pix_ts <= 1'b0;
    pix_sol <= 1'b0;
    pix_eol <= 1'b0;
    pix_sof <= 1'b0;
    pix_eof <= 1'b0;
    repeat (cycles - 1) @(posedge pclk);
  endtask

  // A line sent while prst_n is low is ignored, so only lines after the reset step the frame number.
  task automatic pixel_line(input int camera, input int frame, input int row, input logic [31:0] time_us);
    if (row == 0 && prst_n === 1'b1) begin
      camera_frame[camera] = camera_frame[camera] + 2'd1;
      frame_source[camera_frame[camera]][camera] = frame;
    end
    frame_stamps[camera_frame[camera]][camera][row] = time_us;
    for (int index = 0; index < 4; index++)
      pixel_word(2'(camera), {2'b00, time_us[8*index +: 8]}, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
    for (int column = 0; column < FRAME_COLUMNS; column++)
      pixel_word(2'(camera), pixel_value(camera, frame, row, column), 1'b0, column == 0, column == FRAME_COLUMNS - 1,
                 row == 0 && column == 0, row == FRAME_ROWS - 1 && column == FRAME_COLUMNS - 1);
    pixel_idle(LINE_BLANK);
  endtask

  int pixel_row = 0;
  int pixel_camera = 0;
  bit pixel_busy = 1'b0;

  task automatic pixel_next_line();
    pixel_busy = 1'b1;
    pixel_line(pixel_camera, frames_sent, pixel_row, line_time_us);
    pixel_camera++;
    if (pixel_camera == CAMERAS) begin
      pixel_camera = 0;
      pixel_row++;
      line_time_us = line_time_us + 32'd2;
    end
    if (pixel_row == FRAME_ROWS) begin
      pixel_row = 0;
      frames_sent++;
    end
    pixel_busy = 1'b0;
  endtask

  // The next line opens a new frame of every camera.
  task automatic pixel_restart_frame();
    if (pixel_row != 0 || pixel_camera != 0)
      frames_sent++;
    pixel_row = 0;
    pixel_camera = 0;
    line_time_us = line_time_us + 32'd100;
  endtask

  initial begin
    forever begin
      wait (pixels_on);
      pixel_next_line();
    end
  end

  task automatic pixels_stop();
    pixels_on = 1'b0;
    wait (!pixel_busy);
  endtask

  // ----------------------------------------------------------------------------------------------------------------
  // Host commands and read-back of held measurement FIFO entries

  logic [255:0] readback_seen [$];
  logic [255:0] readback_wanted [$];

  function automatic logic [35:0] prediction_fields(input int camera, input int frame, input int generation,
                                                    input int top, input int left, input int drift);
    logic [35:0] fields;
    fields = '0;
    fields[SW_CAM_LSB +: 2] = 2'(camera);
    fields[SW_FRAME_LSB +: 2] = 2'(frame);
    fields[SW_GEN_BIT] = 1'(generation);
    fields[SW_TOP_LSB +: ROW_W] = ROW_W'(top);
    fields[SW_LEFT_LSB +: COL_W] = COL_W'(left);
    fields[SW_DRIFT_LSB +: DRIFT_W] = DRIFT_W'(drift);
    return fields;
  endfunction

  // The write of the high word queues the command.
  task automatic host_command(input logic [1:0] kind, input int slot, input logic [35:0] fields);
    logic [44:0] command;
    logic [15:0] value;
    command = {fields, 7'(slot), kind};
    if (verbose)
      $display("%0t host command %h", $realtime, command);
    ring_write(SPACE_FILTER, FILTER_COMMAND_LOW, command[15:0]);
    ring_write(SPACE_FILTER, FILTER_COMMAND_MIDDLE, command[31:16]);
    ring_write(SPACE_FILTER, FILTER_COMMAND_HIGH, {3'b000, command[44:32]});

    // A write while 0x1C bit 1 is set would change the waiting command, so wait for the filter to send it.
    for (int poll = 0; poll < HOST_COMMAND_POLLS; poll++) begin
      ring_read(SPACE_FILTER, FILTER_HELD, value);
      if (value[1] === 1'b0)
        return;
    end
    fail($sformatf("host command %h still waiting after %0d polls of 0x1C", command, HOST_COMMAND_POLLS));
  endtask

  function automatic logic [255:0] capture_entry(input int slot, input logic [35:0] fields, input logic [20:0] a,
                                                 input logic [21:0] b, input logic [20:0] c,
                                                 input logic [31:0] stamp);
    logic [255:0] entry;
    entry = '0;
    entry[PRED_W-1:0] = fields;
    entry[SW_A_LSB +: MOMENT_A_W] = a;
    entry[SW_B_LSB +: MOMENT_B_W] = b;
    entry[SW_C_LSB +: MOMENT_C_W] = c;
    entry[SW_TS_LSB +: TS_W] = stamp;
    entry[ME_SLOT_LSB +: 7] = 7'(slot);
    entry[ME_KIND_LSB +: 2] = ME_KIND_CAPTURED;
    return entry;
  endfunction

  // Template moments of the 8x8 patch at top and left, from the pixels that the bench sent in that frame
  task automatic capture_expected(input int slot, input logic [35:0] fields, output logic [255:0] entry);
    int camera;
    int source;
    int top;
    int left;
    int gx;
    int gy;
    int a;
    int b;
    int c;
    camera = int'(fields[SW_CAM_LSB +: 2]);
    top = int'(fields[SW_TOP_LSB +: ROW_W]);
    left = int'(fields[SW_LEFT_LSB +: COL_W]);
    source = frame_source[fields[SW_FRAME_LSB +: 2]][camera];
    a = 0;
    b = 0;
    c = 0;
    for (int row = top; row < top + 8; row++) begin
      for (int column = left; column < left + 8; column++) begin
        gx = (int'(pixel_value(camera, source, row, column + 1)) - int'(pixel_value(camera, source, row, column - 1)))
             >>> 3;
        gy = (int'(pixel_value(camera, source, row + 1, column)) - int'(pixel_value(camera, source, row - 1, column)))
             >>> 3;
        a += gx * gx;
        b += gx * gy;
        c += gy * gy;
      end
    end
    entry = capture_entry(slot, fields, 21'(a), 22'(b), 21'(c),
                          frame_stamps[fields[SW_FRAME_LSB +: 2]][camera][top]);
  endtask

  // A capture complete with zero moments comes from a window outside the image, which has no top row to time.
  function automatic bit entry_matches(input logic [255:0] seen, input logic [255:0] expected);
    logic [255:0] mask;
    mask = '1;
    if (expected[ME_KIND_LSB +: 2] == ME_KIND_CAPTURED && expected[SW_TS_LSB-1:SW_A_LSB] == '0)
      mask[SW_TS_LSB +: TS_W] = '0;
    return (seen & mask) === (expected & mask);
  endfunction

  task automatic readback_poll(output bit held);
    logic [15:0] value;
    ring_read(SPACE_FILTER, FILTER_HELD, value);
    if ($isunknown(value[0]))
      fail("space 2 register 1c bit 0 is unknown");
    held = value[0] === 1'b1;
  endtask

  // Sixteen reads, the last of which releases the entry
  task automatic readback_entry(output logic [255:0] entry);
    logic [15:0] value;
    for (int word = 0; word < READBACK_WORDS; word++) begin
      ring_read(SPACE_FILTER, FILTER_READBACK + 8'(word), value);
      entry[16*word +: 16] = value;
    end
  endtask

  // Every entry read back must be the next that the run waits for in its slot, so a repeated or stale entry fails.
  task automatic readback_take(input logic [255:0] entry);
    int first;
    int matched;
    if (verbose)
      $display("%0t entry read back, slot %0d kind %0d", $realtime, entry[ME_SLOT_LSB +: 7], entry[ME_KIND_LSB +: 2]);
    readback_seen.push_back(entry);
    first = -1;
    matched = -1;
    foreach (readback_wanted[index]) begin
      if (readback_wanted[index][ME_SLOT_LSB +: 7] == entry[ME_SLOT_LSB +: 7]) begin
        if (first < 0)
          first = index;
        if (matched < 0 && entry_matches(entry, readback_wanted[index]))
          matched = index;
      end
    end
    if (matched >= 0) begin
      if (matched != first)
        fail($sformatf("slot %0d: entry read back ahead of an earlier one of its slot: %h", entry[ME_SLOT_LSB +: 7],
                       entry));
      readback_wanted.delete(matched);
    end else if (first >= 0) begin
      fail($sformatf("slot %0d: entry read back %h, the next expected is %h", entry[ME_SLOT_LSB +: 7], entry,
                     readback_wanted[first]));
      readback_wanted.delete(first);
    end else begin
      fail($sformatf("entry read back that the run does not expect (stale, repeated or wrong): slot %0d kind %0d %h",
                     entry[ME_SLOT_LSB +: 7], entry[ME_KIND_LSB +: 2], entry));
    end
  endtask

  // Read back until `count` entries are taken, then poll `quiet_polls` more times to see that nothing else comes.
  task automatic readback_collect(input int count, input int quiet_polls, input int limit_us);
    logic [255:0] entry;
    bit held;
    int taken;
    int quiet;
    realtime limit;
    taken = 0;
    quiet = 0;
    limit = $realtime + real'(limit_us) * 1000.0;
    while ((taken < count || quiet < quiet_polls) && $realtime < limit) begin
      readback_poll(held);
      if (held) begin
        readback_entry(entry);
        readback_take(entry);
        taken++;
        quiet = 0;
      end else if (taken >= count) begin
        quiet++;
      end
    end
    if (taken < count)
      fail($sformatf("%0d of %0d entries read back within %0d us", taken, count, limit_us));
  endtask

  // ----------------------------------------------------------------------------------------------------------------
  // Reference cases: stimulus and expected results written by the model into tests/cases/NAME/

  localparam int CASE_PIXEL_WORDS = 524288;
  localparam int CASE_ENTRIES = 2048;
  localparam int CASE_REGISTERS = 64;
  localparam logic [31:0] CASE_ABSENT = 32'hFFFFFFFF;

  // A run that falls behind the model gets this long past the model's last read-back before it is judged.
  localparam int CASE_DRAIN_CYCLES = 60000;

  logic [31:0]  case_sizes [0:10];
  logic [63:0]  case_ring [0:CASE_ENTRIES-1];
  logic [23:0]  case_pixels [0:CASE_PIXEL_WORDS-1];
  logic [63:0]  case_stalls [0:CASE_ENTRIES-1];
  logic [159:0] case_imu [0:CASE_ENTRIES-1];
  logic [255:0] case_poses [0:CASE_ENTRIES-1];
  logic [255:0] case_readback [0:CASE_ENTRIES-1];
  logic [25:0]  case_registers [0:CASE_REGISTERS-1];
  string        case_root = "tests/cases";
  int           case_pixel_count = 0;
  int           case_stall_count = 0;
  int           case_imu_count = 0;
  int           case_pose_count = 0;
  int           case_ring_count = 0;
  int           case_end_cycle = 0;
  int           case_readback_count = 0;
  int           case_register_count = 0;
  bit           case_running = 1'b0;
  int           case_cycle = 0;
  bit           case_stream_done = 1'b0;

  always @(posedge pclk) begin
    if (case_running)
      case_cycle <= case_cycle + 1;
    else
      case_cycle <= 0;
  end

  task automatic case_load(input string name, output bit present);
    string folder;
    folder = {case_root, "/", name, "/"};
    foreach (case_sizes[index])
      case_sizes[index] = CASE_ABSENT;
    $readmemh({folder, "sizes.hex"}, case_sizes);
    present = case_sizes[10] !== CASE_ABSENT;
    if (!present) begin
      fail($sformatf("the reference case %0s is missing or in an older format", folder));
      return;
    end
    case_pixel_count = int'(case_sizes[0]);
    case_stall_count = int'(case_sizes[2]);
    case_imu_count = int'(case_sizes[4]);
    case_pose_count = int'(case_sizes[5]);
    case_ring_count = int'(case_sizes[7]);
    case_end_cycle = int'(case_sizes[6] > case_sizes[8] ? case_sizes[6] : case_sizes[8]);
    case_readback_count = int'(case_sizes[9]);
    case_register_count = int'(case_sizes[10]);
    if (case_pixel_count > CASE_PIXEL_WORDS || case_stall_count > CASE_ENTRIES || case_imu_count > CASE_ENTRIES
        || case_pose_count > CASE_ENTRIES || case_ring_count > CASE_ENTRIES || case_readback_count > CASE_ENTRIES
        || case_register_count > CASE_REGISTERS) begin
      fail($sformatf("the reference case %0s is larger than the bench's tables", folder));
      present = 1'b0;
      return;
    end
    $readmemh({folder, "pixels.hex"}, case_pixels);
    if (case_stall_count > 0)
      $readmemh({folder, "stalls.hex"}, case_stalls);
    if (case_imu_count > 0)
      $readmemh({folder, "imu.hex"}, case_imu);
    if (case_pose_count > 0)
      $readmemh({folder, "poses.hex"}, case_poses);
    if (case_ring_count > 0)
      $readmemh({folder, "ring.hex"}, case_ring);
    if (case_readback_count > 0)
      $readmemh({folder, "readback.hex"}, case_readback);
    if (case_register_count > 0)
      $readmemh({folder, "registers.hex"}, case_registers);

    // The model's figures hold for one LANES only, which the case gives as space 1 register 0x00.
    for (int index = 0; index < case_register_count; index++) begin
      if (case_registers[index][25:16] == {SPACE_VISION, VISION_LANES} && int'(case_registers[index][15:0]) != LANES)
        fail($sformatf("the reference case %0s is for LANES %0d, the block has %0d", folder,
                       case_registers[index][15:0], LANES));
    end
  endtask

  // Pixel words, one a cycle, or an idle run
  task automatic case_play_pixels();
    logic [23:0] word;
    for (int index = 0; index < case_pixel_count; index++) begin
      word = case_pixels[index];
      if (word[23])
        pixel_idle(int'(word[19:0]));
      else
        pixel_word(word[11:10], word[9:0], word[16], word[12], word[13], word[14], word[15]);
    end
    pixel_idle(1);
    case_stream_done = 1'b1;
  endtask

  // IMU words join the source's queue at their pclk cycle.
  task automatic case_play_imu();
    for (int index = 0; index < case_imu_count; index++) begin
      while (case_cycle < int'(case_imu[index][159:128]))
        @(posedge pclk);
      imu_pending.push_back(case_imu[index][127:0]);
    end
  endtask

  function automatic bit case_stalled(input int cycle);
    for (int index = 0; index < case_stall_count; index++) begin
      if (cycle >= int'(case_stalls[index][63:32]) && cycle < int'(case_stalls[index][31:0]))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // The ring during the stream: timed writes at their cycle, ahead of any read-back access not yet begun, and
  // read-back outside the stall intervals until every entry is in and 0x1C reads 0.
  task automatic case_host();
    int next_write;
    int words;
    bit entry_open;
    bit empty_seen;
    logic [15:0] value;
    logic [255:0] entry;
    next_write = 0;
    words = 0;
    entry_open = 1'b0;
    empty_seen = 1'b0;
    entry = '0;
    forever begin
      while (next_write < case_ring_count && !case_ring[next_write][28])
        next_write++;
      if (next_write < case_ring_count && case_cycle >= int'(case_ring[next_write][63:32])) begin
        if (verbose)
          $display("%0t cycle %0d: timed write of cycle %0d, space %0d register %h = %h", $realtime, case_cycle,
                   case_ring[next_write][63:32], case_ring[next_write][25:24], case_ring[next_write][23:16],
                   case_ring[next_write][15:0]);
        ring_write(case_ring[next_write][25:24], case_ring[next_write][23:16], case_ring[next_write][15:0]);
        next_write++;
      end else if (entry_open) begin
        ring_read(SPACE_FILTER, FILTER_READBACK + 8'(words), value);
        entry[16*words +: 16] = value;
        words++;
        if (words == READBACK_WORDS) begin
            readback_take(entry);
          entry_open = 1'b0;
          empty_seen = 1'b0;
        end
      end else if (case_stream_done && next_write >= case_ring_count && readback_seen.size() >= case_readback_count
                   && empty_seen) begin
        return;
      end else if (case_cycle >= case_end_cycle + CASE_DRAIN_CYCLES) begin
        fail($sformatf("%0d of %0d entries read back by cycle %0d", readback_seen.size(), case_readback_count,
                       case_cycle));
        return;
      end else if (case_stalled(case_cycle)) begin
        @(posedge pclk);
      end else begin
        readback_poll(entry_open);
        empty_seen = !entry_open;
        words = 0;
      end
    end
  endtask

  // The filter's program loop reports idle in space 2 register 0x07 bit 2. The model applies the set-up writes to an
  // idle filter, so the bench waits for it after reset and again after the set-up writes.
  task automatic wait_filter_program_idle(input int limit_polls);
    logic [15:0] state;
    for (int poll = 0; poll < limit_polls; poll++) begin
      ring_read(SPACE_FILTER, FILTER_STATE, state);
      if (state[2])
        return;
    end
    fail($sformatf("space 2 register 0x07 never showed the filter idle in %0d polls", limit_polls));
  endtask

  // 0x07 bit 1 reads 1 until the filter has carried out a landmark request, and bit 2 shows its idle loop.
  task automatic wait_landmark_taken(input int limit_polls);
    logic [15:0] state;
    for (int poll = 0; poll < limit_polls; poll++) begin
      ring_read(SPACE_FILTER, FILTER_STATE, state);
      if (state[1:0] == 2'b00 && state[2])
        return;
    end
    fail($sformatf("the landmark request was not carried out in %0d polls of space 2 register 0x07", limit_polls));
  endtask

  // The filter is idle once its counts stop moving, 0x07 bit 2 is set and every IMU word is answered. The counts alone
  // can stand still inside a scalar update, which outlasts the 1 us step.
  task automatic wait_filter_idle(input int limit_us);
    logic [15:0] updates;
    logic [15:0] stale;
    logic [15:0] skipped;
    logic [15:0] state;
    logic [47:0] previous;
    previous = '1;
    for (int step = 0; step < limit_us; step++) begin
      ring_read(SPACE_FILTER, FILTER_UPDATES, updates);
      ring_read(SPACE_FILTER, FILTER_STALE, stale);
      ring_read(SPACE_FILTER, FILTER_SKIPPED, skipped);
      ring_read(SPACE_FILTER, FILTER_STATE, state);
      if ({updates, stale, skipped} === previous && state[2] === 1'b1 && imu_pending.size() == 0
          && pose_expected_time.size() == 0)
        return;
      previous = {updates, stale, skipped};
      #(1000.0);
    end
    fail($sformatf("the filter was still busy %0d us after the stream", limit_us));
  endtask

  task automatic case_compare_results();
    logic [15:0] value;
    int mismatches;

    // entries the model read back that never came
    if (readback_wanted.size() > 0)
      fail($sformatf("%0d entries of the model never read back, the first slot %0d kind %0d %h",
                     readback_wanted.size(), readback_wanted[0][ME_SLOT_LSB +: 7],
                     readback_wanted[0][ME_KIND_LSB +: 2], readback_wanted[0]));

    // registers
    for (int index = 0; index < case_register_count; index++) begin
      ring_read(case_registers[index][25:24], case_registers[index][23:16], value);
      if (value !== case_registers[index][15:0])
        fail($sformatf("space %0d register %h reads %0d, the model gives %0d", case_registers[index][25:24],
                       case_registers[index][23:16], value, case_registers[index][15:0]));
    end

    // poses, in order and bit for bit
    if (poses_seen.size() != case_pose_count)
      fail($sformatf("%0d poses, the model gives %0d", poses_seen.size(), case_pose_count));
    mismatches = 0;
    for (int index = 0; index < poses_seen.size() && index < case_pose_count; index++) begin
      if (poses_seen[index] !== case_poses[index]) begin
        mismatches++;
        if (mismatches == 1)
          fail($sformatf("pose %0d is %h, the model gives %h", index, poses_seen[index], case_poses[index]));
      end
    end
    if (mismatches > 1)
      fail($sformatf("%0d poses differ from the model", mismatches));
  endtask

  // One reference case from reset to the comparison of every result the pins and registers show
  task automatic case_run(input string name);
    bit present;
    case_load(name, present);
    reset_all();
    if (!present)
      return;
    wait_filter_program_idle(2000);
    for (int index = 0; index < case_ring_count; index++) begin
      if (!case_ring[index][28]) begin
        ring_write(case_ring[index][25:24], case_ring[index][23:16], case_ring[index][15:0]);
        // A window commit made while the landmark program runs would wait, and the next commit would replace it, so the
        // staging words of a second landmark wait until the request has been carried out.
        if (case_ring[index][25:24] == SPACE_FILTER && case_ring[index][23:16] == FILTER_LANDMARK)
          wait_landmark_taken(2000);
      end
    end
    wait_filter_program_idle(2000);
    readback_seen.delete();
    readback_wanted.delete();
    for (int index = 0; index < case_readback_count; index++)
      readback_wanted.push_back(case_readback[index]);
    poses_seen.delete();
    watchdog_ns = $realtime + real'(case_end_cycle + 2 * CASE_DRAIN_CYCLES) * pclk_period + 300000.0;
    case_stream_done = 1'b0;
    case_running = 1'b1;
    fork
      case_play_pixels();
      case_play_imu();
      case_host();
    join
    wait_filter_idle(200);
    case_compare_results();
    case_running = 1'b0;
  endtask

  // ----------------------------------------------------------------------------------------------------------------
  // Resets

  task automatic release_pclk_reset();
    pclk_drive_point();
    prst_n = 1'b1;
  endtask

  task automatic release_fclk_reset();
    fclk_drive_point();
    frst_n = 1'b1;
  endtask

  task automatic release_rclk_reset();
    rclk_drive_point();
    rrst_n = 1'b1;
  endtask

  // The pins start high and fall after the first instant, so that even the power-on reset is an edge.
  task automatic reset_all();
    #1.0;
    prst_n = 1'b0;
    frst_n = 1'b0;
    rrst_n = 1'b0;
    repeat (6) @(posedge rclk);
    release_rclk_reset();
    release_fclk_reset();
    release_pclk_reset();
    repeat (RESET_SETTLE) @(posedge rclk);
  endtask

  // ----------------------------------------------------------------------------------------------------------------
  // Register checks shared by the runs

  task automatic check_reset_registers(input string when);
    logic [15:0] lanes;
    ring_expect(SPACE_RING, RING_IDENTITY, IDENTITY_VALUE, when);
    ring_expect(SPACE_VISION, VISION_LANES, 16'(LANES), when);
    ring_expect(SPACE_VISION, VISION_CAMERA_MASK, 16'h000F, when);
    for (int address = VISION_LANE_DROPS; address <= VISION_MEASUREMENTS; address++)
      ring_expect(SPACE_VISION, 8'(address), 16'h0000, when);

    // Space 2: every address up to 0x1C but the state register 0x07, which has no reset value, reads its reset value
    // (0x0008 for the prediction period, 0x0000 for the rest), then the configuration values and the read-back buffer.
    for (int address = FILTER_UPDATES; address <= FILTER_HELD; address++) begin
      if (address != FILTER_STATE)
        ring_expect(SPACE_FILTER, 8'(address), address == FILTER_PERIOD ? 16'h0008 : 16'h0000, when);
    end
    for (int value = 0; value < CONFIG_VALUES; value++) begin
      ring_expect(SPACE_FILTER, FILTER_CONFIG + 8'(2 * value), CONFIG_RESET[value][15:0],
                  $sformatf("%0s, configuration value %0d low half", when, value));
      ring_expect(SPACE_FILTER, FILTER_CONFIG + 8'(2 * value + 1), CONFIG_RESET[value][31:16],
                  $sformatf("%0s, configuration value %0d high half", when, value));
    end
    for (int word = 0; word < READBACK_WORDS; word++)
      ring_expect(SPACE_FILTER, FILTER_READBACK + 8'(word), 16'h0000, when);
  endtask

  // ----------------------------------------------------------------------------------------------------------------
  // Runs

  // A scenario of the model on its own
  task automatic run_model_case(input string name);
    case_run(name);
  endtask

  // The camera enable mask's three short scenarios in one run, each from reset
  task automatic run_camera_mask();
    case_run("masked_capture");
    case_run("masked_frames");
    case_run("masked_tracking");
  endtask

  // Sustained tracking against the model, then the longest scalar update from the filter's status
  task automatic run_workload();
    logic [15:0] longest;
    case_run("workload");
    ring_read(SPACE_FILTER, FILTER_LONGEST_UPDATE, longest);
    $display("FIGURE update_cycles %0d", longest);
  endtask

  // Two windows end on one line, so engine 0's capture complete must come back ahead of engine 1's.
  task automatic run_zero_a_capture();
    int first_edge;
    int first_right;
    case_run("zero_a_capture");
    first_edge = -1;
    first_right = -1;
    foreach (readback_seen[index]) begin
      if (readback_seen[index][ME_KIND_LSB +: 2] == ME_KIND_CAPTURED) begin
        if (readback_seen[index][ME_SLOT_LSB +: 7] == 7'd40 && first_edge < 0)
          first_edge = index;
        if (readback_seen[index][ME_SLOT_LSB +: 7] == 7'd41 && first_right < 0)
          first_right = index;
      end
    end
    if (first_edge < 0 || first_right < 0 || first_right < first_edge)
      fail($sformatf("capture completes of slots 40 and 41 read back at positions %0d and %0d, slot 40 must come first",
                     first_edge, first_right));
  endtask

  localparam int IDLE_READS = 20;

  // A template with a = 0 skips its first update, and its second too when c is below the near-zero threshold. Each
  // skipped update is counted, so the counts follow from the measurements alone, whatever the model gives. The case
  // follows another in the same run, so the case's cycle count starts afresh.
  task automatic run_zero_a_skips(input bit threshold_above_c);
    logic [15:0] measurements;
    logic [15:0] updates;
    logic [15:0] skipped;
    logic [15:0] stale;
    logic [15:0] discarded;
    int expected_updates;
    int expected_skipped;
    case_running = 1'b0;
    @(posedge pclk);
    case_cycle = 0;
    case_stream_done = 1'b0;
    case_run(threshold_above_c ? "zero_a_skips_all" : "zero_a_skips");
    ring_read(SPACE_VISION, VISION_MEASUREMENTS, measurements);
    ring_read(SPACE_FILTER, FILTER_UPDATES, updates);
    ring_read(SPACE_FILTER, FILTER_SKIPPED, skipped);
    ring_read(SPACE_FILTER, FILTER_STALE, stale);
    ring_read(SPACE_FILTER, FILTER_DISCARDED, discarded);
    expected_updates = threshold_above_c ? 0 : int'(measurements);
    expected_skipped = threshold_above_c ? 2 * int'(measurements) : int'(measurements);
    if (measurements == 16'd0 || stale != 16'd0 || discarded != 16'd0)
      fail($sformatf("%0d measurements, %0d stale and %0d discarded, the run needs measurements that all apply",
                     measurements, stale, discarded));
    if (int'(updates) != expected_updates || int'(skipped) != expected_skipped)
      fail($sformatf("%0d measurements with a = 0 gave %0d updates and %0d skipped, expected %0d and %0d",
                     measurements, updates, skipped, expected_updates, expected_skipped));
  endtask

  // Reads of space 2 0x07 a few rclk cycles apart, each of which must show the idle loop with nothing waiting
  task automatic expect_idle_reads(input string when);
    logic [15:0] state;
    int gap;
    int other;
    other = 0;
    for (int read = 0; read < IDLE_READS; read++) begin
      draw(gap, 1, 4);
      repeat (gap) @(posedge rclk);
      ring_read(SPACE_FILTER, FILTER_STATE, state);
      if (state !== 16'h0004)
        other++;
    end
    if (other > 0)
      fail($sformatf("%0s: space 2 register 0x07 read other than 0x0004 in %0d of %0d reads", when, other, IDLE_READS));
  endtask

  // Space 2 0x07 bit 2 reads 1 all through the idle loop, and 0 while a program runs or work waits for the loop. A
  // window commit, a host command and a landmark request made during an IMU program wait for its end, and the loop
  // then takes each of them. The program runs for about 37 us and its pose leaves early in it, so the writes, about
  // 2 us of ring traffic, all land inside it.
  task automatic run_idle_state();
    logic [15:0] state;
    int accepted_before;
    reset_all();
    wait_filter_program_idle(2000);
    expect_idle_reads("idle after the reset program");

    accepted_before = imu_accepted;
    imu_queue(1);
    wait (imu_accepted == accepted_before + 1);
    ring_read(SPACE_FILTER, FILTER_STATE, state);
    if (state !== 16'h0000)
      fail($sformatf("space 2 register 0x07 reads %h during the IMU program, expected 0000", state));

    // work during the program
    ring_write(SPACE_FILTER, FILTER_WINDOW, 16'd192);
    for (int quarter = 0; quarter < 4; quarter++)
      ring_write(SPACE_FILTER, FILTER_WINDOW + 8'(quarter + 1), quarter == 1 ? 16'h3F00 : 16'h0000);
    ring_write(SPACE_FILTER, FILTER_COMMAND_LOW, {7'd5, CE_KIND_CAPTURE});
    ring_write(SPACE_FILTER, FILTER_COMMAND_MIDDLE, 16'h0000);
    ring_write(SPACE_FILTER, FILTER_COMMAND_HIGH, 16'h0000);
    ring_write(SPACE_FILTER, FILTER_LANDMARK, 16'h8003);
    ring_read(SPACE_FILTER, FILTER_STATE, state);
    if (state !== 16'h0003)
      fail($sformatf("space 2 register 0x07 reads %h with work waiting behind the IMU program, expected 0003", state));
    ring_expect(SPACE_FILTER, FILTER_HELD, 16'h0002, "host command waiting behind the IMU program");

    // the loop takes the waiting work
    wait_poses_answered(IMU_PROGRAM_CYCLES);
    wait_landmark_taken(2000);
    ring_expect(SPACE_FILTER, FILTER_HELD, 16'h0000, "host command after the IMU program");
    ring_expect(SPACE_FILTER, FILTER_IGNORED, 16'h0001, "host command for slot 5 outside host mode");
    ring_expect(SPACE_FILTER, FILTER_LANDMARKS, 16'h0008, "landmark 3 after its request");
    expect_idle_reads("idle after the IMU program and the work behind it");
  endtask

  // ----------------------------------------------------------------------------------------------------------------
  // Test mode

  // sclk stops low after a rising edge, and the task returns 1 ns after that edge, where the tester changes scan_en.
  task automatic sclk_stop();
    @(posedge sclk);
    #(SLOW_DRIVE);
    sclk_running = 1'b0;
  endtask

  // sclk restarts with its rising edges 3 ns after those of rclk, so that the ring master's drive and sample points
  // keep their margins while the ring node runs on sclk.
  task automatic sclk_start();
    @(posedge rclk);
    #(2.0 * SLOW_HALF - 2.0);
    sclk_running = 1'b1;
  endtask

  // Shift with sclk running. scan_in takes a new bench word 1 ns after every rising edge, and scan_out is strobed
  // there too, since it holds until the next edge. From shift known_from on, every chain has been refilled from
  // scan_in, so scan_out must be known.
  task automatic scan_shift(input int shifts, input int known_from);
    int unknown;
    unknown = 0;
    for (int shift = 1; shift <= shifts; shift++) begin
      @(posedge sclk);
      #(SLOW_DRIVE);
      if (shift >= known_from && $isunknown(scan_out)) begin
        if (unknown == 0)
          fail($sformatf("scan_out %b unknown after %0d shifts", scan_out, shift));
        unknown++;
      end
      random_state = next_random(random_state);
      scan_in = random_state[15:0];
    end
    if (unknown > 1)
      fail($sformatf("scan_out unknown at %0d strobes in all", unknown));
  endtask

  // One at-speed capture from shift with sclk stopped low. An IMU word is offered from the fall of scan_en, and
  // imu_ready must show ready_expected after the pulses and hold it while the word waits, because a further fclk pulse
  // would take the word. scan_en rises again with sclk still low, so the next capture can follow without a shift.
  task automatic capture_pattern(input logic [1:0] domain, input logic ready_expected);
    test_domain = domain;
    scan_en = 1'b0;
    fclk_drive_point();
    imu_data = imu_word(1, 32'd600);
    imu_valid = 1'b1;
    repeat (CAPTURE_WINDOW_CYCLES) @(posedge fclk);
    if (imu_ready !== ready_expected)
      fail($sformatf("imu_ready is %b after a capture for domain %0d, expected %b", imu_ready, domain, ready_expected));
    repeat (CAPTURE_WINDOW_CYCLES) begin
      @(posedge fclk);
      if (imu_ready !== ready_expected || pose_valid !== 1'b0) begin
        fail($sformatf("imu_ready or pose_valid moved after the capture pulses for domain %0d", domain));
        break;
      end
    end
    fclk_drive_point();
    imu_valid = 1'b0;
    #(TEST_QUIET_NS);
    scan_en = 1'b1;
    #(TEST_QUIET_NS);
  endtask

  // Shift moves every flop of the netlist along its chain, so no register or transfer survives test mode. The reset
  // pins are held low while shifting, which keeps imu_ready, pose_valid and ring_out_valid low through the bypassed
  // synchronizers. A first fclk capture with frst_n low loads the fclk domain's reset state. After frst_n rises, a
  // second fclk capture gives exactly two edges from that state, which take one offered IMU word and leave imu_ready
  // high, and the pclk and empty captures must not move it. The block is reset before it works again.
  task automatic run_test_mode();
    reset_all();
    wait_filter_program_idle(2000);

    // enter test mode with every domain in reset
    pclk_drive_point();
    prst_n = 1'b0;
    frst_n = 1'b0;
    rrst_n = 1'b0;
    sclk_stop();
    #(TEST_QUIET_NS);
    if (scan_out !== 16'h0000)
      fail($sformatf("scan_out %h before test mode", scan_out));
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(TEST_QUIET_NS);
    sclk_start();
    scan_shift(SCAN_LOAD_SHIFTS, SCAN_LOAD_SHIFTS + 1);
    sclk_stop();

    // captures
    capture_pattern(DOMAIN_FCLK, 1'b0);
    fclk_drive_point();
    frst_n = 1'b1;
    repeat (RESET_SETTLE) @(posedge fclk);
    if (imu_ready !== 1'b0 || pose_valid !== 1'b0)
      fail($sformatf("imu_ready %b and pose_valid %b after frst_n rose in test mode, both must be 0", imu_ready,
                     pose_valid));
    capture_pattern(DOMAIN_FCLK, 1'b1);
    capture_pattern(DOMAIN_PCLK, 1'b1);
    capture_pattern(DOMAIN_NONE, 1'b1);

    // unload through the longest chain
    fclk_drive_point();
    frst_n = 1'b0;
    sclk_start();
    scan_shift(SCAN_UNLOAD_SHIFTS, SCAN_CHAIN_FLOPS + 1);

    // leave test mode, still in reset
    sclk_stop();
    #(TEST_QUIET_NS);
    scan_en = 1'b0;
    test_mode = 1'b0;
    test_domain = DOMAIN_NONE;
    scan_in = '0;
    #(FAST_DRIVE);
    if (scan_out !== 16'h0000)
      fail($sformatf("scan_out %h after test_mode fell", scan_out));
    #(TEST_QUIET_NS);
    sclk_running = 1'b1;

    // functional work after the reset
    reset_all();
    check_reset_registers("after test mode");
    ring_expect(SPACE_RING, RING_SCRATCH, 16'h0000, "scratch after the reset that ends test mode");
    ring_write(SPACE_RING, RING_SCRATCH, 16'h5C4E);
    ring_expect(SPACE_RING, RING_SCRATCH, 16'h5C4E, "scratch written after test mode");
    ring_write(SPACE_VISION, VISION_CAMERA_MASK, 16'h0006);
    ring_expect(SPACE_VISION, VISION_CAMERA_MASK, 16'h0006, "camera mask after test mode");
    ring_write(SPACE_FILTER, FILTER_HOST_MODE, 16'h0001);
    ring_expect(SPACE_FILTER, FILTER_HOST_MODE, 16'h0001, "host mode after test mode");
    ring_write(SPACE_FILTER, FILTER_HOST_MODE, 16'h0000);
    wait_filter_program_idle(2000);
    imu_queue(1);
    wait_poses_answered(IMU_PROGRAM_CYCLES);
    if (poses_taken == 0)
      fail("no pose after test mode");
  endtask

  // Ring: every space, unlisted and read-only addresses, malformed packets and forwarding, then test mode
  task automatic run_ring();
    logic [15:0] value;
    logic [15:0] header;
    int hops;
    int pick;
    sclk_running = 1'b1;
    reset_all();
    check_reset_registers("after reset");

    // scratch and camera mask
    ring_expect(SPACE_RING, RING_SCRATCH, 16'h0000, "scratch after reset");
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      ring_write(SPACE_RING, RING_SCRATCH, 16'h0001 << bit_index);
      ring_expect(SPACE_RING, RING_SCRATCH, 16'h0001 << bit_index, "scratch walking one");
    end
    ring_write(SPACE_RING, RING_SCRATCH, 16'hA5C3);
    ring_expect(SPACE_RING, RING_SCRATCH, 16'hA5C3, "scratch");
    ring_write(SPACE_VISION, VISION_CAMERA_MASK, 16'hFFF5);
    ring_expect(SPACE_VISION, VISION_CAMERA_MASK, 16'h0005, "camera mask, upper bits read 0");
    ring_write(SPACE_VISION, VISION_CAMERA_MASK, 16'h000A);
    ring_expect(SPACE_VISION, VISION_CAMERA_MASK, 16'h000A, "camera mask");
    ring_write(SPACE_VISION, VISION_CAMERA_MASK, 16'h000F);

    // read-only registers ignore writes
    ring_write(SPACE_RING, RING_IDENTITY, 16'h1234);
    ring_expect(SPACE_RING, RING_IDENTITY, IDENTITY_VALUE, "identity after a write");
    ring_write(SPACE_VISION, VISION_LANES, 16'h00FF);
    ring_expect(SPACE_VISION, VISION_LANES, 16'(LANES), "LANES after a write");
    for (int address = VISION_LANE_DROPS; address <= VISION_MEASUREMENTS; address++) begin
      ring_write(SPACE_VISION, 8'(address), 16'h0077);
      ring_expect(SPACE_VISION, 8'(address), 16'h0000, "vision counter after a write");
    end
    for (int address = FILTER_UPDATES; address <= FILTER_POSES; address++) begin
      ring_write(SPACE_FILTER, 8'(address), 16'h0055);
      ring_expect(SPACE_FILTER, 8'(address), 16'h0000, "filter status after a write");
    end

    // unlisted addresses and space 3 read 0 and keep nothing written to them
    for (int index = 0; index < 12; index++) begin
      draw(pick, 0, 255);
      case (index % 4)
        0: ring_write(SPACE_RING, 8'(2 + pick % 254), 16'hFFFF);
        1: ring_write(SPACE_VISION, pick[0] ? 8'(6 + pick % 10) : 8'(17 + pick % 239), 16'hFFFF);
        2: ring_write(SPACE_FILTER, pick[0] ? 8'(5 + pick % 11) : 8'(80 + pick % 176), 16'hFFFF);
        default: ring_write(2'd3, 8'(pick), 16'hFFFF);
      endcase
    end
    for (int address = 2; address < 256; address += 37)
      ring_expect(SPACE_RING, 8'(address), 16'h0000, "unlisted ring node address");
    for (int address = 6; address < 16; address++)
      ring_expect(SPACE_VISION, 8'(address), 16'h0000, "unlisted vision address");
    for (int address = 17; address < 256; address += 29)
      ring_expect(SPACE_VISION, 8'(address), 16'h0000, "unlisted vision address");
    for (int address = 5; address < 16; address++) begin
      if (address != FILTER_STATE)
        ring_expect(SPACE_FILTER, 8'(address), 16'h0000, "filter status or unlisted address");
    end
    for (int address = 8'h17; address < 8'h20; address++) begin
      if (address == 8'h17 || address > FILTER_HELD)
        ring_expect(SPACE_FILTER, 8'(address), 16'h0000, "unlisted filter address");
    end
    for (int address = FILTER_CONFIG + 2 * CONFIG_VALUES; address < FILTER_READBACK; address++)
      ring_expect(SPACE_FILTER, 8'(address), 16'h0000, "unlisted filter address");
    for (int address = 80; address < 256; address += 31)
      ring_expect(SPACE_FILTER, 8'(address), 16'h0000, "unlisted filter address");

    // host mode and the read-back status, with nothing held
    ring_expect(SPACE_FILTER, FILTER_HOST_MODE, 16'h0000, "host mode after reset");
    ring_expect(SPACE_FILTER, FILTER_HELD, 16'h0000, "read-back status after reset");
    ring_write(SPACE_FILTER, FILTER_HOST_MODE, 16'h0001);
    ring_expect(SPACE_FILTER, FILTER_HOST_MODE, 16'h0001, "host mode set");
    ring_write(SPACE_FILTER, FILTER_HELD, 16'h0003);
    ring_expect(SPACE_FILTER, FILTER_HELD, 16'h0000, "read-back status after a write");
    ring_write(SPACE_FILTER, FILTER_HOST_MODE, 16'h0000);
    ring_expect(SPACE_FILTER, FILTER_HOST_MODE, 16'h0000, "host mode cleared");
    for (int address = 0; address < 256; address += 23)
      ring_expect(2'd3, 8'(address), 16'h0000, "reserved space");

    // A header with no data word behind it is dropped without a response.
    rclk_drive_point();
    ring_in_valid = 1'b1;
    ring_in_data = ring_request(4'd0, 1'b1, SPACE_RING, RING_SCRATCH);
    rclk_drive_point();
    ring_in_valid = 1'b0;
    ring_in_data = 16'h0BAD;
    repeat (RING_RESPONSE_CYCLES + 4) @(posedge rclk);
    if (ring_received.size() != 0)
      fail("a header without its data word was answered");
    ring_clear();
    ring_expect(SPACE_RING, RING_SCRATCH, 16'hA5C3, "scratch after a lone header");

    // requests for nodes further on leave with one hop less and change nothing here
    for (int index = 0; index < 24; index++) begin
      draw(hops, 1, 15);
      draw(pick, 0, 3);
      header = ring_request(4'(hops), pick[0], 2'(index % 4), index[0] ? RING_SCRATCH : VISION_CAMERA_MASK);
      ring_expect_forward(header, 16'(16'h3C00 + index), header - ONE_HOP);
    end
    ring_expect(SPACE_RING, RING_SCRATCH, 16'hA5C3, "scratch after forwarded writes");
    ring_expect(SPACE_VISION, VISION_CAMERA_MASK, 16'h000F, "camera mask after forwarded writes");

    // responses of other nodes pass unchanged, whatever their hop count
    for (int index = 0; index < 12; index++) begin
      draw(hops, 0, 15);
      draw(pick, 0, 511);
      header = {4'(hops), pick[8], 1'b1, 2'(index % 4), 8'(pick)};
      ring_expect_forward(header, 16'(16'h5A00 + index), header);
    end

    // A 32-bit configuration value commits at its high half; a read never shows the staged low half.
    for (int pair = 0; pair < CONFIG_VALUES; pair += CONFIG_VALUES - 1) begin
      logic [15:0] low_before;
      logic [15:0] high_before;
      ring_read(SPACE_FILTER, FILTER_CONFIG + 8'(2 * pair), low_before);
      ring_read(SPACE_FILTER, FILTER_CONFIG + 8'(2 * pair + 1), high_before);
      ring_write(SPACE_FILTER, FILTER_CONFIG + 8'(2 * pair), ~low_before);
      ring_expect(SPACE_FILTER, FILTER_CONFIG + 8'(2 * pair), low_before, "configuration low half before its commit");
      ring_write(SPACE_FILTER, FILTER_CONFIG + 8'(2 * pair + 1), ~high_before);
      ring_expect(SPACE_FILTER, FILTER_CONFIG + 8'(2 * pair), ~low_before, "configuration low half after its commit");
      ring_expect(SPACE_FILTER, FILTER_CONFIG + 8'(2 * pair + 1), ~high_before, "configuration high half");
      ring_write_pair(FILTER_CONFIG + 8'(2 * pair), {high_before, low_before});
      ring_expect(SPACE_FILTER, FILTER_CONFIG + 8'(2 * pair), low_before, "configuration restored");
    end

    // back-to-back accesses in every space after the forwarding traffic
    ring_expect(SPACE_RING, RING_IDENTITY, IDENTITY_VALUE, "identity at the end");
    ring_expect(SPACE_VISION, VISION_LANES, 16'(LANES), "LANES at the end");
    ring_read(SPACE_FILTER, FILTER_LONGEST_UPDATE, value);
    run_test_mode();
  endtask

  // IMU gaps and pose stalls: nothing lost, nothing repeated, order kept; then the model's case of reader stalls
  task automatic run_stalls();
    reset_all();
    imu_gap_max = 40;
    pose_stall_percent = 50;
    pose_stall_run = 400;

    // The pose port first stalls for longer than three IMU programs. The IMU port keeps taking words, and the three
    // poses that wait behind the stalled port come out in order after it.
    pose_stall_left = LONG_STALL_CYCLES;
    imu_queue(STALL_WORDS);
    wait (pose_stall_left == 0);
    if (imu_accepted != STALL_WORDS)
      fail($sformatf("%0d of %0d IMU words taken during a pose stall", imu_accepted, STALL_WORDS));
    wait_poses_answered(STALL_WORDS * IMU_PROGRAM_CYCLES);
    pose_stall_percent = 0;
    imu_gap_max = 0;
    if (imu_accepted != STALL_WORDS)
      fail($sformatf("%0d of %0d IMU words taken", imu_accepted, STALL_WORDS));
    if (poses_taken != STALL_WORDS)
      fail($sformatf("%0d poses for %0d IMU words", poses_taken, STALL_WORDS));

    run_model_case("stalls");
  endtask

  // fclk reset with one capture engine inside its window and the other waiting for its frame. Neither capture
  // returns, and the two captures queued after the release are taken at once and complete in the frame they name.
  task automatic fclk_reset_captures();
    logic [15:0] captures;
    logic [1:0] frame;
    logic [255:0] entry;
    logic [35:0] batch [$];
    ring_write(SPACE_VISION, VISION_CAMERA_MASK, 16'h000F);
    ring_read(SPACE_VISION, VISION_CAPTURES, captures);
    wait_filter_program_idle(2000);

    // Slot 12's window takes rows 4 to 13 of camera 0's present frame, and slot 10 waits for the next one.
    wait (pixel_row == 0 && pixel_camera == 1);
    frame = camera_frame[0];
    host_command(CE_KIND_CAPTURE, 12, prediction_fields(0, frame, 0, 5, 20, 0));
    host_command(CE_KIND_CAPTURE, 10, prediction_fields(0, frame + 2'd1, 1, 3, 40, 0));
    wait (pixel_row == 8);
    wait_line_in_the_middle();
    frst_n = 1'b0;
    repeat (180) @(posedge fclk);
    release_fclk_reset();
    wait_filter_program_idle(2000);
    ring_write(SPACE_FILTER, FILTER_HOST_MODE, 16'h0001);

    frame = camera_frame[3] + 2'd1;
    batch.push_back(prediction_fields(3, frame, 0, 2, 6, 0));
    batch.push_back(prediction_fields(3, frame, 1, 3, 17, 0));
    foreach (batch[index])
      host_command(CE_KIND_CAPTURE, 20 + index, batch[index]);

    // Both must come within 20 us, well short of the four frames that a missed window costs.
    wait (camera_frame[3] == frame && pixel_row == 4);
    foreach (batch[index]) begin
      capture_expected(20 + index, batch[index], entry);
      readback_wanted.push_back(entry);
    end
    readback_collect(2, 2, 20);
    if (readback_wanted.size() > 0)
      fail($sformatf("%0d capture completes of camera 3 not read back in the frame they name, the first of slot %0d",
                     readback_wanted.size(), readback_wanted[0][ME_SLOT_LSB +: 7]));
    ring_expect(SPACE_VISION, VISION_CAPTURES, captures + 16'd2, "capture completes across the fclk reset");
    ring_expect(SPACE_FILTER, FILTER_UNREQUESTED, 16'h0000, "unrequested capture completes after the fclk reset");
    ring_write(SPACE_VISION, VISION_CAMERA_MASK, 16'h0007);
  endtask

  // fclk reset alone with captures under way, then with an IMU word and a pose pending
  task automatic run_reset_fclk();
    logic [15:0] value;
    int poses_before;
    int accepted_before;
    sclk_running = 1'b1;
    reset_all();
    pixels_on = 1'b1;
    ring_write(SPACE_VISION, VISION_CAMERA_MASK, 16'h0007);
    ring_write(SPACE_RING, RING_SCRATCH, 16'h6E2D);
    ring_write(SPACE_FILTER, FILTER_HOST_MODE, 16'h0001);
    fclk_reset_captures();

    // Hold poses back so that one is offered and unanswered, with the next IMU word waiting.
    imu_queue(4);
    wait (pose_expected_time.size() > 0);
    pose_stall_left = 1000000;
    wait (pose_valid === 1'b1 && imu_valid === 1'b1);
    repeat (3) @(posedge fclk);
    #(0.2);
    frst_n = 1'b0;
    accepted_before = imu_accepted;
    poses_before = poses_taken;
    pose_stall_left = 0;

    // The other domains keep working. A request to the filter's space waits for the end of the reset.
    ring_expect(SPACE_RING, RING_SCRATCH, 16'h6E2D, "scratch during the fclk reset");
    ring_expect(SPACE_VISION, VISION_CAMERA_MASK, 16'h0007, "camera mask during the fclk reset");
    repeat (20) @(posedge fclk);
    if (imu_accepted != accepted_before || poses_taken != poses_before)
      fail("a handshake completed on the IMU or pose port while frst_n was low");
    fork
      begin
        int latency;
        bit answered;
        ring_access_waiting(1'b0, SPACE_FILTER, FILTER_POSES, 16'h0000, RING_WAIT_TIMEOUT, value, latency,
                            answered);
        if (value !== 16'h0000)
          fail($sformatf("filter pose count %h read across its reset, expected 0", value));
      end
      begin
        repeat (40) @(posedge fclk);

        // The word held through the reset is offered from the first cycle after the release.
        release_fclk_reset();
        for (int edge_index = 1; edge_index <= 3; edge_index++) begin
          @(posedge fclk);
          if (imu_ready !== 1'b0)
            fail($sformatf("imu_ready high at fclk edge %0d after the release", edge_index));
        end
      end
    join
    wait_poses_answered(2 * IMU_PROGRAM_CYCLES);
    if (imu_accepted - accepted_before != poses_taken - poses_before)
      fail($sformatf("%0d IMU words taken after the fclk reset, %0d poses", imu_accepted - accepted_before,
                     poses_taken - poses_before));
    ring_read(SPACE_FILTER, FILTER_POSES, value);
    if (value !== 16'(poses_taken - poses_before))
      fail($sformatf("filter reports %0d poses since its reset, %0d were taken", value, poses_taken - poses_before));
    ring_expect(SPACE_VISION, VISION_CAMERA_MASK, 16'h0007, "camera mask after the fclk reset");
    ring_expect(SPACE_RING, RING_SCRATCH, 16'h6E2D, "scratch after the fclk reset");
    ring_expect(SPACE_FILTER, FILTER_HOST_MODE, 16'h0000, "host mode after the fclk reset");

    // Second reset with the filter idle: imu_ready is high at edge k, a word is offered after edge k and the pin
    // falls 200 ps after it, so without the gate the word would be taken at edge k+1.
    do
      @(posedge fclk);
    while (imu_ready !== 1'b1 || imu_valid === 1'b1);
    #(0.3);
    imu_queue(1);
    @(posedge fclk);
    #(0.2);
    frst_n = 1'b0;
    accepted_before = imu_accepted;
    poses_before = poses_taken;
    repeat (40) @(posedge fclk);
    if (imu_accepted != accepted_before)
      fail("an IMU word was taken after frst_n fell");
    release_fclk_reset();
    wait_poses_answered(IMU_PROGRAM_CYCLES);
    if (imu_accepted - accepted_before != 1 || poses_taken - poses_before != 1)
      fail($sformatf("%0d IMU words and %0d poses after the second fclk reset, 1 of each expected",
                     imu_accepted - accepted_before, poses_taken - poses_before));
  endtask

  // The release falls in the middle of a line, and a line that opens a new frame starts at the fourth edge after it.
  task automatic release_pclk_with_line();
    pixels_stop();
    release_pclk_reset();
    repeat (2) @(posedge pclk);
    pixel_restart_frame();
    pixel_next_line();
    pixels_on = 1'b1;
  endtask

  task automatic wait_line_in_the_middle();
    wait (pix_valid === 1'b1 && pix_ts === 1'b0 && pix_sol === 1'b0);
    #(0.3);
  endtask

  // pclk reset alone, once with the measurement FIFO empty and once with it full: no entry is read back twice and
  // none from before the reset but the one the filter held
  task automatic run_reset_pclk();
    logic [15:0] value;
    logic [15:0] captures;
    logic [15:0] previous;
    logic [35:0] fields;
    logic [255:0] entry;
    logic [255:0] batch [$];
    logic [15:0] stale;
    logic [15:0] discarded;
    logic [1:0] frame;
    int accepted_before;
    int poses_before;
    bit held;
    sclk_running = 1'b1;
    reset_all();
    ring_write(SPACE_FILTER, FILTER_HOST_MODE, 16'h0001);
    ring_write(SPACE_VISION, VISION_CAMERA_MASK, 16'h0009);
    ring_write(SPACE_RING, RING_SCRATCH, 16'h19E7);
    pixels_on = 1'b1;

    // Windows outside the image complete at once, so these entries move the FIFO's pointers.
    for (int slot = 100; slot < 103; slot++) begin
      fields = prediction_fields(slot % CAMERAS, 0, 0, 0, 8 * slot, 0);
      host_command(CE_KIND_CAPTURE, slot, fields);
      readback_wanted.push_back(capture_entry(slot, fields, '0, '0, '0, '0));
    end
    readback_collect(3, 2, 100);

    // Reset with the FIFO empty. A write to space 1 during the reset waits and lands in the freshly reset register.
    wait_line_in_the_middle();
    prst_n = 1'b0;
    ring_expect(SPACE_RING, RING_SCRATCH, 16'h19E7, "scratch during the pclk reset");
    readback_poll(held);
    if (held)
      fail("an entry is held for read-back during the pclk reset with the FIFO empty");
    fork
      begin
        int latency;
        bit answered;
        ring_access_waiting(1'b1, SPACE_VISION, VISION_CAMERA_MASK, 16'h000D, RING_WAIT_TIMEOUT, value, latency,
                            answered);
      end
      begin
        repeat (PCLK_RESET_CYCLES) @(posedge pclk);
        release_pclk_with_line();
      end
    join
    ring_expect(SPACE_VISION, VISION_CAMERA_MASK, 16'h000D, "camera mask written during the pclk reset");
    for (int address = VISION_LANE_DROPS; address <= VISION_MEASUREMENTS; address++)
      ring_expect(SPACE_VISION, 8'(address), 16'h0000, "vision counter after the pclk reset");

    // The first line after the release opened frame 0 of camera 0, so a capture there sees that frame's pixels.
    fields = prediction_fields(0, 0, 0, 6, 10, 0);
    host_command(CE_KIND_CAPTURE, 104, fields);
    wait (pixel_row > 6);
    capture_expected(104, fields, entry);
    readback_wanted.push_back(entry);
    readback_collect(1, 2, 100);

    // Reset with both capture engines inside their windows of camera 0's next frame. Neither capture returns, and a
    // capture on each engine after the release sees only the pixels of the frame that it names.
    host_command(CE_KIND_CAPTURE, 105, prediction_fields(0, 1, 0, 4, 20, 0));
    host_command(CE_KIND_CAPTURE, 106, prediction_fields(0, 1, 0, 5, 50, 0));
    wait (camera_frame[0] == 2'd1 && pixel_row == 8);
    wait_line_in_the_middle();
    prst_n = 1'b0;
    repeat (PCLK_RESET_CYCLES) @(posedge pclk);
    release_pclk_with_line();
    for (int slot = 107; slot < 109; slot++) begin
      fields = prediction_fields(0, 1, 0, slot - 103, 30 * (slot - 106), 0);
      host_command(CE_KIND_CAPTURE, slot, fields);
      batch.push_back(fields);
    end
    wait (camera_frame[0] == 2'd1 && pixel_row == 12);
    foreach (batch[index]) begin
      capture_expected(107 + index, batch[index][35:0], entry);
      readback_wanted.push_back(entry);
    end
    batch.delete();
    readback_collect(2, 2, 100);
    ring_expect(SPACE_VISION, VISION_CAPTURES, 16'h0002, "capture completes after a reset inside two windows");

    // Fill the read-back buffer, the FIFO and both capture engines by reading nothing back.
    for (int slot = 110; slot < 122; slot++) begin
      fields = prediction_fields(slot % CAMERAS, 1, 1, 0, 4 * slot, slot - 110);
      host_command(CE_KIND_CAPTURE, slot, fields);
      batch.push_back(capture_entry(slot, fields, '0, '0, '0, '0));
    end
    captures = '0;
    for (int step = 0; step < 20; step++) begin
      previous = captures;
      #(2000.0);
      ring_read(SPACE_VISION, VISION_CAPTURES, captures);
      if (captures === previous)
        break;
    end
    if (captures < 16'd3 || captures >= 16'd13)
      fail($sformatf("%0d of 12 capture completes sent before the FIFO filled, so it was not full",
                     int'(captures) - 1));
    readback_poll(held);
    if (!held)
      fail("no entry held for read-back with the FIFO full");

    // Reset with the FIFO full. The IMU and pose ports keep working, and a space 1 read waits for the release.
    wait_line_in_the_middle();
    prst_n = 1'b0;
    accepted_before = imu_accepted;
    poses_before = poses_taken;
    imu_queue(1);
    readback_poll(held);
    if (!held)
      fail("no entry held for read-back during the pclk reset with the FIFO full");
    fork
      begin
        int latency;
        bit answered;
        ring_access_waiting(1'b0, SPACE_VISION, VISION_CAPTURES, 16'h0000, RING_WAIT_TIMEOUT, value, latency,
                            answered);
        if (value !== 16'h0000)
          fail($sformatf("capture-complete count %h read across the pclk reset, expected 0", value));
      end
      begin
        wait_poses_answered(IMU_PROGRAM_CYCLES);
        if (imu_accepted == accepted_before || poses_taken == poses_before)
          fail("no IMU word taken or no pose sent while prst_n was low");
        release_pclk_with_line();
      end
    join

    // Only the entry that the filter held comes back. The FIFO's entries were lost with the reset.
    foreach (batch[index])
      readback_wanted.push_back(batch[index]);
    readback_collect(1, 0, 100);
    readback_wanted.delete();
    readback_collect(0, 4, 100);

    // New captures after the release pass exactly once.
    for (int slot = 122; slot < 124; slot++) begin
      fields = prediction_fields(slot % CAMERAS, 2, 0, 0, 4 * slot, 0);
      host_command(CE_KIND_CAPTURE, slot, fields);
      readback_wanted.push_back(capture_entry(slot, fields, '0, '0, '0, '0));
    end
    readback_collect(2, 3, 100);
    ring_expect(SPACE_VISION, VISION_CAPTURES, 16'h0002, "capture completes since the second pclk reset");
    ring_expect(SPACE_RING, RING_SCRATCH, 16'h19E7, "scratch after the pclk resets");
    ring_expect(SPACE_FILTER, FILTER_HOST_MODE, 16'h0001, "host mode after the pclk resets");

    // A capture complete that the filter did not request: the host queues a capture of view slot 9 into camera 0's
    // next frame and clears host mode before the window's rows come. The filter counts the complete (space 2, 0x0A)
    // and ignores it: nothing is held for read-back, and no count of stale or discarded measurements moves.
    wait (pixel_row >= 2 && pixel_row < 8);
    frame = camera_frame[0] + 2'd1;
    ring_read(SPACE_VISION, VISION_CAPTURES, captures);
    ring_read(SPACE_FILTER, FILTER_STALE, stale);
    ring_read(SPACE_FILTER, FILTER_DISCARDED, discarded);
    ring_expect(SPACE_FILTER, FILTER_UNREQUESTED, 16'h0000, "unrequested capture completes before the capture");
    host_command(CE_KIND_CAPTURE, 9, prediction_fields(0, frame, 0, 4, 20, 0));
    ring_write(SPACE_FILTER, FILTER_HOST_MODE, 16'h0000);
    ring_expect(SPACE_FILTER, FILTER_HOST_MODE, 16'h0000, "host mode cleared with the capture of slot 9 queued");
    wait (camera_frame[0] == frame && pixel_row > 12);
    for (int poll = 0; poll < HOST_COMMAND_POLLS; poll++) begin
      ring_read(SPACE_VISION, VISION_CAPTURES, value);
      if (value !== captures)
        break;
    end
    if (value !== captures + 16'd1)
      fail($sformatf("capture-complete count %h after the capture of slot 9, expected %h", value, captures + 16'd1));
    for (int poll = 0; poll < HOST_COMMAND_POLLS; poll++) begin
      ring_read(SPACE_FILTER, FILTER_UNREQUESTED, value);
      if (value !== 16'h0000)
        break;
    end
    if (value !== 16'h0001)
      fail($sformatf("space 2 register 0a reads %h after one unrequested capture complete, expected 0001", value));
    readback_poll(held);
    if (held)
      fail("the unrequested capture complete of slot 9 is held for read-back outside host mode");
    ring_expect(SPACE_FILTER, FILTER_STALE, stale, "stale count after the unrequested capture complete");
    ring_expect(SPACE_FILTER, FILTER_DISCARDED, discarded, "discard count after the unrequested capture complete");
  endtask

  // rclk reset alone with a request outstanding
  task automatic run_reset_rclk();
    logic [15:0] value;
    logic [15:0] header;
    logic [31:0] packet;
    int latency;
    bit answered;
    sclk_running = 1'b1;
    reset_all();
    pixels_on = 1'b1;
    ring_write(SPACE_VISION, VISION_CAMERA_MASK, 16'h0003);
    ring_write(SPACE_RING, RING_SCRATCH, 16'hBEEF);

    // A packet for another node is cut as it leaves, so ring_out_valid must fall with the pin.
    ring_clear();
    ring_send(ring_request(4'd3, 1'b1, SPACE_RING, RING_SCRATCH), 16'h7171);
    #(2.0);
    if (ring_out_valid !== 1'b1)
      fail("the forwarded header is not at ring_out two cycles after it came in");
    rrst_n = 1'b0;
    repeat (30) @(posedge rclk);
    release_rclk_reset();
    repeat (4) @(posedge rclk);
    ring_clear();
    ring_expect(SPACE_RING, RING_SCRATCH, 16'h0000, "scratch after the first rclk reset");
    ring_write(SPACE_RING, RING_SCRATCH, 16'hBEEF);

    // A write to the vision space is on its way when the pin falls: it lands at most once.
    ring_clear();
    ring_send(ring_request(4'd0, 1'b1, SPACE_VISION, VISION_CAMERA_MASK), 16'h000C);
    repeat (2) @(posedge rclk);
    #(3.0);
    rrst_n = 1'b0;
    imu_queue(1);
    repeat (30) @(posedge rclk);
    ring_clear();
    if (imu_accepted == 0)
      fail("no IMU word was taken during the rclk reset");

    // A stray word at the second edge after the release is ignored, and a request at the third is answered.
    rclk_drive_point();
    rrst_n = 1'b1;
    rclk_drive_point();
    ring_in_valid = 1'b1;
    ring_in_data = ring_request(4'd0, 1'b1, SPACE_RING, RING_SCRATCH);
    rclk_drive_point();
    header = ring_request(4'd0, 1'b0, SPACE_VISION, VISION_CAMERA_MASK);
    ring_in_data = header;
    rclk_drive_point();
    ring_in_data = 16'h0000;
    ring_data_edge = rclk_edges + 1;
    rclk_drive_point();
    ring_in_valid = 1'b0;
    ring_wait_packet(RING_TIMEOUT, packet, latency, answered);
    if (!answered)
      fail("the ring request at the first edge after the rclk reset was not answered");
    else if (packet[31:16] !== (header | RESPONSE_FLAG) || (packet[15:0] !== 16'h0003 && packet[15:0] !== 16'h000C))
      fail($sformatf("the ring request at the first edge after the rclk reset returned %h", packet));

    // The master repeats the write whose response was lost.
    ring_write(SPACE_VISION, VISION_CAMERA_MASK, 16'h000C);
    ring_expect(SPACE_VISION, VISION_CAMERA_MASK, 16'h000C, "camera mask after the rclk reset");
    ring_expect(SPACE_RING, RING_SCRATCH, 16'h0000, "scratch after the rclk reset");
    ring_expect(SPACE_RING, RING_IDENTITY, IDENTITY_VALUE, "identity after the rclk reset");
    wait_poses_answered(IMU_PROGRAM_CYCLES);
  endtask

  task automatic finish_run();
    int total;
    total = errors + imu_gate_errors + pose_gate_errors + ring_gate_errors + pose_hold_errors;
    $display("%0t run %0s ends: %0d poses, %0d IMU words, %0d ring packets, %0d errors", $realtime, test_name,
             poses_taken, imu_accepted, ring_packets_seen, total);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  endtask

  // watchdog
  initial begin
    while ($realtime < watchdog_ns)
      #1000;
    fail($sformatf("watchdog: run %0s did not finish within %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    verbose = $test$plusargs("verbose");
    $display("run %0s, pclk period %0.3f ns", test_name, pclk_period);
    case (test_name)
      "workload": run_workload();
      "reset_pclk": run_reset_pclk();
      "reset_fclk": run_reset_fclk();
      // masked_crowd, the camera mask's longest scenario, follows the shortest run: the bench is held to twelve
      // runs, and the gate-level runs to a time limit each
      "reset_rclk": begin
        run_reset_rclk();
        sclk_stop();
        case_run("masked_crowd");
      end
      "stalls": run_stalls();
      "ring": begin
        run_ring();
        run_idle_state();
      end
      "zero_a_capture": begin
        run_zero_a_capture();
        run_zero_a_skips(1'b0);
        run_zero_a_skips(1'b1);
      end
      "late_prediction": begin
        run_model_case(test_name);
        run_camera_mask();
      end
      "lane_overflow": begin
        run_model_case(test_name);
        case_run("window_columns");
      end
      "dense_band", "retire_queued", "tracking": run_model_case(test_name);
      default: fail($sformatf("unknown run %0s", test_name));
    endcase
    finish_run();
  end

endmodule

