// Profile SRAM of one direction with its indirect-access port and BIST collar.
module trc_profile_bank #(
  parameter logic [3:0] INDEX = 4'd8
) (
  input  logic        clk,
  input  logic        rst_clk_n,
  input  logic        scan_en,

  // Tach model
  input  logic        profile_read,
  input  logic [7:0]  profile_addr,
  input  logic        direction,
  output logic [31:0] read_word,

  // Configuration bus
  input  logic        bus_valid,
  input  logic [3:0]  bus_select,
  input  logic [1:0]  bus_operation,
  input  logic [1:0]  bus_slice,
  input  logic [15:0] bus_data,
  input  logic [7:0]  bus_address,
  output logic        access_done,

  // BIST
  input  logic        bist_busy,
  input  logic        bist_clear,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_invert,
  input  logic        check,
  input  logic        check_invert,
  input  logic [7:0]  check_address,
  output logic        bist_fail,
  output logic [7:0]  bist_fail_address
);

  localparam logic [1:0] OperationSlice = 2'd0;
  localparam logic [1:0] OperationWrite = 2'd1;
  localparam logic [1:0] OperationRead  = 2'd2;
  localparam logic       Reverse        = INDEX[0];

  logic        selected;
  logic        access_selected;
  logic [1:0]  access_operation;
  logic [7:0]  access_address;
  logic [1:0][15:0] staging;
  logic        functional_read;
  logic        read_direction;
  logic [1:0]  read_history;
  logic        waiting;
  logic        blocked;
  logic        issue;
  logic        issue_write;
  logic        issue_read;
  logic        read_issued;
  logic        men;
  logic        wen;
  logic        ren;
  logic [7:0]  addr;
  logic        sram_bist_en;
  logic        sram_bist_men;
  logic        sram_bist_wen;
  logic        sram_bist_ren;
  logic [7:0]  sram_bist_addr;
  logic [31:0] sram_bist_din;

  // BUS STAGE
  assign selected = bus_valid && bus_select == INDEX;

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      access_selected  <= 1'b0;
      access_operation <= OperationSlice;
      access_address   <= '0;
    end else begin
      access_selected  <= selected && bus_operation != OperationSlice;
      access_operation <= bus_operation;
      access_address   <= bus_address;
    end
  end

  // Only slices 0 and 1 exist in a profile word
  for (genvar slice = 0; slice < 2; slice++) begin : g_staging
    logic staging_clk;

    trc_clock_gate u_staging_gate (
      .clk         (clk),
      .enable      (selected && bus_operation == OperationSlice && bus_slice == 2'(slice)),
      .test_enable (scan_en),
      .gated_clk   (staging_clk)
    );

    always_ff @(posedge staging_clk or negedge rst_clk_n) begin
      if (!rst_clk_n) begin
        staging[slice] <= '0;
      end else begin
        staging[slice] <= bus_data;
      end
    end
  end

  // ACCESS ARBITRATION
  // An indirect access keeps off the SRAM for two cycles after a tach read, so the profile
  // word stays in the capture register until the tach model has used it.
  // The tach model latches the direction one cycle ahead of its read, so the read is routed by
  // the direction of the previous cycle to reach the SRAM it expects across a turnaround.
  assign functional_read = profile_read && read_direction == Reverse;

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      read_direction <= 1'b0;
      read_history   <= '0;
    end else begin
      read_direction <= direction;
      read_history   <= {read_history[0], functional_read};
    end
  end

  assign blocked = functional_read | |read_history | bist_busy;
  assign issue   = (access_selected | waiting) & ~blocked;

  assign issue_write = issue && access_operation == OperationWrite;
  assign issue_read  = issue && access_operation == OperationRead;

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      waiting     <= 1'b0;
      read_issued <= 1'b0;
      access_done <= 1'b0;
    end else begin
      waiting     <= (access_selected | waiting) & blocked;
      read_issued <= issue_read;
      access_done <= issue_write | read_issued;
    end
  end

  // SRAM PORT
  assign men  = functional_read | issue;
  assign wen  = issue_write;
  assign ren  = functional_read | issue_read;
  assign addr = issue ? access_address : profile_addr;

  trc_sram_profile u_sram (
    .clk       (clk),
    .rst_n     (rst_clk_n),
    .scan_en   (scan_en),
    .men       (men),
    .wen       (wen),
    .ren       (ren),
    .addr      (addr),
    .din       (staging),
    .bist_en   (sram_bist_en),
    .bist_men  (sram_bist_men),
    .bist_wen  (sram_bist_wen),
    .bist_ren  (sram_bist_ren),
    .bist_addr (sram_bist_addr),
    .bist_din  (sram_bist_din),
    .dout_q    (read_word)
  );

  // BIST COLLAR
  trc_mbist_collar #(
    .WIDTH (32)
  ) u_collar (
    .clk            (clk),
    .rst_clk_n      (rst_clk_n),
    .scan_en        (scan_en),
    .busy           (bist_busy),
    .clear          (bist_clear),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_invert    (bist_invert),
    .check          (check),
    .check_invert   (check_invert),
    .check_address  (check_address),
    .sram_bist_en   (sram_bist_en),
    .sram_bist_men  (sram_bist_men),
    .sram_bist_wen  (sram_bist_wen),
    .sram_bist_ren  (sram_bist_ren),
    .sram_bist_addr (sram_bist_addr),
    .sram_bist_din  (sram_bist_din),
    .dout           (read_word),
    .fail           (bist_fail),
    .fail_address   (bist_fail_address)
  );

endmodule
