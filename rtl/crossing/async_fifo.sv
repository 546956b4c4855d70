// Dual-clock FIFO with Gray pointers and a reset handshake between its ends
//
// Entries sit in flops written on the write clock, and the reader moves an entry
// into its head register once the synchronized write pointer shows it, so the
// crossing ends on that register. A reset of either end holds that
// end's pointer until the live end has frozen (reader empty, writer full) and
// cleared its own pointer, and only then clears it. The frozen end keeps its copy
// of the peer pointer at zero, so the jump never reaches its compare.
module async_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 8,
  parameter int SYNC_STAGES = 3
) (
  input  logic write_clk,
  input  logic write_rst_n,
  input  logic write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic write_ready,

  input  logic read_clk,
  input  logic read_rst_n,
  output logic read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic read_ready
);

  localparam int ADDR_W = $clog2(DEPTH);
  localparam int PTR_W = ADDR_W + 1;

  logic [WIDTH-1:0] storage [DEPTH];

  logic write_request;
  logic write_acknowledge;
  logic write_clear;
  logic write_blocked;
  logic write_peer_request;
  logic write_peer_acknowledge;
  logic [PTR_W-1:0] write_binary;
  logic [PTR_W-1:0] write_binary_next;
  logic [PTR_W-1:0] write_gray;
  logic [PTR_W-1:0] write_read_gray;
  logic write_sync_rst_n;
  logic write_full;
  logic push;

  logic read_request;
  logic read_acknowledge;
  logic read_clear;
  logic read_blocked;
  logic read_peer_request;
  logic read_peer_acknowledge;
  logic [PTR_W-1:0] read_binary;
  logic [PTR_W-1:0] read_binary_next;
  logic [PTR_W-1:0] read_gray;
  logic [PTR_W-1:0] read_write_gray;
  logic read_sync_rst_n;
  logic read_empty;
  logic pop;
  logic fetch;
  logic head_valid;
  logic [WIDTH-1:0] head_data;

  // handshake bits between the ends
  sync_bit #(.STAGES(SYNC_STAGES)) u_sync_read_request (
    .clk(write_clk),
    .rst_n(1'b1),
    .d(read_request),
    .q(write_peer_request)
  );

  sync_bit #(.STAGES(SYNC_STAGES)) u_sync_read_acknowledge (
    .clk(write_clk),
    .rst_n(1'b1),
    .d(read_acknowledge),
    .q(write_peer_acknowledge)
  );

  sync_bit #(.STAGES(SYNC_STAGES)) u_sync_write_request (
    .clk(read_clk),
    .rst_n(1'b1),
    .d(write_request),
    .q(read_peer_request)
  );

  sync_bit #(.STAGES(SYNC_STAGES)) u_sync_write_acknowledge (
    .clk(read_clk),
    .rst_n(1'b1),
    .d(write_acknowledge),
    .q(read_peer_acknowledge)
  );

  // write end
  fifo_reset_control u_write_control (
    .clk(write_clk),
    .rst_n(write_rst_n),
    .peer_request(write_peer_request),
    .peer_acknowledge(write_peer_acknowledge),
    .request(write_request),
    .acknowledge(write_acknowledge),
    .clear_pointer(write_clear),
    .blocked(write_blocked)
  );

  assign write_sync_rst_n = write_rst_n & ~write_peer_request;

  for (genvar bit_index = 0; bit_index < PTR_W; bit_index++) begin : g_read_pointer_sync
    sync_bit #(.STAGES(SYNC_STAGES)) u_sync (
      .clk(write_clk),
      .rst_n(write_sync_rst_n),
      .d(read_gray[bit_index]),
      .q(write_read_gray[bit_index])
    );
  end

  assign write_full = write_gray == {~write_read_gray[PTR_W-1:PTR_W-2], write_read_gray[PTR_W-3:0]};
  assign write_ready = ~write_blocked & ~write_full;
  assign push = write_valid & write_ready;
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (push) begin
      storage[write_binary[ADDR_W-1:0]] <= write_data;
    end
  end

  // read end
  fifo_reset_control u_read_control (
    .clk(read_clk),
    .rst_n(read_rst_n),
    .peer_request(read_peer_request),
    .peer_acknowledge(read_peer_acknowledge),
    .request(read_request),
    .acknowledge(read_acknowledge),
    .clear_pointer(read_clear),
    .blocked(read_blocked)
  );

  assign read_sync_rst_n = read_rst_n & ~read_peer_request;

  for (genvar bit_index = 0; bit_index < PTR_W; bit_index++) begin : g_write_pointer_sync
    sync_bit #(.STAGES(SYNC_STAGES)) u_sync (
      .clk(read_clk),
      .rst_n(read_sync_rst_n),
      .d(write_gray[bit_index]),
      .q(read_write_gray[bit_index])
    );
  end

  assign read_empty = read_gray == read_write_gray;
  assign read_binary_next = read_binary + 1'b1;

  // Head register. The storage word crosses into this register alone, so the
  // crossing bound ends here and the reader's logic starts from a read-clock flop.
  assign read_valid = head_valid & ~read_blocked;
  assign read_data = head_data;
  assign pop = read_valid & read_ready;
  assign fetch = ~read_blocked & ~read_empty & (~head_valid | read_ready);

  always_ff @(posedge read_clk) begin
    if (read_blocked) begin
      head_valid <= 1'b0;
    end else if (fetch) begin
      head_valid <= 1'b1;
    end else if (pop) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge read_clk) begin
    if (fetch) begin
      head_data <= storage[read_binary[ADDR_W-1:0]];
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (fetch) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

endmodule
