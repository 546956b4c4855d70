// Pose history: a queue of 64 poses of four words ahead of the pose port.
// The sequencer writes a pose into the slot after the newest and pushes it. The reader claims the
// oldest pose, reads its four words in cycles without a sequencer write and hands it on. With 62
// poses waiting, a push drops the oldest one and counts it, so the filter never waits for the port.
module pose_history (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         write,
  input  logic [1:0]   word,
  input  logic [63:0]  wdata,
  input  logic         push,
  output logic         out_valid,
  output logic [255:0] out_data,
  input  logic         out_ready,
  output logic [15:0]  dropped
);

  localparam logic [6:0] CAPACITY = 7'd62;

  logic [5:0]  write_slot;
  logic [5:0]  read_slot;
  logic [6:0]  count;
  logic        claim;
  logic        drop;
  logic        reading;
  logic [5:0]  claimed_slot;
  logic [1:0]  read_word;
  logic        read;
  logic        read_done;
  logic [1:0]  done_word;
  logic [63:0] macro_data;

  assign claim = !reading && !read_done && !out_valid && count != 7'd0;
  assign drop = push && count == CAPACITY && !claim;
  assign read = reading && !write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot <= '0;
      count <= '0;
      dropped <= '0;
    end else begin
      write_slot <= write_slot + 6'(push);
      read_slot <= read_slot + 6'(claim) + 6'(drop);
      count <= count + 7'(push && !drop) - 7'(claim);
      if (drop && dropped != 16'hFFFF) begin
        dropped <= dropped + 16'd1;
      end
    end
  end

  sram_256x64 u_macro (
    .clk(clk),
    .ce(write || read),
    .we(write),
    .addr(write ? {write_slot, word} : {claimed_slot, read_word}),
    .wdata(wdata),
    .rdata(macro_data)
  );

  // reader
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_word <= '0;
      read_done <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      read_done <= read;
      if (claim) begin
        reading <= 1'b1;
        read_word <= '0;
      end else if (read) begin
        read_word <= read_word + 2'd1;
        if (read_word == 2'd3) begin
          reading <= 1'b0;
        end
      end
      if (read_done && done_word == 2'd3) begin
        out_valid <= 1'b1;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (claim) begin
      claimed_slot <= read_slot;
    end
    done_word <= read_word;
  end

  // Load each output word under its own decode, because a part select with a variable base on
  // the left side reads back from synthesis as an out-of-range select that the simulator mishandles.
  always_ff @(posedge clk) begin
    if (read_done) begin
      case (done_word)
        2'd0: out_data[63:0] <= macro_data;
        2'd1: out_data[127:64] <= macro_data;
        2'd2: out_data[191:128] <= macro_data;
        default: out_data[255:192] <= macro_data;
      endcase
    end
  end

endmodule
