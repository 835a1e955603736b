// Slot packer, frame code and forwarded clock of the detector bus.
module trc_output (
  input  logic            clk,
  input  logic            rst_clk_n,
  input  logic            clear,
  input  logic            scan_en,
  input  logic [7:0]      released,
  input  logic [7:0][5:0] head,
  output logic [7:0]      pop,
  output logic [17:0]     det_data,
  output logic            det_clk,
  output logic [1:0]      symbol_sent
);

  localparam logic [5:0] EmptyCode = 6'b100000;  // -32
  localparam logic [5:0] FrameCode = 6'b100001;  // -31

  logic            phase;       // high in the cycle that ends with a launch
  logic [2:0]      cycle;       // det_clk cycle within the rotation
  logic [6:0]      rotation;
  logic            frame;
  logic [2:0][2:0] slot_track;
  logic [2:0]      slot_full;
  logic [17:0]     word;
  logic            gated_clk;

  // DIVIDER
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // Re-register the divider on the falling edge so that det_clk rises 1.5
  // clk periods after each launch, half a period before the next change.
  always_ff @(negedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      det_clk <= 1'b0;
    end else begin
      det_clk <= phase;
    end
  end

  // ROTATION COUNT
  logic rotation_clk;

  trc_clock_gate u_rotation_gate (
    .clk         (clk),
    .enable      (clear | phase),
    .test_enable (scan_en),
    .gated_clk   (rotation_clk)
  );

  always_ff @(posedge rotation_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      cycle    <= '0;
      rotation <= '0;
    end else if (clear) begin
      cycle    <= '0;
      rotation <= '0;
    end else begin
      {rotation, cycle} <= {rotation, cycle} + 10'd1;
    end
  end

  assign frame = cycle == '0 && rotation == '0;

  // SLOT FILL
  // Slot 3 * cycle + j carries track (3 * cycle + j) mod 8. The frame code
  // takes slot 0 of rotation 0 without popping track 0.
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      slot_track[j] = 3'(cycle * 3 + j);
      slot_full[j]  = released[slot_track[j]] && !clear && !(j == 0 && frame);
      if (clear) begin
        word[6*j +: 6] = EmptyCode;
      end else if (j == 0 && frame) begin
        word[6*j +: 6] = FrameCode;
      end else if (released[slot_track[j]]) begin
        word[6*j +: 6] = head[slot_track[j]];
      end else begin
        word[6*j +: 6] = EmptyCode;
      end
    end
  end

  always_comb begin
    pop = '0;
    for (int j = 0; j < 3; j++) begin
      if (phase && slot_full[j]) begin
        pop[slot_track[j]] = 1'b1;
      end
    end
  end

  // OUTPUT REGISTER
  trc_clock_gate u_gate (
    .clk         (clk),
    .enable      (phase),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      det_data <= {3{EmptyCode}};
    end else begin
      det_data <= word;
    end
  end

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      symbol_sent <= '0;
    end else begin
      symbol_sent <= phase ? 2'(slot_full[0]) + 2'(slot_full[1]) + 2'(slot_full[2]) : 2'd0;
    end
  end

endmodule
