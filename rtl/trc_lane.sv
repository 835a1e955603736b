// Timing lane that retimes the channels of its context slots in turn.
module trc_lane #(
  parameter int SLOTS = 4,
  localparam int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic                   clk,
  input  logic                   rst_clk_n,
  input  logic                   scan_en,
  input  logic                   clear,
  input  logic                   sample_valid,
  input  logic [5:0]             sample_data,
  input  logic [SLOT_BITS-1:0]   sample_slot,
  input  logic [15:0]            frequency_word,
  input  logic                   hold,
  input  logic                   load,
  input  logic [SLOTS-1:0][63:0] load_word,
  output logic [SLOTS-1:0][63:0] save_word,
  output logic [1:0]             symbol_count,
  output logic [5:0]             symbol_first,
  output logic [5:0]             symbol_second,
  output logic [SLOT_BITS-1:0]   symbol_slot,
  output logic [3:0]             symbol_skew,
  output logic [7:0]             error_out,
  output logic                   busy
);

  // INTERPOLATOR WEIGHTS
  function automatic logic [63:0][3:0][9:0] lagrange_weights();
    logic [63:0][3:0][9:0] weights;
    for (int u = 0; u < 64; u++) begin
      weights[u][0] = 10'(-((u * (64 - u) * (128 - u) * 256 + 786432) / 1572864));
      weights[u][1] = 10'(((u + 64) * (64 - u) * (128 - u) * 256 + 262144) / 524288);
      weights[u][2] = 10'(((u + 64) * u * (128 - u) * 256 + 262144) / 524288);
      weights[u][3] = 10'(-(((u + 64) * u * (64 - u) * 256 + 786432) / 1572864));
    end
    return weights;
  endfunction

  localparam logic [63:0][3:0][9:0] WEIGHTS = lagrange_weights();

  // Strobe 2 lies at 131072 - acc, which always clamps to 65535, so its weights are those of mu = 63.
  localparam logic [3:0][9:0] SECOND_WEIGHTS = WEIGHTS[63];

  // CHANNEL CONTEXTS
  logic [SLOTS-1:0][15:0]      phase;          // acc
  logic [SLOTS-1:0][23:0]      integrator;     // I
  logic [SLOTS-1:0][3:0]       kp;
  logic [SLOTS-1:0][3:0]       ki;
  logic [SLOTS-1:0][3:0]       skew;           // s
  logic [SLOTS-1:0][5:0]       history1;       // x[n-1]
  logic [SLOTS-1:0][5:0]       history2;       // x[n-2]
  logic [SLOTS-1:0][5:0]       history3;       // x[n-3]
  logic [SLOTS-1:0][1:0][15:0] pi_term;        // pq
  logic [SLOTS-1:0]            parity;         // p
  logic [SLOTS-1:0][5:0]       last_sample;    // yp
  logic [SLOTS-1:0][1:0]       last_decision;  // dp

  // PIPELINE REGISTERS
  logic [15:0]           frequency;      // lane frequency-word register
  logic                  s1_valid;
  logic                  s1_held;
  logic [SLOT_BITS-1:0]  s1_slot;
  logic [5:0]            s1_sample;
  logic                  s1_parity;
  logic [15:0]           s1_phase;
  logic [15:0]           s1_term;        // pq[p] of the slot
  logic                  s2_valid;
  logic                  s2_active;
  logic [SLOT_BITS-1:0]  s2_slot;
  logic                  s2_parity;
  logic [1:0]            s2_strobes;
  logic [5:0]            s2_mu;
  logic [5:0]            s2_oldest;      // x[n-3] before the history shift
  logic                  s3_valid;
  logic                  s3_active;
  logic [SLOT_BITS-1:0]  s3_slot;
  logic                  s3_parity;
  logic [1:0]            s3_strobes;
  logic [3:0][9:0]       s3_weights;
  logic [3:0][5:0]       s3_taps;        // x[n-3], x[n-2], x[n-1] and x
  logic                  s4_valid;
  logic                  s4_active;
  logic [SLOT_BITS-1:0]  s4_slot;
  logic                  s4_parity;
  logic [1:0]            s4_strobes;
  logic [3:0][15:0]      s4_first;       // strobe 1 products
  logic [3:0][15:0]      s4_second;      // strobe 2 products
  logic                  s5_valid;
  logic                  s5_active;
  logic [SLOT_BITS-1:0]  s5_slot;
  logic                  s5_parity;
  logic [1:0]            s5_strobes;
  logic [5:0]            s5_first;
  logic [5:0]            s5_second;
  logic [5:0]            s5_last_sample;    // yp of the slot
  logic [1:0]            s5_last_decision;  // dp of the slot
  logic [3:0]            s5_kp;
  logic [3:0]            s5_ki;
  logic                  s6_valid;
  logic                  s6_active;
  logic [SLOT_BITS-1:0]  s6_slot;
  logic                  s6_parity;
  logic [1:0]            s6_strobes;
  logic signed [7:0]     s6_first_error;
  logic signed [7:0]     s6_second_error;
  logic [3:0]            s6_kp;
  logic [3:0]            s6_ki;
  logic                  s7_valid;
  logic                  s7_active;
  logic [SLOT_BITS-1:0]  s7_slot;
  logic                  s7_parity;
  logic signed [15:0]    s7_proportional;  // P
  logic signed [15:0]    s7_integral;      // integrator step
  logic signed [23:0]    s7_integrator_old;

  // S0 CONTEXT READ
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      s1_valid <= 1'b0;
    end else if (clear) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= sample_valid;
    end
  end

  logic s1_clk;

  trc_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      s1_held   <= 1'b0;
      s1_slot   <= '0;
      s1_sample <= '0;
      s1_parity <= 1'b0;
      s1_phase  <= '0;
      s1_term   <= '0;
    end else begin
      s1_held   <= hold;
      s1_slot   <= sample_slot;
      s1_sample <= sample_data;
      s1_parity <= parity[sample_slot];
      s1_phase  <= phase[sample_slot];
      s1_term   <= pi_term[sample_slot][parity[sample_slot]];
    end
  end

  // Each lane keeps its own copy of the frequency word, so synthesis must not merge the equal registers of two
  // lanes into one that drives both bands.
  (* keep *)
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      frequency <= '0;
    end else begin
      frequency <= frequency_word;
    end
  end

  // S1 NCO STEP
  logic        s1_active;
  logic [17:0] s1_total;
  logic [6:0]  s1_position;       // strobe 1 position, bits 16 to 10

  assign s1_active = s1_valid && !s1_held;

  // The step 65536 + F + pq stays within 0 to 131070, so it needs no clamp.
  assign s1_total = 18'h10000 + {2'b00, s1_phase} + {{2{frequency[15]}}, frequency} + {{2{s1_term[15]}}, s1_term};

  assign s1_position = 7'((17'h10000 - {1'b0, s1_phase}) >> 10);

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      s2_valid  <= 1'b0;
      s2_active <= 1'b0;
    end else if (clear) begin
      s2_valid  <= 1'b0;
      s2_active <= 1'b0;
    end else begin
      s2_valid  <= s1_valid;
      s2_active <= s1_active;
    end
  end

  logic s2_clk;

  trc_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      s2_slot    <= '0;
      s2_parity  <= 1'b0;
      s2_strobes <= '0;
      s2_mu      <= '0;
      s2_oldest  <= '0;
    end else begin
      s2_slot    <= s1_slot;
      s2_parity  <= s1_parity;
      s2_strobes <= s1_total[17:16];
      s2_mu      <= s1_position[6] ? 6'd63 : s1_position[5:0];
      s2_oldest  <= history3[s1_slot];
    end
  end

  // S2 WEIGHT LOOKUP
  // The history was shifted in S1 and stays put until the next sample of the
  // slot reaches S1, at least five cycles later, so S2 reads x, x[n-1] and
  // x[n-2] back from the context and only x[n-3] rides along from S1.
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      s3_valid  <= 1'b0;
      s3_active <= 1'b0;
    end else if (clear) begin
      s3_valid  <= 1'b0;
      s3_active <= 1'b0;
    end else begin
      s3_valid  <= s2_valid;
      s3_active <= s2_active;
    end
  end

  logic s3_clk;

  trc_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      s3_slot    <= '0;
      s3_parity  <= 1'b0;
      s3_strobes <= '0;
      s3_weights <= '0;
      s3_taps    <= '0;
    end else begin
      s3_slot    <= s2_slot;
      s3_parity  <= s2_parity;
      s3_strobes <= s2_strobes;
      s3_weights <= WEIGHTS[s2_mu];
      s3_taps[0] <= s2_oldest;
      s3_taps[1] <= history3[s2_slot];
      s3_taps[2] <= history2[s2_slot];
      s3_taps[3] <= history1[s2_slot];
    end
  end

  // S3 PRODUCTS
  logic [3:0][15:0] s3_first;
  logic [3:0][15:0] s3_second;

  always_comb begin
    for (int tap = 0; tap < 4; tap++) begin
      s3_first[tap]  = $signed(s3_weights[tap]) * $signed(s3_taps[tap]);
      s3_second[tap] = $signed(SECOND_WEIGHTS[tap]) * $signed(s3_taps[tap]);
    end
  end

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      s4_valid  <= 1'b0;
      s4_active <= 1'b0;
    end else if (clear) begin
      s4_valid  <= 1'b0;
      s4_active <= 1'b0;
    end else begin
      s4_valid  <= s3_valid;
      s4_active <= s3_active;
    end
  end

  logic s4_clk;

  trc_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (s3_valid),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      s4_slot    <= '0;
      s4_parity  <= 1'b0;
      s4_strobes <= '0;
      s4_first   <= '0;
      s4_second  <= '0;
    end else begin
      s4_slot    <= s3_slot;
      s4_parity  <= s3_parity;
      s4_strobes <= s3_strobes;
      s4_first   <= s3_first;
      s4_second  <= s3_second;
    end
  end

  // S4 ADDER TREES
  logic signed [17:0] s4_first_sum;
  logic signed [17:0] s4_second_sum;

  always_comb begin
    s4_first_sum  = 18'sd128;
    s4_second_sum = 18'sd128;
    for (int tap = 0; tap < 4; tap++) begin
      s4_first_sum  = s4_first_sum + 18'($signed(s4_first[tap]));
      s4_second_sum = s4_second_sum + 18'($signed(s4_second[tap]));
    end
  end

  function automatic logic [5:0] round_clamp(input logic signed [17:0] sum);
    logic signed [9:0] scaled;
    scaled = 10'(sum >>> 8);
    if (scaled > 10'sd30) begin
      return 6'sd30;
    end else if (scaled < -10'sd30) begin
      return -6'sd30;
    end else begin
      return 6'(scaled);
    end
  endfunction

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      s5_valid  <= 1'b0;
      s5_active <= 1'b0;
    end else if (clear) begin
      s5_valid  <= 1'b0;
      s5_active <= 1'b0;
    end else begin
      s5_valid  <= s4_valid;
      s5_active <= s4_active;
    end
  end

  logic s5_clk;

  trc_clock_gate u_s5_gate (
    .clk         (clk),
    .enable      (s4_valid),
    .test_enable (scan_en),
    .gated_clk   (s5_clk)
  );

  always_ff @(posedge s5_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      s5_slot    <= '0;
      s5_parity  <= 1'b0;
      s5_strobes <= '0;
      s5_first   <= '0;
      s5_second  <= '0;
    end else begin
      s5_slot    <= s4_slot;
      s5_parity  <= s4_parity;
      s5_strobes <= s4_strobes;
      s5_first   <= round_clamp(s4_first_sum);
      s5_second  <= round_clamp(s4_second_sum);
    end
  end

  // The slot's yp, dp and PI shifts are read one stage early, to keep the
  // slot mux out of S5. The previous sample of the slot wrote them back at
  // least four cycles before.
  always_ff @(posedge s5_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      s5_last_sample   <= '0;
      s5_last_decision <= '0;
      s5_kp            <= '0;
      s5_ki            <= '0;
    end else begin
      s5_last_sample   <= last_sample[s4_slot];
      s5_last_decision <= last_decision[s4_slot];
      s5_kp            <= kp[s4_slot];
      s5_ki            <= ki[s4_slot];
    end
  end

  // S5 SLICER AND TIMING ERROR
  function automatic logic [1:0] slice(input logic signed [5:0] sample);
    if (sample >= 6'sd10) begin
      return 2'b01;
    end else if (sample <= -6'sd10) begin
      return 2'b11;
    end else begin
      return 2'b00;
    end
  endfunction

  function automatic logic signed [7:0] weigh(input logic signed [5:0] sample, input logic [1:0] decision);
    if (decision == 2'b01) begin
      return 8'(sample);
    end else if (decision == 2'b11) begin
      return -8'(sample);
    end else begin
      return 8'sd0;
    end
  endfunction

  logic [1:0]        s5_first_decision;
  logic [1:0]        s5_second_decision;
  logic signed [7:0] s5_first_error;
  logic signed [7:0] s5_second_error;

  assign s5_first_decision  = slice(s5_first);
  assign s5_second_decision = slice(s5_second);

  assign s5_first_error  = weigh(s5_last_sample, s5_first_decision) - weigh(s5_first, s5_last_decision);
  assign s5_second_error = weigh(s5_first, s5_second_decision) - weigh(s5_second, s5_first_decision);

  // S6 ERROR SUM AND PI SHIFTS
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      s6_valid      <= 1'b0;
      s6_active     <= 1'b0;
      symbol_count  <= '0;
    end else if (clear) begin
      s6_valid      <= 1'b0;
      s6_active     <= 1'b0;
      symbol_count  <= '0;
    end else begin
      s6_valid      <= s5_valid;
      s6_active     <= s5_active;
      symbol_count  <= s5_active ? s5_strobes : 2'd0;
    end
  end

  logic s6_clk;

  trc_clock_gate u_s6_gate (
    .clk         (clk),
    .enable      (s5_valid),
    .test_enable (scan_en),
    .gated_clk   (s6_clk)
  );

  always_ff @(posedge s6_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      s6_slot         <= '0;
      s6_parity       <= 1'b0;
      s6_strobes      <= '0;
      s6_first_error  <= '0;
      s6_second_error <= '0;
      s6_kp           <= '0;
      s6_ki           <= '0;
      symbol_first    <= '0;
      symbol_second   <= '0;
      symbol_slot     <= '0;
      symbol_skew     <= '0;
    end else begin
      s6_slot         <= s5_slot;
      s6_parity       <= s5_parity;
      s6_strobes      <= s5_strobes;
      s6_first_error  <= s5_first_error;
      s6_second_error <= s5_second_error;
      s6_kp           <= s5_kp;
      s6_ki           <= s5_ki;
      symbol_first    <= s5_first;
      symbol_second   <= s5_second;
      symbol_slot     <= s5_slot;
      symbol_skew     <= skew[s5_slot];
    end
  end

  logic signed [7:0] s6_error;

  always_comb begin
    case (s6_strobes)
      2'd1:    s6_error = s6_first_error;
      2'd2:    s6_error = s6_first_error + s6_second_error;
      default: s6_error = 8'sd0;
    endcase
  end

  // PI shifts, a shift of 15 giving 0 rather than -1 for a negative error
  logic signed [15:0] s6_scaled;
  logic signed [15:0] s6_proportional;
  logic signed [15:0] s6_integral;

  assign s6_scaled       = {s6_error, 8'h00};
  assign s6_proportional = (s6_kp == 4'd15) ? 16'sd0 : s6_scaled >>> s6_kp;
  assign s6_integral     = (s6_ki == 4'd15) ? 16'sd0 : s6_scaled >>> s6_ki;

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      s7_valid  <= 1'b0;
      s7_active <= 1'b0;
      error_out <= '0;
    end else if (clear) begin
      s7_valid  <= 1'b0;
      s7_active <= 1'b0;
      error_out <= '0;
    end else begin
      s7_valid  <= s6_valid;
      s7_active <= s6_active;
      error_out <= s6_active ? s6_error : 8'sd0;
    end
  end

  // The integrator is read one stage early, which is safe because the
  // previous sample of the slot wrote it back at least four cycles ago.
  logic s7_clk;

  trc_clock_gate u_s7_gate (
    .clk         (clk),
    .enable      (s6_valid),
    .test_enable (scan_en),
    .gated_clk   (s7_clk)
  );

  always_ff @(posedge s7_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      s7_slot           <= '0;
      s7_parity         <= 1'b0;
      s7_proportional   <= '0;
      s7_integral       <= '0;
      s7_integrator_old <= '0;
    end else begin
      s7_slot           <= s6_slot;
      s7_parity         <= s6_parity;
      s7_proportional   <= s6_proportional;
      s7_integral       <= s6_integral;
      s7_integrator_old <= integrator[s6_slot];
    end
  end

  // S7 PI UPDATE
  // The PI sum P + (I >>> 8) is formed as (I + step + P * 256) >>> 8 beside
  // the integrator add, to avoid two carry chains in series. It is exact
  // whenever I does not clamp, and the clamped cases are chosen from P alone.
  logic signed [24:0] s7_integrator_sum;
  logic signed [17:0] s7_term_total;      // (I + step + P * 256) >>> 8
  logic signed [15:0] s7_term_high;       // sat(P + 32767)
  logic signed [15:0] s7_term_low;        // sat(P - 32768)
  logic signed [23:0] s7_integrator;
  logic signed [15:0] s7_term;

  assign s7_integrator_sum = 25'(s7_integrator_old) + 25'(s7_integral);
  assign s7_term_total     = 18'((26'(s7_integrator_old) + 26'(s7_integral) + 26'($signed({s7_proportional, 8'h00}))) >>> 8);
  assign s7_term_high      = s7_proportional[15] ? s7_proportional + 16'sh7fff : 16'sh7fff;
  assign s7_term_low       = s7_proportional[15] ? 16'sh8000 : s7_proportional + 16'sh8000;

  always_comb begin
    if (s7_integrator_sum[24] != s7_integrator_sum[23]) begin
      s7_integrator = {s7_integrator_sum[24], {23{!s7_integrator_sum[24]}}};
      s7_term       = s7_integrator_sum[24] ? s7_term_low : s7_term_high;
    end else begin
      s7_integrator = s7_integrator_sum[23:0];
      if (s7_term_total[17:15] != {3{s7_term_total[17]}}) begin
        s7_term = {s7_term_total[17], {15{!s7_term_total[17]}}};
      end else begin
        s7_term = s7_term_total[15:0];
      end
    end
  end

  // CONTEXT WRITE-BACK
  // A load never meets a write-back of the same field, because the turnaround
  // holds every sample that could still write back.
  logic settings_clk;

  trc_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (clear | load),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      kp   <= {SLOTS{4'd15}};
      ki   <= {SLOTS{4'd15}};
      skew <= '0;
    end else if (clear) begin
      kp   <= {SLOTS{4'd15}};
      ki   <= {SLOTS{4'd15}};
      skew <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        ki[slot]   <= load_word[slot][43:40];
        kp[slot]   <= load_word[slot][47:44];
        // Skew -8 is not a valid setting and is taken as -7
        skew[slot] <= (load_word[slot][51:48] == 4'b1000) ? 4'b1001 : load_word[slot][51:48];
      end
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_context
    logic nco_write;
    logic decision_write;
    logic loop_write;
    logic nco_clk;
    logic decision_clk;
    logic loop_clk;
    logic history_clk;

    assign nco_write      = s1_active && s1_slot == SLOT_BITS'(slot);
    assign decision_write = s5_active && s5_strobes != 2'd0 && s5_slot == SLOT_BITS'(slot);
    assign loop_write     = s7_active && s7_slot == SLOT_BITS'(slot);

    // NCO PHASE
    trc_clock_gate u_nco_gate (
      .clk         (clk),
      .enable      (clear | load | nco_write),
      .test_enable (scan_en),
      .gated_clk   (nco_clk)
    );

    always_ff @(posedge nco_clk or negedge rst_clk_n) begin
      if (!rst_clk_n) begin
        phase[slot]  <= '0;
        parity[slot] <= 1'b0;
      end else if (clear) begin
        phase[slot]  <= '0;
        parity[slot] <= 1'b0;
      end else if (load) begin
        phase[slot]  <= load_word[slot][39:24];
        parity[slot] <= 1'b0;
      end else begin
        phase[slot]  <= s1_total[15:0];
        parity[slot] <= !s1_parity;
      end
    end

    // LAST DECISION
    trc_clock_gate u_decision_gate (
      .clk         (clk),
      .enable      (clear | load | decision_write),
      .test_enable (scan_en),
      .gated_clk   (decision_clk)
    );

    always_ff @(posedge decision_clk or negedge rst_clk_n) begin
      if (!rst_clk_n) begin
        last_sample[slot]   <= '0;
        last_decision[slot] <= '0;
      end else if (clear || load) begin
        last_sample[slot]   <= '0;
        last_decision[slot] <= '0;
      end else begin
        last_sample[slot]   <= (s5_strobes == 2'd2) ? s5_second : s5_first;
        last_decision[slot] <= (s5_strobes == 2'd2) ? s5_second_decision : s5_first_decision;
      end
    end

    // PI LOOP
    trc_clock_gate u_loop_gate (
      .clk         (clk),
      .enable      (clear | load | loop_write),
      .test_enable (scan_en),
      .gated_clk   (loop_clk)
    );

    always_ff @(posedge loop_clk or negedge rst_clk_n) begin
      if (!rst_clk_n) begin
        integrator[slot] <= '0;
        pi_term[slot]    <= '0;
      end else if (clear) begin
        integrator[slot] <= '0;
        pi_term[slot]    <= '0;
      end else if (load) begin
        integrator[slot] <= load_word[slot][23:0];
        pi_term[slot]    <= '0;
      end else begin
        integrator[slot]         <= s7_integrator;
        pi_term[slot][s7_parity] <= s7_term;
      end
    end

    // SAMPLE HISTORY
    // Held samples still shift the history, and a load keeps it
    trc_clock_gate u_history_gate (
      .clk         (clk),
      .enable      (clear | (s1_valid && s1_slot == SLOT_BITS'(slot))),
      .test_enable (scan_en),
      .gated_clk   (history_clk)
    );

    always_ff @(posedge history_clk or negedge rst_clk_n) begin
      if (!rst_clk_n) begin
        history1[slot] <= '0;
        history2[slot] <= '0;
        history3[slot] <= '0;
      end else if (clear) begin
        history1[slot] <= '0;
        history2[slot] <= '0;
        history3[slot] <= '0;
      end else begin
        history1[slot] <= s1_sample;
        history2[slot] <= history1[slot];
        history3[slot] <= history2[slot];
      end
    end
  end

  // STATE WORDS
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      save_word[slot] = {12'h000, skew[slot], kp[slot], ki[slot], phase[slot], integrator[slot]};
    end
  end

  assign busy = sample_valid || s1_valid || s2_valid || s3_valid || s4_valid || s5_valid || s6_valid || s7_valid;

  // SLOT SPACING
  // The write-backs assume that samples of one slot enter at least five cycles apart.
  logic [SLOTS-1:0][2:0] entry_gap;  // cycles since the slot's last entry, saturating at 5

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      entry_gap <= {SLOTS{3'd5}};
    end else if (clear) begin
      entry_gap <= {SLOTS{3'd5}};
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (sample_valid && sample_slot == SLOT_BITS'(slot)) begin
          entry_gap[slot] <= 3'd1;
        end else if (entry_gap[slot] != 3'd5) begin
          entry_gap[slot] <= entry_gap[slot] + 3'd1;
        end
      end
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_spacing
    a_slot_spacing: assert property (@(posedge clk) disable iff (clear)
      !(sample_valid && sample_slot == SLOT_BITS'(slot)) || entry_gap[slot] == 3'd5);
  end

endmodule
