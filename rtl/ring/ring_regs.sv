// Ring node registers (space 0)
module ring_regs (
  input  logic clk,
  input  logic rst_n,
  input  logic reg_valid,
  input  logic reg_write,
  input  logic [7:0] reg_addr,
  input  logic [15:0] reg_wdata,
  output logic [15:0] reg_rdata
);

  localparam logic [7:0] ADDR_IDENTITY = 8'h00;
  localparam logic [7:0] ADDR_SCRATCH = 8'h01;
  localparam logic [15:0] IDENTITY = 16'h4C56;

  logic [15:0] scratch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= '0;
    end else if (reg_valid && reg_write && reg_addr == ADDR_SCRATCH) begin
      scratch <= reg_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (reg_valid) begin
      case (reg_addr)
        ADDR_IDENTITY: reg_rdata <= IDENTITY;
        ADDR_SCRATCH: reg_rdata <= reg_write ? reg_wdata : scratch;
        default: reg_rdata <= '0;
      endcase
    end
  end

endmodule
