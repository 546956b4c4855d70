// State store: two 128 x 64 banks, even word addresses in bank 0, with registered read data
module state_store (
  input  logic        clk,
  input  logic [1:0]  ce,
  input  logic [1:0]  we,
  input  logic [6:0]  row [2],
  input  logic [63:0] wdata,
  output logic [63:0] rdata [2]
);

  logic [63:0] macro_data [2];
  logic [1:0]  read_done;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    sram_128x64 u_bank (
      .clk(clk),
      .ce(ce[b]),
      .we(we[b]),
      .addr(row[b]),
      .wdata(wdata),
      .rdata(macro_data[b])
    );

    always_ff @(posedge clk) begin
      read_done[b] <= ce[b] && !we[b];
    end

    // macro output is held in a register, since it is valid for one cycle only
    always_ff @(posedge clk) begin
      if (read_done[b]) begin
        rdata[b] <= macro_data[b];
      end
    end
  end

endmodule
