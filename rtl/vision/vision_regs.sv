// Vision register space: drop and traffic counters, camera enable mask
module vision_regs
  import lobelia_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic reg_valid,
  input  logic reg_write,
  input  logic [REG_ADDR_W-1:0] reg_addr,
  input  logic [REG_DATA_W-1:0] reg_wdata,
  output logic [REG_DATA_W-1:0] reg_rdata,

  input  logic lane_overflow_drop,
  input  logic slot_busy_drop,
  input  logic prediction_discarded,
  input  logic capture_sent,
  input  logic measurement_sent,

  output logic [CAMERAS-1:0] camera_enable
);

  localparam int COUNTERS = 5;

  logic [REG_DATA_W-1:0] count [COUNTERS];
  logic [COUNTERS-1:0] event_seen;

  // events arrive at the end of long decisions, so they are registered before they count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_seen <= '0;
    end else begin
      event_seen <= {measurement_sent, capture_sent, prediction_discarded, slot_busy_drop, lane_overflow_drop};
    end
  end

  // saturating counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < COUNTERS; i++) begin
        count[i] <= '0;
      end
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (event_seen[i] && (count[i] != '1)) begin
          count[i] <= count[i] + 1'b1;
        end
      end
    end
  end

  // camera enable mask
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      camera_enable <= '1;
    end else if (reg_valid && reg_write && (reg_addr == 8'h10)) begin
      camera_enable <= reg_wdata[CAMERAS-1:0];
    end
  end

  // read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (reg_valid) begin
      case (reg_addr)
        8'h00: reg_rdata <= REG_DATA_W'(LANES);
        8'h01: reg_rdata <= count[0];
        8'h02: reg_rdata <= count[1];
        8'h03: reg_rdata <= count[2];
        8'h04: reg_rdata <= count[3];
        8'h05: reg_rdata <= count[4];
        8'h10: reg_rdata <= {{(REG_DATA_W-CAMERAS){1'b0}}, reg_write ? reg_wdata[CAMERAS-1:0] : camera_enable};
        default: reg_rdata <= '0;
      endcase
    end
  end

endmodule
