// Stream engine of the filter core: the four passes of a scalar update.
// Each step reads covariance and state words, forms both lanes' operands two cycles later and
// writes the lanes' results back exactly nine cycles after its last read. PH, K and X words alternate
// between the two state banks by address, and a P*H' step waits while its bank is being written; in a
// row it waits two cycles, because one would leave every later write on the bank being read.
// The rank-1 pass fetches the next row's scalar in a cycle where its bank is free.
module filter_engine
  import filter_isa_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [1:0]  kind,
  input  logic [4:0]  landmark,
  output logic        busy,

  // operands to the lanes and their results
  output logic [4:0]  b_address,
  input  logic [31:0] register_b,
  output logic        operand_valid,
  output logic [63:0] operand_a,
  output logic [31:0] operand_b,
  output logic [63:0] operand_c,
  input  logic        result_valid,
  input  logic [63:0] result,

  // state store, one port per bank
  output logic [1:0]  state_ce,
  output logic [1:0]  state_we,
  output logic [6:0]  state_row [2],
  output logic [63:0] state_wdata,
  input  logic [63:0] state_rdata [2],

  // covariance store
  output logic        cov_read,
  output logic [10:0] cov_read_address,
  output logic        cov_write,
  output logic [10:0] cov_write_address,
  output logic [63:0] cov_wdata,
  input  logic [63:0] cov_rdata
);

  localparam int LAST_PAIR = 43;
  localparam int LAST_STATE = 86;

  function automatic logic [10:0] row_base(input logic [6:0] row);
    logic [11:0] half;
    logic [11:0] below;
    half = 12'(row[6:1]);
    below = row[0] ? half * half : half * (half - 12'd1);
    return 11'(12'(row) * 12'd44 - below);
  endfunction

  // pass state
  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_PREFETCH,
    PHASE_STRIP,
    PHASE_ROW
  } phase_t;

  phase_t      phase;
  logic [1:0]  pass;
  logic [6:0]  first_state;
  logic [3:0]  column_index;
  logic [6:0]  column;
  logic [5:0]  pair;
  logic [5:0]  q;
  logic        second;
  logic [10:0] strip_address;
  logic [10:0] row_address;
  logic [6:0]  rank_row;
  logic [10:0] rank_address;
  logic        row_hold;

  // column order of P*H': the landmark's three, then 5 down to 0
  function automatic logic [6:0] column_of(input logic [3:0] index, input logic [6:0] first);
    return index < 4'd3 ? first + 7'(index) : 7'(4'd8 - index);
  endfunction

  logic [6:0] next_column;
  logic [5:0] next_pair;

  assign column = column_of(column_index, first_state);
  assign pair = column[6:1];
  assign next_column = column_of(column_index + 4'd1, first_state);
  assign next_pair = next_column[6:1];

  // Row bases of the first column and of the next one, registered so that the triangle arithmetic
  // stays off the address update. The next column is registered ahead of its multiplier, so its base
  // settles two cycles after a column change, and a row lasts far longer. The first strip takes at
  // least fourteen cycles, which covers the first column's base. Every later column's row address is
  // set at the end of the row before it.
  logic [6:0] next_column_held;
  logic [10:0] first_base;
  logic [10:0] next_base;

  always_ff @(posedge clk) begin
    next_column_held <= next_column;
    first_base <= row_base(first_state);
    next_base <= row_base(next_column_held);
  end

  // write schedule, age k holds the step whose last read was k cycles ago
  logic        pipe_valid [1:9];
  logic        pipe_cov [1:9];
  logic [10:0] pipe_address [1:9];

  // step issued in this cycle
  logic        step;
  logic        step_cov;
  logic [10:0] step_address;
  logic        conflict_now;
  logic        conflict_next;
  logic [5:0]  rank_pair;
  logic        prefetch;
  logic [5:0]  prefetch_word;

  assign conflict_now = pipe_valid[9] && !pipe_cov[9] && pipe_address[9][0] == q[0];
  assign conflict_next = pipe_valid[8] && !pipe_cov[8] && pipe_address[8][0] == q[0];
  assign prefetch_word = 6'((rank_row + 7'd1) >> 1);
  assign prefetch = phase == PHASE_ROW && pass == ENG_RANK1 && rank_row != 7'(LAST_STATE)
                    && q[0] != prefetch_word[0]
                    && ((rank_row[0] && q == rank_row[6:1]) || (!rank_row[0] && q == rank_row[6:1] + 6'd1));

  always_comb begin
    step = 1'b0;
    step_cov = 1'b0;
    step_address = '0;
    state_ce = '0;
    state_row[0] = '0;
    state_row[1] = '0;
    cov_read = 1'b0;
    cov_read_address = '0;
    case (phase)
      PHASE_PREFETCH: begin
        state_ce[0] = 1'b1;
        state_row[0] = 7'd0;
      end
      PHASE_STRIP: begin
        if (!second && !conflict_next) begin
          cov_read = 1'b1;
          cov_read_address = strip_address;
        end else if (second) begin
          cov_read = 1'b1;
          cov_read_address = strip_address + 11'd44 - 11'(q);
          state_ce[q[0]] = 1'b1;
          state_row[q[0]] = 7'(SS_PH / 2) + 7'(q >> 1);
          step = 1'b1;
          step_address = 11'(SS_PH) + 11'(q);
        end
      end
      PHASE_ROW: begin
        case (pass)
          ENG_PHT: begin
            if (!conflict_now && !row_hold) begin
              cov_read = 1'b1;
              cov_read_address = row_address;
              state_ce[q[0]] = 1'b1;
              state_row[q[0]] = 7'(SS_PH / 2) + 7'(q >> 1);
              step = 1'b1;
              step_address = 11'(SS_PH) + 11'(q);
            end
          end
          ENG_KSCALE: begin
            state_ce[q[0]] = 1'b1;
            state_row[q[0]] = 7'(SS_PH / 2) + 7'(q >> 1);
            step = 1'b1;
            step_address = 11'(SS_K) + 11'(q);
          end
          ENG_XAXPY: begin
            if (!second) begin
              state_ce[q[0]] = 1'b1;
              state_row[q[0]] = 7'(SS_PH / 2) + 7'(q >> 1);
              state_ce[!q[0]] = 1'b1;
              state_row[!q[0]] = 7'((SS_X + 32'(q)) >> 1);
              step = 1'b1;
              step_address = 11'(SS_X) + 11'(q);
            end
          end
          default: begin
            cov_read = 1'b1;
            cov_read_address = rank_address;
            state_ce[q[0]] = 1'b1;
            state_row[q[0]] = 7'(SS_K / 2) + 7'(q >> 1);
            if (prefetch) begin
              state_ce[prefetch_word[0]] = 1'b1;
              state_row[prefetch_word[0]] = 7'(SS_PH / 2) + 7'(prefetch_word >> 1);
            end
            step = 1'b1;
            step_cov = 1'b1;
            step_address = rank_address;
          end
        endcase
      end
      default: begin
      end
    endcase

    // results land nine cycles after the step's last read
    state_we = '0;
    cov_write = 1'b0;
    cov_write_address = pipe_address[9];
    if (pipe_valid[9] && pipe_cov[9]) begin
      cov_write = 1'b1;
    end else if (pipe_valid[9]) begin
      state_ce[pipe_address[9][0]] = 1'b1;
      state_we[pipe_address[9][0]] = 1'b1;
      state_row[pipe_address[9][0]] = pipe_address[9][7:1];
    end
  end

  // step generator
  logic [6:0] start_state;
  logic [5:0] start_pair;

  assign start_state = 7'(LM_STATE_BASE) + 7'(landmark) + 7'(landmark) + 7'(landmark);
  assign start_pair = start_state[6:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      pass <= '0;
      first_state <= '0;
      column_index <= '0;
      q <= '0;
      second <= 1'b0;
      strip_address <= '0;
      row_address <= '0;
      rank_row <= '0;
      rank_address <= '0;
      row_hold <= 1'b0;
    end else if (start) begin
      pass <= kind;
      first_state <= start_state;
      column_index <= '0;
      second <= 1'b0;
      rank_row <= '0;
      rank_address <= '0;
      q <= '0;
      if (kind == ENG_PHT) begin
        phase <= PHASE_STRIP;
        strip_address <= 11'(start_pair);
      end else if (kind == ENG_RANK1) begin
        phase <= PHASE_PREFETCH;
      end else begin
        phase <= PHASE_ROW;
      end
    end else begin
      case (phase)
        PHASE_PREFETCH: begin
          phase <= PHASE_ROW;
        end
        PHASE_STRIP: begin
          if (!second && !conflict_next) begin
            second <= 1'b1;
          end else if (second) begin
            second <= 1'b0;
            strip_address <= strip_address + 11'd87 - 11'(q) - 11'(q);
            q <= q + 6'd1;
            if (q + 6'd1 == pair) begin
              phase <= PHASE_ROW;
              if (column_index == 4'd0) begin
                row_address <= first_base;
              end
            end
          end
        end
        PHASE_ROW: begin
          case (pass)
            ENG_PHT: begin
              if (conflict_now && !row_hold) begin
                row_hold <= 1'b1;
              end else if (row_hold) begin
                row_hold <= 1'b0;
              end else begin
                row_address <= row_address + 11'd1;
                if (q == 6'(LAST_PAIR)) begin
                  column_index <= column_index + 4'd1;
                  q <= '0;
                  strip_address <= 11'(next_pair);
                  row_address <= next_base;
                  if (column_index == 4'd8) begin
                    phase <= PHASE_IDLE;
                  end else if (next_pair != 6'd0) begin
                    phase <= PHASE_STRIP;
                  end
                end else begin
                  q <= q + 6'd1;
                end
              end
            end
            ENG_XAXPY: begin
              second <= !second;
              if (second) begin
                q <= q + 6'd1;
                if (q == 6'(LAST_PAIR)) begin
                  phase <= PHASE_IDLE;
                end
              end
            end
            ENG_KSCALE: begin
              q <= q + 6'd1;
              if (q == 6'(LAST_PAIR)) begin
                phase <= PHASE_IDLE;
              end
            end
            default: begin
              rank_address <= rank_address + 11'd1;
              if (q == 6'(LAST_PAIR)) begin
                rank_row <= rank_row + 7'd1;
                q <= 6'((rank_row + 7'd1) >> 1);
                if (rank_row == 7'(LAST_STATE)) begin
                  phase <= PHASE_IDLE;
                end
              end else begin
                q <= q + 6'd1;
              end
            end
          endcase
        end
        default: begin
        end
      endcase
    end
  end

  // write schedule
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 1; k < 10; k++) begin
        pipe_valid[k] <= 1'b0;
        pipe_cov[k] <= 1'b0;
        pipe_address[k] <= '0;
      end
    end else begin
      pipe_valid[1] <= step;
      pipe_cov[1] <= step_cov;
      pipe_address[1] <= step_address;
      for (int k = 2; k < 10; k++) begin
        pipe_valid[k] <= pipe_valid[k - 1];
        pipe_cov[k] <= pipe_cov[k - 1];
        pipe_address[k] <= pipe_address[k - 1];
      end
    end
  end

  always_comb begin
    busy = phase != PHASE_IDLE;
    for (int k = 1; k < 10; k++) begin
      if (pipe_valid[k]) begin
        busy = 1'b1;
      end
    end
  end

  // operand stage controls, two cycles behind the step
  logic       strip_1;
  logic       strip_2;
  logic       init_1;
  logic       init_2;
  logic       half_1;
  logic       half_2;
  logic       bank_1;
  logic       bank_2;
  logic       row_start_1;
  logic       row_start_2;
  logic [4:0] register_1;
  logic [4:0] register_2;
  logic       prefetch_1;
  logic       prefetch_2;
  logic       prefetch_bank_1;
  logic       prefetch_bank_2;
  logic       prefetch_high_1;
  logic       prefetch_high_2;
  logic [1:0] pass_2;
  logic [63:0] held_word;
  logic [4:0] column_register;

  assign column_register = column_index < 4'd3 ? 5'(REG_H + 6) + 5'(column_index) : 5'(REG_H) + 5'(column);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_1 <= 1'b0;
      prefetch_2 <= 1'b0;
    end else begin
      prefetch_1 <= phase == PHASE_PREFETCH || prefetch;
      prefetch_2 <= prefetch_1;
    end
  end

  always_ff @(posedge clk) begin
    strip_1 <= phase == PHASE_STRIP;
    init_1 <= column_index == 4'd0;
    half_1 <= column[0];
    bank_1 <= q[0];
    row_start_1 <= q == rank_row[6:1];
    register_1 <= pass == ENG_KSCALE ? 5'(REG_INV_S) : pass == ENG_XAXPY ? 5'(REG_GAIN) : column_register;
    prefetch_bank_1 <= phase == PHASE_PREFETCH ? 1'b0 : prefetch_word[0];
    prefetch_high_1 <= phase == PHASE_PREFETCH ? 1'b0 : !rank_row[0];
    strip_2 <= strip_1;
    init_2 <= init_1;
    half_2 <= half_1;
    bank_2 <= bank_1;
    row_start_2 <= row_start_1;
    register_2 <= register_1;
    prefetch_bank_2 <= prefetch_bank_1;
    prefetch_high_2 <= prefetch_high_1;
    pass_2 <= pass;
    held_word <= cov_rdata;
  end

  // operands
  logic [31:0] next_scalar;
  logic [31:0] row_scalar;
  logic [63:0] state_word;
  logic [63:0] other_word;
  logic [63:0] negate;

  assign state_word = state_rdata[bank_2];
  assign other_word = state_rdata[!bank_2];
  assign negate = {1'b1, 31'd0, 1'b1, 31'd0};
  assign b_address = register_2;

  always_ff @(posedge clk) begin
    if (prefetch_2) begin
      next_scalar <= prefetch_high_2 ? state_rdata[prefetch_bank_2][63:32] : state_rdata[prefetch_bank_2][31:0];
    end
    if (operand_valid && row_start_2) begin
      row_scalar <= next_scalar;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= pipe_valid[1];
    end
  end

  always_comb begin
    operand_b = register_b;
    operand_c = '0;
    case (pass_2)
      ENG_PHT: begin
        if (strip_2) begin
          operand_a = half_2 ? {cov_rdata[63:32], held_word[63:32]} : {cov_rdata[31:0], held_word[31:0]};
        end else begin
          operand_a = cov_rdata;
        end
        operand_c = init_2 ? 64'd0 : state_word;
      end
      ENG_KSCALE: begin
        operand_a = state_word;
      end
      ENG_XAXPY: begin
        operand_a = state_word;
        operand_c = other_word;
      end
      default: begin
        operand_a = state_word ^ negate;
        operand_b = row_start_2 ? next_scalar : row_scalar;
        operand_c = cov_rdata;
      end
    endcase
  end

  // results
  logic [63:0] result_word;

  always_ff @(posedge clk) begin
    if (result_valid) begin
      result_word <= result;
    end
  end

  assign state_wdata = result_word;
  assign cov_wdata = result_word;

endmodule
