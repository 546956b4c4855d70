// Matcher lane: accumulates one patch row of residual-times-gradient sums at one pixel per clock
//
// Template rows arrive ahead of time in a three-entry queue, each tagged with its line and start
// column. The head entry fires on its column of its line and the lane then takes eight pixels.
// Products are formed over two stages and registered before the accumulators, so the add and its
// restart select are all that the accumulate stage holds. Each sum is added in two halves, the high
// half a cycle after the low half, with the low half's carry registered between them. A head entry
// whose column has already passed, or whose line has ended, leaves as an empty row so that the patch
// still sees eight row hand-offs.
module matcher_lane
  import lobelia_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic px_valid,
  input  logic [COL_W-1:0] px_col,
  input  logic [PIX_W-1:0] px_data,
  input  logic px_eol,
  input  logic [1:0] px_line_tag,

  input  logic load_valid,
  input  logic [TROW_W-1:0] load_data,
  input  logic [COL_W-1:0] load_start,
  input  logic [6:0] load_slot,
  input  logic [2:0] load_row,
  input  logic [1:0] load_tag,

  output logic entry_done,

  output logic out_valid,
  output logic [6:0] out_slot,
  output logic [2:0] out_row,
  output logic signed [20:0] out_sum_rgx,
  output logic signed [20:0] out_sum_rgy,
  output logic signed [13:0] out_sum_r,
  output logic [23:0] out_sum_rr,
  input  logic out_ready
);

  localparam int ENTRY_W = TROW_W + COL_W + 7 + 3 + 2;

  logic gclk;
  logic gate_enable;

  wire [2:0][ENTRY_W-1:0] entry;
  logic [ENTRY_W-1:0] head_entry;
  logic [1:0] write_index;
  logic [1:0] read_index;
  logic [1:0] count;

  logic [TROW_W-1:0] head_data;
  logic [COL_W-1:0] head_start;
  logic [6:0] head_slot;
  logic [2:0] head_row;
  logic [1:0] head_tag;
  logic [1:0] tag_age;
  logic head_current;
  logic head_stale;
  logic fire;
  logic missed;
  logic pipeline_last;
  logic empty_row;

  logic active;
  logic [2:0] pixel_index;
  logic [2:0] select;
  logic take;
  logic row_last;

  logic [6:0] row_slot;
  logic [2:0] row_row;
  logic [6:0] hand_slot;
  logic [2:0] hand_row;
  logic [6:0] hold_slot;
  logic [2:0] hold_row;

  logic a_valid;
  logic a_first;
  logic a_last;
  logic [PIX_W-1:0] a_pixel;
  logic [7:0] a_intensity;
  logic signed [7:0] a_gx;
  logic signed [7:0] a_gy;

  logic b_valid;
  logic b_first;
  logic b_last;
  logic signed [10:0] b_residual;
  logic signed [10:0] b_square_residual;
  logic signed [7:0] b_gx;
  logic signed [7:0] b_gy;

  logic p_valid;
  logic p_first;
  logic p_last;
  logic signed [15:0] p_rgx_low;
  logic signed [14:0] p_rgx_high;
  logic signed [15:0] p_rgy_low;
  logic signed [14:0] p_rgy_high;
  logic signed [10:0] p_r;
  logic signed [15:0] p_rr_low;
  logic signed [17:0] p_rr_high;

  logic c_valid;
  logic c_first;
  logic c_last;
  logic signed [17:0] c_rgx;
  logic signed [17:0] c_rgy;
  logic signed [10:0] c_r;
  logic [19:0] c_rr;

  // Row sums at their own widths: over 8 pixels |r*gx| stays below 2^20, |r| below 2^13 and r*r
  // below 2^23. The low halves are 11, 11, 7 and 12 bits wide.
  logic d_last;
  logic e_last;
  logic [10:0] acc_rgx_low;
  logic [10:0] acc_rgy_low;
  logic [6:0] acc_r_low;
  logic [11:0] acc_rr_low;
  logic [10:0] hold_rgx_low;
  logic [10:0] hold_rgy_low;
  logic [6:0] hold_r_low;
  logic [11:0] hold_rr_low;
  logic carry_rgx;
  logic carry_rgy;
  logic carry_r;
  logic carry_rr;

  logic h_valid;
  logic h_first;
  logic [9:0] h_rgx;
  logic [9:0] h_rgy;
  logic [6:0] h_r;
  logic [11:0] h_rr;
  logic [9:0] acc_rgx_high;
  logic [9:0] acc_rgy_high;
  logic [6:0] acc_r_high;
  logic [11:0] acc_rr_high;

  logic signed [21:0] square;
  logic signed [20:0] term_rgx;
  logic signed [20:0] term_rgy;
  logic signed [13:0] term_r;
  logic [23:0] term_rr;

  // lane clock gate
  assign gate_enable = !rst_n || load_valid || (count != 2'd0) || active || a_valid || b_valid || p_valid
                       || c_valid || h_valid || d_last || e_last || out_valid;

  clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // head of the template queue
  // head entry, selected without indexing past the third
  always_comb begin
    head_entry = entry[0];
    if (read_index == 2'd1) begin
      head_entry = entry[1];
    end
    if (read_index == 2'd2) begin
      head_entry = entry[2];
    end
  end

  assign {head_tag, head_row, head_slot, head_start, head_data} = head_entry;
  assign tag_age = px_line_tag - head_tag;
  assign head_current = (count != 2'd0) && (tag_age == 2'd0);
  assign head_stale = (count != 2'd0) && ((tag_age == 2'd1) || (tag_age == 2'd2));
  assign fire = !active && head_current && px_valid && (px_col == head_start);
  assign missed = !active && head_current && px_valid && (px_col > head_start);
  assign pipeline_last = a_last || b_last || p_last || c_last || d_last || e_last;
  assign empty_row = !active && (head_stale || missed) && !pipeline_last && !out_valid;

  assign take = px_valid && (fire || active);
  assign select = fire ? 3'd0 : pixel_index;
  assign row_last = take && ((select == 3'd7) || px_eol);
  assign entry_done = row_last || empty_row;

  // template queue, each entry behind its own clock gate in place of a load multiplexer per bit
  // Each entry is a register of its own block rather than a word of one array, because a memory written on three
  // gated clocks cannot be read as registers by equivalence and mutation tools.
  for (genvar e = 0; e < 3; e++) begin : g_entry
    logic entry_clock;
    logic [ENTRY_W-1:0] value;

    clock_gate u_gate (
      .clk(gclk),
      .enable(load_valid && (write_index == 2'(e))),
      .test_enable(scan_en),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= {load_tag, load_row, load_slot, load_start, load_data};
    end

    assign entry[e] = value;
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (load_valid) begin
        write_index <= (write_index == 2'd2) ? 2'd0 : write_index + 1'b1;
      end
      if (entry_done) begin
        read_index <= (read_index == 2'd2) ? 2'd0 : read_index + 1'b1;
      end
      count <= count + load_valid - entry_done;
    end
  end

  // row sequencing
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      active <= 1'b0;
      pixel_index <= '0;
    end else if (take) begin
      pixel_index <= select + 1'b1;
      active <= !row_last;
    end
  end

  always_ff @(posedge gclk) begin
    if (fire) begin
      row_slot <= head_slot;
      row_row <= head_row;
    end
    if (row_last) begin
      hand_slot <= fire ? head_slot : row_slot;
      hand_row <= fire ? head_row : row_row;
    end
  end

  // template pixel select
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_first <= 1'b0;
      a_last <= 1'b0;
    end else begin
      a_valid <= take;
      a_first <= fire;
      a_last <= row_last;
    end
  end

  always_ff @(posedge gclk) begin
    a_pixel <= px_data;
    a_intensity <= head_data[8*select +: 8];
    a_gx <= head_data[64 + 8*select +: 8];
    a_gy <= head_data[128 + 8*select +: 8];
  end

  // residual
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_first <= 1'b0;
      b_last <= 1'b0;
    end else begin
      b_valid <= a_valid;
      b_first <= a_first;
      b_last <= a_last;
    end
  end

  always_ff @(posedge gclk) begin
    b_residual <= $signed({1'b0, a_pixel}) - $signed({1'b0, a_intensity, 2'b00});
    b_square_residual <= $signed({1'b0, a_pixel}) - $signed({1'b0, a_intensity, 2'b00});
    b_gx <= a_gx;
    b_gy <= a_gy;
  end

  // Partial products. Each gradient, and the residual as the square's second factor, is split into its
  // signed high part and its unsigned low nibble, and the two products are added in the next stage,
  // because the whole product does not fit one pclk stage with margin. The square has its own copy
  // of the residual flops to halve their load.

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
      p_first <= 1'b0;
      p_last <= 1'b0;
    end else begin
      p_valid <= b_valid;
      p_first <= b_first;
      p_last <= b_last;
    end
  end

  always_ff @(posedge gclk) begin
    p_rgx_low <= b_residual * $signed({1'b0, b_gx[3:0]});
    p_rgx_high <= b_residual * $signed(b_gx[7:4]);
    p_rgy_low <= b_residual * $signed({1'b0, b_gy[3:0]});
    p_rgy_high <= b_residual * $signed(b_gy[7:4]);
    p_r <= b_residual;
    p_rr_low <= b_square_residual * $signed({1'b0, b_square_residual[3:0]});
    p_rr_high <= b_square_residual * $signed(b_square_residual[10:4]);
  end

  // The square is below 2^20, so its low 20 bits hold it whole.
  assign square = ({{4{p_rr_high[17]}}, p_rr_high} << 4) + {{6{p_rr_low[15]}}, p_rr_low};

  // products
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_first <= 1'b0;
      c_last <= 1'b0;
    end else begin
      c_valid <= p_valid;
      c_first <= p_first;
      c_last <= p_last;
    end
  end

  always_ff @(posedge gclk) begin
    c_rgx <= ({{3{p_rgx_high[14]}}, p_rgx_high} << 4) + {{2{p_rgx_low[15]}}, p_rgx_low};
    c_rgy <= ({{3{p_rgy_high[14]}}, p_rgy_high} << 4) + {{2{p_rgy_low[15]}}, p_rgy_low};
    c_r <= p_r;
    c_rr <= square[19:0];
  end

  // accumulators
  assign term_rgx = {{3{c_rgx[17]}}, c_rgx};
  assign term_rgy = {{3{c_rgy[17]}}, c_rgy};
  assign term_r = {{3{c_r[10]}}, c_r};
  assign term_rr = {4'd0, c_rr};

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      d_last <= 1'b0;
      e_last <= 1'b0;
      h_valid <= 1'b0;
    end else begin
      d_last <= c_valid && c_last;
      e_last <= d_last;
      h_valid <= c_valid;
    end
  end

  // low halves; the restart select comes after the adder, so it stays off the carry chain
  always_ff @(posedge gclk) begin
    if (c_valid) begin
      {carry_rgx, acc_rgx_low} <= c_first ? {1'b0, term_rgx[10:0]} : {1'b0, acc_rgx_low} + {1'b0, term_rgx[10:0]};
      {carry_rgy, acc_rgy_low} <= c_first ? {1'b0, term_rgy[10:0]} : {1'b0, acc_rgy_low} + {1'b0, term_rgy[10:0]};
      {carry_r, acc_r_low} <= c_first ? {1'b0, term_r[6:0]} : {1'b0, acc_r_low} + {1'b0, term_r[6:0]};
      {carry_rr, acc_rr_low} <= c_first ? {1'b0, term_rr[11:0]} : {1'b0, acc_rr_low} + {1'b0, term_rr[11:0]};
    end
  end

  // high halves, a cycle later
  always_ff @(posedge gclk) begin
    h_first <= c_first;
    h_rgx <= term_rgx[20:11];
    h_rgy <= term_rgy[20:11];
    h_r <= term_r[13:7];
    h_rr <= term_rr[23:12];
  end

  always_ff @(posedge gclk) begin
    if (h_valid) begin
      acc_rgx_high <= h_first ? h_rgx : acc_rgx_high + h_rgx + 10'(carry_rgx);
      acc_rgy_high <= h_first ? h_rgy : acc_rgy_high + h_rgy + 10'(carry_rgy);
      acc_r_high <= h_first ? h_r : acc_r_high + h_r + 7'(carry_r);
      acc_rr_high <= h_first ? h_rr : acc_rr_high + h_rr + 12'(carry_rr);
    end
  end

  // Row hand-off. The low halves are final a cycle before the high halves and can be overwritten by
  // the next row's first pixel in the cycle between, so they wait in a register of their own with the
  // slot and row, and the output register takes the whole row with the high halves. A row then stays
  // in the output register for at least 8 cycles before the next one can replace it, which covers the
  // round robin of eight lanes that end their rows together into one completion queue.
  always_ff @(posedge gclk) begin
    if (d_last) begin
      hold_slot <= hand_slot;
      hold_row <= hand_row;
      hold_rgx_low <= acc_rgx_low;
      hold_rgy_low <= acc_rgy_low;
      hold_r_low <= acc_r_low;
      hold_rr_low <= acc_rr_low;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (e_last || empty_row) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (e_last) begin
      out_slot <= hold_slot;
      out_row <= hold_row;
      out_sum_rgx <= {acc_rgx_high, hold_rgx_low};
      out_sum_rgy <= {acc_rgy_high, hold_rgy_low};
      out_sum_r <= {acc_r_high, hold_r_low};
      out_sum_rr <= {acc_rr_high, hold_rr_low};
    end else if (empty_row) begin
      out_slot <= head_slot;
      out_row <= head_row;
      out_sum_rgx <= '0;
      out_sum_rgy <= '0;
      out_sum_r <= '0;
      out_sum_rr <= '0;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst_n) begin
      assert (!(e_last && out_valid && !out_ready)) else $error("lane row hand-off overran its output register");
      assert (!(load_valid && (count == 2'd3) && !entry_done)) else $error("lane template queue overflow");
    end
  end

endmodule
