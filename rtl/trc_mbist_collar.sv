// Per-SRAM BIST stage, background generator and read comparator.
module trc_mbist_collar #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_clk_n,
  input  logic             scan_en,
  input  logic             busy,
  input  logic             clear,
  input  logic             bist_en,
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [7:0]       bist_addr,
  input  logic             bist_invert,
  input  logic             check,
  input  logic             check_invert,
  input  logic [7:0]       check_address,
  output logic             sram_bist_en,
  output logic             sram_bist_men,
  output logic             sram_bist_wen,
  output logic             sram_bist_ren,
  output logic [7:0]       sram_bist_addr,
  output logic [WIDTH-1:0] sram_bist_din,
  input  logic [WIDTH-1:0] dout,
  output logic             fail,
  output logic [7:0]       fail_address
);

  logic       gated_clk;
  logic       clear_stage;
  logic       invert_stage;
  logic       check_stage;
  logic       check_invert_stage;
  logic [7:0] check_address_stage;
  logic       mismatch;

  // CLOCK GATE
  // Busy covers the clear pulse and stays high until every stage below is idle again.
  trc_clock_gate u_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // BROADCAST STAGE
  // The controller sits in the control band, up to the full core height away, so its operation and
  // check strobes are registered here beside the macro. The SRAM sees each operation one cycle after
  // the controller issues it, and the check follows one cycle behind the controller's to match.
  always_ff @(posedge gated_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      clear_stage         <= 1'b0;
      sram_bist_en        <= 1'b0;
      sram_bist_men       <= 1'b0;
      sram_bist_wen       <= 1'b0;
      sram_bist_ren       <= 1'b0;
      sram_bist_addr      <= '0;
      invert_stage        <= 1'b0;
      check_stage         <= 1'b0;
      check_invert_stage  <= 1'b0;
      check_address_stage <= '0;
    end else begin
      clear_stage         <= clear;
      sram_bist_en        <= bist_en;
      sram_bist_men       <= bist_men;
      sram_bist_wen       <= bist_wen;
      sram_bist_ren       <= bist_ren;
      sram_bist_addr      <= bist_addr;
      invert_stage        <= bist_invert;
      check_stage         <= check;
      check_invert_stage  <= check_invert;
      check_address_stage <= check_address;
    end
  end

  // Solid background, inverted for the "1" elements
  assign sram_bist_din = {WIDTH{invert_stage}};

  // FIRST FAILURE
  // dout is the wrapper's capture register, so the compare starts from a flop and not from the macro.
  assign mismatch = check_stage && dout != {WIDTH{check_invert_stage}};

  always_ff @(posedge gated_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      fail         <= 1'b0;
      fail_address <= '0;
    end else if (clear_stage) begin
      fail         <= 1'b0;
      fail_address <= '0;
    end else if (mismatch && !fail) begin
      fail         <= 1'b1;
      fail_address <= check_address_stage;
    end
  end

  // A closed gate never holds back a change
  a_gate_idle: assert property (@(posedge clk) disable iff (!rst_clk_n)
    busy || ({clear, bist_en, bist_men, bist_wen, bist_ren, bist_addr, bist_invert, check, check_invert, check_address} ==
             {clear_stage, sram_bist_en, sram_bist_men, sram_bist_wen, sram_bist_ren, sram_bist_addr, invert_stage,
              check_stage, check_invert_stage, check_address_stage}));

endmodule
