// Register ring node of the block
//
// Words are registered at entry and exit. A request whose hop count is zero is
// taken, any other packet is forwarded, with the hop count of a request
// decremented. A taken request for space 0 is answered from the node's own
// registers, and spaces 1 and 2 go through the bridges into pclk and fclk; the
// response packet leaves once the register access has finished.
module ring_node (
  input  logic clk,
  input  logic rst_n,

  input  logic ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic ring_out_valid,
  output logic [15:0] ring_out_data,

  output logic vision_start,
  output logic vision_write,
  output logic [7:0] vision_addr,
  output logic [15:0] vision_wdata,
  input  logic vision_ready,
  input  logic vision_done,
  input  logic [15:0] vision_rdata,

  output logic filter_start,
  output logic filter_write,
  output logic [7:0] filter_addr,
  output logic [15:0] filter_wdata,
  input  logic filter_ready,
  input  logic filter_done,
  input  logic [15:0] filter_rdata
);

  localparam logic [1:0] SPACE_NODE = 2'd0;
  localparam logic [1:0] SPACE_VISION = 2'd1;
  localparam logic [1:0] SPACE_FILTER = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    HEADER_TAKEN,
    ISSUE,
    WAIT,
    RESPOND_HEADER,
    RESPOND_DATA
  } state_t;

  state_t state;

  logic in_valid;
  logic [15:0] in_data;
  logic expect_data;

  logic [3:0] in_hops;
  logic in_response;
  logic header_word;
  logic take;
  logic forward;

  logic [15:0] request_data;
  logic [15:0] response_data;
  logic request_write;
  logic [1:0] request_space;
  logic [7:0] request_addr;

  logic local_valid;
  logic [15:0] local_rdata;
  logic local_pending;
  logic issue_done;
  logic access_done;
  logic [15:0] access_rdata;

  // entry register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_data <= '0;
    end else begin
      in_valid <= ring_in_valid;
      in_data <= ring_in_data;
    end
  end

  // packet framing: the word after a header is its data
  assign header_word = in_valid & ~expect_data;
  assign in_hops = in_data[15:12];
  assign in_response = in_data[10];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_data <= 1'b0;
    end else begin
      expect_data <= header_word;
    end
  end

  // take or forward
  assign take = header_word & (in_hops == 4'd0) & ~in_response & (state == IDLE);
  assign forward = in_valid & ~take & ~(expect_data & (state == HEADER_TAKEN));

  always_ff @(posedge clk) begin
    if (take) begin
      request_write <= in_data[11];
      request_space <= in_data[9:8];
      request_addr <= in_data[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (state == HEADER_TAKEN && expect_data) begin
      request_data <= in_data;
    end
  end

  // request sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= HEADER_TAKEN;
          end
        end
        HEADER_TAKEN: begin
          if (expect_data && in_valid) begin
            state <= ISSUE;
          end else begin
            state <= IDLE;
          end
        end
        ISSUE: begin
          if (issue_done) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (access_done) begin
            state <= RESPOND_HEADER;
          end
        end
        RESPOND_HEADER: begin
          if (!forward) begin
            state <= RESPOND_DATA;
          end
        end
        RESPOND_DATA: begin
          if (!forward) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // access to the addressed space
  always_comb begin
    case (request_space)
      SPACE_VISION: issue_done = vision_ready;
      SPACE_FILTER: issue_done = filter_ready;
      default: issue_done = 1'b1;
    endcase
  end

  assign local_valid = (state == ISSUE) & (request_space == SPACE_NODE);
  assign vision_start = (state == ISSUE) & (request_space == SPACE_VISION);
  assign filter_start = (state == ISSUE) & (request_space == SPACE_FILTER);
  assign vision_write = request_write;
  assign vision_addr = request_addr;
  assign vision_wdata = request_data;
  assign filter_write = request_write;
  assign filter_addr = request_addr;
  assign filter_wdata = request_data;

  ring_regs u_regs (
    .clk(clk),
    .rst_n(rst_n),
    .reg_valid(local_valid),
    .reg_write(request_write),
    .reg_addr(request_addr),
    .reg_wdata(request_data),
    .reg_rdata(local_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_pending <= 1'b0;
    end else begin
      local_pending <= local_valid;
    end
  end

  always_comb begin
    case (request_space)
      SPACE_NODE: begin
        access_done = local_pending;
        access_rdata = local_rdata;
      end
      SPACE_VISION: begin
        access_done = vision_done;
        access_rdata = vision_rdata;
      end
      SPACE_FILTER: begin
        access_done = filter_done;
        access_rdata = filter_rdata;
      end
      default: begin
        access_done = 1'b1;
        access_rdata = '0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (state == WAIT && access_done) begin
      response_data <= request_write ? request_data : access_rdata;
    end
  end

  // exit register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else if (forward) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= (header_word && !in_response) ? {in_hops - 4'd1, in_data[11:0]} : in_data;
    end else if (state == RESPOND_HEADER) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= {4'd0, request_write, 1'b1, request_space, request_addr};
    end else if (state == RESPOND_DATA) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= response_data;
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end
  end

endmodule
