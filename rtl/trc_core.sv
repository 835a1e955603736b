// Timing-recovery core: clocking, datapath, control and the ten SRAMs.
module trc_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        adc_clk,
  input  logic [11:0] adc_data,
  input  logic        adc_frame,
  output logic        det_clk,
  output logic [17:0] det_data,
  input  logic        tach,
  input  logic        wrap_end,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out
);

  localparam int LANES = 2;  // 2 or 4
  localparam int SLOTS = 8 / LANES;
  localparam int SLOT_BITS = $clog2(SLOTS);

  // CLOCKS AND RESETS
  logic adc_clock;
  logic spi_clock;
  logic rst_clk_n;                  // control band: registers, SPI, BIST, tach model, turnaround
  logic rst_input_n;                // sample FIFO read side and dispatch
  logic rst_loop_n;                 // velocity loop
  logic rst_deskew_n;
  logic rst_output_n;
  logic [LANES-1:0] rst_lane_n;
  logic [9:0] rst_bank_n;           // SRAM banks, numbered as in SRAM_SELECT
  logic rst_adc_n;

  trc_clock_mux u_adc_clock_mux (
    .clk_a   (adc_clk),
    .clk_b   (clk),
    .select  (test_mode),
    .clk_out (adc_clock)
  );

  trc_clock_mux u_spi_clock_mux (
    .clk_a   (spi_sclk),
    .clk_b   (clk),
    .select  (test_mode),
    .clk_out (spi_clock)
  );

  trc_reset_sync #(
    .COPIES (15 + LANES)
  ) u_reset_sync_clk (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_out_n ({rst_bank_n, rst_lane_n, rst_output_n, rst_deskew_n, rst_loop_n, rst_input_n, rst_clk_n})
  );

  trc_reset_sync u_reset_sync_adc (
    .clk       (adc_clock),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_adc_n)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // NETS
  logic                              capture_reset;
  logic                              capture_reset_adc;
  logic                              datapath_reset;
  logic                              datapath_reset_request;
  logic                              reseed_enable;
  logic                              velocity_enable;
  logic [3:0]                        kp_v;
  logic [3:0]                        ki_v;
  logic                              load_request;
  logic                              bist_start_request;
  logic                              wrap_write;
  logic [8:0]                        wrap_value;
  logic                              frequency_write;
  logic [15:0]                       frequency_value;

  logic                              wr_en;
  logic [12:0]                       wr_data;
  logic                              rd_en;
  logic                              rd_empty;
  logic [12:0]                       rd_data;
  logic                              fifo_overflow;

  logic [LANES-1:0]                  sample_valid;
  logic [LANES-1:0][5:0]             sample_data;
  logic [LANES-1:0][SLOT_BITS-1:0]   sample_slot;
  logic [LANES-1:0][SLOTS-1:0][63:0] lane_load_word;
  logic [LANES-1:0][SLOTS-1:0][63:0] lane_save_word;
  logic [7:0][63:0]                  channel_save_word;
  logic [LANES-1:0][1:0]             symbol_count;
  logic [LANES-1:0][5:0]             symbol_first;
  logic [LANES-1:0][5:0]             symbol_second;
  logic [LANES-1:0][SLOT_BITS-1:0]   symbol_slot;
  logic [LANES-1:0][3:0]             symbol_skew;
  logic [LANES-1:0][7:0]             lane_error;
  logic [LANES-1:0]                  lane_busy;

  logic [15:0]                       frequency_word;
  logic                              profile_read;
  logic [7:0]                        profile_addr;
  logic [1:0][31:0]                  profile_word;
  logic [15:0]                       tach_period;
  logic [15:0]                       seed;
  logic                              reseed_valid;

  logic [7:0]                        wrap;
  logic                              direction;
  logic                              turnaround_busy;
  logic                              hold;
  logic                              load;
  logic                              state_write;
  logic                              state_read;
  logic [7:0]                        state_addr;

  logic [7:0]                        pop;
  logic [7:0]                        released;
  logic [7:0][5:0]                   head;
  logic                              deskew_overflow;
  logic [1:0]                        symbol_sent;

  logic                              request_valid;
  logic                              request_read;
  logic [6:0]                        request_address;
  logic [15:0]                       request_data;
  logic [15:0]                       read_data;

  logic                              bus_valid;
  logic [3:0]                        bus_select;
  logic [1:0]                        bus_operation;
  logic [1:0]                        bus_slice;
  logic [15:0]                       bus_data;
  logic [7:0]                        bus_address;
  logic [9:0]                        access_done;
  logic [7:0][63:0]                  state_word;
  logic [7:0][15:0]                  channel_phase;

  logic                              bist_busy;
  logic                              bist_done;
  logic                              bist_refused;
  logic                              bist_clear;
  logic                              bist_en;
  logic                              bist_men;
  logic                              bist_wen;
  logic                              bist_ren;
  logic [7:0]                        bist_addr;
  logic                              bist_invert;
  logic                              check;
  logic                              check_invert;
  logic [7:0]                        check_address;
  logic [9:0]                        bist_fail;
  logic [9:0][7:0]                   bist_fail_address;

  // SAMPLE INPUT
  trc_capture u_capture (
    .adc_clock         (adc_clock),
    .rst_adc_n         (rst_adc_n),
    .capture_reset_adc (capture_reset_adc),
    .adc_data          (adc_data),
    .adc_frame         (adc_frame),
    .wr_en             (wr_en),
    .wr_data           (wr_data)
  );

  trc_sample_fifo u_sample_fifo (
    .adc_clock         (adc_clock),
    .rst_adc_n         (rst_adc_n),
    .clk               (clk),
    .rst_clk_n         (rst_input_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .capture_reset     (capture_reset),
    .wr_en             (wr_en),
    .wr_data           (wr_data),
    .capture_reset_adc (capture_reset_adc),
    .rd_en             (rd_en),
    .rd_empty          (rd_empty),
    .rd_data           (rd_data),
    .overflow_pulse    (fifo_overflow)
  );

  trc_dispatch #(
    .LANES (LANES)
  ) u_dispatch (
    .clk            (clk),
    .rst_clk_n      (rst_input_n),
    .scan_en        (scan_en),
    .clear          (capture_reset),
    .datapath_reset (datapath_reset),
    .rd_empty       (rd_empty),
    .rd_data        (rd_data),
    .rd_en          (rd_en),
    .sample_valid   (sample_valid),
    .sample_data    (sample_data),
    .sample_slot    (sample_slot)
  );

  // TIMING LANES
  // Channel c sits in lane c mod LANES, slot c / LANES, and its state SRAM is number c.
  for (genvar channel = 0; channel < 8; channel++) begin : g_channel
    assign lane_load_word[channel % LANES][channel / LANES] = state_word[channel];
    assign channel_save_word[channel] = lane_save_word[channel % LANES][channel / LANES];
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    trc_lane #(
      .SLOTS (SLOTS)
    ) u_lane (
      .clk            (clk),
      .rst_clk_n      (rst_lane_n[lane]),
      .scan_en        (scan_en),
      .clear          (datapath_reset),
      .sample_valid   (sample_valid[lane]),
      .sample_data    (sample_data[lane]),
      .sample_slot    (sample_slot[lane]),
      .frequency_word (frequency_word),
      .hold           (hold),
      .load           (load),
      .load_word      (lane_load_word[lane]),
      .save_word      (lane_save_word[lane]),
      .symbol_count   (symbol_count[lane]),
      .symbol_first   (symbol_first[lane]),
      .symbol_second  (symbol_second[lane]),
      .symbol_slot    (symbol_slot[lane]),
      .symbol_skew    (symbol_skew[lane]),
      .error_out      (lane_error[lane]),
      .busy           (lane_busy[lane])
    );
  end

  // VELOCITY AND TACH
  trc_velocity_loop #(
    .LANES (LANES)
  ) u_velocity_loop (
    .clk             (clk),
    .rst_clk_n       (rst_loop_n),
    .scan_en         (scan_en),
    .clear           (datapath_reset),
    .lane_error      (lane_error),
    .enable          (velocity_enable),
    .kp_v            (kp_v),
    .ki_v            (ki_v),
    .reseed_valid    (reseed_valid),
    .reseed_word     (seed),
    .frequency_write (frequency_write),
    .frequency_value (frequency_value),
    .frequency_word  (frequency_word)
  );

  trc_tach_model u_tach_model (
    .clk           (clk),
    .rst_clk_n     (rst_clk_n),
    .scan_en       (scan_en),
    .clear         (datapath_reset),
    .tach          (tach),
    .direction     (direction),
    .reseed_enable (reseed_enable),
    .profile_read  (profile_read),
    .profile_addr  (profile_addr),
    .profile_data  (profile_word),
    .period        (tach_period),
    .seed          (seed),
    .reseed_valid  (reseed_valid)
  );

  // TURNAROUND
  trc_turnaround u_turnaround (
    .clk          (clk),
    .rst_clk_n    (rst_clk_n),
    .scan_en      (scan_en),
    .clear        (datapath_reset),
    .wrap_end     (wrap_end),
    .load_request (load_request),
    .wrap_write   (wrap_write),
    .wrap_value   (wrap_value),
    .wrap         (wrap),
    .direction    (direction),
    .busy         (turnaround_busy),
    .hold         (hold),
    .load         (load),
    .state_write  (state_write),
    .state_read   (state_read),
    .state_addr   (state_addr)
  );

  // DESKEW AND OUTPUT
  trc_deskew #(
    .LANES (LANES)
  ) u_deskew (
    .clk            (clk),
    .rst_clk_n      (rst_deskew_n),
    .scan_en        (scan_en),
    .clear          (datapath_reset),
    .direction      (direction),
    .symbol_count   (symbol_count),
    .symbol_first   (symbol_first),
    .symbol_second  (symbol_second),
    .symbol_slot    (symbol_slot),
    .symbol_skew    (symbol_skew),
    .pop            (pop),
    .released       (released),
    .head           (head),
    .overflow_pulse (deskew_overflow)
  );

  trc_output u_output (
    .clk         (clk),
    .rst_clk_n   (rst_output_n),
    .clear       (datapath_reset),
    .scan_en     (scan_en),
    .released    (released),
    .head        (head),
    .pop         (pop),
    .det_data    (det_data),
    .det_clk     (det_clk),
    .symbol_sent (symbol_sent)
  );

  // SPI AND REGISTERS
  trc_spi_slave u_spi_slave (
    .spi_clock       (spi_clock),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .rst_n           (rst_n),
    .clk             (clk),
    .rst_clk_n       (rst_clk_n),
    .scan_en         (scan_en),
    .request_valid   (request_valid),
    .request_read    (request_read),
    .request_address (request_address),
    .request_data    (request_data),
    .read_data       (read_data)
  );

  for (genvar channel = 0; channel < 8; channel++) begin : g_phase
    assign channel_phase[channel] = channel_save_word[channel][39:24];
  end

  trc_registers u_registers (
    .clk                    (clk),
    .rst_clk_n              (rst_clk_n),
    .scan_en                (scan_en),
    .request_valid          (request_valid),
    .request_read           (request_read),
    .request_address        (request_address),
    .request_data           (request_data),
    .read_data              (read_data),
    .capture_reset          (capture_reset),
    .datapath_reset_request (datapath_reset_request),
    .datapath_reset         (datapath_reset),
    .reseed_enable          (reseed_enable),
    .velocity_enable        (velocity_enable),
    .kp_v                   (kp_v),
    .ki_v                   (ki_v),
    .load_request           (load_request),
    .bist_start_request     (bist_start_request),
    .wrap_write             (wrap_write),
    .wrap_value             (wrap_value),
    .frequency_write        (frequency_write),
    .frequency_value        (frequency_value),
    .bist_busy              (bist_busy),
    .bist_done              (bist_done),
    .bist_refused           (bist_refused),
    .bist_fail              (bist_fail),
    .bist_fail_address      (bist_fail_address),
    .wrap                   (wrap),
    .direction              (direction),
    .turnaround_busy        (turnaround_busy),
    .fifo_overflow          (fifo_overflow),
    .deskew_overflow        (deskew_overflow),
    .frequency_word         (frequency_word),
    .tach_period            (tach_period),
    .reseed_word            (seed),
    .symbol_sent            (symbol_sent),
    .channel_phase          (channel_phase),
    .bus_valid              (bus_valid),
    .bus_select             (bus_select),
    .bus_operation          (bus_operation),
    .bus_slice              (bus_slice),
    .bus_data               (bus_data),
    .bus_address            (bus_address),
    .access_done            (access_done),
    .state_word             (state_word),
    .profile_word           (profile_word)
  );

  // BIST CONTROLLER
  trc_mbist u_mbist (
    .clk                    (clk),
    .rst_clk_n              (rst_clk_n),
    .scan_en                (scan_en),
    .start_request          (bist_start_request),
    .datapath_reset_request (datapath_reset_request),
    .busy                   (bist_busy),
    .done                   (bist_done),
    .refused                (bist_refused),
    .clear                  (bist_clear),
    .bist_en                (bist_en),
    .bist_men               (bist_men),
    .bist_wen               (bist_wen),
    .bist_ren               (bist_ren),
    .bist_addr              (bist_addr),
    .bist_invert            (bist_invert),
    .check                  (check),
    .check_invert           (check_invert),
    .check_address          (check_address)
  );

  // STATE SRAMS
  trc_state_bank #(
    .INDEX (4'd0)
  ) u_state_bank_0 (
    .clk               (clk),
    .rst_clk_n         (rst_bank_n[0]),
    .scan_en           (scan_en),
    .state_write       (state_write),
    .state_read        (state_read),
    .state_addr        (state_addr),
    .turnaround_busy   (turnaround_busy),
    .save_word         (channel_save_word[0]),
    .read_word         (state_word[0]),
    .bus_valid         (bus_valid),
    .bus_select        (bus_select),
    .bus_operation     (bus_operation),
    .bus_slice         (bus_slice),
    .bus_data          (bus_data),
    .bus_address       (bus_address),
    .access_done       (access_done[0]),
    .bist_busy         (bist_busy),
    .bist_clear        (bist_clear),
    .bist_en           (bist_en),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr),
    .bist_invert       (bist_invert),
    .check             (check),
    .check_invert      (check_invert),
    .check_address     (check_address),
    .bist_fail         (bist_fail[0]),
    .bist_fail_address (bist_fail_address[0])
  );

  trc_state_bank #(
    .INDEX (4'd1)
  ) u_state_bank_1 (
    .clk               (clk),
    .rst_clk_n         (rst_bank_n[1]),
    .scan_en           (scan_en),
    .state_write       (state_write),
    .state_read        (state_read),
    .state_addr        (state_addr),
    .turnaround_busy   (turnaround_busy),
    .save_word         (channel_save_word[1]),
    .read_word         (state_word[1]),
    .bus_valid         (bus_valid),
    .bus_select        (bus_select),
    .bus_operation     (bus_operation),
    .bus_slice         (bus_slice),
    .bus_data          (bus_data),
    .bus_address       (bus_address),
    .access_done       (access_done[1]),
    .bist_busy         (bist_busy),
    .bist_clear        (bist_clear),
    .bist_en           (bist_en),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr),
    .bist_invert       (bist_invert),
    .check             (check),
    .check_invert      (check_invert),
    .check_address     (check_address),
    .bist_fail         (bist_fail[1]),
    .bist_fail_address (bist_fail_address[1])
  );

  trc_state_bank #(
    .INDEX (4'd2)
  ) u_state_bank_2 (
    .clk               (clk),
    .rst_clk_n         (rst_bank_n[2]),
    .scan_en           (scan_en),
    .state_write       (state_write),
    .state_read        (state_read),
    .state_addr        (state_addr),
    .turnaround_busy   (turnaround_busy),
    .save_word         (channel_save_word[2]),
    .read_word         (state_word[2]),
    .bus_valid         (bus_valid),
    .bus_select        (bus_select),
    .bus_operation     (bus_operation),
    .bus_slice         (bus_slice),
    .bus_data          (bus_data),
    .bus_address       (bus_address),
    .access_done       (access_done[2]),
    .bist_busy         (bist_busy),
    .bist_clear        (bist_clear),
    .bist_en           (bist_en),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr),
    .bist_invert       (bist_invert),
    .check             (check),
    .check_invert      (check_invert),
    .check_address     (check_address),
    .bist_fail         (bist_fail[2]),
    .bist_fail_address (bist_fail_address[2])
  );

  trc_state_bank #(
    .INDEX (4'd3)
  ) u_state_bank_3 (
    .clk               (clk),
    .rst_clk_n         (rst_bank_n[3]),
    .scan_en           (scan_en),
    .state_write       (state_write),
    .state_read        (state_read),
    .state_addr        (state_addr),
    .turnaround_busy   (turnaround_busy),
    .save_word         (channel_save_word[3]),
    .read_word         (state_word[3]),
    .bus_valid         (bus_valid),
    .bus_select        (bus_select),
    .bus_operation     (bus_operation),
    .bus_slice         (bus_slice),
    .bus_data          (bus_data),
    .bus_address       (bus_address),
    .access_done       (access_done[3]),
    .bist_busy         (bist_busy),
    .bist_clear        (bist_clear),
    .bist_en           (bist_en),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr),
    .bist_invert       (bist_invert),
    .check             (check),
    .check_invert      (check_invert),
    .check_address     (check_address),
    .bist_fail         (bist_fail[3]),
    .bist_fail_address (bist_fail_address[3])
  );

  trc_state_bank #(
    .INDEX (4'd4)
  ) u_state_bank_4 (
    .clk               (clk),
    .rst_clk_n         (rst_bank_n[4]),
    .scan_en           (scan_en),
    .state_write       (state_write),
    .state_read        (state_read),
    .state_addr        (state_addr),
    .turnaround_busy   (turnaround_busy),
    .save_word         (channel_save_word[4]),
    .read_word         (state_word[4]),
    .bus_valid         (bus_valid),
    .bus_select        (bus_select),
    .bus_operation     (bus_operation),
    .bus_slice         (bus_slice),
    .bus_data          (bus_data),
    .bus_address       (bus_address),
    .access_done       (access_done[4]),
    .bist_busy         (bist_busy),
    .bist_clear        (bist_clear),
    .bist_en           (bist_en),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr),
    .bist_invert       (bist_invert),
    .check             (check),
    .check_invert      (check_invert),
    .check_address     (check_address),
    .bist_fail         (bist_fail[4]),
    .bist_fail_address (bist_fail_address[4])
  );

  trc_state_bank #(
    .INDEX (4'd5)
  ) u_state_bank_5 (
    .clk               (clk),
    .rst_clk_n         (rst_bank_n[5]),
    .scan_en           (scan_en),
    .state_write       (state_write),
    .state_read        (state_read),
    .state_addr        (state_addr),
    .turnaround_busy   (turnaround_busy),
    .save_word         (channel_save_word[5]),
    .read_word         (state_word[5]),
    .bus_valid         (bus_valid),
    .bus_select        (bus_select),
    .bus_operation     (bus_operation),
    .bus_slice         (bus_slice),
    .bus_data          (bus_data),
    .bus_address       (bus_address),
    .access_done       (access_done[5]),
    .bist_busy         (bist_busy),
    .bist_clear        (bist_clear),
    .bist_en           (bist_en),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr),
    .bist_invert       (bist_invert),
    .check             (check),
    .check_invert      (check_invert),
    .check_address     (check_address),
    .bist_fail         (bist_fail[5]),
    .bist_fail_address (bist_fail_address[5])
  );

  trc_state_bank #(
    .INDEX (4'd6)
  ) u_state_bank_6 (
    .clk               (clk),
    .rst_clk_n         (rst_bank_n[6]),
    .scan_en           (scan_en),
    .state_write       (state_write),
    .state_read        (state_read),
    .state_addr        (state_addr),
    .turnaround_busy   (turnaround_busy),
    .save_word         (channel_save_word[6]),
    .read_word         (state_word[6]),
    .bus_valid         (bus_valid),
    .bus_select        (bus_select),
    .bus_operation     (bus_operation),
    .bus_slice         (bus_slice),
    .bus_data          (bus_data),
    .bus_address       (bus_address),
    .access_done       (access_done[6]),
    .bist_busy         (bist_busy),
    .bist_clear        (bist_clear),
    .bist_en           (bist_en),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr),
    .bist_invert       (bist_invert),
    .check             (check),
    .check_invert      (check_invert),
    .check_address     (check_address),
    .bist_fail         (bist_fail[6]),
    .bist_fail_address (bist_fail_address[6])
  );

  trc_state_bank #(
    .INDEX (4'd7)
  ) u_state_bank_7 (
    .clk               (clk),
    .rst_clk_n         (rst_bank_n[7]),
    .scan_en           (scan_en),
    .state_write       (state_write),
    .state_read        (state_read),
    .state_addr        (state_addr),
    .turnaround_busy   (turnaround_busy),
    .save_word         (channel_save_word[7]),
    .read_word         (state_word[7]),
    .bus_valid         (bus_valid),
    .bus_select        (bus_select),
    .bus_operation     (bus_operation),
    .bus_slice         (bus_slice),
    .bus_data          (bus_data),
    .bus_address       (bus_address),
    .access_done       (access_done[7]),
    .bist_busy         (bist_busy),
    .bist_clear        (bist_clear),
    .bist_en           (bist_en),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr),
    .bist_invert       (bist_invert),
    .check             (check),
    .check_invert      (check_invert),
    .check_address     (check_address),
    .bist_fail         (bist_fail[7]),
    .bist_fail_address (bist_fail_address[7])
  );

  // PROFILE SRAMS
  trc_profile_bank #(
    .INDEX (4'd8)
  ) u_profile_bank_0 (
    .clk               (clk),
    .rst_clk_n         (rst_bank_n[8]),
    .scan_en           (scan_en),
    .profile_read      (profile_read),
    .profile_addr      (profile_addr),
    .direction         (direction),
    .read_word         (profile_word[0]),
    .bus_valid         (bus_valid),
    .bus_select        (bus_select),
    .bus_operation     (bus_operation),
    .bus_slice         (bus_slice),
    .bus_data          (bus_data),
    .bus_address       (bus_address),
    .access_done       (access_done[8]),
    .bist_busy         (bist_busy),
    .bist_clear        (bist_clear),
    .bist_en           (bist_en),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr),
    .bist_invert       (bist_invert),
    .check             (check),
    .check_invert      (check_invert),
    .check_address     (check_address),
    .bist_fail         (bist_fail[8]),
    .bist_fail_address (bist_fail_address[8])
  );

  trc_profile_bank #(
    .INDEX (4'd9)
  ) u_profile_bank_1 (
    .clk               (clk),
    .rst_clk_n         (rst_bank_n[9]),
    .scan_en           (scan_en),
    .profile_read      (profile_read),
    .profile_addr      (profile_addr),
    .direction         (direction),
    .read_word         (profile_word[1]),
    .bus_valid         (bus_valid),
    .bus_select        (bus_select),
    .bus_operation     (bus_operation),
    .bus_slice         (bus_slice),
    .bus_data          (bus_data),
    .bus_address       (bus_address),
    .access_done       (access_done[9]),
    .bist_busy         (bist_busy),
    .bist_clear        (bist_clear),
    .bist_en           (bist_en),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr),
    .bist_invert       (bist_invert),
    .check             (check),
    .check_invert      (check_invert),
    .check_address     (check_address),
    .bist_fail         (bist_fail[9]),
    .bist_fail_address (bist_fail_address[9])
  );

  // CROSS-UNIT ASSERTIONS
  // Every SRAM keeps both memory enables low in the cycle before and after an A_BIST_EN edge
  a_state_bank_0_bist_entry: assert property (@(posedge clk) disable iff (!rst_clk_n)
    u_state_bank_0.u_sram.bist_en == $past(u_state_bank_0.u_sram.bist_en) ||
    !(u_state_bank_0.u_sram.men || u_state_bank_0.u_sram.bist_men || $past(u_state_bank_0.u_sram.men) || $past(u_state_bank_0.u_sram.bist_men)));
  a_state_bank_1_bist_entry: assert property (@(posedge clk) disable iff (!rst_clk_n)
    u_state_bank_1.u_sram.bist_en == $past(u_state_bank_1.u_sram.bist_en) ||
    !(u_state_bank_1.u_sram.men || u_state_bank_1.u_sram.bist_men || $past(u_state_bank_1.u_sram.men) || $past(u_state_bank_1.u_sram.bist_men)));
  a_state_bank_2_bist_entry: assert property (@(posedge clk) disable iff (!rst_clk_n)
    u_state_bank_2.u_sram.bist_en == $past(u_state_bank_2.u_sram.bist_en) ||
    !(u_state_bank_2.u_sram.men || u_state_bank_2.u_sram.bist_men || $past(u_state_bank_2.u_sram.men) || $past(u_state_bank_2.u_sram.bist_men)));
  a_state_bank_3_bist_entry: assert property (@(posedge clk) disable iff (!rst_clk_n)
    u_state_bank_3.u_sram.bist_en == $past(u_state_bank_3.u_sram.bist_en) ||
    !(u_state_bank_3.u_sram.men || u_state_bank_3.u_sram.bist_men || $past(u_state_bank_3.u_sram.men) || $past(u_state_bank_3.u_sram.bist_men)));
  a_state_bank_4_bist_entry: assert property (@(posedge clk) disable iff (!rst_clk_n)
    u_state_bank_4.u_sram.bist_en == $past(u_state_bank_4.u_sram.bist_en) ||
    !(u_state_bank_4.u_sram.men || u_state_bank_4.u_sram.bist_men || $past(u_state_bank_4.u_sram.men) || $past(u_state_bank_4.u_sram.bist_men)));
  a_state_bank_5_bist_entry: assert property (@(posedge clk) disable iff (!rst_clk_n)
    u_state_bank_5.u_sram.bist_en == $past(u_state_bank_5.u_sram.bist_en) ||
    !(u_state_bank_5.u_sram.men || u_state_bank_5.u_sram.bist_men || $past(u_state_bank_5.u_sram.men) || $past(u_state_bank_5.u_sram.bist_men)));
  a_state_bank_6_bist_entry: assert property (@(posedge clk) disable iff (!rst_clk_n)
    u_state_bank_6.u_sram.bist_en == $past(u_state_bank_6.u_sram.bist_en) ||
    !(u_state_bank_6.u_sram.men || u_state_bank_6.u_sram.bist_men || $past(u_state_bank_6.u_sram.men) || $past(u_state_bank_6.u_sram.bist_men)));
  a_state_bank_7_bist_entry: assert property (@(posedge clk) disable iff (!rst_clk_n)
    u_state_bank_7.u_sram.bist_en == $past(u_state_bank_7.u_sram.bist_en) ||
    !(u_state_bank_7.u_sram.men || u_state_bank_7.u_sram.bist_men || $past(u_state_bank_7.u_sram.men) || $past(u_state_bank_7.u_sram.bist_men)));
  a_profile_bank_0_bist_entry: assert property (@(posedge clk) disable iff (!rst_clk_n)
    u_profile_bank_0.u_sram.bist_en == $past(u_profile_bank_0.u_sram.bist_en) ||
    !(u_profile_bank_0.u_sram.men || u_profile_bank_0.u_sram.bist_men || $past(u_profile_bank_0.u_sram.men) || $past(u_profile_bank_0.u_sram.bist_men)));
  a_profile_bank_1_bist_entry: assert property (@(posedge clk) disable iff (!rst_clk_n)
    u_profile_bank_1.u_sram.bist_en == $past(u_profile_bank_1.u_sram.bist_en) ||
    !(u_profile_bank_1.u_sram.men || u_profile_bank_1.u_sram.bist_men || $past(u_profile_bank_1.u_sram.men) || $past(u_profile_bank_1.u_sram.bist_men)));

  // A turnaround steps once per cycle through cycles 1 to 13, well inside its budget of 64
  a_turnaround_window: assert property (@(posedge clk) disable iff (!rst_clk_n)
    !turnaround_busy || (u_turnaround.step >= 4'd1 && u_turnaround.step <= 4'd13));

  a_turnaround_advance: assert property (@(posedge clk) disable iff (!rst_clk_n)
    !(turnaround_busy && $past(turnaround_busy)) || u_turnaround.step == $past(u_turnaround.step) + 4'd1);

  // A reseed comes 7 cycles after the tach synchronizer's output shows a rising edge and reaches every lane 2 cycles
  // later, 9 cycles after the synchronizer
  a_reseed_after_edge: assert property (@(posedge clk) disable iff (!rst_clk_n)
    !reseed_valid || $past(u_tach_model.tach_sync && !u_tach_model.tach_last, 7));

  for (genvar lane = 0; lane < LANES; lane++) begin : g_reseed_check
    a_reseed_to_lane: assert property (@(posedge clk) disable iff (!rst_clk_n)
      !$past(reseed_valid && !datapath_reset, 2) || g_lane[lane].u_lane.frequency == $past(seed, 2));
  end

  // A held datapath reset leaves the lanes empty, because dispatch drops every pair meanwhile
  a_lanes_idle_in_reset: assert property (@(posedge clk) disable iff (!rst_clk_n)
    !(datapath_reset && $past(datapath_reset)) || lane_busy == '0);

  // A lane error reaches the error sum register E in the next cycle, V and F one cycle later
  // and the lanes' frequency-word registers in the cycle after that, 4 cycles after S5 in all
  function automatic logic [9:0] error_total(input logic [LANES-1:0][7:0] errors);
    logic [9:0] total;
    total = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      total = total + 10'($signed(errors[lane]));
    end
    return total;
  endfunction

  a_error_sum: assert property (@(posedge clk) disable iff (!rst_clk_n)
    $past(datapath_reset) ||
    (u_velocity_loop.error_integral == $past($signed({error_total(lane_error), 6'd0}) >>> ki_v) &&
     u_velocity_loop.error_proportional == $past($signed({error_total(lane_error), 4'd0}) >>> kp_v)));

  a_error_to_velocity: assert property (@(posedge clk) disable iff (!rst_clk_n)
    !$past(velocity_enable && !datapath_reset && !reseed_valid && !frequency_write) ||
    (u_velocity_loop.velocity == $past(u_velocity_loop.velocity_next) &&
     frequency_word == $past(u_velocity_loop.frequency_next)));

  // Every lane registers the frequency word one cycle after the velocity loop
  for (genvar lane = 0; lane < LANES; lane++) begin : g_frequency_check
    a_lane_frequency: assert property (@(posedge clk) disable iff (!rst_clk_n)
      g_lane[lane].u_lane.frequency == $past(frequency_word));
  end

endmodule
