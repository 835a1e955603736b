`timescale 1ns/1ps

module trc_latency_tb;

  localparam int LANES = 2;                 // as built in trc_core
  localparam int RESEED_BUDGET = 9;
  localparam int ERROR_BUDGET = 7;
  localparam int TIMEOUT = 64;

  localparam logic [6:0] CONTROL      = 7'h01;
  localparam logic [6:0] SRAM_SELECT  = 7'h08;
  localparam logic [6:0] SRAM_ADDRESS = 7'h09;
  localparam logic [6:0] SRAM_DATA0   = 7'h0A;
  localparam logic [6:0] SRAM_DATA1   = 7'h0B;
  localparam logic [6:0] SRAM_COMMAND = 7'h0E;

  // Profile word at address 1, so that every tach period from 256 to 511 cycles gives seed = BASE + period[7:0]
  localparam logic [15:0] BASE  = 16'h1234;
  localparam logic [15:0] SLOPE = 16'h0100;

  // PINS AND DESIGN
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        adc_clk = 1'b0;
  logic [11:0] adc_data = '0;
  logic        adc_frame = 1'b0;
  wire         det_clk;
  wire  [17:0] det_data;
  logic        tach = 1'b0;
  logic        wrap_end = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [5:0]  scan_in = '0;
  wire  [5:0]  scan_out;

  trc_chip dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .adc_clk   (adc_clk),
    .adc_data  (adc_data),
    .adc_frame (adc_frame),
    .det_clk   (det_clk),
    .det_data  (det_data),
    .tach      (tach),
    .wrap_end  (wrap_end),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CLOCKS
  initial begin
    forever #3.65 clk = ~clk;
  end

  initial begin
    #2.37;
    forever #5.0 adc_clk = ~adc_clk;
  end

  // ADC SOURCE
  // Every sample is 0 except the values queued for channel 0, one per frame.
  int                pair = 3;
  logic signed [5:0] channel_zero [$];

  always @(negedge adc_clk) begin
    pair = (pair + 1) % 4;
    adc_frame = (pair == 0);
    adc_data = '0;
    if (pair == 0 && channel_zero.size() > 0) begin
      adc_data[5:0] = channel_zero.pop_front();
    end
  end

  // SPI
  task automatic spi_write(input logic [6:0] address, input logic [15:0] value);
    logic [23:0] word;
    word = {1'b0, address, value};
    spi_cs_n = 1'b0;
    for (int i = 23; i >= 0; i--) begin
      spi_mosi = word[i];
      #20.0 spi_sclk = 1'b1;
      #20.0 spi_sclk = 1'b0;
    end
    #20.0 spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #400.0;
  endtask

  // PROBES
  logic [LANES-1:0]       detector_error;
  logic [LANES-1:0][15:0] lane_frequency;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_probe
    assign detector_error[lane] = dut.u_core.g_lane[lane].u_lane.s6_active &&
                                  dut.u_core.g_lane[lane].u_lane.s6_error != 8'sd0;
    assign lane_frequency[lane] = dut.u_core.g_lane[lane].u_lane.frequency;
  end

  // MEASUREMENT
  // Registers are sampled on the falling clk edge, so a figure counts rising edges from the start register to the
  // last lane's frequency-word register.
  typedef enum int {IDLE, ERROR_WAIT, ERROR_RUN, RESEED_WAIT, RESEED_RUN} phase_t;

  phase_t                 phase = IDLE;
  int                     cycle = 0;
  int                     start_cycle;
  logic [LANES-1:0][15:0] previous;
  logic [LANES-1:0]       changed;
  logic [15:0]            expected_seed;
  int                     error_latency = -1;
  int                     reseed_latency [$];
  int                     failures = 0;
  bit                     measuring = 1'b0;

  function automatic void fail(string text);
    failures++;
    $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic bit lanes_done(input logic [15:0] target, input bit check_value);
    for (int lane = 0; lane < LANES; lane++) begin
      if (!changed[lane] && lane_frequency[lane] != previous[lane]) begin
        changed[lane] = 1'b1;
        if (check_value && lane_frequency[lane] != target) begin
          fail($sformatf("lane %0d took 0x%04h, 0x%04h expected", lane, lane_frequency[lane], target));
        end
      end
    end
    return &changed;
  endfunction

  // A tach edge counts from the rising edge at which the synchronizer's second flop first shows it
  logic tach_synchronized;
  logic tach_previous = 1'b0;

  assign tach_synchronized = dut.u_core.u_tach_model.u_tach_sync.q;

  always @(negedge clk) begin
    cycle++;
    if (phase != ERROR_RUN && phase != ERROR_WAIT && measuring && detector_error != '0) begin
      fail("timing error outside the error measurement");
    end
    case (phase)
      ERROR_WAIT: begin
        if (detector_error != '0) begin
          start_cycle = cycle;
          previous = lane_frequency;
          changed = '0;
          phase = ERROR_RUN;
        end
      end
      ERROR_RUN: begin
        if (lanes_done(16'h0000, 1'b0)) begin
          error_latency = cycle - start_cycle;
          phase = IDLE;
        end else if (cycle - start_cycle > TIMEOUT) begin
          fail("the timing error never reached every lane");
          phase = IDLE;
        end
      end
      RESEED_WAIT: begin
        if (tach_synchronized && !tach_previous) begin
          start_cycle = cycle;
          previous = lane_frequency;
          changed = '0;
          phase = RESEED_RUN;
        end
      end
      RESEED_RUN: begin
        if (lanes_done(expected_seed, 1'b1)) begin
          reseed_latency.push_back(cycle - start_cycle);
          phase = IDLE;
        end else if (cycle - start_cycle > TIMEOUT) begin
          fail("the reseed never reached every lane");
          phase = IDLE;
        end
      end
      default: ;
    endcase
    tach_previous = tach_synchronized;
  end

  // TACH
  // Called at a rising clk edge, the pulse rises half a period later and lasts 20 cycles.
  task automatic tach_pulse();
    #3.65 tach = 1'b1;
    repeat (20) @(posedge clk);
    #3.65 tach = 1'b0;
  endtask

  task automatic measure_reseed(input int period);
    repeat (period - 20) @(posedge clk);
    expected_seed = BASE + 16'(period % 256);
    phase = RESEED_WAIT;
    tach_pulse();
    wait (phase == IDLE);
    if (dut.u_core.u_tach_model.period != 16'(period)) begin
      fail($sformatf("tach period %0d, %0d driven", dut.u_core.u_tach_model.period, period));
    end
  endtask

  // SEQUENCE
  initial begin
    #100.0 rst_n = 1'b1;
    #200.0;

    spi_write(SRAM_SELECT, 16'd8);
    spi_write(SRAM_ADDRESS, 16'd1);
    spi_write(SRAM_DATA0, BASE);
    spi_write(SRAM_DATA1, SLOPE);
    spi_write(SRAM_COMMAND, 16'h0001);

    // Both resets are released with reseed and the velocity loop enabled. No load follows, so the contexts keep their
    // reset state with the PI loops open.
    spi_write(CONTROL, 16'h000C);
    measuring = 1'b1;
    repeat (300) @(posedge clk);

    // A channel 0 sample of 20 followed by 15 gives exactly one nonzero timing error, 20 - 15, two samples later.
    phase = ERROR_WAIT;
    channel_zero.push_back(6'sd20);
    channel_zero.push_back(6'sd15);
    fork
      wait (phase == IDLE);
      begin
        repeat (400) @(posedge clk);
        fail("no timing error reached the lanes' detector registers");
        phase = IDLE;
      end
    join_any
    disable fork;
    repeat (50) @(posedge clk);

    // The first edge only starts the period count.
    @(posedge clk);
    tach_pulse();
    measure_reseed(300);
    measure_reseed(420);
    repeat (50) @(posedge clk);

    // VERDICT
    $display("timing error to lanes: %0d cycles (budget %0d)", error_latency, ERROR_BUDGET);
    foreach (reseed_latency[k]) begin
      $display("tach edge to lanes: %0d cycles (budget %0d)", reseed_latency[k], RESEED_BUDGET);
    end
    if (error_latency < 0) fail("no timing error latency measured");
    else if (error_latency > ERROR_BUDGET) fail($sformatf("timing error latency %0d over %0d", error_latency, ERROR_BUDGET));
    if (reseed_latency.size() != 2) fail($sformatf("%0d reseeds measured, 2 expected", reseed_latency.size()));
    foreach (reseed_latency[k]) begin
      if (reseed_latency[k] > RESEED_BUDGET) fail($sformatf("reseed latency %0d over %0d", reseed_latency[k], RESEED_BUDGET));
    end
    if (failures == 0) $display("LATENCY PASS");
    else $display("LATENCY FAIL (%0d errors)", failures);
    $finish;
  end

  initial begin
    #2.0e5;
    fail("watchdog expired");
    $display("LATENCY FAIL (%0d errors)", failures);
    $finish;
  end

endmodule
