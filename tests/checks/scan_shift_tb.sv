`timescale 1ps/1ps
// Scan shift through every chain of the block's netlist, in four states
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int SCLK_HALF = 5000;
  localparam int INPUT_DELAY = 2000;
  localparam int STROBE_AHEAD = 2000;
  localparam int QUIET_PERIODS = 4;
  localparam int RESET_PULSES = 4;
  localparam int MARGIN = 4;
  localparam int SHOWN_MISSES = 5;

  logic pclk = 1'b0;
  logic fclk = 1'b0;
  logic rclk = 1'b0;
  logic sclk = 1'b0;
  logic prst_n = 1'b0;
  logic frst_n = 1'b0;
  logic rrst_n = 1'b0;

  logic pix_valid = 1'bx;
  logic [9:0] pix_data = 'x;
  logic [1:0] pix_cam = 'x;
  logic pix_sol = 1'bx;
  logic pix_eol = 1'bx;
  logic pix_sof = 1'bx;
  logic pix_eof = 1'bx;
  logic pix_ts = 1'bx;
  logic imu_valid = 1'bx;
  logic [127:0] imu_data = 'x;
  logic pose_ready = 1'bx;
  logic ring_in_valid = 1'bx;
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

  // chain table
  int chain_length [CHAINS];
  bit chain_parity [CHAINS];
  bit chain_traced [CHAINS];
  int chains_in_table;
  int flops_off_chains;

  task automatic read_chain_table();
    string path;
    int file;
    int index;
    int length;
    int parity;
    int traced;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no chain table: give +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open chain table %s", path);
    end
    if ($fscanf(file, "%d %d", chains_in_table, flops_off_chains) != 2 || chains_in_table != CHAINS) begin
      $fatal(1, "chain table %s does not describe %0d chains", path, CHAINS);
    end
    for (int line = 0; line < CHAINS; line++) begin
      if ($fscanf(file, "%d %d %d %d", index, length, parity, traced) != 4 || index != line) begin
        $fatal(1, "chain table %s: bad line for chain %0d", path, line);
      end
      chain_length[line] = length;
      chain_parity[line] = parity[0];
      chain_traced[line] = traced[0];
    end
    $fclose(file);
  endtask

  // one sclk period, scan_in changed after the rise and scan_out strobed before the next
  task automatic shift_cycle(input logic [15:0] bits, output logic [15:0] seen);
    sclk = 1'b1;
    #(INPUT_DELAY);
    scan_in = bits;
    #(SCLK_HALF - INPUT_DELAY);
    sclk = 1'b0;
    #(SCLK_HALF - STROBE_AHEAD);
    seen = scan_out;
    #(STROBE_AHEAD);
  endtask

  logic [15:0] pattern [];
  int compared [CHAINS];
  int mismatches [CHAINS];

  initial begin
    int longest;
    int shortest;
    int cycles;
    int total_compared;
    int total_mismatches;
    int broken;
    logic [15:0] seen;
    logic expected;
    bit passed;

    read_chain_table();
    longest = 0;
    shortest = chain_length[0];
    foreach (chain_length[chain]) begin
      longest = chain_length[chain] > longest ? chain_length[chain] : longest;
      shortest = chain_length[chain] < shortest ? chain_length[chain] : shortest;
    end
    cycles = 2 * (longest + MARGIN);
    pattern = new[cycles];
    foreach (pattern[cycle]) begin
      pattern[cycle] = 16'($urandom);
    end

    // shift mode, no capture domain, resets asserted
    // pclk, fclk and rclk stay low, so every tree runs on sclk through its controller's mux alone.
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(2 * SCLK_HALF * QUIET_PERIODS);

    // reset under test control
    repeat (RESET_PULSES) begin
      shift_cycle(16'hxxxx, seen);
    end
    prst_n = 1'b1;
    frst_n = 1'b1;
    rrst_n = 1'b1;

    // pattern in, response out
    // Once a chain is flushed, each bit at its output is the bit shifted in as many cycles earlier as the chain has
    // flops, inverted when the chain inverts. An unknown bit counts as a mismatch.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      shift_cycle(pattern[cycle], seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < chain_length[chain]) begin
          continue;
        end
        expected = pattern[cycle - chain_length[chain]][chain] ^ chain_parity[chain];
        compared[chain]++;
        if (seen[chain] !== expected) begin
          if (mismatches[chain] < SHOWN_MISSES) begin
            $display("MISS chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, seen[chain], expected);
          end
          mismatches[chain]++;
        end
      end
    end

    // per-chain results
    total_compared = 0;
    total_mismatches = 0;
    broken = 0;
    foreach (chain_length[chain]) begin
      $display("chain %0d: %0d flops, parity %0d, %s, %0d mismatches in %0d bits", chain, chain_length[chain],
               chain_parity[chain], chain_traced[chain] ? "traced from its scan_in" : "NOT traced from its scan_in",
               mismatches[chain], compared[chain]);
      total_compared += compared[chain];
      total_mismatches += mismatches[chain];
      broken += chain_traced[chain] ? 0 : 1;
    end
    if (flops_off_chains != 0) begin
      $display("scan flops on no chain: %0d", flops_off_chains);
    end

    passed = total_mismatches == 0 && broken == 0 && flops_off_chains == 0 && longest - shortest <= 1;
    $display("CHECK scan_sim %s %0d chains of %0d to %0d flops, %0d mismatches in %0d bits, %0d untraced, %0d flops off",
             passed ? "PASS" : "FAIL", CHAINS, shortest, longest, total_mismatches, total_compared, broken,
             flops_off_chains);
    if (!passed) begin
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
