// Second-order velocity loop that turns the summed timing errors into the frequency word.
module trc_velocity_loop #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_clk_n,
  input  logic                  scan_en,
  input  logic                  clear,
  input  logic [LANES-1:0][7:0] lane_error,
  input  logic                  enable,
  input  logic [3:0]            kp_v,
  input  logic [3:0]            ki_v,
  input  logic                  reseed_valid,
  input  logic [15:0]           reseed_word,
  input  logic                  frequency_write,
  input  logic [15:0]           frequency_value,
  output logic [15:0]           frequency_word
);

  // ERROR SUM
  // E is kept in the two shifted forms that the filter uses, so the V and F
  // stage starts with its add.
  logic signed [9:0]  error_sum;
  logic signed [15:0] error_integral;      // (E * 64) >>> ki_v
  logic signed [13:0] error_proportional;  // (E * 16) >>> kp_v

  always_comb begin
    error_sum = 10'sd0;
    for (int lane = 0; lane < LANES; lane++) begin
      error_sum = error_sum + 10'($signed(lane_error[lane]));
    end
  end

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      error_integral     <= '0;
      error_proportional <= '0;
    end else if (clear) begin
      error_integral     <= '0;
      error_proportional <= '0;
    end else begin
      error_integral     <= $signed({error_sum, 6'd0}) >>> ki_v;
      error_proportional <= $signed({error_sum, 4'd0}) >>> kp_v;
    end
  end

  // FILTER
  // F = sat16((V >>> 8) + P) is formed as (V + step + P * 256) >>> 8 beside
  // the integrator add, to avoid two carry chains in series. When V clamps,
  // F follows from the clamp value and P alone.
  logic signed [23:0] velocity;              // V
  logic signed [24:0] velocity_sum;
  logic signed [17:0] frequency_total;
  logic signed [23:0] velocity_next;
  logic signed [15:0] frequency_next;
  logic signed [15:0] frequency_high;        // sat16(32767 + P)
  logic signed [15:0] frequency_low;         // sat16(-32768 + P)

  assign velocity_sum    = 25'(velocity) + 25'(error_integral);
  assign frequency_total = 18'((26'(velocity) + 26'(error_integral) + 26'($signed({error_proportional, 8'h00}))) >>> 8);
  assign frequency_high  = error_proportional[13] ? 16'sh7fff + 16'(error_proportional) : 16'sh7fff;
  assign frequency_low   = error_proportional[13] ? 16'sh8000 : 16'sh8000 + 16'(error_proportional);

  always_comb begin
    if (velocity_sum[24] != velocity_sum[23]) begin
      velocity_next  = {velocity_sum[24], {23{!velocity_sum[24]}}};
      frequency_next = velocity_sum[24] ? frequency_low : frequency_high;
    end else begin
      velocity_next = velocity_sum[23:0];
      if (frequency_total[17:15] != {3{frequency_total[17]}}) begin
        frequency_next = {frequency_total[17], {15{!frequency_total[17]}}};
      end else begin
        frequency_next = frequency_total[15:0];
      end
    end
  end

  // V AND F REGISTERS
  // A reseed wins over an SPI write to FREQUENCY in the same cycle. V is
  // cleared as the datapath reset is asserted, and an SPI write while it is
  // held still lands, because firmware sets FREQUENCY before the release.
  logic clear_held;

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      clear_held <= 1'b0;
    end else begin
      clear_held <= clear;
    end
  end

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      frequency_word <= '0;
    end else if (reseed_valid && !clear) begin
      frequency_word <= reseed_word;
    end else if (frequency_write) begin
      frequency_word <= frequency_value;
    end else if (clear && !clear_held) begin
      frequency_word <= '0;
    end else if (enable && !clear) begin
      frequency_word <= frequency_next;
    end else begin
      frequency_word <= velocity[23:8];
    end
  end

  // V holds unless one of the four updates above applies
  logic velocity_clk;

  trc_clock_gate u_velocity_gate (
    .clk         (clk),
    .enable      ((reseed_valid & ~clear) | frequency_write | (clear & ~clear_held) | (enable & ~clear)),
    .test_enable (scan_en),
    .gated_clk   (velocity_clk)
  );

  always_ff @(posedge velocity_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      velocity <= '0;
    end else if (reseed_valid && !clear) begin
      velocity <= {reseed_word, 8'h00};
    end else if (frequency_write) begin
      velocity <= {frequency_value, 8'h00};
    end else if (clear && !clear_held) begin
      velocity <= '0;
    end else if (enable && !clear) begin
      velocity <= velocity_next;
    end
  end

endmodule
