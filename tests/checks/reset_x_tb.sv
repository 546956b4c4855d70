`timescale 1ps/1ps
// Four-state reset check: from an all-X start, no control output is unknown once the resets have acted
//
// Data inputs stay X for the whole run and the valid and ready inputs are held idle, so any X that reaches a control
// output comes from state that reset does not clear. After the first release each domain is reset alone once more.
module reset_x_tb;

  localparam int PCLK_HALF = 493;
  localparam int FCLK_HIGH = 556;
  localparam int FCLK_LOW = 555;
  localparam int SLOW_HALF = 5000;
  localparam time RESET_ACTED = 60ns;
  localparam time RUN_END = 3us;

  logic pclk = 1'b0;
  logic fclk = 1'b0;
  logic rclk = 1'b0;
  logic sclk = 1'b0;
  logic prst_n = 1'b0;
  logic frst_n = 1'b0;
  logic rrst_n = 1'b0;

  logic pix_valid = 1'b0;
  logic [9:0] pix_data = 'x;
  logic [1:0] pix_cam = 'x;
  logic pix_sol = 1'bx;
  logic pix_eol = 1'bx;
  logic pix_sof = 1'bx;
  logic pix_eof = 1'bx;
  logic pix_ts = 1'bx;
  logic imu_valid = 1'b0;
  logic [127:0] imu_data = 'x;
  logic pose_ready = 1'b1;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = 'x;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 'x;
  logic test_mode = 1'b0;
  logic [1:0] test_domain = 2'd3;

  logic imu_ready;
  logic pose_valid;
  logic [255:0] pose_data;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic [15:0] scan_out;

  lobelia_vio dut (
    .pclk(pclk),
    .prst_n(prst_n),
    .fclk(fclk),
    .frst_n(frst_n),
    .rclk(rclk),
    .rrst_n(rrst_n),
    .sclk(sclk),
    .pix_valid(pix_valid),
    .pix_data(pix_data),
    .pix_cam(pix_cam),
    .pix_sol(pix_sol),
    .pix_eol(pix_eol),
    .pix_sof(pix_sof),
    .pix_eof(pix_eof),
    .pix_ts(pix_ts),
    .imu_valid(imu_valid),
    .imu_data(imu_data),
    .imu_ready(imu_ready),
    .pose_valid(pose_valid),
    .pose_data(pose_data),
    .pose_ready(pose_ready),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .test_mode(test_mode),
    .test_domain(test_domain)
  );

  // clocks with random start phases
  int pclk_start;
  int fclk_start;

  initial begin
    pclk_start = $urandom_range(2 * PCLK_HALF - 1);
    fclk_start = $urandom_range(FCLK_HIGH + FCLK_LOW - 1);
  end

  initial begin
    #(pclk_start);
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  initial begin
    #(fclk_start);
    forever begin
      fclk = 1'b1;
      #(FCLK_HIGH);
      fclk = 1'b0;
      #(FCLK_LOW);
    end
  end

  always #(SLOW_HALF) rclk = ~rclk;

  // output checks on every clock edge once the resets have acted
  bit checking = 1'b0;
  int samples = 0;
  int misses = 0;

  task automatic miss(input string message);
    if (misses < 20) begin
      $display("MISS %0t ps: %s", $time, message);
    end
    misses++;
  endtask

  task automatic check_outputs();
    if (!checking) begin
      return;
    end
    samples++;
    if ($isunknown(imu_ready)) begin
      miss($sformatf("imu_ready is %b", imu_ready));
    end
    if ($isunknown(pose_valid)) begin
      miss($sformatf("pose_valid is %b", pose_valid));
    end
    if ($isunknown(ring_out_valid)) begin
      miss($sformatf("ring_out_valid is %b", ring_out_valid));
    end
    if ($isunknown(scan_out)) begin
      miss($sformatf("scan_out is %b", scan_out));
    end
    if (pose_valid === 1'b1 && $isunknown(pose_data)) begin
      miss("pose_data unknown while pose_valid is high");
    end
    if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) begin
      miss("ring_out_data unknown while ring_out_valid is high");
    end
  endtask

  always @(posedge pclk) check_outputs();
  always @(posedge fclk) check_outputs();
  always @(posedge rclk) check_outputs();
  always @(negedge rclk) check_outputs();

  // one domain's reset alone, asserted and released off its clock edges
  task automatic reset_alone(input int domain);
    #($urandom_range(20000, 5000));
    case (domain)
      0: prst_n = 1'b0;
      1: frst_n = 1'b0;
      default: rrst_n = 1'b0;
    endcase
    #($urandom_range(120000, 80000));
    case (domain)
      0: prst_n = 1'b1;
      1: frst_n = 1'b1;
      default: rrst_n = 1'b1;
    endcase
  endtask

  initial begin
    #(RESET_ACTED);
    checking = 1'b1;

    // release at random points, apart from each other
    fork
      begin
        #($urandom_range(90000, 40000));
        prst_n = 1'b1;
      end
      begin
        #($urandom_range(90000, 40000));
        frst_n = 1'b1;
      end
      begin
        #($urandom_range(90000, 40000));
        rrst_n = 1'b1;
      end
    join
    #(500ns);

    for (int domain = 0; domain < 3; domain++) begin
      reset_alone(domain);
      #(300ns);
    end
    #(RUN_END - $time);

    if (misses == 0 && samples > 0) begin
      $display("CHECK reset_x PASS %0d samples without an unknown control output", samples);
    end else begin
      $display("CHECK reset_x FAIL %0d of %0d samples with an unknown control output", misses, samples);
      $error("reset_x failed");
    end
    $finish;
  end

  initial begin
    #(RUN_END + 1us);
    $display("CHECK reset_x FAIL time-out");
    $error("reset_x time-out");
    $finish;
  end

endmodule
