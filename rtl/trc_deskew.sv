// Reorder of lane outputs into logical tracks with per-track release FIFOs.
module trc_deskew #(
  parameter int LANES = 2,  // 2 or 4
  localparam int SLOT_BITS = $clog2(8 / LANES)
) (
  input  logic                            clk,
  input  logic                            rst_clk_n,
  input  logic                            scan_en,
  input  logic                            clear,
  input  logic                            direction,
  input  logic [LANES-1:0][1:0]           symbol_count,
  input  logic [LANES-1:0][5:0]           symbol_first,
  input  logic [LANES-1:0][5:0]           symbol_second,
  input  logic [LANES-1:0][SLOT_BITS-1:0] symbol_slot,
  input  logic [LANES-1:0][3:0]           symbol_skew,
  input  logic [7:0]                      pop,
  output logic [7:0]                      released,
  output logic [7:0][5:0]                 head,
  output logic                            overflow_pulse
);

  logic [LANES-1:0][3:0] lane_delay;
  logic [7:0]            overflow;

  // DELAY PER LANE
  // A skew of -8 is read as -7, which keeps the delay within 1 to 15.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [3:0] skew;
      skew = (symbol_skew[lane] == 4'b1000) ? 4'b1001 : symbol_skew[lane];
      lane_delay[lane] = direction ? 4'd8 - skew : 4'd8 + skew;
    end
  end

  // TRACK FIFOS
  // Channel c = lane + LANES * slot feeds track c forward and 7 - c reverse,
  // so each track has a single source lane in either direction.
  for (genvar track = 0; track < 8; track++) begin : g_track
    localparam int ForwardLane = track % LANES;
    localparam int ReverseLane = (7 - track) % LANES;
    localparam logic [SLOT_BITS-1:0] ForwardSlot = SLOT_BITS'(track / LANES);
    localparam logic [SLOT_BITS-1:0] ReverseSlot = SLOT_BITS'((7 - track) / LANES);

    logic [1:0] push_count;
    logic [5:0] first_value;
    logic [5:0] second_value;
    logic [3:0] push_delay;

    always_comb begin
      if (direction) begin
        push_count   = (symbol_slot[ReverseLane] == ReverseSlot) ? symbol_count[ReverseLane] : 2'd0;
        first_value  = symbol_first[ReverseLane];
        second_value = symbol_second[ReverseLane];
        push_delay   = lane_delay[ReverseLane];
      end else begin
        push_count   = (symbol_slot[ForwardLane] == ForwardSlot) ? symbol_count[ForwardLane] : 2'd0;
        first_value  = symbol_first[ForwardLane];
        second_value = symbol_second[ForwardLane];
        push_delay   = lane_delay[ForwardLane];
      end
    end

    trc_release_fifo u_fifo (
      .clk          (clk),
      .rst_clk_n    (rst_clk_n),
      .scan_en      (scan_en),
      .clear        (clear),
      .push_count   (push_count),
      .first_value  (first_value),
      .second_value (second_value),
      .push_delay   (push_delay),
      .pop          (pop[track]),
      .released     (released[track]),
      .head         (head[track]),
      .overflow     (overflow[track])
    );
  end

  // OVERFLOW PULSE
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      overflow_pulse <= 1'b0;
    end else begin
      overflow_pulse <= |overflow && !clear;
    end
  end

endmodule
