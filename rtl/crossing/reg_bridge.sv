// Register request bridge from the ring clock into one destination domain
//
// A request raises a four-phase handshake with address, write flag and data held
// in ring-clock flops until it ends. The destination copies them into its own
// flops on the synchronized rising request and makes one reg_valid pulse in the
// next cycle, captures the read data in the cycle after that and then
// acknowledges. It drops the acknowledge when the request falls, so a ring
// reset, which clears the request, ends the handshake cleanly.
module reg_bridge #(
  parameter int ADDR_W = 8,
  parameter int DATA_W = 16,
  parameter int DEST_STAGES = 3,
  parameter int SOURCE_STAGES = 2
) (
  input  logic source_clk,
  input  logic source_rst_n,
  input  logic source_start,
  input  logic source_write,
  input  logic [ADDR_W-1:0] source_addr,
  input  logic [DATA_W-1:0] source_wdata,
  output logic source_ready,
  output logic source_done,
  output logic [DATA_W-1:0] source_rdata,

  input  logic dest_clk,
  input  logic dest_rst_n,
  output logic reg_valid,
  output logic reg_write,
  output logic [ADDR_W-1:0] reg_addr,
  output logic [DATA_W-1:0] reg_wdata,
  input  logic [DATA_W-1:0] reg_rdata
);

  logic request;
  logic acknowledge;
  logic source_acknowledge;
  logic [ADDR_W-1:0] held_addr;
  logic [DATA_W-1:0] held_wdata;
  logic held_write;

  logic dest_request;
  logic dest_request_seen;
  logic dest_load;
  logic [ADDR_W-1:0] dest_addr;
  logic [DATA_W-1:0] dest_wdata;
  logic dest_write;
  logic capture;
  logic [DATA_W-1:0] dest_rdata;

  // source side
  sync_bit #(.STAGES(SOURCE_STAGES), .RESET_VALUE(1'b1)) u_sync_acknowledge (
    .clk(source_clk),
    .rst_n(source_rst_n),
    .d(acknowledge),
    .q(source_acknowledge)
  );

  // A new request waits for the acknowledge of the last one to fall.
  assign source_ready = ~request & ~source_acknowledge;

  always_ff @(posedge source_clk) begin
    if (!source_rst_n) begin
      request <= 1'b0;
    end else if (source_start && source_ready) begin
      request <= 1'b1;
    end else if (source_acknowledge) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge source_clk) begin
    if (source_start && source_ready) begin
      held_addr <= source_addr;
      held_wdata <= source_wdata;
      held_write <= source_write;
    end
  end

  always_ff @(posedge source_clk) begin
    if (!source_rst_n) begin
      source_done <= 1'b0;
    end else begin
      source_done <= request & source_acknowledge;
    end
  end

  always_ff @(posedge source_clk) begin
    if (request && source_acknowledge) begin
      source_rdata <= dest_rdata;
    end
  end

  // destination side
  sync_bit #(.STAGES(DEST_STAGES)) u_sync_request (
    .clk(dest_clk),
    .rst_n(dest_rst_n),
    .d(request),
    .q(dest_request)
  );

  always_ff @(posedge dest_clk) begin
    if (!dest_rst_n) begin
      dest_request_seen <= 1'b0;
    end else begin
      dest_request_seen <= dest_request;
    end
  end

  // The held fields cross into these flops alone, so the destination's register
  // decode starts from its own clock.
  assign dest_load = dest_request & ~dest_request_seen;

  always_ff @(posedge dest_clk) begin
    if (dest_load) begin
      dest_addr <= held_addr;
      dest_wdata <= held_wdata;
      dest_write <= held_write;
    end
  end

  always_ff @(posedge dest_clk) begin
    if (!dest_rst_n) begin
      reg_valid <= 1'b0;
    end else begin
      reg_valid <= dest_load;
    end
  end

  assign reg_write = dest_write;
  assign reg_addr = dest_addr;
  assign reg_wdata = dest_wdata;

  always_ff @(posedge dest_clk) begin
    if (!dest_rst_n) begin
      capture <= 1'b0;
    end else begin
      capture <= reg_valid;
    end
  end

  always_ff @(posedge dest_clk) begin
    if (capture) begin
      dest_rdata <= reg_rdata;
    end
  end

  always_ff @(posedge dest_clk) begin
    if (!dest_rst_n) begin
      acknowledge <= 1'b0;
    end else if (!dest_request) begin
      acknowledge <= 1'b0;
    end else if (capture) begin
      acknowledge <= 1'b1;
    end
  end

endmodule
