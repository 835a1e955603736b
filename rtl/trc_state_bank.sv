// State SRAM of one channel with its indirect-access port and BIST collar.
module trc_state_bank #(
  parameter logic [3:0] INDEX = 4'd0
) (
  input  logic        clk,
  input  logic        rst_clk_n,
  input  logic        scan_en,

  // Turnaround
  input  logic        state_write,
  input  logic        state_read,
  input  logic [7:0]  state_addr,
  input  logic        turnaround_busy,
  input  logic [63:0] save_word,
  output logic [63:0] read_word,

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

  logic        selected;
  logic        access_selected;
  logic [1:0]  access_operation;
  logic [7:0]  access_address;
  logic [3:0][15:0] staging;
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
  logic [63:0] din;
  logic        sram_bist_en;
  logic        sram_bist_men;
  logic        sram_bist_wen;
  logic        sram_bist_ren;
  logic [7:0]  sram_bist_addr;
  logic [63:0] sram_bist_din;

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

  // The staging word takes the slices straight from the bus and never reaches the lanes
  for (genvar slice = 0; slice < 4; slice++) begin : g_staging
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
  // The turnaround owns the SRAM for its whole busy window, so an indirect access waits for it.
  assign blocked = turnaround_busy | bist_busy;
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
  assign men  = state_write | state_read | issue;
  assign wen  = state_write | issue_write;
  assign ren  = state_read | issue_read;
  assign addr = issue ? access_address : state_addr;
  assign din  = issue ? staging : save_word;

  trc_sram_state u_sram (
    .clk       (clk),
    .rst_n     (rst_clk_n),
    .scan_en   (scan_en),
    .men       (men),
    .wen       (wen),
    .ren       (ren),
    .addr      (addr),
    .din       (din),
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
    .WIDTH (64)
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
