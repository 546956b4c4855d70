// Lobelia-VIO top level
//
// The vision core runs on pclk and the filter core on fclk, each behind its own
// on-chip clock controller, and the register ring runs on rclk. Measurements
// cross to the filter and commands back to the vision core through Gray-pointer
// FIFOs, and register requests reach both cores through handshake bridges.
module lobelia_vio
  import lobelia_pkg::*;
(
  input  logic pclk,
  input  logic prst_n,
  input  logic fclk,
  input  logic frst_n,
  input  logic rclk,
  input  logic rrst_n,
  input  logic sclk,

  input  logic pix_valid,
  input  logic [PIX_W-1:0] pix_data,
  input  logic [1:0] pix_cam,
  input  logic pix_sol,
  input  logic pix_eol,
  input  logic pix_sof,
  input  logic pix_eof,
  input  logic pix_ts,

  input  logic imu_valid,
  input  logic [127:0] imu_data,
  output logic imu_ready,

  output logic pose_valid,
  output logic [255:0] pose_data,
  input  logic pose_ready,

  input  logic ring_in_valid,
  input  logic [REG_DATA_W-1:0] ring_in_data,
  output logic ring_out_valid,
  output logic [REG_DATA_W-1:0] ring_out_data,

  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic test_mode,
  input  logic [1:0] test_domain
);

  logic pclk_tree;
  logic fclk_tree;
  logic rclk_tree;
  logic pclk_rst_n;
  logic fclk_rst_n;
  logic rclk_rst_n;
  logic vision_running;
  logic filter_running;
  logic vision_in_reset;
  logic filter_in_reset;

  logic meas_write_valid;
  logic [MEAS_W-1:0] meas_write_data;
  logic meas_write_ready;
  logic meas_read_valid;
  logic [MEAS_W-1:0] meas_read_data;
  logic meas_read_ready;

  logic cmd_write_valid;
  logic [CMD_W-1:0] cmd_write_data;
  logic cmd_write_ready;
  logic cmd_read_valid;
  logic [CMD_W-1:0] cmd_read_data;
  logic cmd_read_ready;

  logic vision_start;
  logic vision_write;
  logic [REG_ADDR_W-1:0] vision_addr;
  logic [REG_DATA_W-1:0] vision_wdata;
  logic vision_ready;
  logic vision_done;
  logic [REG_DATA_W-1:0] vision_rdata;
  logic vision_reg_valid;
  logic vision_reg_write;
  logic [REG_ADDR_W-1:0] vision_reg_addr;
  logic [REG_DATA_W-1:0] vision_reg_wdata;
  logic [REG_DATA_W-1:0] vision_reg_rdata;

  logic filter_start;
  logic filter_write;
  logic [REG_ADDR_W-1:0] filter_addr;
  logic [REG_DATA_W-1:0] filter_wdata;
  logic filter_ready;
  logic filter_done;
  logic [REG_DATA_W-1:0] filter_rdata;
  logic filter_reg_valid;
  logic filter_reg_write;
  logic [REG_ADDR_W-1:0] filter_reg_addr;
  logic [REG_DATA_W-1:0] filter_reg_wdata;
  logic [REG_DATA_W-1:0] filter_reg_rdata;

  logic core_imu_ready;
  logic core_pose_valid;
  logic node_out_valid;
  logic [15:0] scan_chain_end;

  // clock controllers
  occ #(.DOMAIN(DOMAIN_PCLK)) u_pclk_occ (
    .functional_clk(pclk),
    .sclk(sclk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .test_domain(test_domain),
    .clk_out(pclk_tree)
  );

  occ #(.DOMAIN(DOMAIN_FCLK)) u_fclk_occ (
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

  // reset synchronizers
  reset_sync #(.STAGES(3)) u_pclk_reset (
    .clk(pclk_tree),
    .arst_n(prst_n),
    .test_mode(test_mode),
    .rst_n_out(pclk_rst_n)
  );

  reset_sync #(.STAGES(3)) u_fclk_reset (
    .clk(fclk_tree),
    .arst_n(frst_n),
    .test_mode(test_mode),
    .rst_n_out(fclk_rst_n)
  );

  reset_sync #(.STAGES(2)) u_rclk_reset (
    .clk(rclk_tree),
    .arst_n(rrst_n),
    .test_mode(test_mode),
    .rst_n_out(rclk_rst_n)
  );

  // each core learns of the other's reset
  sync_bit #(.STAGES(3)) u_sync_vision_running (
    .clk(fclk_tree),
    .rst_n(fclk_rst_n),
    .d(pclk_rst_n),
    .q(vision_running)
  );

  sync_bit #(.STAGES(3)) u_sync_filter_running (
    .clk(pclk_tree),
    .rst_n(pclk_rst_n),
    .d(fclk_rst_n),
    .q(filter_running)
  );

  assign vision_in_reset = ~vision_running;
  assign filter_in_reset = ~filter_running;

  // vision core
  vision_core u_vision (
    .clk(pclk_tree),
    .rst_n(pclk_rst_n),
    .scan_en(scan_en),
    .pix_valid(pix_valid),
    .pix_data(pix_data),
    .pix_cam(pix_cam),
    .pix_sol(pix_sol),
    .pix_eol(pix_eol),
    .pix_sof(pix_sof),
    .pix_eof(pix_eof),
    .pix_ts(pix_ts),
    .cmd_valid(cmd_read_valid),
    .cmd_data(cmd_read_data),
    .cmd_ready(cmd_read_ready),
    .meas_valid(meas_write_valid),
    .meas_data(meas_write_data),
    .meas_ready(meas_write_ready),
    .filter_in_reset(filter_in_reset),
    .reg_valid(vision_reg_valid),
    .reg_write(vision_reg_write),
    .reg_addr(vision_reg_addr),
    .reg_wdata(vision_reg_wdata),
    .reg_rdata(vision_reg_rdata)
  );

  // filter core
  filter_core u_filter (
    .clk(fclk_tree),
    .rst_n(fclk_rst_n),
    .scan_en(scan_en),
    .imu_valid(imu_valid),
    .imu_data(imu_data),
    .imu_ready(core_imu_ready),
    .pose_valid(core_pose_valid),
    .pose_data(pose_data),
    .pose_ready(pose_ready),
    .meas_valid(meas_read_valid),
    .meas_data(meas_read_data),
    .meas_ready(meas_read_ready),
    .cmd_valid(cmd_write_valid),
    .cmd_data(cmd_write_data),
    .cmd_ready(cmd_write_ready),
    .vision_in_reset(vision_in_reset),
    .reg_valid(filter_reg_valid),
    .reg_write(filter_reg_write),
    .reg_addr(filter_reg_addr),
    .reg_wdata(filter_reg_wdata),
    .reg_rdata(filter_reg_rdata)
  );

  // The port handshakes fall with the reset pin, one clock ahead of the cores.
  assign imu_ready = core_imu_ready & fclk_rst_n;
  assign pose_valid = core_pose_valid & fclk_rst_n;

  // measurement and command FIFOs
  async_fifo #(.WIDTH(MEAS_W), .DEPTH(8)) u_measurement_fifo (
    .write_clk(pclk_tree),
    .write_rst_n(pclk_rst_n),
    .write_valid(meas_write_valid),
    .write_data(meas_write_data),
    .write_ready(meas_write_ready),
    .read_clk(fclk_tree),
    .read_rst_n(fclk_rst_n),
    .read_valid(meas_read_valid),
    .read_data(meas_read_data),
    .read_ready(meas_read_ready)
  );

  async_fifo #(.WIDTH(CMD_W), .DEPTH(8)) u_command_fifo (
    .write_clk(fclk_tree),
    .write_rst_n(fclk_rst_n),
    .write_valid(cmd_write_valid),
    .write_data(cmd_write_data),
    .write_ready(cmd_write_ready),
    .read_clk(pclk_tree),
    .read_rst_n(pclk_rst_n),
    .read_valid(cmd_read_valid),
    .read_data(cmd_read_data),
    .read_ready(cmd_read_ready)
  );

  // register ring and bridges
  ring_node u_ring_node (
    .clk(rclk_tree),
    .rst_n(rclk_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(node_out_valid),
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

  assign ring_out_valid = node_out_valid & rclk_rst_n;

  reg_bridge u_vision_bridge (
    .source_clk(rclk_tree),
    .source_rst_n(rclk_rst_n),
    .source_start(vision_start),
    .source_write(vision_write),
    .source_addr(vision_addr),
    .source_wdata(vision_wdata),
    .source_ready(vision_ready),
    .source_done(vision_done),
    .source_rdata(vision_rdata),
    .dest_clk(pclk_tree),
    .dest_rst_n(pclk_rst_n),
    .reg_valid(vision_reg_valid),
    .reg_write(vision_reg_write),
    .reg_addr(vision_reg_addr),
    .reg_wdata(vision_reg_wdata),
    .reg_rdata(vision_reg_rdata)
  );

  reg_bridge u_filter_bridge (
    .source_clk(rclk_tree),
    .source_rst_n(rclk_rst_n),
    .source_start(filter_start),
    .source_write(filter_write),
    .source_addr(filter_addr),
    .source_wdata(filter_wdata),
    .source_ready(filter_ready),
    .source_done(filter_done),
    .source_rdata(filter_rdata),
    .dest_clk(fclk_tree),
    .dest_rst_n(fclk_rst_n),
    .reg_valid(filter_reg_valid),
    .reg_write(filter_reg_write),
    .reg_addr(filter_reg_addr),
    .reg_wdata(filter_reg_wdata),
    .reg_rdata(filter_reg_rdata)
  );

  // Scan outputs are held low outside test mode. Chain ends are stitched onto
  // these gates after placement, so until then they are tied low.
  assign scan_chain_end = '0;

  for (genvar chain = 0; chain < 16; chain++) begin : g_scan_out
    AND2x2_ASAP7_75t_L u_scan_out_gate (
      .Y(scan_out[chain]),
      .A(scan_chain_end[chain]),
      .B(test_mode)
    );
  end

endmodule
