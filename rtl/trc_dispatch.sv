// Pair reader that sends every ADC sample to its lane and context slot.
module trc_dispatch #(
  parameter int LANES = 2,  // 2 or 4
  localparam int SLOT_BITS = $clog2(8 / LANES)
) (
  input  logic                            clk,
  input  logic                            rst_clk_n,
  input  logic                            scan_en,
  input  logic                            clear,
  input  logic                            datapath_reset,
  input  logic                            rd_empty,
  input  logic [12:0]                     rd_data,
  output logic                            rd_en,
  output logic [LANES-1:0]                sample_valid,
  output logic [LANES-1:0][5:0]           sample_data,
  output logic [LANES-1:0][SLOT_BITS-1:0] sample_slot
);

  logic [3:0] read_history;  // pairs read in the last four cycles
  logic [3:0][1:0] pair_history;
  logic [3:0] sent_history;  // pairs sent to lanes in the last four cycles
  logic       repeat_pair;
  logic       framed;        // a frame bit was seen since the last clear
  logic [1:0] pair_count;
  logic [1:0] pair;
  logic       frame;
  logic       accept;

  // READ RATE
  // At most four pairs in any five cycles keeps two samples of one channel
  // at least five cycles apart while a backlog drains.
  // A frame bit out of place or a dropped word shifts the pair count, so a
  // pair index sent in the last four cycles waits before it is read again.
  always_comb begin
    repeat_pair = 1'b0;
    for (int index = 0; index < 4; index++) begin
      if (sent_history[index] && pair_history[index] == pair) begin
        repeat_pair = 1'b1;
      end
    end
  end

  assign rd_en = !rd_empty && !(&read_history) && !repeat_pair;

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      read_history <= '0;
      sent_history <= '0;
      pair_history <= '0;
    end else begin
      read_history <= {read_history[2:0], rd_en};
      sent_history <= {sent_history[2:0], accept};
      pair_history <= {pair_history[2:0], pair};
    end
  end

  // PAIR COUNT
  assign frame  = rd_data[12];
  assign pair   = frame ? 2'd0 : pair_count;
  assign accept = rd_en && (frame || framed);

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      framed     <= 1'b0;
      pair_count <= '0;
    end else if (clear) begin
      framed     <= 1'b0;
      pair_count <= '0;
    end else if (accept) begin
      framed     <= 1'b1;
      pair_count <= pair + 2'd1;
    end
  end

  // LANE OUTPUTS
  // Pair k carries channels 2k and 2k+1, and channel c is served by lane
  // c mod LANES in slot c / LANES. The pair therefore goes to the two lanes
  // of group k mod (LANES / 2), in slot k / (LANES / 2) of both.
  localparam int Groups = LANES / 2;

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      sample_valid <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        sample_valid[lane] <= accept && !datapath_reset && int'(pair) % Groups == lane / 2;
      end
    end
  end

  // The FIFO word is taken only on a read, when the synchronized pointers
  // say it is stable.
  logic sample_clk;

  trc_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (rd_en),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      sample_data <= '0;
      sample_slot <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        sample_data[lane] <= (lane % 2 == 0) ? rd_data[5:0] : rd_data[11:6];
        sample_slot[lane] <= SLOT_BITS'(int'(pair) / Groups);
      end
    end
  end

endmodule
