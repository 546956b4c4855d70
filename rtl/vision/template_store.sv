// Template store: four banks of one patch row per word, registered at each bank, then a bank select into the lanes
//
// Row k of slot s lives in bank s%4 at address (s/4)*8 + k. A bank does one access a cycle. The lane
// fetch, at most one a cycle, always wins its bank, and a capture engine's row write waits for a cycle
// in which its bank is not read. Read data is registered at the bank, and the select into the lanes
// takes the next cycle, so the 240 ps read never shares a cycle with the select.
module template_store
  import lobelia_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic fetch_valid,
  input  logic [6:0] fetch_slot,
  input  logic [2:0] fetch_row,
  input  logic [2:0] fetch_lane,
  input  logic [COL_W-1:0] fetch_start,
  input  logic [1:0] fetch_tag,

  input  logic [1:0] tw_valid,
  input  logic [6:0] tw_slot [2],
  input  logic [2:0] tw_row [2],
  input  logic [TROW_W-1:0] tw_data [2],
  output logic [1:0] tw_ready,

  output logic [LANES-1:0] load_valid,
  output logic [TROW_W-1:0] load_data,
  output logic [COL_W-1:0] load_start,
  output logic [6:0] load_slot,
  output logic [2:0] load_row,
  output logic [1:0] load_tag
);

  localparam int BANKS = 4;

  logic [BANKS-1:0] bank_read;
  logic [BANKS-1:0] bank_write [2];
  logic [BANKS-1:0] bank_ce;
  logic [BANKS-1:0] bank_we;
  logic [7:0] bank_addr [BANKS];
  logic [TROW_W-1:0] bank_wdata [BANKS];
  logic [TROW_W-1:0] bank_rdata [BANKS];
  logic [TROW_W-1:0] bank_out [BANKS];

  logic read_valid;
  logic [1:0] read_bank;
  logic [2:0] read_lane;
  logic [COL_W-1:0] read_start;
  logic [6:0] read_slot;
  logic [2:0] read_row;
  logic [1:0] read_tag;

  logic select_valid;
  logic [1:0] select_bank;
  logic [2:0] select_lane;

  // bank arbitration
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_read[b] = fetch_valid && (fetch_slot[1:0] == b);
      bank_write[0][b] = tw_valid[0] && (tw_slot[0][1:0] == b) && !bank_read[b];
      bank_write[1][b] = tw_valid[1] && (tw_slot[1][1:0] == b) && !bank_read[b] && !bank_write[0][b];
      bank_ce[b] = bank_read[b] || bank_write[0][b] || bank_write[1][b];
      bank_we[b] = bank_write[0][b] || bank_write[1][b];
      if (bank_read[b]) begin
        bank_addr[b] = {fetch_slot[6:2], fetch_row};
      end else if (bank_write[0][b]) begin
        bank_addr[b] = {tw_slot[0][6:2], tw_row[0]};
      end else begin
        bank_addr[b] = {tw_slot[1][6:2], tw_row[1]};
      end
      bank_wdata[b] = bank_write[0][b] ? tw_data[0] : tw_data[1];
    end
  end

  assign tw_ready[0] = |bank_write[0];
  assign tw_ready[1] = |bank_write[1];

  // banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    sram_256x128 u_intensity_gx (
      .clk(clk),
      .ce(bank_ce[b]),
      .we(bank_we[b]),
      .addr(bank_addr[b]),
      .wdata(bank_wdata[b][127:0]),
      .rdata(bank_rdata[b][127:0])
    );

    sram_256x64 u_gy (
      .clk(clk),
      .ce(bank_ce[b]),
      .we(bank_we[b]),
      .addr(bank_addr[b]),
      .wdata(bank_wdata[b][191:128]),
      .rdata(bank_rdata[b][191:128])
    );

    // loaded every cycle; only the bank read in the cycle before is ever selected
    always_ff @(posedge clk) begin
      bank_out[b] <= bank_rdata[b];
    end
  end

  // read in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      select_valid <= 1'b0;
    end else begin
      read_valid <= fetch_valid;
      select_valid <= read_valid;
    end
  end

  // bank select stage
  always_ff @(posedge clk) begin
    read_bank <= fetch_slot[1:0];
    read_lane <= fetch_lane;
    read_start <= fetch_start;
    read_slot <= fetch_slot;
    read_row <= fetch_row;
    read_tag <= fetch_tag;
    select_bank <= read_bank;
    select_lane <= read_lane;
    load_start <= read_start;
    load_slot <= read_slot;
    load_row <= read_row;
    load_tag <= read_tag;
  end

  assign load_data = bank_out[select_bank];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      load_valid[l] = select_valid && (select_lane == l);
    end
  end

endmodule
