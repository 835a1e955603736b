`timescale 1ns/1ps

module trc_tb;

  // REGISTER MAP
  localparam int ID            = 'h00;
  localparam int CONTROL       = 'h01;
  localparam int STATUS        = 'h02;
  localparam int WRAP          = 'h03;
  localparam int VELOCITY_GAIN = 'h04;
  localparam int FREQUENCY     = 'h05;
  localparam int TACH_PERIOD   = 'h06;
  localparam int RESEED        = 'h07;
  localparam int SRAM_SELECT   = 'h08;
  localparam int SRAM_ADDRESS  = 'h09;
  localparam int SRAM_DATA0    = 'h0A;
  localparam int SRAM_COMMAND  = 'h0E;
  localparam int SYMBOL_COUNT  = 'h0F;
  localparam int BIST_FAIL0    = 'h10;
  localparam int TRACK_PHASE   = 'h1A;

  localparam logic [15:0] ID_VALUE = 16'h7C18;   // chip 0x7C, metal revision 1, 8 tracks

  // SLOT CODES
  localparam logic [5:0] EMPTY_CODE = 6'h20;
  localparam logic [5:0] FRAME_CODE = 6'h21;
  localparam logic [5:0] NEVER_CODE = 6'h1F;
  localparam logic [17:0] ALL_EMPTY = {3{EMPTY_CODE}};

  // SIZES
  localparam int OBS_DEPTH = 131072;
  localparam int IN_DEPTH  = 131072;
  localparam int ADC_DEPTH = 524288;
  localparam int EXP_DEPTH = 131072;

  // PINS AND DESIGN
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        adc_clk = 1'b0;
  logic [11:0] adc_data = 12'h000;
  logic        adc_frame = 1'b0;
  wire         det_clk;
  wire  [17:0] det_data;
  logic        tach = 1'b0;
  logic        wrap_end = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b0;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [5:0]  scan_in = 6'h00;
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
  real clk_period = 7.3;
  real nominal_period = 7.3;
  int  core_cycles = 0;                     // rising clk edges from time zero

  initial begin
    if (!$value$plusargs("period_ns=%f", nominal_period)) nominal_period = 7.3;
    clk_period = nominal_period;
    #0.9;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
      if (clk) core_cycles++;
    end
  end

  // The ADC clock starts 2.37 ns late, so none of its edges or data changes
  // falls in the same time step as a clk edge.
  bit adc_clock_on = 1'b1;

  initial begin
    #2.37;
    forever begin
      #5.0;
      adc_clk = adc_clock_on ? ~adc_clk : 1'b0;
    end
  end

  // RANDOM NUMBERS
  logic [31:0] random_state = 32'h2F6E_1B35;
  logic [31:0] adc_random_state = 32'h1357_9BDF;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic logic [31:0] random_word();
    random_state = xorshift(random_state);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  // CHECK BOOKKEEPING
  int  errors = 0;
  real watchdog_ns = 1.0e6;

  function automatic void fail(string text);
    errors++;
    if (errors <= 100) $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("NOTE %0.3f ns: %s", $realtime, text);
  endfunction

  task automatic finish_bench();
    note($sformatf("run ends with %0d errors", errors));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  always #1000.0 begin
    if ($realtime > watchdog_ns) begin
      fail("watchdog expired");
      finish_bench();
    end
  end

  // ADC SOURCE
  typedef enum int {ADC_ZERO, ADC_RANDOM, ADC_PLAY, ADC_SQUARE, ADC_TOGGLE} adc_mode_t;

  adc_mode_t   adc_mode = ADC_ZERO;
  bit          play_request = 1'b0;
  bit          play_done = 1'b0;
  int          play_index = 0;
  int          play_lines = 0;
  real         play_start_ns = 0.0;
  real         play_end_ns = 0.0;
  int          wrap_line = 0;
  event        wrap_line_event;
  int          pair_count = 3;              // pair index of the last pair driven
  int          slip_pair = 0;               // pair that next carries an early frame bit, 0 for none
  int          frame_count = 0;
  int          square_level = 20;
  logic [5:0]  toggle_even = 6'b01_0110;    // block values of the even and odd channels
  logic [5:0]  toggle_odd = 6'b10_1001;
  logic [15:0] case_adc [ADC_DEPTH];
  logic [5:0]  in_value [8][IN_DEPTH];      // every sample driven, per channel
  real         in_time [8][IN_DEPTH];
  int          in_n [8];

  initial begin
    for (int c = 0; c < 8; c++) in_n[c] = 0;
  end

  // Toggle samples come in blocks of two frames. Within a block every sample
  // is the block value or its complement, alternating from pair to pair, from
  // frame to frame and again every fourth frame. A sample FIFO word is then the
  // complement of the word it overwrites four frames earlier, and each lane's
  // sequence of channels switches nearly every bit. Bits 5 and 4 stay unequal,
  // which keeps every sample at 16 or more in magnitude, and each block flips a
  // quarter of the bits of the one before.
  function automatic logic [5:0] toggle_step(logic [5:0] value);
    logic [31:0] draw;
    adc_random_state = xorshift(adc_random_state);
    draw = adc_random_state;
    return value ^ {{2{draw[8] & draw[9]}}, draw[3:0] & draw[7:4]};
  endfunction

  task automatic adc_drive();
    logic [12:0] word;
    int next_pair;
    next_pair = (pair_count >= 3) ? 0 : pair_count + 1;
    if (slip_pair != 0 && next_pair == slip_pair) begin
      next_pair = 0;
      slip_pair = 0;
    end
    if (next_pair == 0) frame_count++;
    if (adc_mode != ADC_PLAY && play_request && next_pair == 0) begin
      adc_mode = ADC_PLAY;
      play_request = 1'b0;
      play_index = 0;
      play_start_ns = $realtime;
    end
    case (adc_mode)
      ADC_PLAY: begin
        word = case_adc[play_index][12:0];
        if (play_index == 0 && !word[12]) fail("adc.hex does not start with a frame");
        if (wrap_line != 0 && play_index == wrap_line) ->wrap_line_event;
        play_index++;
        if (play_index >= play_lines) begin
          adc_mode = ADC_ZERO;
          play_done = 1'b1;
          play_end_ns = $realtime;
        end
      end
      ADC_RANDOM: begin
        adc_random_state = xorshift(adc_random_state);
        word = {next_pair == 0, adc_random_state[11:0]};
      end
      ADC_SQUARE: begin
        logic [5:0] level;
        level = frame_count[1] ? 6'(-square_level) : 6'(square_level);
        word = {next_pair == 0, level, level};
      end
      ADC_TOGGLE: begin
        logic [5:0] flip;
        if (next_pair == 0 && !frame_count[0]) begin
          toggle_even = toggle_step(toggle_even);
          toggle_odd = toggle_step(toggle_odd);
        end
        flip = {6{frame_count[0] ^ frame_count[2] ^ (next_pair % 2 == 1)}};
        word = {next_pair == 0, toggle_odd ^ flip, toggle_even ^ flip};
      end
      default: word = {next_pair == 0, 12'h000};
    endcase
    adc_frame = word[12];
    adc_data = word[11:0];
    pair_count = word[12] ? 0 : pair_count + 1;
    if (pair_count < 4) begin
      for (int k = 0; k < 2; k++) begin
        int c;
        c = 2 * pair_count + k;
        if (in_n[c] < IN_DEPTH) begin
          in_value[c][in_n[c]] = k ? word[11:6] : word[5:0];
          in_time[c][in_n[c]] = $realtime;
          in_n[c]++;
        end
      end
    end
  endtask

  always @(posedge adc_clk) begin
    #3.0;
    adc_drive();
  end

  // clk stands in for adc_clk in test mode
  always @(posedge clk) begin
    if (test_mode) begin
      #(clk_period * 0.3);
      adc_drive();
    end
  end

  // SPI MASTER
  // Transfers start on a 40 ns grid offset by 3.13 ns from time zero. MISO is
  // taken 18 ns before each rising edge, the output budget of the pin. A
  // negative cs_hold raises spi_cs_n that long before the last falling edge.
  real         spi_phase = 3.13;
  bit          spi_align = 1'b1;
  bit          spi_busy = 1'b0;
  event        spi_start;
  event        spi_last_rise;
  event        spi_request;
  event        spi_done;
  int          spi_bits;
  logic [31:0] spi_word;
  logic [31:0] spi_reply;
  real         spi_cs_hold;

  // spi_cs_n starts low and rises at 1 ns. Its clear of the SPI bit counter is
  // a level on the chip, but the simulation models see it only on the rising
  // edge, and a counter left at its random start value garbles the first
  // transfer.
  initial #1.0 spi_cs_n = 1'b1;

  // One process drives the pins for every transfer, because Verilator copies
  // a task with delays into each caller and hundreds of copies of the pin
  // sequence make the build slow.
  initial begin
    forever begin
      @(spi_request);
      if (test_mode) spi_pins_on_clk();
      else spi_pins();
      ->spi_done;
    end
  end

  task automatic spi_pins();
    real now;
    real next;
    #0.01;
    if (spi_align) begin
      now = $realtime;
      next = spi_phase + 40.0 * $ceil((now - spi_phase) / 40.0);
      if (next - now > 0.0005) #(next - now);
    end
    spi_reply = 32'h0;
    spi_cs_n = 1'b0;
    ->spi_start;
    for (int i = 0; i < spi_bits; i++) begin
      spi_mosi = spi_word[spi_bits - 1 - i];
      #2.0;
      spi_reply = {spi_reply[30:0], spi_miso};
      #18.0;
      spi_sclk = 1'b1;
      if (i == spi_bits - 1) ->spi_last_rise;
      if (i == spi_bits - 1 && spi_cs_hold < 0.0) begin
        #(20.0 + spi_cs_hold);
        spi_cs_n = 1'b1;
        #(-spi_cs_hold);
      end else begin
        #20.0;
      end
      spi_sclk = 1'b0;
    end
    if (spi_cs_hold >= 0.0) #(spi_cs_hold);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #40.0;
  endtask

  // In test mode clk replaces spi_sclk, so MOSI changes 0.3 clk periods after
  // each rising clk edge and MISO is taken at the same point.
  task automatic spi_pins_on_clk();
    spi_reply = 32'h0;
    @(posedge clk);
    #(clk_period * 0.3);
    spi_cs_n = 1'b0;
    ->spi_start;
    for (int i = 0; i < spi_bits; i++) begin
      spi_mosi = spi_word[spi_bits - 1 - i];
      spi_reply = {spi_reply[30:0], spi_miso};
      @(posedge clk);
      if (i == spi_bits - 1) ->spi_last_rise;
      #(clk_period * 0.3);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    repeat (4) @(posedge clk);
    #(clk_period * 0.3);
  endtask

  task automatic spi_transfer(input int bits, input logic [31:0] word, output logic [31:0] reply,
                              input real cs_hold);
    if (spi_busy) fail("bench started two SPI transfers at once");
    spi_busy = 1'b1;
    spi_bits = bits;
    spi_word = word;
    spi_cs_hold = cs_hold;
    ->spi_request;
    @(spi_done);
    reply = spi_reply;
    spi_busy = 1'b0;
  endtask

  task automatic spi_write(input int address, input logic [15:0] value);
    logic [31:0] reply;
    spi_transfer(24, {8'(address & 'h7F), value}, reply, 20.0);
  endtask

  task automatic spi_read(input int address, output logic [15:0] value);
    logic [31:0] reply;
    spi_transfer(32, {1'b1, 7'(address), 24'h000000}, reply, 20.0);
    value = reply[15:0];
  endtask

  // REGISTER ACCESS
  logic [15:0] control_shadow = 16'h0003;
  logic [15:0] stage_value [6];             // SRAM_SELECT to SRAM_DATA3 as last written
  bit          stage_known [6];
  int          wrap_shadow = 0;
  bit          direction_shadow = 1'b0;

  task automatic expect_reg(input int address, input logic [15:0] expected, input logic [15:0] mask,
                            input string what);
    logic [15:0] value;
    spi_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h (mask 0x%04h)",
                     what, address, value, expected, mask));
  endtask

  // ID FIELDS
  task automatic check_id_fields();
    logic [15:0] value;
    spi_read(ID, value);
    $display("ID: chip 0x%02h, revision %0d, tracks %0d", value[15:8], value[7:4], value[3:0]);
    if (value[15:8] !== ID_VALUE[15:8])
      fail($sformatf("ID chip identifier reads 0x%02h, expected 0x%02h", value[15:8], ID_VALUE[15:8]));
    if (value[7:4] !== ID_VALUE[7:4])
      fail($sformatf("ID metal revision reads %0d, expected %0d", value[7:4], ID_VALUE[7:4]));
    if (value[3:0] !== ID_VALUE[3:0])
      fail($sformatf("ID track count reads %0d, expected %0d", value[3:0], ID_VALUE[3:0]));
  endtask

  function automatic void stage_reset();
    for (int k = 0; k < 6; k++) begin
      stage_value[k] = 16'h0000;
      stage_known[k] = 1'b1;
    end
  endfunction

  task automatic stage(input int address, input logic [15:0] value);
    int k;
    k = address - SRAM_SELECT;
    if (!stage_known[k] || stage_value[k] !== value) begin
      spi_write(address, value);
      stage_value[k] = value;
      stage_known[k] = 1'b1;
    end
  endtask

  task automatic sram_write(input int sram, input int address, input logic [63:0] word);
    stage(SRAM_SELECT, 16'(sram));
    stage(SRAM_ADDRESS, 16'(address & 255));
    for (int k = 0; k < ((sram >= 8) ? 2 : 4); k++) stage(SRAM_DATA0 + k, word[16 * k +: 16]);
    spi_write(SRAM_COMMAND, 16'h0001);
  endtask

  task automatic sram_read(input int sram, input int address, output logic [63:0] word);
    logic [15:0] value;
    stage(SRAM_SELECT, 16'(sram));
    stage(SRAM_ADDRESS, 16'(address & 255));
    spi_write(SRAM_COMMAND, 16'h0002);
    #200.0;
    for (int k = 0; k < 4; k++) begin
      spi_read(SRAM_DATA0 + k, value);
      word[16 * k +: 16] = value;
      stage_value[2 + k] = value;
      stage_known[2 + k] = 1'b1;
    end
  endtask

  function automatic logic [63:0] state_word(int integrator, int phase, int ki, int kp, int skew);
    return {12'h000, 4'(skew), 4'(kp), 4'(ki), 16'(phase), 24'(integrator)};
  endfunction

  // DETECTOR MONITOR
  bit         monitor_on = 1'b0;
  bit         aligned = 1'b0;
  bit         frame_strict = 1'b0;
  bit         quiet_check = 1'b0;
  bit         empty_before_frame = 1'b1;
  real        frame_deadline = 1.0e18;
  real        lock_time = 0.0;
  int         det_cycle = 0;
  int         frames_seen = 0;
  bit         obs_enable = 1'b1;
  int         obs_n [8];
  logic [5:0] obs_value [8][OBS_DEPTH];
  real        obs_time [8][OBS_DEPTH];
  longint     samples_total = 0;
  bit         rate_on = 1'b0;
  longint     rate_count = 0;
  longint     rate_track [8];

  initial begin
    for (int t = 0; t < 8; t++) begin
      obs_n[t] = 0;
      rate_track[t] = 0;
    end
  end

  always @(posedge det_clk) begin
    if (monitor_on) decode_cycle(det_data);
  end

  function automatic void decode_cycle(logic [17:0] word);
    logic [5:0] slot [3];
    int position;
    int rotation_cycle;
    slot[0] = word[5:0];
    slot[1] = word[11:6];
    slot[2] = word[17:12];
    for (int k = 0; k < 3; k++)
      if (slot[k] == NEVER_CODE) fail($sformatf("slot code +31 on det_data (%05h)", word));
    if (quiet_check && word !== ALL_EMPTY)
      fail($sformatf("det_data %05h while the datapath is in reset, expected all slots empty", word));
    if (slot[1] == FRAME_CODE || slot[2] == FRAME_CODE)
      fail($sformatf("frame code outside slot A (%05h)", word));
    if (!aligned) begin
      if (slot[0] == FRAME_CODE) begin
        aligned = 1'b1;
        frame_strict = 1'b1;
        empty_before_frame = 1'b0;
        det_cycle = 0;
        lock_time = $realtime;
      end else begin
        if (empty_before_frame && word !== ALL_EMPTY)
          fail($sformatf("det_data %05h before the first frame code after a reset", word));
        if ($realtime > frame_deadline) begin
          fail("no frame code after the datapath left reset");
          frame_deadline = 1.0e18;
        end
        return;
      end
    end
    position = det_cycle % 1024;
    rotation_cycle = det_cycle % 8;
    if (position == 0) begin
      if (slot[0] == FRAME_CODE) frames_seen++;
      else if (frame_strict) fail($sformatf("frame code missing at the start of rotation 128 (%05h)", word));
    end else if (slot[0] == FRAME_CODE) begin
      fail($sformatf("frame code in cycle %0d of rotation %0d", rotation_cycle, (det_cycle / 8) % 128));
    end
    for (int k = 0; k < 3; k++) begin
      int track;
      if (slot[k] == EMPTY_CODE || slot[k] == FRAME_CODE) continue;
      track = (3 * rotation_cycle + k) % 8;
      samples_total++;
      if (rate_on) begin
        rate_count++;
        rate_track[track]++;
      end
      if (obs_enable) begin
        if (obs_n[track] < OBS_DEPTH) begin
          obs_value[track][obs_n[track]] = slot[k];
          obs_time[track][obs_n[track]] = $realtime;
          obs_n[track]++;
        end else if (obs_n[track] == OBS_DEPTH) begin
          fail("observed stream exceeds the bench's buffer");
          obs_n[track]++;
        end
      end
    end
    det_cycle++;
  endfunction

  // PIN TIMING AND UNKNOWN CHECKS
  // det_data must change only on the clk edge that falls half a clk period
  // after a rising det_clk edge, and never within 2 ns of a rising det_clk edge.
  bit  timing_on = 1'b0;
  bit  unknown_check_on = 1'b0;
  real last_det_rise = -1.0e9;
  real last_data_change = -1.0e9;

  always @(posedge det_clk) begin
    if (timing_on) begin
      if ($realtime - last_data_change < 2.0)
        fail($sformatf("det_data changed %0.3f ns before a rising det_clk edge", $realtime - last_data_change));
      if (last_det_rise > 0.0 && ($realtime - last_det_rise - 2.0 * clk_period > 0.01 ||
                                  $realtime - last_det_rise - 2.0 * clk_period < -0.01))
        fail($sformatf("det_clk period %0.3f ns, expected two clk periods", $realtime - last_det_rise));
    end
    last_det_rise = $realtime;
  end

  always @(det_data) begin
    real delay;
    delay = $realtime - last_det_rise;
    if (timing_on) begin
      if (delay < 2.0)
        fail($sformatf("det_data changed %0.3f ns after a rising det_clk edge", delay));
      else if (delay - clk_period / 2.0 > 0.01 || delay - clk_period / 2.0 < -0.01)
        fail($sformatf("det_data changed %0.3f ns after a rising det_clk edge, expected half a clk period",
                       delay));
    end
    last_data_change = $realtime;
  end

  always @(posedge clk) begin
    if (unknown_check_on && ($isunknown(det_data) || $isunknown(det_clk) || $isunknown(spi_miso)))
      fail($sformatf("unknown level on an output: det_clk %b det_data %b spi_miso %b", det_clk, det_data, spi_miso));
  end

  task automatic timing_resume();
    last_det_rise = -1.0e9;
    timing_on = 1'b1;
  endtask

  // TACH AND WRAP END
  // Tach edges come 0.3 clk periods after a rising clk edge. An input that
  // changes in the time step of a falling clk edge upset det_clk in the
  // zero-delay simulation, which the pin never sees.
  int   tach_cycles = 0;                    // gap to the next edge, 0 stops the source
  int   tach_edges = 0;
  int   tach_last_interval = 0;             // clk cycles between the last two edges
  bit   tach_random = 1'b0;                 // draw every gap from 256 to 263 cycles
  event tach_edge;

  initial begin
    int gap;
    int previous_gap;
    previous_gap = 0;
    forever begin
      if (tach_cycles == 0) begin
        wait (tach_cycles != 0);
        previous_gap = 0;
      end
      @(posedge clk);
      #(clk_period * 0.3);
      tach = 1'b1;
      tach_last_interval = previous_gap;
      tach_edges++;
      ->tach_edge;
      repeat (8) @(posedge clk);
      #(clk_period * 0.3);
      tach = 1'b0;
      gap = tach_random ? random_range(256, 263) : tach_cycles;
      if (tach_cycles == 0) gap = 0;
      for (int k = 9; k < gap && tach_cycles != 0; k++) @(posedge clk);
      previous_gap = gap;
    end
  end

  task automatic set_tach_rate(input int cycles);
    tach_cycles = cycles;
    do @(tach_edge); while (tach_last_interval != cycles);
    #300.0;
  endtask

  task automatic stop_tach();
    tach_cycles = 0;
    #(10.0 * clk_period);
  endtask

  task automatic wrap_end_pulse(input real width);
    wrap_end = 1'b1;
    #(width);
    wrap_end = 1'b0;
  endtask

  // FIR REFERENCE
  // With I = 0, both PI shifts at 15, F = 0 and no reseed, every sample steps
  // the NCO by exactly one symbol, so acc keeps its loaded value and each
  // sample gives one strobe at a fixed mu. The retimed stream of a channel is
  // then a fixed four-tap filter of its input, which the bench recomputes.
  int fir_coef [64][4];
  int fir_phase [8];
  int fir_skew [8] = '{3, -8, 7, 0, -2, 5, -7, 1};
  int fir_mu [8][4];
  int fir_mu_n [8];
  int fir_gaps = 0;

  initial begin
    int mu_of_channel [8];
    mu_of_channel = '{0, 5, 17, 31, 44, 58, 62, 23};
    for (int u = 0; u < 64; u++) begin
      longint lu;
      lu = longint'(u);
      fir_coef[u][0] = -int'((lu * (64 - lu) * (128 - lu) * 256 + 786432) / 1572864);
      fir_coef[u][1] = int'(((lu + 64) * (64 - lu) * (128 - lu) * 256 + 262144) / 524288);
      fir_coef[u][2] = int'(((lu + 64) * lu * (128 - lu) * 256 + 262144) / 524288);
      fir_coef[u][3] = -int'(((lu + 64) * lu * (64 - lu) * 256 + 786432) / 1572864);
    end
    for (int c = 0; c < 8; c++) begin
      fir_phase[c] = 65536 - (mu_of_channel[c] << 10) - 300;
      fir_mu_n[c] = 0;
    end
  end

  function automatic int mu_of_phase(int phase);
    int m;
    m = 65536 - phase;
    if (m > 65535) m = 65535;
    return m >> 10;
  endfunction

  function automatic void fir_add_mu(int channel, int mu);
    for (int k = 0; k < fir_mu_n[channel]; k++) if (fir_mu[channel][k] == mu) return;
    if (fir_mu_n[channel] < 4) begin
      fir_mu[channel][fir_mu_n[channel]] = mu;
      fir_mu_n[channel]++;
    end
  endfunction

  function automatic int input_sample(int channel, int n);
    if (n < 0) return 0;
    return int'($signed(in_value[channel][n]));
  endfunction

  function automatic logic [5:0] fir_output(int channel, int n, int mu);
    longint sum;
    longint y;
    sum = longint'(fir_coef[mu][0] * input_sample(channel, n - 3))
        + longint'(fir_coef[mu][1] * input_sample(channel, n - 2))
        + longint'(fir_coef[mu][2] * input_sample(channel, n - 1))
        + longint'(fir_coef[mu][3] * input_sample(channel, n));
    y = (sum + 128) >>> 8;
    if (y > 30) y = 30;
    if (y < -30) y = -30;
    return 6'(y);
  endfunction

  function automatic logic [63:0] fir_word(int channel);
    return state_word(0, fir_phase[channel], 15, 15, fir_skew[channel]);
  endfunction

  function automatic int delay_of(int channel, bit reverse, bit loaded);
    int skew;
    skew = loaded ? fir_skew[channel] : 0;
    if (skew < -7) skew = -7;
    return reverse ? 8 - skew : 8 + skew;
  endfunction

  // Every observed stream must split into at most 1 + fir_gaps runs, each a
  // contiguous piece of the filtered input of channel t or 7 - t. A run may
  // start up to 3 samples late because the interpolator history spans a gap.
  // The mean latency of each run, less its deskew delay of d samples, must
  // agree across tracks within 20 ns. Only the last 400 samples of a run of
  // 900 or more count, because entries queued under a larger d drain at the
  // 2.7% slot margin alone and take up to 20 us to clear.
  task automatic fir_check(input int first_sample [8]);
    real residual_min;
    real residual_max;
    int  residual_count;
    residual_min = 1.0e9;
    residual_max = -1.0e9;
    residual_count = 0;
    for (int t = 0; t < 8; t++) begin
      int i;
      int runs;
      int lower;
      int checked;
      i = first_sample[t];
      runs = 0;
      lower = 0;
      checked = 0;
      while (obs_n[t] - i >= 15) begin
        bit found;
        int run_channel;
        int run_offset;
        int run_mu;
        int start;
        int length;
        found = 1'b0;
        run_channel = 0;
        run_offset = 0;
        run_mu = 0;
        start = i;
        for (int skip = 0; skip <= 3 && !found; skip++) begin
          for (int side = 0; side < 2 && !found; side++) begin
            int c;
            c = side ? 7 - t : t;
            for (int k = 0; k < fir_mu_n[c] && !found; k++) begin
              int low;
              low = (lower > 16) ? lower - 16 : 0;
              for (int o = low; o + 12 <= in_n[c] && !found; o++) begin
                int j;
                j = 0;
                while (j < 12 && obs_value[t][i + skip + j] == fir_output(c, o + j, fir_mu[c][k])) j++;
                if (j == 12) begin
                  found = 1'b1;
                  run_channel = c;
                  run_offset = o;
                  run_mu = fir_mu[c][k];
                  start = i + skip;
                end
              end
            end
          end
        end
        if (!found) begin
          string values;
          values = "";
          for (int j = 0; j < 12; j++) values = {values, $sformatf(" %0d", $signed(obs_value[t][i + j]))};
          fail($sformatf("track %0d: observed samples %0d.. (%0.1f ns) match no filtered input:%s",
                         t, i, obs_time[t][i], values));
          break;
        end
        length = 0;
        while (start + length < obs_n[t] && run_offset + length < in_n[run_channel] &&
               obs_value[t][start + length] == fir_output(run_channel, run_offset + length, run_mu))
          length++;
        runs++;
        checked += length;
        if (length >= 900) begin
          real sum;
          real residual;
          int count;
          int d;
          sum = 0.0;
          count = 0;
          for (int j = length - 416; j < length - 16; j++) begin
            sum += obs_time[t][start + j] - in_time[run_channel][run_offset + j];
            count++;
          end
          d = delay_of(run_channel, run_channel != t, run_mu != 63);
          residual = sum / count - 40.0 * d;
          if (residual < residual_min) residual_min = residual;
          if (residual > residual_max) residual_max = residual;
          residual_count++;
          note($sformatf("track %0d run from channel %0d mu %0d: %0d samples, mean latency %0.1f ns, d %0d",
                         t, run_channel, run_mu, length, sum / count, d));
        end
        i = start + length;
        lower = run_offset + length;
      end
      if (runs > 1 + fir_gaps)
        fail($sformatf("track %0d: %0d discontinuities in the retimed stream, at most %0d expected",
                       t, runs - 1, fir_gaps));
      if (checked < 100)
        fail($sformatf("track %0d: only %0d retimed samples checked against the filter", t, checked));
    end
    if (residual_count > 1 && residual_max - residual_min > 20.0)
      fail($sformatf("deskew: latency less d x 40 ns spreads from %0.1f to %0.1f ns across tracks",
                     residual_min, residual_max));
  endtask

  task automatic fir_check_all();
    int first [8];
    for (int t = 0; t < 8; t++) first[t] = 0;
    fir_check(first);
  endtask

  // CASE FILES
  logic [15:0] case_config [8];
  logic [63:0] case_state [16];
  logic [7:0]  case_expect [2][8][EXP_DEPTH];
  logic [23:0] case_saved [8];
  logic [7:0]  expect_buffer [EXP_DEPTH];
  int          expect_length [2][8];
  int          case_segments = 1;

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name};
    for (int k = 0; k < 8; k++) case_config[k] = 16'hFFFF;
    for (int k = 0; k < 16; k++) case_state[k] = 64'hFFFF_FFFF_FFFF_FFFF;
    for (int k = 0; k < ADC_DEPTH; k++) case_adc[k] = 16'hFFFF;
    $readmemh({folder, "/config.hex"}, case_config);
    $readmemh({folder, "/state.hex"}, case_state);
    $readmemh({folder, "/adc.hex"}, case_adc);
    for (int k = 0; k < 8; k++)
      if (case_config[k] === 16'hFFFF || $isunknown(case_config[k])) fail($sformatf("%s/config.hex line %0d missing", folder, k));
    for (int k = 0; k < 16; k++)
      if (case_state[k] === 64'hFFFF_FFFF_FFFF_FFFF) fail($sformatf("%s/state.hex line %0d missing", folder, k));
    play_lines = 0;
    while (play_lines < ADC_DEPTH && case_adc[play_lines] !== 16'hFFFF) play_lines++;
    if (play_lines < 4) fail($sformatf("%s/adc.hex missing or empty", folder));
    case_segments = int'(case_config[6]);
    if (case_segments < 1 || case_segments > 2) begin
      fail($sformatf("%s: %0d segments", folder, case_segments));
      case_segments = 1;
    end
    for (int s = 0; s < case_segments; s++) begin
      for (int t = 0; t < 8; t++) begin
        for (int k = 0; k < EXP_DEPTH; k++) expect_buffer[k] = 8'hFF;
        $readmemh($sformatf("%s/expect_%0d_%0d.hex", folder, s, t), expect_buffer);
        for (int k = 0; k < EXP_DEPTH; k++) case_expect[s][t][k] = expect_buffer[k];
        expect_length[s][t] = 0;
        while (expect_length[s][t] < EXP_DEPTH && case_expect[s][t][expect_length[s][t]] !== 8'hFF)
          expect_length[s][t]++;
        if (expect_length[s][t] == EXP_DEPTH) fail($sformatf("%s/expect_%0d_%0d.hex has no end marker", folder, s, t));
      end
    end
    if (case_config[4] != 16'h0000) begin
      for (int k = 0; k < 8; k++) case_saved[k] = 24'hFFFFFF;
      $readmemh({folder, "/saved.hex"}, case_saved);
      for (int k = 0; k < 8; k++)
        if (case_saved[k] === 24'hFFFFFF) note($sformatf("%s/saved.hex line %0d reads ffffff", folder, k));
    end
    note($sformatf("case %s: %0d ADC lines, %0d segments, config %h %h %h %h %h %h", name, play_lines,
                   case_segments, case_config[0], case_config[1], case_config[2], case_config[3],
                   case_config[4], case_config[5]));
  endtask

  // BRING-UP
  // rst_n empties det_data at once, off any clock edge, so the edge checks
  // pause around it.
  task automatic assert_rst_n();
    timing_on = 1'b0;
    #0.5;
    rst_n = 1'b0;
    aligned = 1'b0;
    quiet_check = 1'b0;
    empty_before_frame = 1'b1;
    frame_deadline = 1.0e18;
  endtask

  task automatic release_rst_n();
    rst_n = 1'b1;
    control_shadow = 16'h0003;
    wrap_shadow = 0;
    direction_shadow = 1'b0;
    samples_total = 0;
    stage_reset();
    fir_gaps++;
    for (int c = 0; c < 8; c++) fir_add_mu(c, 63);
    monitor_on = 1'b1;
  endtask

  task automatic reset_chip(input real low_ns);
    assert_rst_n();
    #(low_ns);
    release_rst_n();
    #50.0;
    unknown_check_on = 1'b1;
    timing_resume();
  endtask

  // CONTROL writes also tell the monitor what to expect: a datapath reset
  // empties every slot, and its release restarts the rotation on a frame code.
  task automatic set_control(input logic [15:0] value);
    bit held;
    bit hold;
    held = control_shadow[1];
    hold = value[1];
    if (!held && hold) frame_strict = 1'b0;
    if (held && !hold) begin
      quiet_check = 1'b0;
      aligned = 1'b0;
      empty_before_frame = 1'b1;
      frame_deadline = $realtime + 3000.0;
      fir_gaps++;
    end
    if (control_shadow[0] && !value[0]) fir_gaps++;
    spi_write(CONTROL, value);
    control_shadow = value & 16'h000F;
    if (!held && hold) begin
      fir_gaps++;
      for (int c = 0; c < 8; c++) fir_add_mu(c, 63);
      #300.0;
      quiet_check = 1'b1;
    end
  endtask

  task automatic wait_lock();
    for (int k = 0; k < 400 && !aligned; k++) #10.0;
    if (!aligned) fail("det_data shows no frame code");
  endtask

  task automatic load_contexts();
    spi_write(CONTROL, control_shadow | 16'h0010);
    #500.0;
    fir_gaps++;
  endtask

  task automatic fir_write_words(input int first_wrap, input int count);
    for (int c = 0; c < 8; c++) begin
      for (int w = 0; w < count; w++) sram_write(c, (first_wrap + w) & 255, fir_word(c));
    end
  endtask

  task automatic fir_register_loaded();
    for (int c = 0; c < 8; c++) fir_add_mu(c, mu_of_phase(fir_phase[c]));
  endtask

  task automatic check_track_phases(input string what, input bit loaded);
    for (int c = 0; c < 8; c++) begin
      stage(SRAM_SELECT, 16'(c));
      expect_reg(TRACK_PHASE, loaded ? 16'(fir_phase[c]) : 16'h0000, 16'hFFFF,
                 $sformatf("%s: TRACK_PHASE of channel %0d", what, c));
    end
  endtask

  // FILTER BRING-UP
  task automatic fir_bring_up(input int first_wrap, input int count, input bit reverse);
    adc_mode = ADC_RANDOM;
    reset_chip(100.0);
    fir_write_words(first_wrap, count);
    spi_write(WRAP, {7'h00, reverse, 8'(first_wrap)});
    wrap_shadow = first_wrap;
    direction_shadow = reverse;
    set_control(16'h0000);
    wait_lock();
    load_contexts();
    fir_register_loaded();
    expect_reg(WRAP, {7'h00, reverse, 8'(first_wrap)}, 16'h01FF, "WRAP after bring-up");
    expect_reg(STATUS, {7'h00, 1'b0, 3'b000, 1'b0, reverse, 3'b000}, 16'h01FF, "STATUS after bring-up");
  endtask

  task automatic note_turnaround();
    wrap_shadow = (wrap_shadow + 1) & 255;
    direction_shadow = !direction_shadow;
    fir_gaps++;
  endtask

  task automatic expect_wrap(input string what);
    expect_reg(WRAP, {7'h00, direction_shadow, 8'(wrap_shadow)}, 16'h01FF, what);
    expect_reg(STATUS, {12'h000, direction_shadow, 3'b000}, 16'h0018, what);
  endtask

  // Stops the lanes with a capture reset and compares SYMBOL_COUNT with the
  // bench's own count once the streams are still.
  task automatic check_symbol_count(input string what);
    longint count_before;
    logic [15:0] value;
    set_control(control_shadow | 16'h0001);
    #2500.0;
    count_before = samples_total;
    #1500.0;
    if (samples_total != count_before)
      fail($sformatf("%s: %0d retimed samples left while the capture reset was held", what, samples_total - count_before));
    spi_read(SYMBOL_COUNT, value);
    if (value !== 16'(samples_total))
      fail($sformatf("%s: SYMBOL_COUNT reads %0d, det_data carried %0d samples (mod 65536 %0d)", what, value,
                     samples_total, samples_total % 65536));
  endtask

  // COMPARED CASES
  function automatic int first_nonzero_observed(int track, int from);
    int i;
    i = from;
    while (i < obs_n[track] && obs_value[track][i] == 6'h00) i++;
    return i;
  endfunction

  function automatic int first_nonzero_expected(int segment, int track);
    int i;
    i = 0;
    while (i < expect_length[segment][track] && case_expect[segment][track][i][5:0] == 6'h00) i++;
    return i;
  endfunction

  function automatic void compare_segments(int track);
    int i;
    i = first_nonzero_observed(track, 0);
    for (int s = 0; s < case_segments; s++) begin
      int e;
      int mismatches;
      e = first_nonzero_expected(s, track);
      if (s > 0) i = first_nonzero_observed(track, i);
      mismatches = 0;
      if (e == expect_length[s][track]) note($sformatf("track %0d segment %0d: expected stream holds only zeros", track, s));
      for (; e < expect_length[s][track]; e++) begin
        if (i >= obs_n[track]) begin
          fail($sformatf("track %0d segment %0d: observed stream ends before expected sample %0d of %0d",
                         track, s, e, expect_length[s][track]));
          return;
        end
        if (obs_value[track][i] !== case_expect[s][track][e][5:0]) begin
          mismatches++;
          if (mismatches <= 5)
            fail($sformatf("track %0d segment %0d sample %0d (%0.1f ns): observed %0d, expected %0d",
                           track, s, e, obs_time[track][i], $signed(obs_value[track][i]),
                           $signed(case_expect[s][track][e][5:0])));
        end
        i++;
      end
      if (mismatches > 5) fail($sformatf("track %0d segment %0d: %0d mismatches in all", track, s, mismatches));
    end
  endfunction

  // One gap: observed = expect[0..a-1], then expect[b..] for some b >= a,
  // where the first 3 samples after the gap are not compared.
  function automatic void compare_with_gap(int track);
    int i0;
    int e0;
    int a;
    int observed_length;
    int expected_length;
    bit matched;
    i0 = first_nonzero_observed(track, 0);
    e0 = first_nonzero_expected(0, track);
    observed_length = obs_n[track] - i0;
    expected_length = expect_length[0][track] - e0;
    a = 0;
    while (a < observed_length && a < expected_length &&
           obs_value[track][i0 + a] == case_expect[0][track][e0 + a][5:0]) a++;
    matched = 1'b0;
    for (int b = a; b <= a + 64 && !matched; b++) begin
      int compared;
      bit good;
      compared = 0;
      good = 1'b1;
      for (int k = 3; a + k < observed_length && b + k < expected_length && good; k++) begin
        if (obs_value[track][i0 + a + k] != case_expect[0][track][e0 + b + k][5:0]) good = 1'b0;
        else compared++;
      end
      if (good && compared >= 200) begin
        matched = 1'b1;
        note($sformatf("track %0d: gap after %0d samples skips %0d expected samples, %0d compared after it",
                       track, a, b - a, compared));
      end
    end
    if (!matched)
      fail($sformatf("track %0d: no single gap explains the stream (prefix of %0d of %0d expected matches, %0d observed)",
                     track, a, expected_length, observed_length));
  endfunction

  task automatic run_case(input string name);
    int wrap0;
    bit reverse0;
    int wrap_index;
    int capture_line;
    real rate_start;
    real rate_stop;
    logic [15:0] value;

    load_case(name);
    watchdog_ns = 400000.0 + 10.0 * play_lines + 100000.0;
    adc_mode = ADC_ZERO;
    reset_chip(100.0);

    // STATE WORDS AND REGISTERS
    wrap0 = int'(case_config[0][7:0]);
    reverse0 = case_config[0][8];
    // The back-to-back turnarounds after the compare load wrap0 + 2 and wrap0 + 3, so those wraps get the case
    // words as well. An unwritten word loads whatever the SRAM holds.
    for (int c = 0; c < 8; c++) begin
      for (int k = 0; k < 4; k++) sram_write(c, wrap0 + k, case_state[8 * (k % 2) + c]);
    end
    spi_write(WRAP, case_config[0]);
    wrap_shadow = wrap0;
    direction_shadow = reverse0;
    spi_write(FREQUENCY, case_config[1]);
    spi_write(VELOCITY_GAIN, case_config[2]);
    set_control(16'h0000);
    wait_lock();
    load_contexts();
    spi_write(FREQUENCY, case_config[1]);
    set_control(case_config[3] & 16'h000C);
    expect_wrap("WRAP before playback");

    // PLAYBACK
    wrap_index = int'(case_config[4]);
    capture_line = int'(case_config[5]);
    wrap_line = wrap_index;
    if (wrap_index != 0) begin
      fork
        begin
          @(wrap_line_event);
          wrap_end_pulse(200.0);
        end
      join_none
    end
    play_done = 1'b0;
    play_request = 1'b1;
    wait (adc_mode == ADC_PLAY);
    note($sformatf("playback of %0d lines starts", play_lines));
    if (name == "sustained") begin
      fork
        begin
          #(2.5 * play_lines + 1000.0);
          rate_count = 0;
          rate_start = $realtime;
          rate_on = 1'b1;
          #(7.0 * play_lines);
          rate_on = 1'b0;
          rate_stop = $realtime;
          $display("FIGURE retimed_msps %0.2f", rate_count * 1000.0 / (rate_stop - rate_start));
          note($sformatf("%0d retimed samples in %0.1f ns", rate_count, rate_stop - rate_start));
        end
      join_none
    end
    if (capture_line != 0) begin
      wait (play_index >= capture_line);
      set_control(case_config[3] & 16'h000C | 16'h0001);
      set_control(case_config[3] & 16'h000C);
    end
    wait (play_done);
    if (wrap_index != 0) note_turnaround();
    #6000.0;
    wait (rate_on == 1'b0);

    // COMPARE
    for (int t = 0; t < 8; t++) begin
      if (capture_line != 0) compare_with_gap(t);
      else compare_segments(t);
    end

    // TURNAROUND RESULTS
    if (wrap_index != 0) begin
      expect_wrap("WRAP and direction after the turnaround");
      for (int c = 0; c < 8; c++) begin
        logic [63:0] word;
        sram_read(c, wrap0, word);
        if (word[23:0] !== case_saved[c])
          fail($sformatf("channel %0d: saved integrator %06h, expected %06h", c, word[23:0], case_saved[c]));
        if (word[63:52] !== 12'h000) fail($sformatf("channel %0d: saved word has reserved bits %03h", c, word[63:52]));
        if (word[47:40] !== case_state[c][47:40])
          fail($sformatf("channel %0d: saved kp/ki %02h, loaded %02h", c, word[47:40], case_state[c][47:40]));
        if (case_state[c][51:48] != 4'h8 && word[51:48] !== case_state[c][51:48])
          fail($sformatf("channel %0d: saved skew %0h, loaded %0h", c, word[51:48], case_state[c][51:48]));
      end
      back_to_back_turnarounds();
    end

    // END STATE
    expect_reg(STATUS, {12'h000, direction_shadow, 3'b000}, 16'h01FF, "STATUS at the end of the case");
    check_symbol_count("end of case");
  endtask

  // Two wrap_end edges 75 clk cycles apart must both turn the wrap around,
  // and turnaround busy must be low 68 cycles after the second edge.
  task automatic back_to_back_turnarounds();
    real first_edge;
    logic [15:0] value;
    @(posedge clk);
    #(clk_period * 0.3);
    first_edge = $realtime;
    fork
      wrap_end_pulse(200.0);
      begin
        #(75.0 * clk_period);
        wrap_end_pulse(200.0);
      end
      begin
        #(75.0 * clk_period + 68.0 * clk_period - 300.0);
        spi_read(STATUS, value);
        if (value[4]) fail("turnaround busy still set 68 clk cycles after wrap_end");
      end
    join
    note_turnaround();
    note_turnaround();
    expect_wrap("WRAP after two back-to-back turnarounds");
  endtask

  // TESTS
  logic [31:0] profile_words [2][256];

  // The power workload. Toggle samples at the full ADC rate, the velocity loop
  // at its highest gains with F near +0.47 symbols per sample, so most samples
  // take both strobes and the deskew buffers run full. A reseed comes on every
  // tach edge, 256 to 263 cycles apart, and a wrap_end edge every 64 cycles,
  // exactly the budget of the turnaround before it.
  localparam int VIRUS_WRAPS = 4;           // wraps 1 to 4 hold the skew words
  localparam logic [63:0] VIRUS_WORD = {12'h000, 4'hF, 48'h0};   // skew -1, both PI shifts 0

  // Channels 2, 3, 6 and 7 load VIRUS_WORD and the others keep skew 0. A lane
  // takes its channels in steps of two, so the delay that it hands to the
  // deskew buffer alternates between 8 and 7 forward (all four bits) and
  // between 8 and 9 reverse. Odd and even wraps take the channels in opposite
  // orders, which saves a SRAM_SELECT write per wrap.
  task automatic virus_spread_write(input int address, input bit rewind);
    stage(SRAM_ADDRESS, 16'(address));
    if (rewind) virus_rewind();
    for (int k = 0; k < 4; k++) begin
      if (!stage_known[2 + k] || stage_value[2 + k] !== VIRUS_WORD[16 * k +: 16]) begin
        stage(SRAM_DATA0 + k, VIRUS_WORD[16 * k +: 16]);
        if (rewind) virus_rewind();
      end
    end
    for (int k = 0; k < 8; k++) begin
      int channel;
      channel = (address % 2 == 1) ? k : 7 - k;
      if ((channel / 2) % 2 == 0) continue;
      stage(SRAM_SELECT, 16'(channel));
      if (rewind) virus_rewind();
      spi_write(SRAM_COMMAND, 16'h0001);
      if (rewind) virus_rewind();
    end
  endtask

  // WRAP is written back to 0 after every SPI transfer of the load, which
  // keeps the turnarounds within wraps 0 to 6. Firmware writes WRAP only under
  // the datapath reset, but a full table of 256 words per channel would take
  // about 4 ms of SPI, far longer than the run. A turnaround in the same cycle
  // wins, and the next write pulls the wrap back.
  task automatic virus_rewind();
    spi_write(WRAP, 16'h0000);
  endtask

  task automatic test_virus();
    real stop_time;
    real bist_ready;
    real rate_start;
    real rate;
    int  iteration;
    int  polls;
    string rates;
    logic [15:0] value;
    logic [31:0] profile [2];
    stop_time = 19700.0 * clk_period;
    watchdog_ns = stop_time + 5000.0;
    adc_mode = ADC_TOGGLE;
    obs_enable = 1'b0;
    reset_chip(60.0);

    // BIST
    // The turnarounds load words that the run never writes, which hold anything
    // after a random start, and a random skew or integrator costs a track its
    // rate. March C- ends on a solid background of zeros, so after BIST every
    // such word loads skew 0, both PI shifts 0 and a zero integrator.
    // A read takes the register 320 ns after it starts, so the STATUS read
    // may start 150 ns before BIST's 2,566 cycles are up.
    spi_write(CONTROL, control_shadow | 16'h0020);
    bist_ready = $realtime + 2566.0 * clk_period - 150.0;

    // LOOP SETTINGS AND STAGING
    // BIST refuses only the SRAM commands, so the registers, the first
    // profile word and the top slice of the skew words are staged while it
    // runs. A tach gap of 256 to 263 cycles
    // reads profile address 1, with frac 0 to 7.
    spi_write(VELOCITY_GAIN, 16'h0000);
    spi_write(FREQUENCY, 16'h7800);
    for (int k = 0; k < 2; k++) begin
      profile[k] = random_word();
      profile[k][15:0] = (k == 0) ? 16'h7800 : 16'h7400;
      profile_words[k][1] = profile[k];
    end
    stage(SRAM_DATA0 + 3, VIRUS_WORD[63:48]);
    stage(SRAM_SELECT, 16'd8);
    stage(SRAM_ADDRESS, 16'd1);
    stage(SRAM_DATA0, profile[0][15:0]);
    stage(SRAM_DATA0 + 1, profile[0][31:16]);
    if ($realtime < bist_ready) #(bist_ready - $realtime);
    polls = 0;
    do begin
      spi_read(STATUS, value);
      polls++;
    end while (value[0] && polls < 10);
    if (value[2:0] !== 3'b010) fail($sformatf("STATUS %04h after BIST before the virus, expected done without fail", value));

    // PROFILE WORDS
    for (int sram = 8; sram < 10; sram++) sram_write(sram, 1, {32'h0, profile[sram - 8]});

    // SKEW WORDS
    // They go in under the datapath reset, where no turnaround moves WRAP.
    for (int address = 1; address <= VIRUS_WRAPS; address++) virus_spread_write(address, 1'b0);

    // FULL LOAD
    set_control(16'h000C);
    load_contexts();
    tach_random = 1'b1;
    tach_cycles = 256;
    $display("FIGURE virus_load_start_ns %0.0f", $realtime);
    fork
      while ($realtime < stop_time - 1000.0) begin
        wrap_end_pulse(20.0 * clk_period);
        #(44.0 * clk_period);
      end
      begin
        #3000.0;
        rate_count = 0;
        for (int t = 0; t < 8; t++) rate_track[t] = 0;
        rate_start = $realtime;
        rate_on = 1'b1;
      end
    join_none

    // SPI TRAFFIC
    // Each round writes one wrap's words again, reads back the fields that a
    // save keeps (skew and PI shifts), reads a profile word and reads STATUS,
    // FREQUENCY and TRACK_PHASE.
    iteration = 0;
    while ($realtime < stop_time - 20000.0) begin
      int channel;
      virus_spread_write(1 + iteration % VIRUS_WRAPS, 1'b1);
      if ($realtime >= stop_time - 20000.0) break;

      // Skew word read-back
      channel = 2 + iteration % 2;
      stage(SRAM_SELECT, 16'(channel));
      virus_rewind();
      spi_write(SRAM_COMMAND, 16'h0002);
      virus_rewind();
      // The read command reloads the staging word, so the cached DATA values no longer hold
      for (int k = 0; k < 4; k++) stage_known[2 + k] = 1'b0;
      spi_read(SRAM_DATA0 + 2, value);
      virus_rewind();
      if (value[15:8] !== VIRUS_WORD[47:40])
        fail($sformatf("SRAM %0d word %0d reads PI shifts %02h under load", channel, 1 + iteration % VIRUS_WRAPS,
                       value[15:8]));
      spi_read(SRAM_DATA0 + 3, value);
      virus_rewind();
      if (value !== VIRUS_WORD[63:48])
        fail($sformatf("SRAM %0d word %0d reads %04h in bits 63:48 under load", channel, 1 + iteration % VIRUS_WRAPS,
                       value));
      if ($realtime >= stop_time - 20000.0) break;

      // Profile read-back
      stage(SRAM_SELECT, 16'(8 + iteration % 2));
      virus_rewind();
      stage(SRAM_ADDRESS, 16'h0001);
      virus_rewind();
      spi_write(SRAM_COMMAND, 16'h0002);
      virus_rewind();
      for (int k = 0; k < 2; k++) begin
        spi_read(SRAM_DATA0 + k, value);
        virus_rewind();
        if (value !== profile_words[iteration % 2][1][16 * k +: 16])
          fail($sformatf("profile SRAM %0d word 01 reads %04h in bits %0d up under load", 8 + iteration % 2, value,
                         16 * k));
      end

      // Status
      expect_reg(STATUS, 16'h0000, 16'h0020, "no FIFO overflow under load");
      virus_rewind();
      spi_read(FREQUENCY, value);
      virus_rewind();
      spi_read(TRACK_PHASE, value);
      virus_rewind();
      iteration++;
    end
    if ($realtime < stop_time) #(stop_time - $realtime);

    // RATE
    rate_on = 1'b0;
    rate = rate_count * 1000.0 / ($realtime - rate_start);
    $display("FIGURE virus_retimed_msps %0.2f", rate);
    note($sformatf("%0d frames, %0d retimed samples, %0d tach edges, %0d SPI rounds", frames_seen, samples_total,
                   tach_edges, iteration));
    if (rate < 198.0) fail($sformatf("virus carries %0.2f retimed samples per us, below 198", rate));
    rates = "";
    for (int t = 0; t < 8; t++) begin
      real track_rate;
      track_rate = rate_track[t] * 1000.0 / ($realtime - rate_start);
      rates = {rates, $sformatf(" %0.2f", track_rate)};
      if (track_rate < 24.75) fail($sformatf("track %0d carries %0.2f MS/s under the virus, below 24.75", t, track_rate));
    end
    note($sformatf("MS/s by track:%s", rates));

    // RUN LENGTH
    $display("FIGURE virus_cycles %0d", core_cycles);
    if (core_cycles > 20000) fail($sformatf("virus run takes %0d core cycles, above 20000", core_cycles));
  endtask

  function automatic logic [15:0] expected_seed(logic [31:0] profile, int period);
    int base;
    int slope;
    int product;
    int seed;
    base = int'($signed(profile[15:0]));
    slope = int'($signed(profile[31:16]));
    product = slope * (period & 255);
    seed = base + (product >>> 8);
    if (seed > 32767) seed = 32767;
    if (seed < -32768) seed = -32768;
    return 16'(seed);
  endfunction

  task automatic check_tach(input int period, input bit reverse, input bit reseed, input logic [15:0] frequency,
                            input string what);
    int saturated;
    logic [15:0] seed;
    saturated = (period > 65535) ? 65535 : period;
    seed = expected_seed(profile_words[reverse][(saturated >> 8) & 255], saturated);
    expect_reg(TACH_PERIOD, 16'(saturated), 16'hFFFF, {what, ": TACH_PERIOD"});
    expect_reg(RESEED, seed, 16'hFFFF, {what, ": RESEED"});
    expect_reg(FREQUENCY, reseed ? seed : frequency, 16'hFFFF, {what, ": FREQUENCY"});
  endtask

  task automatic test_reseed();
    int addresses [6];
    int square_mu [8];
    int square_phase [8];
    logic [15:0] value;
    logic [15:0] later;
    watchdog_ns = 1400000.0;
    addresses = '{1, 2, 11, 21, 255, 0};
    adc_mode = ADC_RANDOM;
    reset_chip(100.0);

    // PROFILE WORDS
    for (int r = 0; r < 2; r++) begin
      for (int k = 0; k < 6; k++) begin
        profile_words[r][addresses[k]] = random_word();
      end
      profile_words[r][11] = {16'h7FFF, 16'h7F00};
      profile_words[r][21] = {16'h8000, 16'h8100};
    end
    profile_words[1][1] = profile_words[0][1];
    for (int r = 0; r < 2; r++)
      for (int k = 0; k < 6; k++) sram_write(8 + r, addresses[k], {32'h0, profile_words[r][addresses[k]]});
    set_control(16'h0000);
    wait_lock();
    expect_reg(FREQUENCY, 16'h0000, 16'hFFFF, "FREQUENCY after the datapath reset");

    // RESEED AT THE FASTEST RATE
    set_control(16'h0004);
    set_tach_rate(256);
    check_tach(256, 1'b0, 1'b1, 16'h0000, "tach every 256 cycles");
    set_tach_rate(300);
    check_tach(300, 1'b0, 1'b1, 16'h0000, "tach every 300 cycles");
    set_tach_rate(511);
    check_tach(511, 1'b0, 1'b1, 16'h0000, "tach every 511 cycles");

    // SLOW RATE AND SEED SATURATION
    set_tach_rate(3001);
    check_tach(3001, 1'b0, 1'b1, 16'h0000, "tach every 3001 cycles");
    set_tach_rate(5555);
    check_tach(5555, 1'b0, 1'b1, 16'h0000, "tach every 5555 cycles");

    // RESEED DISABLED
    set_tach_rate(700);
    set_control(16'h0000);
    spi_write(FREQUENCY, 16'h1234);
    expect_reg(FREQUENCY, 16'h1234, 16'hFFFF, "FREQUENCY written");
    set_tach_rate(690);
    check_tach(690, 1'b0, 1'b0, 16'h1234, "reseed disabled");
    set_tach_rate(600);
    check_tach(600, 1'b0, 1'b0, 16'h1234, "reseed disabled");

    // VELOCITY LOOP
    // Random samples give a nonzero error sum, so the enabled loop must move F.
    set_control(16'h0008);
    spi_read(FREQUENCY, value);
    #5000.0;
    spi_read(FREQUENCY, later);
    if (value === later) fail($sformatf("FREQUENCY stays at %04h with the velocity loop enabled", value));
    set_control(16'h0000);
    spi_read(FREQUENCY, value);
    #3000.0;
    expect_reg(FREQUENCY, value, 16'hFFFF, "FREQUENCY with the velocity loop disabled");

    // TURNAROUND DURING A RESEED
    // Both profile SRAMs hold the same word at address 1, so the seed does not
    // depend on which direction the reseed sees.
    set_control(16'h0004);
    set_tach_rate(280);
    @(tach_edge);
    #(275.0 * clk_period);
    wrap_end_pulse(200.0);
    note_turnaround();
    #2000.0;
    expect_wrap("turnaround during a reseed");
    check_tach(280, 1'b0, 1'b1, 16'h0000, "turnaround during a reseed");
    stop_tach();

    // REVERSE PROFILE AFTER A DATAPATH RESET
    set_control(16'h0002);
    tach_cycles = 400;
    #(1000.0 * clk_period);
    stop_tach();
    spi_write(WRAP, 16'h0140);
    wrap_shadow = 'h40;
    direction_shadow = 1'b1;
    set_control(16'h0000);
    wait_lock();
    set_control(16'h0004);
    expect_reg(FREQUENCY, 16'h0000, 16'hFFFF, "FREQUENCY after the datapath reset");
    spi_read(TACH_PERIOD, value);
    tach_cycles = 400;
    @(tach_edge);
    #300.0;
    expect_reg(FREQUENCY, 16'h0000, 16'hFFFF, "FREQUENCY after the first tach edge, which only starts the count");
    expect_reg(TACH_PERIOD, value, 16'hFFFF, "TACH_PERIOD after the first tach edge");
    @(tach_edge);
    #300.0;
    check_tach(400, 1'b1, 1'b1, 16'h0000, "reverse profile");

    // PERIOD SATURATION
    tach_cycles = 70000;
    do @(tach_edge); while (tach_last_interval != 70000);
    #300.0;
    tach_cycles = 0;
    check_tach(70000, 1'b1, 1'b1, 16'h0000, "tach period above 65535 cycles");

    // INDIRECT ACCESS AGAINST TACH READS
    // Indirect accesses to SRAM 8 are moved across the tach model's profile
    // read one clk cycle at a time, so some of them meet it in the same cycle.
    // Both the access and the seed must come out as if they had not met.
    set_control(16'h0002);
    spi_write(WRAP, 16'h0041);
    wrap_shadow = 'h41;
    direction_shadow = 1'b0;
    profile_words[0][8] = ~profile_words[0][1];
    sram_write(8, 8, {32'h0, profile_words[0][8]});
    set_control(16'h0000);
    wait_lock();
    set_tach_rate(300);
    check_tach(300, 1'b0, 1'b0, 16'h0000, "tach every 300 cycles before the indirect accesses");
    for (int trial = 0; trial < 18; trial++) begin
      bit write;
      int shift;
      real edge_time;
      string operation;
      logic [31:0] word;
      write = trial[0];
      shift = trial / 2 - 4;
      operation = write ? "write" : "read";
      if (write) begin
        profile_words[0][8] = random_word();
        for (int k = 0; k < 2; k++) stage(SRAM_DATA0 + k, profile_words[0][8][16 * k +: 16]);
      end

      // The 24th rising spi_sclk edge comes 940.01 ns into the transfer. It is
      // placed 0.4 clk periods before the clk edge that ends cycle 300 + shift.
      @(tach_edge);
      edge_time = $realtime - 0.3 * clk_period;
      #(edge_time + (300.0 + shift - 0.4) * clk_period - 940.01 - $realtime);
      spi_align = 1'b0;
      spi_write(SRAM_COMMAND, write ? 16'h0001 : 16'h0002);
      spi_align = 1'b1;
      expect_reg(RESEED, expected_seed(profile_words[0][1], 300), 16'hFFFF,
                 $sformatf("indirect %s of SRAM 8 shifted by %0d cycles against a tach edge", operation, shift));
      if (!write) begin
        for (int k = 0; k < 2; k++) begin
          spi_read(SRAM_DATA0 + k, value);
          word[16 * k +: 16] = value;
          stage_value[2 + k] = value;
        end
        stage_known[4] = 1'b0;
        stage_known[5] = 1'b0;
        if (word !== profile_words[0][8])
          fail($sformatf("indirect read of SRAM 8 shifted by %0d cycles against a tach edge: %08h, written %08h",
                         shift, word, profile_words[0][8]));
      end
    end
    stop_tach();

    // VELOCITY LOOP WITH CANCELLING ERRORS
    // A square wave of period four samples, with the two channels of every
    // pair at mu and 64 - mu, gives errors that cancel pair by pair while each
    // error alone is nonzero. With the PI loops open the enabled velocity loop
    // must then keep F and every NCO phase exactly where they were loaded.
    square_mu = '{14, 50, 50, 14, 6, 58, 41, 23};
    adc_mode = ADC_SQUARE;
    set_control(16'h0002);
    for (int c = 0; c < 8; c++) begin
      square_phase[c] = 65536 - (square_mu[c] << 10) - 512;
      sram_write(c, wrap_shadow, state_word(0, square_phase[c], 15, 15, 0));
    end
    spi_write(VELOCITY_GAIN, 16'h0042);
    set_control(16'h0000);
    wait_lock();
    load_contexts();
    spi_write(FREQUENCY, 16'h0000);
    set_control(16'h0008);
    #20000.0;
    expect_reg(FREQUENCY, 16'h0000, 16'hFFFF, "FREQUENCY with errors that cancel pair by pair");
    for (int c = 0; c < 8; c++) begin
      stage(SRAM_SELECT, 16'(c));
      expect_reg(TRACK_PHASE, 16'(square_phase[c]), 16'hFFFF,
                 $sformatf("TRACK_PHASE of channel %0d with errors that cancel pair by pair", c));
    end
    set_control(16'h0000);
  endtask

  task automatic test_spi();
    logic [15:0] value;
    logic [31:0] reply;
    logic [63:0] words [10];
    int addresses [10];
    watchdog_ns = 1500000.0;
    adc_mode = ADC_RANDOM;
    obs_enable = 1'b0;
    reset_chip(100.0);

    // RESET VALUES
    expect_reg(ID, ID_VALUE, 16'hFFFF, "ID");
    check_id_fields();
    expect_reg(CONTROL, 16'h0003, 16'hFFFF, "CONTROL reset value");
    expect_reg(STATUS, 16'h0000, 16'hFFFF, "STATUS reset value");
    expect_reg(WRAP, 16'h0000, 16'hFFFF, "WRAP reset value");
    expect_reg(VELOCITY_GAIN, 16'h0046, 16'hFFFF, "VELOCITY_GAIN reset value");
    expect_reg(FREQUENCY, 16'h0000, 16'hFFFF, "FREQUENCY reset value");
    expect_reg(TACH_PERIOD, 16'h0000, 16'hFFFF, "TACH_PERIOD reset value");
    expect_reg(RESEED, 16'h0000, 16'hFFFF, "RESEED reset value");
    for (int a = SRAM_SELECT; a <= SRAM_DATA0 + 3; a++) expect_reg(a, 16'h0000, 16'hFFFF, "SRAM register reset value");
    expect_reg(SRAM_COMMAND, 16'h0000, 16'hFFFF, "SRAM_COMMAND read");
    expect_reg(SYMBOL_COUNT, 16'h0000, 16'hFFFF, "SYMBOL_COUNT reset value");
    for (int a = BIST_FAIL0; a < BIST_FAIL0 + 10; a++) expect_reg(a, 16'h0000, 16'hFFFF, "BIST_FAIL reset value");
    expect_reg(TRACK_PHASE, 16'h0000, 16'hFFFF, "TRACK_PHASE reset value");

    // UNLISTED ADDRESSES
    addresses[0] = 'h1B;
    addresses[1] = 'h1F;
    addresses[2] = 'h20;
    addresses[3] = 'h21;
    addresses[4] = 'h41;
    addresses[5] = 'h5A;
    addresses[6] = 'h7F;
    for (int k = 0; k < 7; k++) spi_write(addresses[k], 16'hFFFF);
    for (int k = 0; k < 7; k++) expect_reg(addresses[k], 16'h0000, 16'hFFFF, "unlisted address");
    expect_reg(CONTROL, 16'h0003, 16'hFFFF, "CONTROL after writes to unlisted addresses");
    expect_reg(WRAP, 16'h0000, 16'hFFFF, "WRAP after writes to unlisted addresses");
    expect_reg(VELOCITY_GAIN, 16'h0046, 16'hFFFF, "VELOCITY_GAIN after writes to unlisted addresses");
    expect_reg(SRAM_DATA0 + 3, 16'h0000, 16'hFFFF, "SRAM_DATA3 after writes to unlisted addresses");

    // READ-WRITE REGISTERS BACK TO BACK
    spi_write(CONTROL, 16'h000F);
    expect_reg(CONTROL, 16'h000F, 16'hFFFF, "CONTROL read-write");
    spi_write(CONTROL, 16'h0003);
    expect_reg(CONTROL, 16'h0003, 16'hFFFF, "CONTROL read-write");
    spi_write(WRAP, 16'h01A5);
    expect_reg(WRAP, 16'h01A5, 16'hFFFF, "WRAP read-write");
    expect_reg(STATUS, 16'h0008, 16'hFFFF, "STATUS direction follows WRAP");
    spi_write(VELOCITY_GAIN, 16'h00B9);
    spi_write(SRAM_SELECT, 16'h0009);
    spi_write(SRAM_ADDRESS, 16'h00C3);
    spi_write(SRAM_DATA0, 16'h1234);
    spi_write(SRAM_DATA0 + 1, 16'hFEDC);
    spi_write(SRAM_DATA0 + 2, 16'h8001);
    spi_write(SRAM_DATA0 + 3, 16'h7FFE);
    expect_reg(VELOCITY_GAIN, 16'h00B9, 16'hFFFF, "VELOCITY_GAIN read-write");
    expect_reg(SRAM_SELECT, 16'h0009, 16'hFFFF, "SRAM_SELECT read-write");
    expect_reg(SRAM_ADDRESS, 16'h00C3, 16'hFFFF, "SRAM_ADDRESS read-write");
    expect_reg(SRAM_DATA0, 16'h1234, 16'hFFFF, "SRAM_DATA0 read-write");
    expect_reg(SRAM_DATA0 + 1, 16'hFEDC, 16'hFFFF, "SRAM_DATA1 read-write");
    expect_reg(SRAM_DATA0 + 2, 16'h8001, 16'hFFFF, "SRAM_DATA2 read-write");
    expect_reg(SRAM_DATA0 + 3, 16'h7FFE, 16'hFFFF, "SRAM_DATA3 read-write");
    stage_value[0] = 16'h0009;
    stage_value[1] = 16'h00C3;
    stage_value[2] = 16'h1234;
    stage_value[3] = 16'hFEDC;
    stage_value[4] = 16'h8001;
    stage_value[5] = 16'h7FFE;
    spi_write(VELOCITY_GAIN, 16'h0046);

    // READ-ONLY REGISTERS
    spi_write(ID, 16'h0000);
    spi_write(TACH_PERIOD, 16'hFFFF);
    spi_write(RESEED, 16'hFFFF);
    spi_write(SYMBOL_COUNT, 16'hFFFF);
    spi_write(BIST_FAIL0 + 4, 16'hFFFF);
    spi_write(TRACK_PHASE, 16'hFFFF);
    expect_reg(ID, ID_VALUE, 16'hFFFF, "ID after a write");
    expect_reg(TACH_PERIOD, 16'h0000, 16'hFFFF, "TACH_PERIOD after a write");
    expect_reg(RESEED, 16'h0000, 16'hFFFF, "RESEED after a write");
    expect_reg(SYMBOL_COUNT, 16'h0000, 16'hFFFF, "SYMBOL_COUNT after a write");
    expect_reg(BIST_FAIL0 + 4, 16'h0000, 16'hFFFF, "BIST_FAIL4 after a write");
    expect_reg(TRACK_PHASE, 16'h0000, 16'hFFFF, "TRACK_PHASE after a write");

    // FREQUENCY WRITTEN UNDER DATAPATH RESET
    spi_write(FREQUENCY, 16'h0155);
    spi_write(WRAP, 16'h0030);
    wrap_shadow = 'h30;
    direction_shadow = 1'b0;
    set_control(16'h0000);
    wait_lock();
    expect_reg(FREQUENCY, 16'h0155, 16'hFFFF, "FREQUENCY written while the datapath reset was held");
    spi_write(FREQUENCY, 16'hFEDC);
    expect_reg(FREQUENCY, 16'hFEDC, 16'hFFFF, "FREQUENCY read-write");
    spi_write(FREQUENCY, 16'h0000);
    expect_reg(FREQUENCY, 16'h0000, 16'hFFFF, "FREQUENCY read-write");

    // FILTER WORDS AND LOAD
    fir_write_words('h30, 4);
    load_contexts();
    fir_register_loaded();
    check_track_phases("after load contexts", 1'b1);
    obs_enable = 1'b1;
    fir_gaps++;

    // INDIRECT ACCESS TO ALL SRAMS DURING TRAFFIC
    for (int s = 0; s < 10; s++) begin
      addresses[s] = (s * 37 + 'h50) & 255;
      words[s] = {random_word(), random_word()};
      sram_write(s, addresses[s], words[s]);
    end
    for (int s = 0; s < 10; s++) begin
      logic [63:0] word;
      sram_read(s, addresses[s], word);
      if (s < 8 && word !== words[s])
        fail($sformatf("state SRAM %0d word %02h reads %016h, written %016h", s, addresses[s], word, words[s]));
      if (s >= 8 && word[31:0] !== words[s][31:0])
        fail($sformatf("profile SRAM %0d word %02h reads %08h, written %08h", s, addresses[s], word[31:0], words[s][31:0]));
    end
    begin
      logic [63:0] word;
      sram_read(5, 'h31, word);
      if (word !== fir_word(5)) fail($sformatf("state SRAM 5 word 31 reads %016h, written %016h", word, fir_word(5)));
    end

    // INDIRECT ACCESS DURING TURNAROUNDS
    // The command reaches the core a few cycles after its 24th bit. wrap_end
    // rises a little earlier each time, so the access meets the turnaround's
    // save and load at different points.
    for (int k = 0; k < 3; k++) begin
      int channel;
      int address;
      real offset;
      logic [63:0] word;
      logic [63:0] fresh;
      channel = 2 * k + 1;
      address = 'hE0 + k;
      offset = -9.0 * clk_period + 4.0 * k * clk_period;
      fresh = {random_word(), random_word()};
      if (k == 1) begin
        sram_write(channel, address, fresh);
        for (int j = 0; j < 4; j++) stage(SRAM_DATA0 + j, ~fresh[16 * j +: 16]);
      end else begin
        stage(SRAM_SELECT, 16'(channel));
        stage(SRAM_ADDRESS, 16'(address));
        for (int j = 0; j < 4; j++) stage(SRAM_DATA0 + j, fresh[16 * j +: 16]);
      end
      fork
        spi_write(SRAM_COMMAND, (k == 1) ? 16'h0002 : 16'h0001);
        begin
          @(spi_start);
          #(20.0 + 23.0 * 40.0 + offset);
          wrap_end_pulse(200.0);
        end
      join
      note_turnaround();
      #600.0;
      if (k == 1) begin
        for (int j = 0; j < 4; j++) begin
          spi_read(SRAM_DATA0 + j, value);
          word[16 * j +: 16] = value;
          stage_value[2 + j] = value;
        end
        if (word !== fresh)
          fail($sformatf("read during a turnaround: staging word %016h, SRAM %0d word %02h holds %016h",
                         word, channel, address, fresh));
      end else begin
        sram_read(channel, address, word);
        if (word !== fresh)
          fail($sformatf("write during a turnaround: SRAM %0d word %02h reads %016h, written %016h",
                         channel, address, word, fresh));
      end
      expect_wrap("turnaround with an indirect access");
      for (int c = 0; c < 8; c += 7) begin
        sram_read(c, wrap_shadow - 1, word);
        if (word !== fir_word(c))
          fail($sformatf("channel %0d: word saved at wrap %02h reads %016h, expected %016h", c,
                         (wrap_shadow - 1) & 255, word, fir_word(c)));
      end
      check_track_phases("after a turnaround", 1'b1);
    end

    // CHIP SELECT TIMING
    spi_transfer(24, {8'(SRAM_ADDRESS), 16'h0011}, reply, 0.0);
    expect_reg(SRAM_ADDRESS, 16'h0011, 16'hFFFF, "write with spi_cs_n rising on the last falling edge");
    spi_transfer(24, {8'(SRAM_ADDRESS), 16'h0022}, reply, 1000.0);
    expect_reg(SRAM_ADDRESS, 16'h0022, 16'hFFFF, "write with spi_cs_n held 1 us after the last edge");
    spi_transfer(23, {8'(SRAM_ADDRESS), 16'h0033} >> 1, reply, 20.0);
    expect_reg(SRAM_ADDRESS, 16'h0022, 16'hFFFF, "write cut short after 23 bits");
    spi_transfer(16, {8'(SRAM_ADDRESS), 16'h0044} >> 8, reply, 20.0);
    expect_reg(SRAM_ADDRESS, 16'h0022, 16'hFFFF, "write cut short after 16 bits");
    spi_transfer(12, 32'h0, reply, 20.0);
    spi_transfer(0, 32'h0, reply, 20.0);
    expect_reg(SRAM_ADDRESS, 16'h0022, 16'hFFFF, "after a read cut short and an empty select");
    stage_value[1] = 16'h0022;

    // ONE-SHOT BIT WITH A LATE CHIP SELECT
    spi_write(STATUS, 16'h01E6);
    spi_transfer(24, {8'(CONTROL), 16'h0020}, reply, 20.0);
    expect_reg(STATUS, 16'h0100, 16'h0101, "BIST start refused while the datapath runs");
    spi_write(STATUS, 16'h0100);
    #2000.0;
    expect_reg(STATUS, 16'h0000, 16'h0100, "STATUS[8] after write-1-to-clear");

    // STATUS WRITE-1-TO-CLEAR
    spi_write(CONTROL, 16'h0020);
    spi_write(STATUS, 16'h00FF);
    expect_reg(STATUS, 16'h0100, 16'h0100, "STATUS[8] after writing 0 to it");
    spi_write(STATUS, 16'hFFFF);
    expect_reg(STATUS, {12'h000, direction_shadow, 3'b000}, 16'h01FF, "STATUS after writing all ones");

    // DESKEW OVERFLOW
    obs_enable = 1'b0;
    spi_write(FREQUENCY, 16'h6000);
    #6000.0;
    spi_write(FREQUENCY, 16'h0000);
    expect_reg(STATUS, 16'h0040, 16'h0060, "deskew overflow at F = 0x6000");
    #6000.0;
    spi_write(STATUS, 16'h0040);
    #2000.0;
    expect_reg(STATUS, 16'h0000, 16'h0040, "deskew overflow cleared");

    load_contexts();
    #2000.0;
    obs_enable = 1'b1;
    fir_gaps++;
    #40000.0;

    // WRITES DURING RESET
    // These writes end while rst_n is low, so they must never take effect.
    obs_enable = 1'b0;
    assert_rst_n();
    #100.0;
    spi_write(WRAP, 16'h0077);
    spi_write(VELOCITY_GAIN, 16'h0011);
    spi_read(ID, value);
    if (value !== 16'h0000) fail($sformatf("read during rst_n returns %04h", value));
    spi_write(CONTROL, 16'h0000);
    #500.0;
    release_rst_n();
    #50.0;
    timing_resume();
    #2000.0;
    expect_reg(WRAP, 16'h0000, 16'hFFFF, "WRAP written during rst_n");
    expect_reg(VELOCITY_GAIN, 16'h0046, 16'hFFFF, "VELOCITY_GAIN written during rst_n");
    expect_reg(CONTROL, 16'h0003, 16'hFFFF, "CONTROL written during rst_n");
    spi_write(SRAM_ADDRESS, 16'h0099);
    expect_reg(WRAP, 16'h0000, 16'hFFFF, "WRAP after the next transfer");
    expect_reg(VELOCITY_GAIN, 16'h0046, 16'hFFFF, "VELOCITY_GAIN after the next transfer");
    expect_reg(SRAM_ADDRESS, 16'h0099, 16'hFFFF, "SRAM_ADDRESS after reset");

    fir_check_all();
  endtask

  task automatic test_bist();
    logic [15:0] value;
    int polls;
    real read_start;
    real busy_seen;
    longint count_before;
    watchdog_ns = 1500000.0;
    fir_bring_up('h62, 1, 1'b1);
    sram_write(9, 'h62, 64'h0000_0000_5A3C_96E1);
    #10000.0;

    // REFUSED IN TRAFFIC
    spi_write(CONTROL, 16'h0020);
    expect_reg(STATUS, 16'h0108, 16'h0107, "BIST start while the datapath runs");
    check_track_phases("after a refused BIST start", 1'b1);
    spi_write(STATUS, 16'h0100);
    expect_reg(STATUS, 16'h0008, 16'h01FF, "STATUS[8] cleared");
    #5000.0;

    // BIST UNDER DATAPATH RESET
    // March C- needs at least 2560 cycles (18.7 us), so the checks that need
    // BIST running come first.
    obs_enable = 1'b0;
    set_control(16'h0002);
    spi_write(CONTROL, 16'h0022);
    note("BIST started");
    expect_reg(STATUS, 16'h0009, 16'h001F, "BIST busy");
    spi_write(SRAM_COMMAND, 16'h0002);
    wrap_end_pulse(200.0);
    set_control(16'h0000);
    frame_deadline = 1.0e18;
    wrap_end_pulse(200.0);
    tach_cycles = 300;
    expect_reg(STATUS, 16'h0089, 16'h009F, "SRAM read refused, no turnaround while BIST holds the datapath");
    spi_write(STATUS, 16'h0080);
    spi_write(SRAM_COMMAND, 16'h0001);
    expect_reg(STATUS, 16'h0089, 16'h009F, "SRAM write refused, no turnaround while BIST holds the datapath");
    expect_wrap("wrap_end while BIST runs");
    for (int k = 0; k < 4; k++)
      expect_reg(SRAM_DATA0 + k, stage_value[2 + k], 16'hFFFF, "staging word after a refused read");

    // BIST END
    // With CONTROL[1] clear the first frame code marks the datapath leaving
    // reset. It must follow the last read that still found BIST busy.
    polls = 0;
    busy_seen = 0.0;
    do begin
      read_start = $realtime;
      spi_read(STATUS, value);
      if (value[0]) busy_seen = read_start + 300.0;
      polls++;
    end while (value[0] && polls < 300);
    stop_tach();
    note($sformatf("BIST done after %0d status reads", polls));
    if (aligned && lock_time < busy_seen)
      fail($sformatf("datapath left reset at %0.1f ns while BIST was still busy at %0.1f ns", lock_time, busy_seen));
    if (value[2:0] !== 3'b010) fail($sformatf("STATUS %04h at the end of BIST, expected done without fail", value));
    frame_deadline = $realtime + 3000.0;
    for (int a = BIST_FAIL0; a < BIST_FAIL0 + 10; a++) expect_reg(a, 16'h0000, 16'hFFFF, "BIST_FAIL after BIST");
    expect_wrap("WRAP after BIST");
    spi_write(STATUS, 16'h0082);
    expect_reg(STATUS, 16'h0000, 16'h0087, "BIST done cleared");
    wait_lock();

    // BIST PATTERNS
    begin
      logic [63:0] word;
      sram_read(0, 'h62, word);
      if (word === fir_word(0)) fail("state SRAM 0 still holds its word after BIST");
      sram_read(9, 'h62, word);
      if (word[31:0] === 32'h5A3C_96E1) fail("profile SRAM 9 still holds its word after BIST");
    end

    // RELOAD AND RUN
    count_before = samples_total;
    fir_write_words(wrap_shadow, 1);
    load_contexts();
    fir_register_loaded();
    check_track_phases("after BIST and reload", 1'b1);
    obs_enable = 1'b1;
    fir_gaps++;
    #40000.0;
    if (samples_total - count_before < 1000) fail($sformatf("only %0d retimed samples after BIST", samples_total - count_before));
    fir_check_all();
  endtask

  task automatic test_resets();
    logic [15:0] value;
    logic [31:0] reply;
    longint count_before;
    logic [63:0] word;
    logic [15:0] phase [8];
    watchdog_ns = 1500000.0;
    fir_bring_up('hC7, 2, 1'b0);
    #40000.0;

    // CAPTURE RESET ALONE
    set_control(16'h0001);
    #2000.0;
    count_before = samples_total;
    #3000.0;
    if (samples_total != count_before) fail("retimed samples keep coming while the capture reset is held");
    expect_reg(STATUS, 16'h0000, 16'h0060, "STATUS during the capture reset");
    check_track_phases("during the capture reset", 1'b1);
    spi_read(SYMBOL_COUNT, value);
    if (value !== 16'(samples_total))
      fail($sformatf("SYMBOL_COUNT reads %0d, det_data carried %0d samples", value, samples_total));
    set_control(16'h0000);
    count_before = samples_total;
    #1000.0;
    if (samples_total == count_before) fail("no retimed samples within 1 us of the capture reset release");
    count_before = samples_total;
    #5000.0;
    if (samples_total - count_before < 950 || samples_total - count_before > 1050)
      fail($sformatf("%0d retimed samples in 5 us after the capture reset, expected 1000", samples_total - count_before));
    #5000.0;

    // DATAPATH RESET ALONE
    set_control(16'h0002);
    tach_cycles = 300;
    #4000.0;
    stop_tach();
    expect_reg(STATUS, 16'h0000, 16'h0060, "no overflow while the datapath reset drops samples");
    expect_reg(FREQUENCY, 16'h0000, 16'hFFFF, "FREQUENCY during the datapath reset");
    check_track_phases("during the datapath reset", 1'b0);

    // WRAP_END RIGHT AFTER THE RELEASE
    fork
      set_control(16'h0000);
      begin
        @(spi_last_rise);
        #60.0;
        wrap_end_pulse(200.0);
      end
    join
    note_turnaround();
    wait_lock();
    #1000.0;
    expect_wrap("wrap_end 60 ns after the datapath reset release");
    for (int c = 0; c < 8; c++) begin
      sram_read(c, wrap_shadow - 1, word);
      if (word !== state_word(0, 0, 15, 15, 0))
        fail($sformatf("channel %0d: context saved after a datapath reset reads %016h, expected zero phase, zero integrator and both shifts at 15",
                       c, word));
    end
    fir_register_loaded();
    check_track_phases("after the turnaround", 1'b1);
    #40000.0;

    // CHIP SELECT EDGE CASES
    spi_transfer(24, {8'(SRAM_ADDRESS), 16'h00A1}, reply, -15.0);
    expect_reg(SRAM_ADDRESS, 16'h00A1, 16'hFFFF, "spi_cs_n rising 5 ns after the 24th rising edge");
    fork
      spi_transfer(24, {8'(SRAM_ADDRESS), 16'h00B2}, reply, 20.0);
      begin
        @(spi_start);
        #(20.0 + 40.0 * 11 + 25.0);
        spi_cs_n = 1'b1;
        #10.0;
        spi_cs_n = 1'b0;
      end
    join
    expect_reg(SRAM_ADDRESS, 16'h00A1, 16'hFFFF, "transfer broken by a spi_cs_n pulse");
    fork
      spi_transfer(24, {8'(SRAM_ADDRESS), 16'h00C3}, reply, 20.0);
      begin
        @(spi_start);
        #(20.0 + 40.0 * 23 - 5.0);
        spi_cs_n = 1'b1;
      end
    join
    expect_reg(SRAM_ADDRESS, 16'h00A1, 16'hFFFF, "spi_cs_n rising 5 ns before the 24th rising edge");
    stage_value[1] = 16'h00A1;

    // RST_N ALONE
    spi_write(VELOCITY_GAIN, 16'h00E5);
    spi_write(SRAM_DATA0 + 2, 16'hBEEF);
    spi_write(CONTROL, 16'h0020);
    obs_enable = 1'b0;
    #13.37;
    assert_rst_n();
    #5.0;
    if (det_data !== ALL_EMPTY) fail($sformatf("det_data %05h while rst_n is low", det_data));
    fork
      wrap_end_pulse(100.0);
      begin
        tach_cycles = 260;
        #(600.0 * clk_period);
        tach_cycles = 0;
      end
    join
    if (det_data !== ALL_EMPTY) fail($sformatf("det_data %05h while rst_n is low", det_data));

    // SPI ACCESS RIGHT AFTER RST_N
    release_rst_n();
    #1.0;
    spi_align = 1'b0;
    spi_write(SRAM_ADDRESS, 16'h005A);
    spi_align = 1'b1;
    stage_value[1] = 16'h005A;
    timing_resume();
    expect_reg(ID, ID_VALUE, 16'hFFFF, "ID after rst_n");
    expect_reg(CONTROL, 16'h0003, 16'hFFFF, "CONTROL after rst_n");
    expect_reg(STATUS, 16'h0000, 16'hFFFF, "STATUS after rst_n");
    expect_reg(WRAP, 16'h0000, 16'hFFFF, "WRAP after rst_n");
    expect_reg(VELOCITY_GAIN, 16'h0046, 16'hFFFF, "VELOCITY_GAIN after rst_n");
    expect_reg(FREQUENCY, 16'h0000, 16'hFFFF, "FREQUENCY after rst_n");
    expect_reg(TACH_PERIOD, 16'h0000, 16'hFFFF, "TACH_PERIOD after rst_n");
    expect_reg(RESEED, 16'h0000, 16'hFFFF, "RESEED after rst_n");
    expect_reg(SRAM_SELECT, 16'h0000, 16'hFFFF, "SRAM_SELECT after rst_n");
    expect_reg(SRAM_ADDRESS, 16'h005A, 16'hFFFF, "SRAM_ADDRESS written right after rst_n");
    for (int k = 0; k < 4; k++) expect_reg(SRAM_DATA0 + k, 16'h0000, 16'hFFFF, "SRAM_DATA after rst_n");
    expect_reg(SYMBOL_COUNT, 16'h0000, 16'hFFFF, "SYMBOL_COUNT after rst_n");
    expect_reg(BIST_FAIL0, 16'h0000, 16'hFFFF, "BIST_FAIL0 after rst_n");
    expect_reg(TRACK_PHASE, 16'h0000, 16'hFFFF, "TRACK_PHASE after rst_n");

    // DATAPATH AFTER RST_N
    set_control(16'h0000);
    wait_lock();
    obs_enable = 1'b1;
    #10000.0;
    fir_check_all();
    capture_release_while_stopped();

    // ADC_CLK STOPPING RIGHT AFTER THE CAPTURE RESET
    for (int c = 0; c < 8; c++) begin
      stage(SRAM_SELECT, 16'(c));
      spi_read(TRACK_PHASE, phase[c]);
    end
    for (int edges = 0; edges < 4; edges++) capture_stop_after_request(edges, phase);
    capture_release_before_adc_clock();
  endtask

  // Test mode puts clk on the ADC and SPI domains. adc_clk and spi_sclk stay
  // low, a new ADC pair comes every clk cycle and SPI is clocked by clk.
  task automatic test_testmode();
    longint count_before;
    watchdog_ns = 300000.0;
    test_mode = 1'b1;
    adc_clock_on = 1'b0;
    adc_mode = ADC_RANDOM;
    obs_enable = 1'b0;
    reset_chip(100.0);

    // REGISTERS ON CLK
    expect_reg(ID, ID_VALUE, 16'hFFFF, "ID in test mode");
    expect_reg(CONTROL, 16'h0003, 16'hFFFF, "CONTROL in test mode");
    expect_reg(STATUS, 16'h0000, 16'hFFFF, "STATUS in test mode");
    spi_write(WRAP, 16'h0135);
    expect_reg(WRAP, 16'h0135, 16'hFFFF, "WRAP written in test mode");
    wrap_shadow = 'h35;
    direction_shadow = 1'b1;

    // DATAPATH ON CLK
    set_control(16'h0000);
    wait_lock();
    #2000.0;
    count_before = samples_total;
    #5000.0;
    if (samples_total - count_before < 200)
      fail($sformatf("only %0d retimed samples in 5 us in test mode", samples_total - count_before));

    // FIFO OVERFLOW
    // Pairs come at the clk rate, faster than the four in five cycles that
    // dispatch reads, so the sample FIFO must overflow.
    expect_reg(STATUS, 16'h0028, 16'h003F, "FIFO overflow with a pair every clk cycle");
    spi_write(STATUS, 16'h0060);
    #1000.0;
    expect_reg(STATUS, 16'h0020, 16'h0020, "FIFO overflow again after clearing it");

    // CAPTURE RESET
    set_control(16'h0001);
    #1000.0;
    spi_write(STATUS, 16'h0060);
    #2000.0;
    expect_reg(STATUS, 16'h0000, 16'h0020, "no FIFO overflow while the capture reset is held");
    check_symbol_count("test mode");
    set_control(16'h0000);
    count_before = samples_total;
    #3000.0;
    if (samples_total - count_before < 120)
      fail($sformatf("only %0d retimed samples in 3 us after the capture reset in test mode", samples_total - count_before));

    // RST_N IN TEST MODE
    assert_rst_n();
    #5.0;
    if (det_data !== ALL_EMPTY) fail($sformatf("det_data %05h while rst_n is low in test mode", det_data));
    #200.0;
    release_rst_n();
    #50.0;
    timing_resume();
    expect_reg(ID, ID_VALUE, 16'hFFFF, "ID after rst_n in test mode");
    expect_reg(CONTROL, 16'h0003, 16'hFFFF, "CONTROL after rst_n in test mode");
    expect_reg(STATUS, 16'h0000, 16'hFFFF, "STATUS after rst_n in test mode");
    expect_reg(SYMBOL_COUNT, 16'h0000, 16'hFFFF, "SYMBOL_COUNT after rst_n in test mode");
    set_control(16'h0000);
    wait_lock();
    #3000.0;
    expect_reg(STATUS, 16'h0020, 16'h0020, "FIFO overflow after rst_n in test mode");
    check_symbol_count("test mode after rst_n");
  endtask

  // A frame bit one to three pairs early restarts the pair count. The bench
  // numbers its own pairs the same way, so every track must stay one unbroken
  // run of filtered input through the slips.
  task automatic test_slip();
    int first [8];
    int positions [6];
    watchdog_ns = 400000.0;
    positions = '{1, 2, 3, 1, 3, 2};
    fir_bring_up('h2B, 1, 1'b0);
    #5000.0;
    for (int t = 0; t < 8; t++) first[t] = obs_n[t];
    fir_gaps = 0;

    // EARLY FRAME BITS
    for (int k = 0; k < 6; k++) begin
      #3000.0;
      slip_pair = positions[k];
      wait (slip_pair == 0);
    end
    #40000.0;

    expect_reg(STATUS, 16'h0000, 16'h0060, "no overflow after early frame bits");
    fir_check(first);
    check_symbol_count("after early frame bits");
    set_control(16'h0000);
    wait_lock();
    count_samples_through_slips();
    compare_equal_channels();
    watch_proportional_frequency();
  endtask

  // SAMPLE ACCOUNTING
  // The ADC clock is stopped 1.5 ns before a falling edge, so the clock only
  // ever pauses low. The last two words driven are then still in the capture
  // registers and reach the FIFO once the clock runs again.
  int recent_pair [2] = '{0, 0};            // pairs of the last two words driven
  bit adc_bursts = 1'b0;

  always @(posedge adc_clk) begin
    #4.0;
    recent_pair[1] = recent_pair[0];
    recent_pair[0] = pair_count;
  end

  function automatic int settled_samples(int channel);
    int count;
    count = in_n[channel];
    for (int k = 0; k < 2; k++) if (recent_pair[k] == channel / 2) count--;
    return count;
  endfunction

  // Stopping just after pair 1 leaves every channel with the same number of
  // samples in the lanes, and just after pair 3 lets the next word driven be
  // the first that any channel takes after the stop.
  task automatic stop_adc_clock(input int after_pair);
    do begin
      @(posedge adc_clk);
      #3.5;
    end while (after_pair >= 0 && pair_count != after_pair);
    adc_clock_on = 1'b0;
    #1000.0;
  endtask

  // The capture reset reaches the ADC side through a two-flop synchronizer,
  // so with adc_clk stopped across the release, the words sampled on the
  // first two edges after the restart still meet the reset and are dropped.
  // Both are frame words here, so a capture register that let either one
  // through gives every channel one sample too many. With zero contexts and
  // F = 1 each sample moves the NCO phase by exactly 1.
  task automatic capture_release_while_stopped();
    logic [15:0] base [8];
    logic [15:0] value;
    int first [8];
    obs_enable = 1'b0;
    spi_write(FREQUENCY, 16'h0001);
    set_control(16'h0001);
    #2000.0;
    stop_adc_clock(-1);
    for (int c = 0; c < 8; c++) begin
      stage(SRAM_SELECT, 16'(c));
      spi_read(TRACK_PHASE, base[c]);
    end

    // FRAME WORDS ON THE FIRST TWO EDGES
    pair_count = 3;
    adc_drive();
    slip_pair = 1;
    for (int c = 0; c < 8; c++) first[c] = in_n[c];
    set_control(16'h0000);
    #1000.0;
    adc_clock_on = 1'b1;
    #3000.0;
    stop_adc_clock(3);

    // Each channel gets one sample before the first frame that may be taken
    for (int c = 0; c < 8; c++) begin
      int taken;
      int expected;
      stage(SRAM_SELECT, 16'(c));
      spi_read(TRACK_PHASE, value);
      taken = int'(value - base[c]);
      expected = settled_samples(c) - first[c] - 1;
      if (c == 0) note($sformatf("channel 0 took %0d samples after the restart of adc_clk, expected %0d", taken, expected));
      if (taken != expected)
        fail($sformatf("channel %0d took %0d samples after a capture reset released with adc_clk stopped, expected %0d",
                       c, taken, expected));
    end
    spi_write(FREQUENCY, 16'h0000);
    adc_clock_on = 1'b1;
  endtask

  // The bench cannot see the capture reset request, so it counts clk edges
  // from the last SPI rising edge of the CONTROL write: two synchronizer
  // flops, the register write and the request flop.
  localparam int REQUEST_CYCLES = 4;

  // Restarts adc_clk with frame words on its first edges. Every frame word but
  // the last adds a sample of channels 0 and 1 that the release must drop, and
  // first gives the samples driven before the last one.
  task automatic restart_on_frames(input int frames, output int first [8]);
    pair_count = 3;
    for (int c = 0; c < 8; c++) first[c] = in_n[c];
    adc_drive();
    adc_clock_on = 1'b1;
    for (int k = 1; k < frames; k++) begin
      slip_pair = 1;
      @(posedge adc_clk);
      #3.5;
    end
    first[0] += frames - 1;
    first[1] += frames - 1;
  endtask

  // At F = 1 every channel must have taken each of its samples driven from
  // first on. phase is left at the values read.
  task automatic check_taken(input string what, input int first [8], inout logic [15:0] phase [8]);
    logic [15:0] value;
    logic [15:0] moved;
    for (int c = 0; c < 8; c++) begin
      int expected;
      stage(SRAM_SELECT, 16'(c));
      spi_read(TRACK_PHASE, value);
      moved = value - phase[c];
      expected = settled_samples(c) - first[c];
      if (c == 0) note($sformatf("%s: channel 0 took %0d samples, expected %0d", what, int'(moved), expected));
      if (int'(moved) != expected)
        fail($sformatf("%s: channel %0d took %0d samples after the restart of adc_clk, expected %0d", what, c,
                       int'(moved), expected));
      phase[c] = value;
    end
  endtask

  // adc_clk stops the given number of edges after the capture reset request
  // rises, which can be before the ADC side has seen it. The first two words
  // after the restart must still be the only ones dropped, so the third,
  // a frame word, is channels 0 and 1 of the first frame. F is 0 while adc_clk
  // runs between these cases, which keeps every phase where it was read.
  task automatic capture_stop_after_request(input int edges, inout logic [15:0] phase [8]);
    int first [8];
    adc_clock_on = 1'b1;
    #2000.0;
    fork
      set_control(16'h0001);
      begin
        @(spi_last_rise);
        repeat (REQUEST_CYCLES) @(posedge clk);
        repeat (edges) @(posedge adc_clk);
        adc_clock_on = 1'b0;
      end
    join
    set_control(16'h0000);
    spi_write(FREQUENCY, 16'h0001);
    #1000.0;
    restart_on_frames(3, first);
    #3000.0;
    stop_adc_clock(3);
    spi_write(FREQUENCY, 16'h0000);
    check_taken($sformatf("adc_clk stopped %0d edges after the capture reset request", edges), first, phase);
  endtask

  // adc_clk has not run since before rst_n when the capture reset is released,
  // so the release completes inside the ADC side's own reset synchronizer. Only
  // the words of its three edges are dropped, and the fourth word, a frame
  // word, is channels 0 and 1 of the first frame.
  task automatic capture_release_before_adc_clock();
    int first [8];
    logic [15:0] phase [8];
    adc_clock_on = 1'b1;
    stop_adc_clock(3);
    reset_chip(100.0);

    // BRING-UP WITH ADC_CLK STOPPED
    for (int c = 0; c < 8; c++) begin
      phase[c] = 16'h2000 + 16'(c) * 16'h0100;
      sram_write(c, 'h5C, state_word(0, int'(phase[c]), 15, 15, 0));
    end
    spi_write(WRAP, 16'h005C);
    wrap_shadow = 'h5C;
    spi_write(FREQUENCY, 16'h0001);
    set_control(16'h0001);
    wait_lock();
    load_contexts();
    set_control(16'h0000);
    #3000.0;

    // FIRST ADC_CLK EDGES
    restart_on_frames(4, first);
    #3000.0;
    stop_adc_clock(3);
    check_taken("adc_clk started after the capture reset release that followed rst_n", first, phase);
    spi_write(FREQUENCY, 16'h0000);
    adc_clock_on = 1'b1;
  endtask

  task automatic load_equal_contexts(input logic [63:0] word);
    for (int c = 0; c < 8; c++) sram_write(c, wrap_shadow, word);
    load_contexts();
    for (int c = 0; c < 8; c++) begin
      stage(SRAM_SELECT, 16'(c));
      expect_reg(TRACK_PHASE, word[39:24], 16'hFFFF, $sformatf("TRACK_PHASE of channel %0d after the load", c));
    end
  endtask

  // With both PI shifts at 15 the PI term is I >>> 8 of the loaded integrator
  // from the third sample after a load on, and the first two use the zero
  // term that the load leaves. At F = 1 the phase of a channel then moves by
  // n + (n - 2) x 0x40 over n samples, so TRACK_PHASE counts the samples that
  // reached S1. A frame bit in place of pair 1 sends pair 0 again, which
  // dispatch must hold back for five cycles. Three frame bits in a row right
  // after the load would otherwise let the third sample read its term before
  // the first has written it.
  task automatic count_samples_through_slips();
    int base [8];
    logic [15:0] value;
    obs_enable = 1'b0;
    stop_adc_clock(3);
    load_equal_contexts(state_word('h4000, 'h1000, 15, 15, 0));
    spi_write(FREQUENCY, 16'h0001);
    for (int c = 0; c < 8; c++) base[c] = settled_samples(c);

    adc_clock_on = 1'b1;
    for (int k = 0; k < 2; k++) begin
      slip_pair = 1;
      wait (slip_pair == 0);
    end
    for (int k = 0; k < 12; k++) begin
      #(random_range(200, 600) * 1.0);
      slip_pair = 1;
      wait (slip_pair == 0);
    end
    #500.0;
    stop_adc_clock(-1);

    for (int c = 0; c < 8; c++) begin
      int taken;
      logic [15:0] expected;
      taken = settled_samples(c) - base[c];
      expected = 16'('h1000 + taken + (taken - 2) * 'h40);
      stage(SRAM_SELECT, 16'(c));
      spi_read(TRACK_PHASE, value);
      if (value !== expected)
        fail($sformatf("channel %0d: TRACK_PHASE %04h after %0d samples at F = 1 and a PI term of 0x40, expected %04h",
                       c, value, taken, expected));
    end
    spi_write(FREQUENCY, 16'h0000);
    adc_clock_on = 1'b1;
  endtask

  // Every channel gets the same square wave and the same state word, with the
  // PI loops closed. The ADC clock runs in bursts of four words, so samples of
  // a channel come about 11 clk cycles apart, longer than the 7 cycles from S0
  // to the PI write-back. Each channel must still use the PI term of the
  // sample before last, and all eight phases must end up equal.
  task automatic compare_equal_channels();
    logic [15:0] first;
    logic [15:0] value;
    obs_enable = 1'b0;
    adc_mode = ADC_SQUARE;
    #2000.0;
    stop_adc_clock(1);
    load_equal_contexts(state_word(0, 65536 - (14 << 10) - 512, 5, 2, 0));

    adc_bursts = 1'b1;
    fork
      while (adc_bursts) begin
        adc_clock_on = 1'b1;
        repeat (4) @(posedge adc_clk);
        #3.5;
        adc_clock_on = 1'b0;
        #40.0;
      end
    join_none
    #20000.0;
    adc_bursts = 1'b0;
    #100.0;
    adc_clock_on = 1'b1;
    stop_adc_clock(1);

    for (int c = 0; c < 8; c++) begin
      stage(SRAM_SELECT, 16'(c));
      spi_read(TRACK_PHASE, value);
      if (c == 0) first = value;
      else if (value !== first)
        fail($sformatf("channel %0d: TRACK_PHASE %04h, channel 0 reads %04h after the same samples and state", c,
                       value, first));
    end
    if (first === 16'(65536 - (14 << 10) - 512)) fail("the PI loops left every NCO phase where it was loaded");

    adc_mode = ADC_RANDOM;
    adc_clock_on = 1'b1;
  endtask

  // With ki_v at 15 the velocity integrator V moves by at most one LSB a
  // cycle, while F = (V >>> 8) + P follows the error sum of the cycle before
  // through P alone. At kp_v = 0, P is 16 times the error sum, so FREQUENCY
  // reads over random samples must spread by far more than V can move.
  task automatic watch_proportional_frequency();
    logic [15:0] value;
    int lowest;
    int highest;
    real start;
    int drift;
    spi_write(VELOCITY_GAIN, 16'h000F);
    spi_write(FREQUENCY, 16'h0000);
    set_control(16'h0008);
    lowest = 32767;
    highest = -32768;
    start = $realtime;
    for (int k = 0; k < 8; k++) begin
      spi_read(FREQUENCY, value);
      if (int'($signed(value)) < lowest) lowest = int'($signed(value));
      if (int'($signed(value)) > highest) highest = int'($signed(value));
    end
    drift = int'(($realtime - start) / clk_period) / 256 + 2;
    note($sformatf("FREQUENCY from %0d to %0d at kp_v = 0, V can move by %0d", lowest, highest, drift));
    if (highest - lowest <= drift)
      fail($sformatf("FREQUENCY stays within %0d to %0d at kp_v = 0 over random samples, which V alone can cover",
                     lowest, highest));
    set_control(16'h0000);
    spi_write(VELOCITY_GAIN, 16'h0046);
    spi_write(FREQUENCY, 16'h0000);
  endtask

  // MAIN
  initial begin
    string test;
    stage_reset();
    if (!$value$plusargs("test=%s", test)) test = "sustained";
    note($sformatf("test %s, clk period %0.3f ns", test, nominal_period));

    // rst_n starts high for a few cycles so that its falling edge reaches
    // every flop, whatever state the simulator starts the design in.
    #60.0;
    case (test)
      "sustained", "slow", "saturate", "turnaround", "backlog": run_case(test);
      "virus": test_virus();
      "reseed": test_reseed();
      "spi": test_spi();
      "bist": test_bist();
      "resets": test_resets();
      "testmode": test_testmode();
      "slip": test_slip();
      default: fail($sformatf("unknown test %s", test));
    endcase
    if (test != "virus") #2000.0;
    finish_bench();
  end

endmodule
