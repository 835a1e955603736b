// Asynchronous 16 x 13 sample FIFO from adc_clk to clk with Gray pointers.
module trc_sample_fifo (
  input  logic        adc_clock,
  input  logic        rst_adc_n,
  input  logic        clk,
  input  logic        rst_clk_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        capture_reset,
  input  logic        wr_en,
  input  logic [12:0] wr_data,
  output logic        capture_reset_adc,
  input  logic        rd_en,
  output logic        rd_empty,
  output logic [12:0] rd_data,
  output logic        overflow_pulse
);

  logic [12:0] memory [16];

  logic        write_reset_n;      // rst_n, or a capture reset outside test mode

  logic [4:0]  write_binary;
  logic [4:0]  write_gray;
  logic [4:0]  write_binary_next;
  logic [4:0]  read_gray_adc;      // read pointer seen by the write side
  logic        full;
  logic        write;
  logic        overflow_toggle;

  logic [4:0]  read_binary;
  logic [4:0]  read_gray;
  logic [4:0]  read_binary_next;
  logic [4:0]  write_gray_clk;     // write pointer seen by the read side
  logic        reset_request;
  logic        write_in_reset;     // write side status seen by the read side
  logic        pointer_cleared;
  logic        read_reset;
  logic        read;
  logic        overflow_toggle_clk;
  logic        overflow_toggle_seen;

  // CAPTURE RESET REQUEST
  // The request stays up until the write side has answered, so a short
  // capture reset still resets both sides.
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      reset_request <= 1'b1;
    end else begin
      reset_request <= capture_reset || (reset_request && !write_in_reset);
    end
  end

  trc_capture_reset_sync u_capture_reset_sync (
    .clk       (adc_clock),
    .rst_n     (rst_adc_n),
    .test_mode (test_mode),
    .request   (reset_request),
    .in_reset  (capture_reset_adc),
    .rst_out_n (write_reset_n)
  );

  trc_sync u_sync_write_in_reset (
    .clk   (clk),
    .rst_n (rst_clk_n),
    .d     (capture_reset_adc),
    .q     (write_in_reset)
  );

  // WRITE SIDE
  trc_sync #(.WIDTH(5)) u_sync_read_gray (
    .clk   (adc_clock),
    .rst_n (rst_adc_n),
    .d     (read_gray),
    .q     (read_gray_adc)
  );

  assign full              = write_gray == {~read_gray_adc[4:3], read_gray_adc[2:0]};
  assign write             = wr_en && !full && !capture_reset_adc;
  assign write_binary_next = write_binary + 5'd1;

  always_ff @(posedge adc_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (capture_reset_adc) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_word
    logic word_clk;

    trc_clock_gate u_word_gate (
      .clk         (adc_clock),
      .enable      (write && write_binary[3:0] == 4'(i)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_adc_n) begin
      if (!rst_adc_n) begin
        memory[i] <= '0;
      end else begin
        memory[i] <= wr_data;
      end
    end
  end

  // Dropped words flip a toggle, which is turned back into one pulse per
  // word on the clk side.
  always_ff @(posedge adc_clock or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      overflow_toggle <= 1'b0;
    end else if (wr_en && full && !capture_reset_adc) begin
      overflow_toggle <= !overflow_toggle;
    end
  end

  // READ SIDE RESET
  // The read side is held until the write side has left its reset and the
  // write pointer seen here has returned to zero, so no stale pointer is used.
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      pointer_cleared <= 1'b0;
    end else if (capture_reset) begin
      pointer_cleared <= 1'b0;
    end else if (write_in_reset && write_gray_clk == '0) begin
      pointer_cleared <= 1'b1;
    end
  end

  assign read_reset = capture_reset || reset_request || write_in_reset || !pointer_cleared;

  // READ SIDE
  trc_sync #(.WIDTH(5)) u_sync_write_gray (
    .clk   (clk),
    .rst_n (rst_clk_n),
    .d     (write_gray),
    .q     (write_gray_clk)
  );

  assign rd_empty         = read_reset || read_gray == write_gray_clk;
  assign read             = rd_en && !rd_empty;
  assign read_binary_next = read_binary + 5'd1;

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (read_reset) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (read) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  assign rd_data = memory[read_binary[3:0]];

  // OVERFLOW PULSE
  trc_sync u_sync_overflow (
    .clk   (clk),
    .rst_n (rst_clk_n),
    .d     (overflow_toggle),
    .q     (overflow_toggle_clk)
  );

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      overflow_toggle_seen <= 1'b0;
    end else begin
      overflow_toggle_seen <= overflow_toggle_clk;
    end
  end

  assign overflow_pulse = overflow_toggle_clk != overflow_toggle_seen;

endmodule
