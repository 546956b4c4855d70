// Covariance store: eight 256 x 64 banks interleaved by word address, one read and one write a cycle
module cov_store (
  input  logic        clk,
  input  logic        read,
  input  logic [10:0] read_address,
  input  logic        write,
  input  logic [10:0] write_address,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] macro_data [8];
  logic        read_done;
  logic [2:0]  read_bank;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic       bank_read;
    logic       bank_write;
    logic [7:0] bank_row;

    assign bank_read = read && read_address[2:0] == 3'(b);
    assign bank_write = write && write_address[2:0] == 3'(b);
    assign bank_row = bank_write ? write_address[10:3] : read_address[10:3];

    sram_256x64 u_bank (
      .clk(clk),
      .ce(bank_read || bank_write),
      .we(bank_write),
      .addr(bank_row),
      .wdata(wdata),
      .rdata(macro_data[b])
    );
  end

  always_ff @(posedge clk) begin
    read_done <= read;
    read_bank <= read_address[2:0];
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      rdata <= macro_data[read_bank];
    end
  end

endmodule
