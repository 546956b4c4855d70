// Completion queue of finished patch rows waiting for their slot word's read-modify-write
//
// A pushed entry is registered once before it is written, and the head entry sits in its own register
// so that the port scheduler sees it straight from a flop. The other DEPTH-1 entries are a ring of
// flops behind it, and full counts the entry in the input register.
module completion_queue #(
  parameter int WIDTH = 92,
  parameter int DEPTH = 29
) (
  input  logic clk,
  input  logic rst_n,

  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  output logic full,

  input  logic pop,
  output logic empty,
  output logic [WIDTH-1:0] head
);

  localparam int RING = DEPTH - 1;
  localparam int INDEX_W = $clog2(RING);

  logic [WIDTH-1:0] entry [RING];
  logic [INDEX_W-1:0] write_index;
  logic [INDEX_W-1:0] read_index;
  logic [INDEX_W:0] count;
  logic head_valid;
  logic refill;
  logic input_valid;
  logic [WIDTH-1:0] input_data;

  assign full = (count + (INDEX_W + 1)'(input_valid)) == (INDEX_W + 1)'(RING);
  assign empty = !head_valid;
  assign refill = (!head_valid || pop) && (count != 0);

  always_ff @(posedge clk) begin
    if (input_valid) begin
      entry[write_index] <= input_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= push;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= push_data;
    if (refill) begin
      head <= entry[read_index];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (input_valid) begin
        write_index <= (int'(write_index) == RING - 1) ? '0 : write_index + 1'b1;
      end
      if (refill) begin
        read_index <= (int'(read_index) == RING - 1) ? '0 : read_index + 1'b1;
      end
      count <= count + (INDEX_W + 1)'(input_valid) - (INDEX_W + 1)'(refill);
      if (refill) begin
        head_valid <= 1'b1;
      end else if (pop) begin
        head_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && full)) else $error("completion queue overflow");
      assert (!(pop && empty)) else $error("completion queue underflow");
    end
  end

endmodule
