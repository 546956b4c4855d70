// On-chip clock controller for one fast domain
//
// In functional mode the pulse gate is open and the mux passes the functional
// clock. In test mode the mux passes sclk while scan_en is high. After scan_en
// falls, the fall is synchronized into the functional clock, the mux turns to the
// closed pulse gate, and after at least 16 more cycles the gate opens for exactly
// two pulses if test_domain names this domain.
module occ #(
  parameter logic [1:0] DOMAIN = 2'd0,
  parameter int WAIT_CYCLES = 16
) (
  input  logic functional_clk,
  input  logic sclk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [1:0] test_domain,
  output logic clk_out
);

  localparam int COUNT_W = $clog2(WAIT_CYCLES + 3);
  localparam logic [COUNT_W-1:0] FIRST_PULSE = COUNT_W'(WAIT_CYCLES);
  localparam logic [COUNT_W-1:0] LAST_COUNT = COUNT_W'(WAIT_CYCLES + 2);

  logic scan_en_synced;
  logic [COUNT_W-1:0] wait_count;
  logic pulse_window;
  logic pulse;
  logic gate_enable;
  logic gated_clk;
  logic select_sclk;

  // scan_en into the functional clock
  sync_bit #(.STAGES(3), .RESET_VALUE(1'b1)) u_sync_scan_en (
    .clk(functional_clk),
    .rst_n(test_mode),
    .d(scan_en),
    .q(scan_en_synced)
  );

  // capture wait and pulse window
  always_ff @(posedge functional_clk) begin
    if (!test_mode || scan_en_synced) begin
      wait_count <= '0;
    end else if (wait_count != LAST_COUNT) begin
      wait_count <= wait_count + 1'b1;
    end
  end

  assign pulse_window = (wait_count == FIRST_PULSE) | (wait_count == FIRST_PULSE + 1'b1);

  always_ff @(posedge functional_clk) begin
    if (!test_mode || scan_en_synced) begin
      pulse <= 1'b0;
    end else begin
      pulse <= pulse_window & (test_domain == DOMAIN);
    end
  end

  // pulse gate ahead of the mux
  assign gate_enable = ~test_mode | pulse;

  // The pulse gate's test enable is tied low because it would open the gate
  // for the whole of shift, while the mux must only switch with both inputs low.
  clock_gate u_pulse_gate (
    .clk(functional_clk),
    .enable(gate_enable),
    .test_enable(1'b0),
    .gclk(gated_clk)
  );

  // The rise of scan_en selects sclk at once and the fall waits for the
  // synchronizer. The gate is closed and sclk is held low around both edges.
  assign select_sclk = test_mode & (scan_en | scan_en_synced);

  clock_mux u_clock_mux (
    .clk_a(gated_clk),
    .clk_b(sclk),
    .select_b(select_sclk),
    .clk_out(clk_out)
  );

endmodule
