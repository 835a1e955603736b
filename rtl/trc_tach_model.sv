// Tach period measurement and profile lookup that produce the reseed word.
module trc_tach_model (
  input  logic            clk,
  input  logic            rst_clk_n,
  input  logic            scan_en,
  input  logic            clear,
  input  logic            tach,
  input  logic            direction,
  input  logic            reseed_enable,
  output logic            profile_read,
  output logic [7:0]      profile_addr,
  input  logic [1:0][31:0] profile_data,
  output logic [15:0]     period,
  output logic [15:0]     seed,
  output logic            reseed_valid
);

  // EDGE DETECT
  logic tach_sync;                          // cycle 0
  logic tach_last;
  logic tach_edge;

  trc_sync #(.WIDTH(1)) u_tach_sync (
    .clk   (clk),
    .rst_n (rst_clk_n),
    .d     (tach),
    .q     (tach_sync)
  );

  // The previous level is tracked through a clear, so a tach input that is
  // high when the clear ends does not look like an edge.
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      tach_last <= 1'b0;
    end else begin
      tach_last <= tach_sync;
    end
  end

  assign tach_edge = tach_sync && !tach_last && !clear;

  // PERIOD COUNT
  logic [15:0] count;                       // cycles since the last edge, saturating
  logic        started;                     // an edge was seen since the clear
  logic        period_valid;                // cycle 1

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      count        <= '0;
      started      <= 1'b0;
      period_valid <= 1'b0;
    end else if (clear) begin
      count        <= '0;
      started      <= 1'b0;
      period_valid <= 1'b0;
    end else begin
      period_valid <= tach_edge && started;
      if (tach_edge) begin
        count   <= 16'd1;
        started <= 1'b1;
      end else if (count != 16'hffff) begin
        count <= count + 16'd1;
      end
    end
  end

  logic period_clk;

  trc_clock_gate u_period_gate (
    .clk         (clk),
    .enable      (clear | (tach_edge & started)),
    .test_enable (scan_en),
    .gated_clk   (period_clk)
  );

  always_ff @(posedge period_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      period <= '0;
    end else if (clear) begin
      period <= '0;
    end else begin
      period <= count;
    end
  end

  // PROFILE READ
  logic       read_direction;
  logic       read_pending;                 // cycle 3, SRAM access
  logic       data_ready;                   // cycle 4, SRAM output captured

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      profile_read <= 1'b0;
      read_pending <= 1'b0;
      data_ready   <= 1'b0;
    end else if (clear) begin
      profile_read <= 1'b0;
      read_pending <= 1'b0;
      data_ready   <= 1'b0;
    end else begin
      profile_read <= period_valid;
      read_pending <= profile_read;
      data_ready   <= read_pending;
    end
  end

  logic address_clk;

  trc_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (clear | period_valid),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      profile_addr   <= '0;
      read_direction <= 1'b0;
    end else if (clear) begin
      profile_addr   <= '0;
      read_direction <= 1'b0;
    end else begin
      profile_addr   <= period[15:8];
      read_direction <= direction;
    end
  end

  // MULTIPLY
  // slope * frac is split on the nibbles of frac, and the period register
  // holds frac through the pipeline because edges are at least 256 cycles apart.
  logic [31:0]        profile;              // {slope, base}
  logic signed [15:0] base;
  logic signed [15:0] slope;
  logic signed [19:0] partial_low;          // slope * frac[3:0], cycle 5
  logic signed [19:0] partial_high;         // slope * frac[7:4], cycle 5
  logic signed [15:0] base_hold;
  logic signed [15:0] product;              // (slope * frac) >>> 8, cycle 6
  logic               partial_valid;
  logic               product_valid;

  assign profile = profile_data[read_direction];
  assign base    = profile[15:0];
  assign slope   = profile[31:16];

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
    end else if (clear) begin
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      partial_valid <= data_ready;
      product_valid <= partial_valid;
    end
  end

  // The base is captured with the partial products in case an indirect
  // access reloads the SRAM output register meanwhile.
  logic operand_clk;

  trc_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (data_ready),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      partial_low  <= '0;
      partial_high <= '0;
      base_hold    <= '0;
    end else begin
      partial_low  <= slope * $signed({1'b0, period[3:0]});
      partial_high <= slope * $signed({1'b0, period[7:4]});
      base_hold    <= base;
    end
  end

  logic product_clk;

  trc_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (partial_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      product <= '0;
    end else begin
      product <= 16'((24'(partial_low) + (24'(partial_high) <<< 4)) >>> 8);
    end
  end

  // SEED
  logic signed [16:0] seed_sum;

  assign seed_sum = 17'(base_hold) + 17'(product);

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      reseed_valid <= 1'b0;
    end else if (clear) begin
      reseed_valid <= 1'b0;
    end else begin
      reseed_valid <= product_valid && reseed_enable;
    end
  end

  logic seed_clk;

  trc_clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (clear | product_valid),
    .test_enable (scan_en),
    .gated_clk   (seed_clk)
  );

  always_ff @(posedge seed_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      seed <= '0;
    end else if (clear) begin
      seed <= '0;
    end else if (seed_sum[16] != seed_sum[15]) begin
      seed <= {seed_sum[16], {15{!seed_sum[16]}}};
    end else begin
      seed <= seed_sum[15:0];
    end
  end

endmodule
