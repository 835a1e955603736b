// Capture reset of the ADC side, asserted at once by the clk-side request and released through two flops.
module trc_capture_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic request,
  output logic in_reset,
  output logic rst_out_n
);

  logic clear_n;
  logic stage;
  logic released;

  // The request clears both flops without a clock edge, so the write side enters the reset even while adc_clk is
  // stopped. In test mode the tester drives rst_n to them instead, and the request only passes through them.
  assign clear_n = test_mode ? rst_n : !request;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage    <= 1'b0;
      released <= 1'b0;
    end else begin
      stage    <= !request;
      released <= stage;
    end
  end

  assign in_reset  = !released;
  assign rst_out_n = test_mode ? rst_n : released;

endmodule
