// Wrap-end sequencer that saves and reloads the track contexts through the state SRAMs.
module trc_turnaround (
  input  logic       clk,
  input  logic       rst_clk_n,
  input  logic       scan_en,
  input  logic       clear,
  input  logic       wrap_end,
  input  logic       load_request,
  input  logic       wrap_write,
  input  logic [8:0] wrap_value,
  output logic [7:0] wrap,
  output logic       direction,
  output logic       busy,
  output logic       hold,
  output logic       load,
  output logic       state_write,
  output logic       state_read,
  output logic [7:0] state_addr
);

  localparam logic [3:0] SaveStep = 4'd8;
  localparam logic [3:0] SwapStep = 4'd9;
  localparam logic [3:0] LoadStep = 4'd11;
  localparam logic [3:0] LastStep = 4'd13;

  logic       wrap_end_sync;
  logic       wrap_end_last;
  logic       wrap_end_edge;
  logic       start;
  logic [3:0] step;          // cycle number after the start, 0 when idle
  logic       swap;          // wrap turnaround rather than a plain load
  logic       increment;

  // WRAP END EDGE
  trc_sync u_wrap_end_sync (
    .clk   (clk),
    .rst_n (rst_clk_n),
    .d     (wrap_end),
    .q     (wrap_end_sync)
  );

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      wrap_end_last <= 1'b0;
    end else begin
      wrap_end_last <= wrap_end_sync;
    end
  end

  assign wrap_end_edge = wrap_end_sync & ~wrap_end_last;
  assign start         = ~clear & ~hold & (wrap_end_edge | load_request);

  // SEQUENCER
  // Idle means step 0 with every strobe low, so the sequencer is clocked only while it runs or may start.
  logic sequencer_clk;

  trc_clock_gate u_sequencer_gate (
    .clk         (clk),
    .enable      (clear | hold | wrap_end_edge | load_request),
    .test_enable (scan_en),
    .gated_clk   (sequencer_clk)
  );

  always_ff @(posedge sequencer_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      step        <= '0;
      swap        <= 1'b0;
      hold        <= 1'b0;
      state_write <= 1'b0;
      state_read  <= 1'b0;
      load        <= 1'b0;
    end else if (clear) begin
      step        <= '0;
      swap        <= 1'b0;
      hold        <= 1'b0;
      state_write <= 1'b0;
      state_read  <= 1'b0;
      load        <= 1'b0;
    end else begin
      if (start) begin
        step <= 4'd1;
        swap <= wrap_end_edge;
        hold <= 1'b1;
      end else if (step == LastStep) begin
        step <= '0;
        hold <= 1'b0;
      end else if (hold) begin
        step <= step + 4'd1;
      end

      state_write <= swap & (step == SaveStep);
      state_read  <= step == SwapStep;
      load        <= step == LoadStep;
    end
  end

  assign busy       = hold;
  assign state_addr = wrap;

  // WRAP AND DIRECTION
  // The increment wins over an SPI write of WRAP in the same cycle.
  assign increment = swap & (step == SwapStep);

  logic wrap_clk;

  trc_clock_gate u_wrap_gate (
    .clk         (clk),
    .enable      (increment | wrap_write),
    .test_enable (scan_en),
    .gated_clk   (wrap_clk)
  );

  always_ff @(posedge wrap_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      wrap      <= '0;
      direction <= 1'b0;
    end else if (increment) begin
      wrap      <= wrap + 8'd1;
      direction <= ~direction;
    end else begin
      wrap      <= wrap_value[7:0];
      direction <= wrap_value[8];
    end
  end

endmodule
