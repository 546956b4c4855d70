// Reset handshake for one end of an asynchronous FIFO
module fifo_reset_control (
  input  logic clk,
  input  logic rst_n,
  input  logic peer_request,
  input  logic peer_acknowledge,
  output logic request,
  output logic acknowledge,
  output logic clear_pointer,
  output logic blocked
);

  logic cleared;

  // own reset request, held until the peer has frozen and this end is cleared
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b1;
    end else if (cleared) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!request) begin
      cleared <= 1'b0;
    end else if (peer_acknowledge) begin
      cleared <= 1'b1;
    end
  end

  // The acknowledge answers the peer's reset and must keep working while this
  // end is itself in reset, so it follows the peer's request and has no reset.
  always_ff @(posedge clk) begin
    acknowledge <= peer_request;
  end

  // A stale acknowledge from the previous handshake can only meet a pointer
  // that is already zero, because the end stays blocked until it falls.
  assign clear_pointer = peer_request | (request & peer_acknowledge);
  assign blocked = ~rst_n | request | peer_acknowledge | peer_request;

endmodule
