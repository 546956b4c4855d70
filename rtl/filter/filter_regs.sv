// Filter registers of ring space 2: status, the state-store window, FP32 configuration pairs, host
// commands and the read-back buffer
module filter_regs
  import filter_isa_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [15:0]  reg_wdata,
  output logic [15:0]  reg_rdata,

  // window writes, taken by the sequencer when it is idle
  output logic         host_pending,
  output logic [7:0]   host_address,
  output logic [63:0]  host_data,
  input  logic         host_taken,

  // host commands and read-back
  output logic         host_mode,
  output logic         host_command_pending,
  output logic [44:0]  host_command,
  input  logic         host_command_done,
  input  logic         hold_load,
  input  logic [255:0] meas_data,
  output logic         hold_full,

  // landmark requests and prediction rate
  output logic         landmark_request,
  output logic [15:0]  landmark_request_data,
  output logic [7:0]   pred_period,

  // status
  input  logic [15:0]  updates,
  input  logic [15:0]  stale,
  input  logic [15:0]  skipped,
  input  logic [15:0]  longest_update,
  input  logic [15:0]  poses_sent,
  input  logic [15:0]  poses_dropped,
  input  logic [15:0]  discarded,
  input  logic [15:0]  unrequested,
  input  logic [15:0]  host_ignored,
  input  logic         landmark_request_pending,
  input  logic         idle,
  input  logic [23:0]  landmark_mask
);

  logic        write;
  logic        read;
  logic [7:0]  window_address;
  logic [15:0] window_data [4];
  logic        config_pair;
  logic [3:0]  config_index;
  logic        config_known;

  assign write = reg_valid && reg_write;
  assign read = reg_valid && !reg_write;
  assign config_pair = reg_addr >= 8'h20 && reg_addr < 8'h40;
  assign config_index = reg_addr[4:1];
  assign config_known = config_pair && config_index < 4'(CONFIG_WORDS);

  // configuration: staged low halves and committed values
  logic [15:0] config_low [CONFIG_WORDS];
  logic [31:0] config_value [CONFIG_WORDS];
  logic [15:0] selected_low;
  logic [31:0] selected_value;

  always_comb begin
    selected_low = '0;
    selected_value = '0;
    for (int k = 0; k < CONFIG_WORDS; k++) begin
      if (config_index == 4'(k)) begin
        selected_low = config_low[k];
        selected_value = config_value[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < CONFIG_WORDS; k++) begin
        config_low[k] <= CONFIG_DEFAULTS[k][15:0];
        config_value[k] <= CONFIG_DEFAULTS[k];
      end
    end else if (write && config_known) begin
      for (int k = 0; k < CONFIG_WORDS; k++) begin
        if (config_index == 4'(k) && !reg_addr[0]) begin
          config_low[k] <= reg_wdata;
        end
        if (config_index == 4'(k) && reg_addr[0]) begin
          config_value[k] <= {reg_wdata, config_low[k]};
        end
      end
    end
  end

  // window, prediction period and host mode
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_address <= '0;
      pred_period <= 8'd8;
      host_mode <= 1'b0;
      for (int k = 0; k < 4; k++) begin
        window_data[k] <= '0;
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
      if (reg_addr == 8'h1B) begin
        host_mode <= reg_wdata[0];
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
    end else if (write && config_known && reg_addr[0]) begin
      host_pending <= 1'b1;
      host_address <= 8'(SS_CFG) + 8'(config_index);
      host_data <= {32'd0, reg_wdata, selected_low};
    end else if (host_taken) begin
      host_pending <= 1'b0;
    end
  end

  // host command, queued by its high word; a new one replaces one not yet sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_command <= '0;
      host_command_pending <= 1'b0;
    end else begin
      if (write && reg_addr == 8'h18) begin
        host_command[15:0] <= reg_wdata;
      end
      if (write && reg_addr == 8'h19) begin
        host_command[31:16] <= reg_wdata;
      end
      if (write && reg_addr == 8'h1A) begin
        host_command[44:32] <= reg_wdata[12:0];
      end
      if (write && reg_addr == 8'h1A) begin
        host_command_pending <= 1'b1;
      end else if (host_command_done) begin
        host_command_pending <= 1'b0;
      end
    end
  end

  // read-back buffer, released by reading its last word
  logic [255:0] held_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_full <= 1'b0;
      held_entry <= '0;
    end else if (hold_load) begin
      hold_full <= 1'b1;
      held_entry <= meas_data;
    end else if (read && reg_addr == 8'h4F) begin
      hold_full <= 1'b0;
    end
  end

  logic [15:0] held_word;

  always_comb begin
    held_word = '0;
    for (int k = 0; k < 16; k++) begin
      if (reg_addr[3:0] == 4'(k)) begin
        held_word = held_entry[16 * k +: 16];
      end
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
        8'h0A: reg_rdata <= unrequested;
        8'h0B: reg_rdata <= host_ignored;
        8'h10: reg_rdata <= {8'd0, window_address};
        8'h11: reg_rdata <= window_data[0];
        8'h12: reg_rdata <= window_data[1];
        8'h13: reg_rdata <= window_data[2];
        8'h14: reg_rdata <= window_data[3];
        8'h16: reg_rdata <= {8'd0, pred_period};
        8'h18: reg_rdata <= host_command[15:0];
        8'h19: reg_rdata <= host_command[31:16];
        8'h1A: reg_rdata <= {3'd0, host_command[44:32]};
        8'h1B: reg_rdata <= {15'd0, host_mode};
        8'h1C: reg_rdata <= {14'd0, host_command_pending, hold_full};
        default: begin
          if (reg_addr[7:4] == 4'h4) begin
            reg_rdata <= held_word;
          end else if (config_known) begin
            reg_rdata <= reg_addr[0] ? selected_value[31:16] : selected_value[15:0];
          end else begin
            reg_rdata <= 16'd0;
          end
        end
      endcase
    end
  end

endmodule
