// Reset synchronizer with asynchronous assertion, two-flop release and a release stage per copy.
module trc_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  output logic [COPIES-1:0] rst_out_n
);

  logic              stage;
  logic              synchronized;
  logic [COPIES-1:0] released;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage        <= 1'b0;
      synchronized <= 1'b0;
    end else begin
      stage        <= 1'b1;
      synchronized <= stage;
    end
  end

  // Each unit gets its own copy of a third stage, so that its reset tree can be buffered where the unit sits. The
  // copies follow the second stage, because copies of the second stage could resolve the first stage's metastable
  // value differently and release their units a cycle apart. They are kept, because synthesis would otherwise merge
  // the equal registers into one.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        released[copy] <= 1'b0;
      end else begin
        released[copy] <= synchronized;
      end
    end
  end

  // The tester drives the reset pin directly in test mode
  assign rst_out_n = test_mode ? {COPIES{rst_n}} : released;

endmodule
