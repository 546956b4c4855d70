// Filter registers of ring space 2: status, the state-store window and FP32 configuration pairs
module filter_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic [15:0] reg_rdata,

  // window writes, taken by the sequencer when it is idle
  output logic        host_pending,
  output logic [7:0]  host_address,
  output logic [63:0] host_data,
  input  logic        host_taken,

  // landmark requests and prediction rate
  output logic        landmark_request,
  output logic [15:0] landmark_request_data,
  output logic [7:0]  pred_period,

  // status
  input  logic [15:0] updates,
  input  logic [15:0] stale,
  input  logic [15:0] skipped,
  input  logic [15:0] longest_update,
  input  logic [15:0] poses_sent,
  input  logic [15:0] poses_dropped,
  input  logic [15:0] discarded,
  input  logic        landmark_request_pending,
  input  logic        idle,
  input  logic [23:0] landmark_mask
);

  localparam int CONFIG_WORDS = 10;
  localparam logic [7:0] CONFIG_BASE = 8'd176;

  logic        write;
  logic [7:0]  window_address;
  logic [15:0] window_data [4];
  logic [15:0] config_low [CONFIG_WORDS];
  logic        config_pair;
  logic [3:0]  config_index;

  assign write = reg_valid && reg_write;
  assign config_pair = reg_addr >= 8'h20 && reg_addr < 8'h20 + 8'(2 * CONFIG_WORDS);
  assign config_index = config_pair ? 4'((reg_addr - 8'h20) >> 1) : 4'd0;

  // low half of the addressed pair
  logic [15:0] selected_low;

  always_comb begin
    selected_low = '0;
    for (int k = 0; k < CONFIG_WORDS; k++) begin
      if (config_index == 4'(k)) begin
        selected_low = config_low[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_address <= '0;
      pred_period <= 8'd8;
      for (int k = 0; k < 4; k++) begin
        window_data[k] <= '0;
      end
      for (int k = 0; k < CONFIG_WORDS; k++) begin
        config_low[k] <= '0;
      end
    end else if (write) begin
      if (reg_addr == 8'h10) begin
        window_address <= reg_wdata[7:0];
      end
      for (int k = 0; k < 4; k++) begin
        if (reg_addr == 8'h11 + 8'(k)) begin
          window_data[k] <= reg_wdata;
        end
      end
      if (reg_addr == 8'h16) begin
        pred_period <= reg_wdata[7:0] == 8'd0 ? 8'd1 : reg_wdata[7:0];
      end
      if (config_pair && !reg_addr[0] && config_index < 4'(CONFIG_WORDS)) begin
        config_low[config_index] <= reg_wdata;
      end
    end
  end

  // A commit replaces a write that the sequencer has not taken yet; the status bit tells the host.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
      host_address <= '0;
      host_data <= '0;
    end else if (write && reg_addr == 8'h14) begin
      host_pending <= 1'b1;
      host_address <= window_address;
      host_data <= {reg_wdata, window_data[2], window_data[1], window_data[0]};
    end else if (write && config_pair && reg_addr[0] && config_index < 4'(CONFIG_WORDS)) begin
      host_pending <= 1'b1;
      host_address <= CONFIG_BASE + 8'(config_index);
      host_data <= {32'd0, reg_wdata, selected_low};
    end else if (host_taken) begin
      host_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landmark_request <= 1'b0;
      landmark_request_data <= '0;
    end else begin
      landmark_request <= write && reg_addr == 8'h15;
      if (write && reg_addr == 8'h15) begin
        landmark_request_data <= reg_wdata;
      end
    end
  end

  // read data, registered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (reg_valid) begin
      case (reg_addr)
        8'h00: reg_rdata <= updates;
        8'h01: reg_rdata <= stale;
        8'h02: reg_rdata <= skipped;
        8'h03: reg_rdata <= longest_update;
        8'h04: reg_rdata <= poses_sent;
        8'h05: reg_rdata <= poses_dropped;
        8'h06: reg_rdata <= discarded;
        8'h07: reg_rdata <= {13'd0, idle, landmark_request_pending, host_pending};
        8'h08: reg_rdata <= landmark_mask[15:0];
        8'h09: reg_rdata <= {8'd0, landmark_mask[23:16]};
        8'h10: reg_rdata <= {8'd0, window_address};
        8'h11: reg_rdata <= window_data[0];
        8'h12: reg_rdata <= window_data[1];
        8'h13: reg_rdata <= window_data[2];
        8'h14: reg_rdata <= window_data[3];
        8'h16: reg_rdata <= {8'd0, pred_period};
        default: reg_rdata <= config_pair && !reg_addr[0] ? selected_low : 16'd0;
      endcase
    end
  end

endmodule
